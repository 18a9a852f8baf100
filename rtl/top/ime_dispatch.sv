// Pad job dispatch
module ime_dispatch
  import ime_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // line under lookup, whose hit comes late in the cycle
  input  logic                 new_candidate,
  input  logic                 new_hit,
  input  logic [5:0]           new_id,
  input  logic [2:0]           new_domain,
  input  logic [45:0]          new_addr,
  input  logic [63:0]          new_data_seed,
  input  logic [63:0]          new_mac_seed,
  input  logic                 lines_coming,
  output logic                 space,

  // metadata MAC block from the walker
  input  logic                 meta_request,
  input  logic [127:0]         meta_block,
  output logic                 meta_accept,

  output logic                 idle,

  // lane job ports
  output logic [3:0]           job_valid,
  output logic [3:0]           job_slot,
  output logic [3:0][2:0]      job_domain,
  output logic [3:0]           job_key_type,
  output logic [3:0][127:0]    job_block,
  output logic [3:0][8:0]      job_tag
);

  localparam int DEPTH = 2;
  localparam int NEW = DEPTH;
  localparam int LONE_WAIT = 16;
  localparam logic [4:0] HOLD_SHARED = 5'(LANE_PASS_SHARED - 1);
  localparam logic [4:0] HOLD_SPLIT = 5'(LANE_PASS_SPLIT - 1);

  // pad tag types
  localparam logic [1:0] TAG_PAIR0 = 2'd0;
  localparam logic [1:0] TAG_PAIR1 = 2'd1;
  localparam logic [1:0] TAG_MAC   = 2'd2;
  localparam logic [1:0] TAG_META  = 2'd3;

  // items
  localparam logic [1:0] ITEM_META  = 2'd0;
  localparam logic [1:0] ITEM_PAIR0 = 2'd1;
  localparam logic [1:0] ITEM_PAIR1 = 2'd2;
  localparam logic [1:0] ITEM_MAC   = 2'd3;

  typedef struct packed {
    logic [5:0]  id;
    logic [2:0]  domain;
    logic [45:0] addr;
    logic [63:0] data_seed;
    logic [63:0] mac_seed;
  } line_t;

  // Pending lines, oldest at entry 0

  line_t [DEPTH-1:0] line;
  logic  [DEPTH-1:0] pair0_done;
  logic  [DEPTH-1:0] pair1_done;
  logic  [DEPTH-1:0] mac_done;
  logic  [1:0]       count;

  // Pending lines first, then the line under lookup
  line_t [NEW:0] source;
  logic  [NEW:0] source_pair0;
  logic  [NEW:0] source_pair1;
  logic  [NEW:0] source_mac;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      source[s] = line[s];
      source_pair0[s] = 2'(s) < count && !pair0_done[s];
      source_pair1[s] = 2'(s) < count && !pair1_done[s];
      source_mac[s] = 2'(s) < count && !mac_done[s];
    end
    source[NEW] = '{id: new_id, domain: new_domain, addr: new_addr,
                    data_seed: new_data_seed, mac_seed: new_mac_seed};
    source_pair0[NEW] = new_candidate;
    source_pair1[NEW] = new_candidate;
    source_mac[NEW] = new_candidate;
  end

  // Find the oldest waiting blocks
  logic       pair0_found;
  logic [1:0] pair0_source;
  logic       pair1_found;
  logic [1:0] pair1_source;
  logic       mac_found;
  logic [1:0] mac_source;
  logic       partner_found;
  logic [1:0] partner_source;

  always_comb begin
    pair0_found = 1'b0;
    pair0_source = '0;
    pair1_found = 1'b0;
    pair1_source = '0;
    mac_found = 1'b0;
    mac_source = '0;
    partner_found = 1'b0;
    partner_source = '0;
    for (int s = NEW; s >= 0; s--) begin
      if (source_pair0[s]) begin
        pair0_found = 1'b1;
        pair0_source = 2'(s);
      end
      if (source_pair1[s]) begin
        pair1_found = 1'b1;
        pair1_source = 2'(s);
      end
    end
    for (int s = 0; s <= NEW; s++) begin
      if (source_mac[s] && mac_found && !partner_found) begin
        partner_found = 1'b1;
        partner_source = 2'(s);
      end
      if (source_mac[s] && !mac_found) begin
        mac_found = 1'b1;
        mac_source = 2'(s);
      end
    end
  end

  // Start one pass of each pair every two cycles and one MAC pass every four,
  // so that the pad buffer takes every return as it comes
  logic       pair0_recent;
  logic       pair1_recent;
  logic [1:0] mac_gap;
  logic [4:0] mac_age;
  logic       lone_allowed;

  assign lone_allowed = !lines_coming || mac_age >= 5'(LONE_WAIT);

  logic want_meta;
  logic want_pair0;
  logic want_pair1;
  logic want_mac;
  logic mac_pair;
  logic pair1_first;

  assign want_meta = meta_request && mac_gap == 0;
  assign want_pair0 = pair0_found && !pair0_recent;
  assign want_pair1 = pair1_found && !pair1_recent;
  assign mac_pair = mac_found && partner_found;
  assign want_mac = mac_found && mac_gap == 0 && !meta_request && (partner_found || lone_allowed);
  assign pair1_first = want_pair1 && (!want_pair0 || pair1_source < pair0_source);

  // Lanes free for a new pass, registered from the hold counts
  logic [3:0][4:0] hold;
  logic [3:0]      second_counter;
  logic [3:0]      second_mac;
  logic [3:0]      lane_free;

  // Give each item in priority order the lowest free lane
  logic [3:0]      lane_start;
  logic [3:0][1:0] lane_item;

  always_comb begin
    logic [3:0] want;
    logic [3:0][1:0] item;
    logic [3:0] taken;
    logic placed;
    want = {want_mac, pair1_first ? want_pair0 : want_pair1, pair1_first ? want_pair1 : want_pair0, want_meta};
    item = {ITEM_MAC, pair1_first ? ITEM_PAIR0 : ITEM_PAIR1, pair1_first ? ITEM_PAIR1 : ITEM_PAIR0, ITEM_META};
    taken = '0;
    lane_start = '0;
    lane_item = '0;
    for (int s = 0; s < 4; s++) begin
      placed = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (want[s] && !placed && lane_free[l] && !taken[l]) begin
          placed = 1'b1;
          taken[l] = 1'b1;
          lane_start[l] = 1'b1;
          lane_item[l] = item[s];
        end
      end
    end
  end

  // A block of the line under lookup goes only if its seeds hit
  logic pair0_new;
  logic pair1_new;
  logic mac_new;
  logic partner_new;

  assign pair0_new = pair0_source == 2'(NEW);
  assign pair1_new = pair1_source == 2'(NEW);
  assign mac_new = mac_source == 2'(NEW);
  assign partner_new = partner_source == 2'(NEW);

  logic [3:0] lane_go;
  logic [3:0] lane_shared;
  logic [3:0] lane_second;
  logic       go_meta;
  logic       go_pair0;
  logic       go_pair1;
  logic       go_mac;
  logic       go_partner;

  always_comb begin
    go_meta = 1'b0;
    go_pair0 = 1'b0;
    go_pair1 = 1'b0;
    go_mac = 1'b0;
    go_partner = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lane_go[l] = 1'b0;
      lane_shared[l] = 1'b0;
      lane_second[l] = 1'b0;
      if (lane_start[l]) begin
        case (lane_item[l])
          ITEM_META: begin
            lane_go[l] = 1'b1;
            go_meta = 1'b1;
          end
          ITEM_PAIR0: begin
            lane_go[l] = !pair0_new || new_hit;
            lane_shared[l] = 1'b1;
            lane_second[l] = 1'b1;
            go_pair0 = lane_go[l];
          end
          ITEM_PAIR1: begin
            lane_go[l] = !pair1_new || new_hit;
            lane_shared[l] = 1'b1;
            lane_second[l] = 1'b1;
            go_pair1 = lane_go[l];
          end
          default: begin
            lane_go[l] = !mac_new || new_hit;
            go_mac = lane_go[l];
            go_partner = mac_pair && (!partner_new || new_hit);
            lane_second[l] = go_partner;
            lane_shared[l] = go_partner && source[mac_source].domain == source[partner_source].domain;
          end
        endcase
      end
    end
  end

  assign meta_accept = go_meta;

  // Build the first block of each item
  logic [127:0] pair0_block;
  logic [127:0] pair1_block;
  logic [127:0] mac_block;
  logic [127:0] partner_block;

  assign pair0_block = {source[pair0_source].data_seed, BLK_COUNTER, source[pair0_source].addr, 16'd0};
  assign pair1_block = {source[pair1_source].data_seed, BLK_COUNTER, source[pair1_source].addr, 16'd2};
  assign mac_block = {source[mac_source].mac_seed, BLK_DATA_MAC, source[mac_source].addr, 16'd0};
  assign partner_block = {source[partner_source].mac_seed, BLK_DATA_MAC, source[partner_source].addr, 16'd0};

  // Hold the partner MAC block for the next cycle
  logic [127:0] partner_hold;
  logic [2:0]   partner_domain;
  logic [5:0]   partner_id;
  logic         partner_clock;

  ime_clock_gate u_partner_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(go_partner),
    .scan_en(scan_en),
    .gated_clk(partner_clock)
  );

  always_ff @(posedge partner_clock) begin
    partner_hold <= partner_block;
    partner_domain <= source[partner_source].domain;
    partner_id <= source[partner_source].id;
  end

  // Lane job registers
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic         block_clock;
    logic [127:0] block;

    ime_clock_gate u_block_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(lane_go[l] || second_counter[l] || second_mac[l]),
      .scan_en(scan_en),
      .gated_clk(block_clock)
    );

    always_ff @(posedge block_clock) begin
      if (lane_go[l]) begin
        case (lane_item[l])
          ITEM_META:  block <= meta_block;
          ITEM_PAIR0: block <= pair0_block;
          ITEM_PAIR1: block <= pair1_block;
          default:    block <= mac_block;
        endcase
      end else if (second_counter[l]) begin
        block[0] <= 1'b1;
      end else begin
        block <= partner_hold;
      end
    end

    assign job_block[l] = block;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_valid[l] <= 1'b0;
        job_slot[l] <= 1'b0;
        job_domain[l] <= '0;
        job_key_type[l] <= 1'b0;
        job_tag[l] <= '0;
        hold[l] <= '0;
        lane_free[l] <= 1'b1;
        second_counter[l] <= 1'b0;
        second_mac[l] <= 1'b0;
      end else begin
        job_valid[l] <= lane_go[l] || second_counter[l] || second_mac[l];
        second_counter[l] <= lane_go[l] && (lane_item[l] == ITEM_PAIR0 || lane_item[l] == ITEM_PAIR1);
        second_mac[l] <= lane_go[l] && lane_item[l] == ITEM_MAC && lane_second[l];
        if (lane_go[l])
          hold[l] <= lane_shared[l] ? HOLD_SHARED : HOLD_SPLIT;
        else if (hold[l] != 0)
          hold[l] <= hold[l] - 5'd1;
        lane_free[l] <= !lane_go[l] && hold[l] <= 5'd1;
        if (lane_go[l]) begin
          job_slot[l] <= 1'b0;
          case (lane_item[l])
            ITEM_META: begin
              job_domain[l] <= 3'd0;
              job_key_type[l] <= 1'b1;
              job_tag[l] <= {TAG_META, 7'd0};
            end
            ITEM_PAIR0: begin
              job_domain[l] <= source[pair0_source].domain;
              job_key_type[l] <= 1'b0;
              job_tag[l] <= {TAG_PAIR0, 1'b0, source[pair0_source].id};
            end
            ITEM_PAIR1: begin
              job_domain[l] <= source[pair1_source].domain;
              job_key_type[l] <= 1'b0;
              job_tag[l] <= {TAG_PAIR1, 1'b0, source[pair1_source].id};
            end
            default: begin
              job_domain[l] <= source[mac_source].domain;
              job_key_type[l] <= 1'b1;
              job_tag[l] <= {TAG_MAC, 1'b0, source[mac_source].id};
            end
          endcase
        end else if (second_counter[l]) begin
          job_slot[l] <= 1'b1;
          job_tag[l][6] <= 1'b1;
        end else if (second_mac[l]) begin
          job_slot[l] <= 1'b1;
          job_domain[l] <= partner_domain;
          job_tag[l] <= {TAG_MAC, 1'b1, partner_id};
        end
      end
    end
  end

  // Spacing and lone-MAC wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair0_recent <= 1'b0;
      pair1_recent <= 1'b0;
      mac_gap <= '0;
      mac_age <= '0;
    end else begin
      pair0_recent <= go_pair0;
      pair1_recent <= go_pair1;
      if (go_meta || go_mac)
        mac_gap <= 2'd3;
      else if (mac_gap != 0)
        mac_gap <= mac_gap - 2'd1;
      if (go_mac || !mac_found || partner_found)
        mac_age <= '0;
      else if (mac_age != 5'(LONE_WAIT))
        mac_age <= mac_age + 5'd1;
    end
  end

  // Mark what left, retire the head, append the new line
  logic [NEW:0] pair0_left;
  logic [NEW:0] pair1_left;
  logic [NEW:0] mac_left;

  always_comb begin
    for (int s = 0; s <= NEW; s++) begin
      pair0_left[s] = go_pair0 && pair0_source == 2'(s);
      pair1_left[s] = go_pair1 && pair1_source == 2'(s);
      mac_left[s] = (go_mac && mac_source == 2'(s)) || (go_partner && partner_source == 2'(s));
    end
  end

  logic              append;
  logic              retire;
  logic [DEPTH-1:0]  pair0_next;
  logic [DEPTH-1:0]  pair1_next;
  logic [DEPTH-1:0]  mac_next;
  logic [1:0]        count_kept;
  logic              entry_clock;

  assign append = new_candidate && new_hit && !(pair0_left[NEW] && pair1_left[NEW] && mac_left[NEW]);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      pair0_next[e] = pair0_done[e] || pair0_left[e];
      pair1_next[e] = pair1_done[e] || pair1_left[e];
      mac_next[e] = mac_done[e] || mac_left[e];
    end
  end

  // Retire the head one cycle after its last block left, and write the line
  // under lookup before its hit is known, so that neither waits on the lane
  // choice. The slot past the last entry is free either way.
  assign retire = count != 0 && pair0_done[0] && pair1_done[0] && mac_done[0];
  assign count_kept = count - 2'(retire);

  ime_clock_gate u_entry_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(new_candidate || retire),
    .scan_en(scan_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (new_candidate && 2'(e) == count_kept)
        line[e] <= source[NEW];
      else if (retire && e < DEPTH - 1)
        line[e] <= line[e+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pair0_done <= '0;
      pair1_done <= '0;
      mac_done <= '0;
    end else begin
      count <= count_kept + 2'(append);
      for (int e = 0; e < DEPTH; e++) begin
        if (append && 2'(e) == count_kept) begin
          pair0_done[e] <= pair0_left[NEW];
          pair1_done[e] <= pair1_left[NEW];
          mac_done[e] <= mac_left[NEW];
        end else if (retire && e < DEPTH - 1) begin
          pair0_done[e] <= pair0_next[e+1];
          pair1_done[e] <= pair1_next[e+1];
          mac_done[e] <= mac_next[e+1];
        end else begin
          pair0_done[e] <= pair0_next[e];
          pair1_done[e] <= pair1_next[e];
          mac_done[e] <= mac_next[e];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!append || count_kept < 2'(DEPTH)) |-> !append || count_kept < 2'(DEPTH));

  assign space = count < 2'(DEPTH);

  // Wait for the last pad before calling the lanes idle
  logic [4:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= '0;
    else if (|lane_go)
      quiet <= 5'(LANE_JOB_STAGES + LANE_PAD_LATENCY + 5);
    else if (quiet != 0)
      quiet <= quiet - 5'd1;
  end

  assign idle = quiet == 0 && count == 0 && !meta_request && !(|second_counter) && !(|second_mac);

endmodule
