// Completion datapath
module ime_datapath
  import ime_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ids ready for completion
  input  logic [63:0]          ready,
  input  logic                 line_write_next,
  input  logic                 pair_write_next,
  input  logic                 queues_empty,
  input  logic                 pause,
  output logic                 pick_valid,
  output logic [5:0]           pick_id,

  // table entry of the picked id
  output logic [5:0]           info_id,
  input  logic                 info_read,
  input  logic [1:0]           info_status,
  input  logic [2:0]           info_domain,

  // buffer reads, data one cycle later
  output logic                 line_read,
  output logic                 pad_read,
  output logic                 tag_read,
  output logic [5:0]           read_id,
  input  logic [511:0]         line_data,
  input  logic [511:0]         pads,
  input  logic [63:0]          mac_word,

  // metadata line hash for the walker
  input  logic                 walk_request,
  input  logic [511:0]         walk_line,
  output logic                 walk_accept,
  output logic                 walk_done,
  output logic [63:0]          walk_hash,

  // lane hash ports
  output logic [3:0]           hash_valid,
  output logic [3:0][2:0]      hash_domain,
  output logic [3:0][127:0]    hash_block,
  input  logic [3:0]           part_valid,
  input  logic [3:0][63:0]     part_hash,

  // response, with the data ahead in the response register
  output logic                 data_load,
  output logic [511:0]         data_value,
  output logic                 data_clear,
  output logic                 data_busy,
  output logic                 response_valid,
  output logic [5:0]           response_id,
  output logic [1:0]           response_status,
  output logic [63:0]          response_tag,

  output logic                 idle
);

  // Partials pass a port register at the top before they are summed
  localparam int HASH_STAGE = 4 + LANE_HASH_LATENCY;
  localparam int STAGES = HASH_STAGE + 1;

  // Stage k holds the completion or walker hash issued k cycles ago
  logic [STAGES:1]      completion;
  logic [STAGES:1]      walk;
  logic [STAGES:1][5:0] stage_id;
  logic [STAGES:2]      stage_read;
  logic [STAGES:2][1:0] stage_status;
  logic [2:0]           stage_domain;

  // Pick the lowest ready id. A completion loads the response data register
  // at the end of its third cycle and needs it until its response is on the
  // pins, so completions start STAGES - 1 cycles apart. Any hash starts
  // LANE_HASH_INTERVAL cycles after the last one, since its block enters the
  // lanes two cycles after it starts, whatever its kind.
  logic       hash_free;
  logic       data_free;
  logic [5:0] lowest;

  assign hash_free = !(|completion[LANE_HASH_INTERVAL-1:1]) && !(|walk[LANE_HASH_INTERVAL-1:1]);
  assign data_free = !(|completion[STAGES-2:1]);

  always_comb begin
    lowest = '0;
    for (int i = 63; i >= 0; i--) begin
      if (ready[i])
        lowest = 6'(i);
    end
  end

  assign walk_accept = walk_request && hash_free;
  assign pick_valid = !walk_request && hash_free && data_free && |ready && !pause &&
                      !line_write_next && !pair_write_next && queues_empty;
  assign pick_id = lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion <= '0;
      walk <= '0;
    end else begin
      completion <= {completion[STAGES-1:1], pick_valid};
      walk <= {walk[STAGES-1:1], walk_accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_id[1] <= pick_id;
    for (int k = 2; k <= STAGES; k++)
      stage_id[k] <= stage_id[k-1];
    stage_read[2] <= info_read;
    stage_status[2] <= info_status;
    stage_domain <= info_domain;
    for (int k = 3; k <= STAGES; k++) begin
      stage_read[k] <= stage_read[k-1];
      stage_status[k] <= stage_status[k-1];
    end
  end

  assign info_id = stage_id[1];

  // Read the line, pads and MAC pad, then the received tag
  assign line_read = completion[1];
  assign pad_read = completion[1];
  assign tag_read = completion[2] && stage_read[2] && stage_status[2] == ST_OK;
  assign read_id = completion[1] ? stage_id[1] : stage_id[2];

  // Decrypt or encrypt as the line leaves the SRAMs
  logic         protect;
  logic         pass;
  logic [511:0] crossed;
  logic [511:0] cipher;

  assign protect = stage_status[2] == ST_OK;
  assign pass = stage_status[2] == ST_OK || stage_status[2] == ST_BYPASS;
  assign crossed = line_data ^ (pads & {512{protect}});
  assign cipher = stage_read[2] ? line_data : crossed;

  assign data_load = completion[2];
  assign data_value = crossed & {512{pass}};
  assign data_busy = |completion[STAGES:2];

  // Lane hash registers, each lane's block behind its own gate
  logic         hash_load;
  logic [511:0] hash_line;

  assign hash_load = walk[2] || (completion[2] && protect);
  assign hash_line = walk[2] ? walk_line : cipher;

  for (genvar l = 0; l < 4; l++) begin : g_hash
    logic         block_clock;
    logic [127:0] block;

    ime_clock_gate u_block_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(hash_load),
      .scan_en(scan_en),
      .gated_clk(block_clock)
    );

    always_ff @(posedge block_clock) begin
      block <= hash_line[128*l +: 128];
    end

    assign hash_block[l] = block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= '0;
      hash_domain <= '0;
    end else begin
      hash_valid <= {4{hash_load}};
      if (hash_load)
        hash_domain <= {4{walk[2] ? 3'd0 : stage_domain}};
    end
  end

  // Keep the MAC pad and the received tag
  logic [63:0] mac_pad;
  logic [63:0] received_tag;

  always_ff @(posedge clk) begin
    if (completion[2])
      mac_pad <= mac_word;
    if (completion[3])
      received_tag <= mac_word;
  end

  // Partial hash registers, one a lane, loaded straight from its pins
  logic [3:0]       partial_valid;
  logic [3:0][63:0] partial;

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= '0;
    else
      partial_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    partial <= part_hash;
  end

  // Sum the partial hashes
  logic [63:0] partial_sum;
  logic [63:0] computed;

  assign partial_sum = partial[0] ^ partial[1] ^ partial[2] ^ partial[3];

  always_ff @(posedge clk) begin
    if (walk[HASH_STAGE])
      computed <= partial_sum;
    else if (completion[HASH_STAGE])
      computed <= partial_sum ^ mac_pad;
  end

  // Every lane returns its partial on time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(&partial_valid) && (walk[HASH_STAGE] || (completion[HASH_STAGE] && stage_status[HASH_STAGE] == ST_OK)) |-> &partial_valid);

  // Check the tag of a read, give the tag of a write
  logic match;

  assign match = computed == received_tag;

  always_comb begin
    response_valid = completion[STAGES];
    response_id = stage_id[STAGES];
    response_status = stage_status[STAGES];
    response_tag = '0;
    data_clear = 1'b0;
    if (stage_status[STAGES] == ST_OK) begin
      if (!stage_read[STAGES]) begin
        response_tag = computed;
      end else if (match) begin
        response_status = ST_OK;
      end else begin
        response_status = ST_INTEGRITY;
        data_clear = completion[STAGES];
      end
    end
  end

  assign walk_done = walk[STAGES];
  assign walk_hash = computed;

  assign idle = !(|completion) && !(|walk);

endmodule
