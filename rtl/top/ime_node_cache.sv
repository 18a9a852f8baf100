// Tree node cache
module ime_node_cache (
  input  logic         clk,
  input  logic         rst_n,

  // reads, results one cycle later
  input  logic         tag_read,
  input  logic         data_read,
  input  logic [7:0]   read_set,
  output logic [33:0]  tag,
  output logic         valid_read,
  output logic [511:0] data,

  // fetched line, kept invalid until verified
  input  logic         write_valid,
  input  logic [7:0]   write_set,
  input  logic [33:0]  write_tag,
  input  logic [511:0] write_data,

  // verified
  input  logic         mark_valid,
  input  logic [7:0]   mark_set,

  input  logic         invalidate
);

  logic [255:0] valid;
  logic [7:0]   address;

  assign address = write_valid ? write_set : read_set;

  ime_sram_256x34 u_tags (
    .clk(clk),
    .enable(tag_read || write_valid),
    .write(write_valid),
    .address(address),
    .write_data(write_tag),
    .read_data(tag)
  );

  ime_sram_256x256 u_data_low (
    .clk(clk),
    .enable(data_read || write_valid),
    .write(write_valid),
    .address(address),
    .write_data(write_data[255:0]),
    .read_data(data[255:0])
  );

  ime_sram_256x256 u_data_high (
    .clk(clk),
    .enable(data_read || write_valid),
    .write(write_valid),
    .address(address),
    .write_data(write_data[511:256]),
    .read_data(data[511:256])
  );

  // Keep valid bits in flops
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid <= '0;
    end else begin
      if (write_valid)
        valid[write_set] <= 1'b0;
      if (mark_valid)
        valid[mark_set] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read)
      valid_read <= valid[read_set];
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(write_valid && (tag_read || data_read))) |-> !(write_valid && (tag_read || data_read)));

endmodule
