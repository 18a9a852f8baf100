// Partial hash as the top reads it
module mutant_hash_part (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hash_valid,
  input  logic [2:0] hash_domain,
  input  logic [127:0] hash_block,
  input  logic cfg_valid,
  input  logic [1:0] cfg_kind,
  input  logic [2:0] cfg_domain,
  input  logic [63:0] cfg_power,
  output logic part_valid,
  output logic [63:0] part_hash
);

  logic [63:0] hash;

  ime_lane_hash u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hash_valid(hash_valid),
    .hash_domain(hash_domain),
    .hash_block(hash_block),
    .cfg_valid(cfg_valid),
    .cfg_kind(cfg_kind),
    .cfg_domain(cfg_domain),
    .cfg_power(cfg_power),
    .part_valid(part_valid),
    .part_hash(hash)
  );

  // Show the sum only in the cycles in which the top takes it
  assign part_hash = hash & {64{part_valid}};

endmodule
