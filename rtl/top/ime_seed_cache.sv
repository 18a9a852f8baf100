// Page seed cache
module ime_seed_cache (
  input  logic         clk,
  input  logic         rst_n,

  // lookup read, result one cycle later
  input  logic         read_valid,
  input  logic [7:0]   read_set,
  input  logic [31:0]  page_high,
  output logic         hit,
  output logic [63:0]  data_seed,
  output logic [63:0]  mac_seed,

  // fill from a verified seed line
  input  logic         fill_valid,
  input  logic [7:0]   fill_set,
  input  logic [31:0]  fill_tag,
  input  logic [127:0] fill_record,

  input  logic         invalidate
);

  logic [255:0] valid;
  logic         valid_read;
  logic         enable;
  logic [7:0]   address;
  logic [33:0]  tag_read;
  logic [127:0] record_read;

  assign enable  = read_valid || fill_valid;
  assign address = fill_valid ? fill_set : read_set;

  ime_sram_256x34 u_tags (
    .clk(clk),
    .enable(enable),
    .write(fill_valid),
    .address(address),
    .write_data({2'b00, fill_tag}),
    .read_data(tag_read)
  );

  ime_sram_256x128 u_seeds (
    .clk(clk),
    .enable(enable),
    .write(fill_valid),
    .address(address),
    .write_data(fill_record),
    .read_data(record_read)
  );

  // Keep valid bits in flops. A fill sets its bit one cycle after the SRAM
  // write to keep the set decode off the walker's state path. The retried
  // lookup reads two cycles after the last fill at the earliest.
  logic       filled;
  logic [7:0] filled_set;

  always_ff @(posedge clk) begin
    if (!rst_n)
      filled <= 1'b0;
    else
      filled <= fill_valid;
    filled_set <= fill_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate)
      valid <= '0;
    else if (filled)
      valid[filled_set] <= 1'b1;
  end

  // Select the valid bit in the compare cycle, beside the SRAM read
  logic [7:0] set_read;

  always_ff @(posedge clk) begin
    if (read_valid)
      set_read <= read_set;
  end

  assign valid_read = valid[set_read];

  // Compare the tag
  assign hit       = valid_read && tag_read == {2'b00, page_high};
  assign data_seed = record_read[63:0];
  assign mac_seed  = record_read[127:64];

  // Fills and lookups never share a cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(read_valid && fill_valid)) |-> !(read_valid && fill_valid));

endmodule
