// Region and key check
module ime_region (
  input  logic        clk,

  // line under lookup
  input  logic        issue,
  input  logic [45:0] addr,
  input  logic [2:0]  domain,

  // configuration
  input  logic        region_loaded,
  input  logic [45:0] region_base,
  input  logic [45:0] region_limit,
  input  logic [46:0] tree_limit,
  input  logic [7:0]  key_valid,
  input  logic        root_loaded,

  // seed-cache set, in the issue cycle
  output logic [7:0]  seed_set,

  // results, one cycle later
  output logic        in_region,
  output logic        keys_ok,
  output logic        tree_ok,
  output logic [37:0] seed_line
);

  // Take the set from a short subtract so that it meets the SRAM address setup
  assign seed_set = 8'((addr[13:0] - region_base[13:0]) >> 6);

  // Register the checks
  always_ff @(posedge clk) begin
    if (issue) begin
      in_region <= region_loaded && addr >= region_base && addr < region_limit;
      keys_ok   <= root_loaded && key_valid[0] && key_valid[domain];
      tree_ok   <= {1'b0, addr} < tree_limit;
      seed_line <= 38'((addr - region_base) >> 8);
    end
  end

endmodule
