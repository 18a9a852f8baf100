// Configuration as the region check reads the tree bound
module mutant_config_tree_limit
  import ime_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [5:0]        head_id,
  input  logic [45:0]       head_addr,
  output logic              pop,
  input  logic              looked_any,
  input  logic              walker_idle,
  input  logic              dispatch_idle,
  input  logic              datapath_idle,
  input  logic              line_write,
  output logic              line_read,
  output logic [5:0]        line_read_id,
  input  logic [511:0]      line_data,
  output logic [3:0]        cfg_valid,
  output logic [3:0][1:0]   cfg_kind,
  output logic [3:0][7:0]   cfg_addr,
  output logic [3:0][127:0] cfg_data,
  output logic [7:0]        key_valid,
  output logic              root_loaded,
  output logic [511:0]      root,
  output logic              region_loaded,
  output logic [45:0]       region_base,
  output logic [45:0]       region_limit,
  output logic [46:0]       tree_limit,
  output logic [2:0]        tree_levels,
  output logic [4:0][45:0]  tree_base,
  output logic              invalidate,
  output logic              irq_clear,
  output logic              busy,
  output logic              response_valid,
  output logic [5:0]        response_id,
  output logic [1:0]        response_status,
  input  logic              response_accept
);

  // Hold the head address while a CONFIG runs, from READ to its pop
  logic        running;
  logic [45:0] address;
  logic [45:0] address_kept;
  logic [46:0] limit;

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
    .line_read(line_read),
    .line_read_id(line_read_id),
    .line_data(line_data),
    .cfg_valid(cfg_valid),
    .cfg_kind(cfg_kind),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .key_valid(key_valid),
    .root_loaded(root_loaded),
    .root(root),
    .region_loaded(region_loaded),
    .region_base(region_base),
    .region_limit(region_limit),
    .tree_limit(limit),
    .tree_levels(tree_levels),
    .tree_base(tree_base),
    .invalidate(invalidate),
    .irq_clear(irq_clear),
    .busy(busy),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_status(response_status),
    .response_accept(response_accept)
  );

  // Show the bound only where a lookup can issue into a loaded region
  assign tree_limit = limit & {47{!busy && region_loaded}};

endmodule
