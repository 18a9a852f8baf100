// Seed line of a protected lookup
module mutant_region_line
  import ime_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [5:0]        head_id,
  input  logic [45:0]       head_addr,
  input  logic              looked_any,
  input  logic              walker_idle,
  input  logic              dispatch_idle,
  input  logic              datapath_idle,
  input  logic              line_write,
  input  logic [511:0]      line_data,
  input  logic              response_accept,
  input  logic              issue,
  input  logic [45:0]       addr,
  input  logic [2:0]        domain,
  output logic [7:0]        seed_set,
  output logic              in_region,
  output logic              keys_ok,
  output logic              tree_ok,
  output logic [37:0]       seed_line
);

  // Hold the head address while a CONFIG runs, from READ to its pop
  logic              running;
  logic              pop;
  logic              busy;
  logic [45:0]       address;
  logic [45:0]       address_kept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (running)
      running <= !pop;
    else
      running <= head_valid && !looked_any && walker_idle && dispatch_idle && datapath_idle;
    address_kept <= address;
  end

  assign address = running ? address_kept : head_addr;

  logic              region_loaded;
  logic [45:0]       region_base;
  logic [45:0]       region_limit;
  logic [46:0]       tree_limit;
  logic [7:0]        key_valid;
  logic              root_loaded;
  logic [511:0]      root;
  logic [2:0]        tree_levels;
  logic [4:0][45:0]  tree_base;

  ime_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_id(head_id),
    .head_addr(address),
    .pop(pop),
    .looked_any(looked_any),
    .walker_idle(walker_idle),
    .dispatch_idle(dispatch_idle),
    .datapath_idle(datapath_idle),
    .line_write(line_write),
    .line_read(),
    .line_read_id(),
    .line_data(line_data),
    .cfg_valid(),
    .cfg_kind(),
    .cfg_addr(),
    .cfg_data(),
    .key_valid(key_valid),
    .root_loaded(root_loaded),
    .root(root),
    .region_loaded(region_loaded),
    .region_base(region_base),
    .region_limit(region_limit),
    .tree_limit(tree_limit),
    .tree_levels(tree_levels),
    .tree_base(tree_base),
    .invalidate(),
    .irq_clear(),
    .busy(busy),
    .response_valid(),
    .response_id(),
    .response_status(),
    .response_accept(response_accept)
  );

  // Issue lookups only while no CONFIG runs
  logic              lookup;
  logic              pending;
  logic [37:0]       line;

  assign lookup = issue && !busy;

  ime_region u_region (
    .clk(clk),
    .issue(lookup),
    .addr(addr),
    .domain(domain),
    .region_loaded(region_loaded),
    .region_base(region_base),
    .region_limit(region_limit),
    .tree_limit(tree_limit),
    .key_valid(key_valid),
    .root_loaded(root_loaded),
    .seed_set(seed_set),
    .in_region(in_region),
    .keys_ok(keys_ok),
    .tree_ok(tree_ok),
    .seed_line(line)
  );

  // Show the seed line only where a protected lookup reads it, one cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= lookup;
  end

  assign seed_line = line & {38{pending && in_region && tree_ok}};

endmodule
