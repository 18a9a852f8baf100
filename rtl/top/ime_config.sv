// Configuration registers
module ime_config
  import ime_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CONFIG at the head of the lookup queue
  input  logic              head_valid,
  input  logic [5:0]        head_id,
  input  logic [45:0]       head_addr,
  output logic              pop,

  // drain
  input  logic              looked_any,
  input  logic              walker_idle,
  input  logic              dispatch_idle,
  input  logic              datapath_idle,

  // value in the held-line buffer
  input  logic              line_write,
  output logic              line_read,
  output logic [5:0]        line_read_id,
  input  logic [511:0]      line_data,

  // lane configuration ports, one bank a lane
  output logic [3:0]        cfg_valid,
  output logic [3:0][1:0]   cfg_kind,
  output logic [3:0][7:0]   cfg_addr,
  output logic [3:0][127:0] cfg_data,

  // registers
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

  // answer
  output logic              response_valid,
  output logic [5:0]        response_id,
  output logic [1:0]        response_status,
  input  logic              response_accept
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    APPLY,
    LIMITS,
    TREE_LIMIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        drained;
  logic [23:0] tree_span;

  assign drained = !looked_any && walker_idle && dispatch_idle && datapath_idle;

  // Decode the register number
  logic [11:0] number;
  logic        low_page;
  logic        is_round_key;
  logic        is_hash_power;
  logic        is_key_valid;
  logic        is_root;
  logic        is_region;
  logic        is_tree;
  logic        is_lock;
  logic        is_irq_clear;
  logic        known;
  logic        locked;
  logic        lock_request;

  // Once locked, every register but ROOT and IRQ_CLEAR decodes as unknown
  assign number = head_addr[11:0];
  assign low_page = head_addr[45:12] == '0;
  assign is_round_key = !locked && low_page && number[11:8] == 4'd0 && number[3:0] <= 4'd10;
  assign is_hash_power = !locked && low_page && number[11:6] == CFG_HASH_POWER[11:6];
  assign is_key_valid = !locked && low_page && number == CFG_KEY_VALID;
  assign is_root = low_page && number == CFG_ROOT;
  assign is_region = !locked && low_page && number == CFG_REGION;
  assign is_tree = !locked && low_page && number == CFG_TREE;
  assign is_lock = !locked && low_page && number == CFG_LOCK;
  assign is_irq_clear = low_page && number == CFG_IRQ_CLEAR;
  assign known = is_round_key || is_hash_power || is_key_valid || is_root || is_region || is_tree || is_lock || is_irq_clear;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && drained)
            state <= READ;
        end
        READ: begin
          if (!line_write)
            state <= APPLY;
        end
        APPLY: begin
          state <= LIMITS;
        end
        LIMITS: begin
          state <= TREE_LIMIT;
        end
        TREE_LIMIT: begin
          state <= RESPOND;
        end
        default: begin
          if (response_accept)
            state <= IDLE;
        end
      endcase
    end
  end

  assign line_read = state == READ && !line_write;
  assign line_read_id = head_id;

  assign irq_clear = state == APPLY && is_irq_clear;
  // Hold completions back from the cycle the CONFIG starts, so that its
  // held-line read never meets theirs
  assign busy = state != IDLE || (head_valid && drained);
  // LOCK and IRQ_CLEAR hold no value that the caches depend on, so they invalidate nothing
  assign invalidate = state == APPLY && known && !is_lock && !is_irq_clear;

  assign response_valid = state == RESPOND;
  assign response_id = head_id;
  assign response_status = known ? ST_OK : ST_PROTOCOL;
  assign pop = state == RESPOND && response_accept;

  // Wide registers, each bank behind its own clock gate
  logic apply;
  logic root_clock;
  logic region_clock;
  logic tree_clock;

  assign apply = state == APPLY;

  ime_clock_gate u_root_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(apply && is_root),
    .scan_en(scan_en),
    .gated_clk(root_clock)
  );

  ime_clock_gate u_region_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(apply && is_region),
    .scan_en(scan_en),
    .gated_clk(region_clock)
  );

  ime_clock_gate u_tree_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(apply && is_tree),
    .scan_en(scan_en),
    .gated_clk(tree_clock)
  );

  // Lane j takes H^(8-2j) as its low-digit power and H^(7-2j) as its
  // high-digit power
  logic [2:0] exponent;
  logic [3:0] lane_write;
  logic [1:0] lane_kind;
  logic [7:0] lane_addr;

  assign exponent = number[2:0];
  assign lane_write = is_round_key ? 4'b1111 : {4{is_hash_power}} & (4'b0001 << ~exponent[2:1]);
  assign lane_kind = is_hash_power ? (exponent[0] ? 2'd1 : 2'd2) : 2'd0;
  assign lane_addr = is_hash_power ? {5'd0, number[5:3]} : number[7:0];

  // Load only the banks of the lanes written. Every bank takes the low 128
  // bits of the line as they are, because a lane reads bits 127:64 for a
  // round key only.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic         bank_clock;
    logic [1:0]   kind;
    logic [7:0]   addr;
    logic [127:0] data;

    ime_clock_gate u_bank_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(apply && lane_write[l]),
      .scan_en(scan_en),
      .gated_clk(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      kind <= lane_kind;
      addr <= lane_addr;
      data <= line_data[127:0];
    end

    assign cfg_kind[l] = kind;
    assign cfg_addr[l] = addr;
    assign cfg_data[l] = data;
  end

  always_ff @(posedge root_clock) begin
    root <= line_data;
  end

  always_ff @(posedge region_clock) begin
    region_base <= line_data[45:0];
    region_limit <= line_data[109:64];
  end

  always_ff @(posedge tree_clock) begin
    for (int k = 0; k <= TREE_MAX_LEVELS; k++)
      tree_base[k] <= line_data[64*k+64 +: 46];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      key_valid <= '0;
      root_loaded <= 1'b0;
      region_loaded <= 1'b0;
      tree_limit <= '0;
      tree_span <= '0;
      tree_levels <= '0;
      lock_request <= 1'b0;
      locked <= 1'b0;
    end else begin
      cfg_valid <= '0;
      if (state == APPLY) begin
        cfg_valid <= lane_write;
        lock_request <= is_lock && line_data[0];
        if (is_key_valid)
          key_valid <= line_data[7:0];
        if (is_root)
          root_loaded <= 1'b1;
        if (is_tree)
          tree_levels <= line_data[2:0] > 3'(TREE_MAX_LEVELS) ? 3'(TREE_MAX_LEVELS) : line_data[2:0];
      end

      // Derive the region flag and the tree bound from the new values
      if (state == LIMITS && is_region)
        region_loaded <= region_limit > region_base;
      if (state == LIMITS)
        tree_span <= 24'd1 << (11 + 3 * tree_levels);
      if (state == TREE_LIMIT && (is_region || is_tree))
        tree_limit <= {1'b0, region_base} + 47'(tree_span);

      // Lock once the LOCK is answered, so that its own answer is decoded unlocked
      if (pop && lock_request)
        locked <= 1'b1;
    end
  end

endmodule
