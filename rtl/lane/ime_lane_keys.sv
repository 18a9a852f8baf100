// Round-key store
module ime_lane_keys (
  input  logic clk,
  input  logic cfg_valid,
  input  logic [1:0] cfg_kind,
  input  logic [7:0] cfg_addr,
  input  logic [127:0] cfg_data,
  input  logic read,
  input  logic [7:0] read_address,
  output logic [127:0] read_data
);

  logic write;

  // Configuration writes only while the lane is idle, so they never meet a read
  assign write = cfg_valid && cfg_kind == 2'd0;

  ime_sram_256x128 u_sram (
    .clk(clk),
    .enable(write | read),
    .write(write),
    .address(write ? cfg_addr : read_address),
    .write_data(cfg_data),
    .read_data(read_data)
  );

endmodule
