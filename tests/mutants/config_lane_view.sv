// Configuration with each lane bank seen through the lane's port registers
module mutant_config_lane_view (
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

  // Hold every reset for at least four cycles, as RESET_MIN_CYCLES does at the pins
  logic [2:0] reset_history;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
  end

  assign reset_n = rst_n && &reset_history;

  logic [3:0][1:0]   bank_kind;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_data;

  ime_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_id(head_id),
    .head_addr(head_addr),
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
    .cfg_kind(bank_kind),
    .cfg_addr(bank_addr),
    .cfg_data(bank_data),
    .key_valid(key_valid),
    .root_loaded(root_loaded),
    .root(root),
    .region_loaded(region_loaded),
    .region_base(region_base),
    .region_limit(region_limit),
    .tree_limit(tree_limit),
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

  // Port registers of each lane, as in ime_lane
  logic              lane_reset_n;
  logic [3:0]        lane_valid;
  logic [3:0][1:0]   lane_kind;
  logic [3:0][7:0]   lane_addr;
  logic [3:0][127:0] lane_data;

  always_ff @(posedge clk) begin
    lane_reset_n <= reset_n;
    lane_kind <= bank_kind;
    lane_addr <= bank_addr;
    lane_data <= bank_data;
  end

  always_ff @(posedge clk) begin
    if (!lane_reset_n)
      lane_valid <= '0;
    else
      lane_valid <= cfg_valid;
  end

  // Show a bank only in the cycles in which its lane keeps what it loads: with the valid, or in
  // the last cycle of the lane's reset. The hash powers load the bank in every reset cycle, because
  // their gates are open, and keep the last.
  logic lane_reset_last;

  assign lane_reset_last = !lane_reset_n && reset_n;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic seen;

    assign seen = lane_valid[l] || lane_reset_last;
    assign cfg_kind[l] = lane_kind[l] & {2{seen}};
    assign cfg_addr[l] = lane_addr[l] & {8{seen}};
    assign cfg_data[l] = lane_data[l] & {128{seen}};
  end

endmodule
