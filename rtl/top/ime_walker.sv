// Integrity tree walker
module ime_walker
  import ime_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // seed miss at the head of the lookup queue
  input  logic              start,
  input  logic [5:0]        start_id,
  input  logic [37:0]       start_line,
  output logic              done,
  output logic              pass,

  // configuration
  input  logic [2:0]        tree_levels,
  input  logic [4:0][45:0]  tree_base,
  input  logic [511:0]      root,

  // metadata fetch
  input  logic              meta_credit_pulse,
  output logic              meta_valid,
  output logic [5:0]        meta_id,
  output logic [45:0]       meta_addr,
  output logic              fetch_outstanding,
  output logic [5:0]        fetch_id,
  input  logic              meta_data_valid,
  input  logic [511:0]      meta_data,

  // node cache
  output logic              node_tag_read,
  output logic              node_data_read,
  output logic [7:0]        node_set,
  input  logic [33:0]       node_tag,
  input  logic              node_valid,
  input  logic [511:0]      node_data,
  output logic              node_write,
  output logic [33:0]       node_write_tag,
  output logic              node_mark,

  // seed cache fill
  output logic              fill_valid,
  output logic [7:0]        fill_set,
  output logic [31:0]       fill_tag,
  output logic [127:0]      fill_record,

  // line hash on the lanes
  output logic              hash_request,
  output logic [511:0]      staging,
  input  logic              hash_accept,
  input  logic              hash_done,
  input  logic [63:0]       hash_value,

  // metadata MAC on a lane
  output logic              mac_request,
  output logic [127:0]      mac_block,
  input  logic              mac_accept,
  input  logic              pad_valid,
  input  logic [63:0]       pad_value,

  output logic              idle
);

  typedef enum logic [4:0] {
    IDLE,
    PROBE_INDEX,
    PROBE_READ,
    PROBE_WAIT,
    PROBE_CHECK,
    ROOT_TAG,
    PARENT_READ,
    PARENT_WAIT,
    CHILD_INDEX,
    CHILD_TAG,
    FETCH_ADDRESS,
    FETCH_ISSUE,
    FETCH_WAIT,
    HASH,
    HASH_WAIT,
    MAC,
    PAD_WAIT,
    CHECK,
    FILL,
    FINISH,
    FAIL
  } state_t;

  state_t      state;
  logic [5:0]  id;
  logic [37:0] seed_line;
  logic [2:0]  level;
  logic [38:0] index;
  logic [33:0] probe_tag;
  logic        probe_valid;
  logic [63:0] expected;
  logic [63:0] digest;
  logic        match;
  logic [1:0]  record;
  logic [3:0]  credits;

  // Node index at the current level
  logic [38:0] level_index;

  always_comb begin
    case (level)
      3'd0:    level_index = {1'b0, seed_line};
      3'd1:    level_index = 39'({seed_line[37:3]});
      3'd2:    level_index = 39'({seed_line[37:6]});
      3'd3:    level_index = 39'({seed_line[37:9]});
      default: level_index = 39'({seed_line[37:12]});
    endcase
  end

  // Base of the current level, 0 to 4
  logic [45:0] level_base;

  assign level_base = level[2] ? tree_base[4] : tree_base[level[1:0]];

  logic [33:0] own_tag;
  logic        probe_hit;

  assign node_set = index[7:0] ^ {level, 5'd0};
  assign own_tag = {level, index[38:8]};
  assign probe_hit = probe_valid && probe_tag == own_tag;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      id <= '0;
      seed_line <= '0;
      level <= '0;
      index <= '0;
      probe_tag <= '0;
      probe_valid <= 1'b0;
      expected <= '0;
      digest <= '0;
      match <= 1'b0;
      record <= '0;
      meta_valid <= 1'b0;
      meta_id <= '0;
      meta_addr <= '0;
      fetch_outstanding <= 1'b0;
    end else begin
      meta_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            id <= start_id;
            seed_line <= start_line;
            level <= '0;
            state <= PROBE_INDEX;
          end
        end

        // Look for the lowest cached node on the path
        PROBE_INDEX: begin
          index <= level_index;
          state <= PROBE_READ;
        end
        PROBE_READ: begin
          state <= PROBE_WAIT;
        end
        PROBE_WAIT: begin
          probe_tag <= node_tag;
          probe_valid <= node_valid;
          state <= PROBE_CHECK;
        end
        PROBE_CHECK: begin
          if (probe_hit) begin
            state <= PARENT_READ;
          end else if (level == tree_levels) begin
            state <= ROOT_TAG;
          end else begin
            level <= level + 3'd1;
            state <= PROBE_INDEX;
          end
        end

        ROOT_TAG: begin
          expected <= root[64*index[2:0] +: 64];
          state <= FETCH_ADDRESS;
        end

        // Take the expected tag from the cached node
        PARENT_READ: begin
          state <= PARENT_WAIT;
        end
        PARENT_WAIT: begin
          if (level == 0) begin
            record <= '0;
            state <= FILL;
          end else begin
            level <= level - 3'd1;
            state <= CHILD_INDEX;
          end
        end
        CHILD_INDEX: begin
          index <= level_index;
          state <= CHILD_TAG;
        end
        CHILD_TAG: begin
          expected <= staging[64*index[2:0] +: 64];
          state <= FETCH_ADDRESS;
        end

        // Fetch the node
        FETCH_ADDRESS: begin
          meta_addr <= level_base + 46'(index);
          state <= FETCH_ISSUE;
        end
        FETCH_ISSUE: begin
          if (credits != 0) begin
            meta_valid <= 1'b1;
            meta_id <= id;
            fetch_outstanding <= 1'b1;
            state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (meta_data_valid) begin
            fetch_outstanding <= 1'b0;
            state <= HASH;
          end
        end

        // Hash the line, then encrypt the metadata MAC block
        HASH: begin
          if (hash_accept)
            state <= HASH_WAIT;
        end
        HASH_WAIT: begin
          if (hash_done) begin
            digest <= hash_value;
            state <= MAC;
          end
        end
        MAC: begin
          if (mac_accept)
            state <= PAD_WAIT;
        end
        PAD_WAIT: begin
          if (pad_valid) begin
            match <= pad_value == expected;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (match && level == 0) begin
            record <= '0;
            state <= FILL;
          end else if (match) begin
            level <= level - 3'd1;
            state <= CHILD_INDEX;
          end else begin
            state <= FAIL;
          end
        end

        // Write the four page records of the seed line
        FILL: begin
          record <= record + 2'd1;
          if (record == 2'd3)
            state <= FINISH;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign node_tag_read = state == PROBE_READ;
  assign node_data_read = state == PARENT_READ;
  assign node_write = state == FETCH_WAIT && meta_data_valid;
  assign node_write_tag = own_tag;
  assign node_mark = state == CHECK && match;

  assign fetch_id = id;

  assign fill_valid = state == FILL;
  assign fill_set = {seed_line[5:0], record};
  assign fill_tag = seed_line[37:6];
  assign fill_record = staging[128*record +: 128];

  assign hash_request = state == HASH;
  assign mac_request = state == MAC;
  assign mac_block = {digest, BLK_META_MAC, level, index, 20'd0};

  assign done = state == FINISH || state == FAIL;
  assign pass = state == FINISH;
  assign idle = state == IDLE;

  // Stage a cached node's line or a fetched line
  logic staging_load;
  logic staging_clock;

  assign staging_load = state == PARENT_WAIT || node_write;

  ime_clock_gate u_staging_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(staging_load),
    .scan_en(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging <= node_write ? meta_data : node_data;
  end

  // Metadata credits
  logic fetch;

  assign fetch = meta_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= '0;
    else
      credits <= credits + 4'(meta_credit_pulse && credits != 4'd15) - 4'(fetch);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(meta_credit_pulse && credits == 4'd15)) |-> !(meta_credit_pulse && credits == 4'd15));

endmodule
