// Held-line buffer
module ime_line_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // arrival
  input  logic         write_valid,
  input  logic [5:0]   write_id,
  input  logic [511:0] write_data,

  // completion read
  input  logic         completion_read,
  input  logic [5:0]   completion_id,

  // configuration read
  input  logic         config_read,
  input  logic [5:0]   config_id,

  // line, one cycle after the read
  output logic [511:0] read_data
);

  logic       enable;
  logic [5:0] address;

  assign enable = write_valid || completion_read || config_read;

  always_comb begin
    if (write_valid)
      address = write_id;
    else if (completion_read)
      address = completion_id;
    else
      address = config_id;
  end

  ime_sram_64x256 u_low (
    .clk(clk),
    .enable(enable),
    .write(write_valid),
    .address(address),
    .write_data(write_data[255:0]),
    .read_data(read_data[255:0])
  );

  ime_sram_64x256 u_high (
    .clk(clk),
    .enable(enable),
    .write(write_valid),
    .address(address),
    .write_data(write_data[511:256]),
    .read_data(read_data[511:256])
  );

  // Readers look one cycle ahead and stay clear of arrival writes
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(write_valid && (completion_read || config_read))) |-> !(write_valid && (completion_read || config_read)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(completion_read && config_read)) |-> !(completion_read && config_read));

endmodule
