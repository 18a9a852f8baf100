// AES-128 round datapath
module ime_lane_aes (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic job_valid,
  input  logic job_slot,
  input  logic [2:0] job_domain,
  input  logic job_key_type,
  input  logic [127:0] job_block,
  input  logic [8:0] job_tag,
  output logic key_read,
  output logic [7:0] key_address,
  input  logic [127:0] key_data,
  output logic pad_valid,
  output logic [127:0] pad_data,
  output logic [8:0] pad_tag
);

  localparam logic [4:0] LAST_STEP = 5'd20;

  logic [3:0] job_key;
  logic job_shares_key;

  logic [4:0] a_step;
  logic [3:0] a_key;
  logic [8:0] a_tag;
  logic [4:0] b_step;
  logic b_shared;
  logic [3:0] b_key;
  logic [8:0] b_tag;

  logic entry_clk;
  logic [127:0] entry_block;
  logic entry_round;

  logic stage1_load;
  logic stage1_clk;
  logic [127:0] round_base;
  logic [127:0] round_in;
  logic [127:0] sub_bytes;
  logic [127:0] shift_rows;
  logic [127:0] state1;

  logic stage2_load;
  logic stage2_clk;
  logic final_round;
  logic [127:0] mix_columns;
  logic [127:0] round_key;
  logic [127:0] round_out;
  logic [127:0] state2;

  logic [127:0] expanded_key;
  logic key_b_load;
  logic key_b_clk;
  logic [127:0] key_b;

  logic pad_clk;

  assign job_key = {job_domain, job_key_type};
  assign job_shares_key = job_key == a_key;

  // Slot steps, 1 to 20 after the port cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_step <= '0;
    end else if (job_valid && !job_slot) begin
      a_step <= 5'd1;
    end else if (a_step == LAST_STEP) begin
      a_step <= '0;
    end else if (a_step != '0) begin
      a_step <= a_step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_step <= '0;
    end else if (job_valid && job_slot) begin
      b_step <= 5'd1;
    end else if (b_step == LAST_STEP) begin
      b_step <= '0;
    end else if (b_step != '0) begin
      b_step <= b_step + 5'd1;
    end
  end

  // Job keys and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_key <= '0;
    end else if (job_valid && !job_slot) begin
      a_key <= job_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_key <= '0;
      b_shared <= 1'b0;
    end else if (job_valid && job_slot) begin
      b_key <= job_key;
      b_shared <= job_shares_key;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && !job_slot) begin
      a_tag <= job_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_slot) begin
      b_tag <= job_tag;
    end
  end

  // Round key reads
  // Slot A skips round 1, whose key is expanded from round 0, so that a
  // split pair can read slot B's round 0 in that cycle. Slot B reads its
  // round 0 key also when it shares the key, which keeps the key compare out
  // of the address path.
  always_comb begin
    key_read = 1'b0;
    key_address = '0;
    if (job_valid) begin
      key_read = 1'b1;
      key_address = {job_key, 4'd0};
    end else if (a_step[0] && a_step != 5'd1) begin
      key_read = 1'b1;
      key_address = {a_key, a_step[4:1] + 4'd1};
    end else if (b_step[0] && !b_shared) begin
      key_read = 1'b1;
      key_address = {b_key, b_step[4:1] + 4'd1};
    end
  end

  // Entry block
  ime_clock_gate u_gate_entry (
    .clk(clk),
    .rst_n(rst_n),
    .enable(job_valid),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_block <= job_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_round <= 1'b0;
    end else begin
      entry_round <= job_valid;
    end
  end

  // Stage 1, whitening, SubBytes and ShiftRows
  assign stage1_load = a_step[0] | b_step[0];
  assign round_base = entry_round ? entry_block : state2;
  assign round_in = round_base ^ (entry_round ? key_data : '0);

  for (genvar i = 0; i < 16; i++) begin : g_sub_bytes
    ime_lane_sbox u_sbox (
      .data_in(round_in[8*i +: 8]),
      .data_out(sub_bytes[8*i +: 8])
    );
  end

  // Byte 4c+r (bits 127-32c-8r) comes from column c+r
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shift_rows[127 - 32*c - 8*r -: 8] = sub_bytes[127 - 32*((c + r) % 4) - 8*r -: 8];
    end
  end

  ime_clock_gate u_gate_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage1_load),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    state1 <= shift_rows;
  end

  // Stage 2, MixColumns and AddRoundKey
  assign stage2_load = (a_step != '0 && !a_step[0]) || (b_step != '0 && !b_step[0]);
  assign final_round = (a_step == LAST_STEP) || (b_step == LAST_STEP);

  for (genvar c = 0; c < 4; c++) begin : g_mix_columns
    ime_lane_mixcolumn u_mixcolumn (
      .column_in(state1[127 - 32*c -: 32]),
      .column_out(mix_columns[127 - 32*c -: 32])
    );
  end

  always_comb begin
    if (a_step == 5'd2) begin
      round_key = expanded_key;
    end else if (b_shared && b_step != '0 && !b_step[0]) begin
      round_key = key_b;
    end else begin
      round_key = key_data;
    end
  end

  assign round_out = (final_round ? state1 : mix_columns) ^ round_key;

  ime_clock_gate u_gate_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stage2_load),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    state2 <= round_out;
  end

  // Slot A round key 1, expanded from round key 0 in the slot B key register
  ime_lane_key_expand u_key_expand (
    .key_in(key_b),
    .key_out(expanded_key)
  );

  // Slot B key, the key that slot A used one cycle before
  // Round key 0 is loaded for every pass, because slot A expands round key 1
  // from it.
  assign key_b_load = (a_step == 5'd1) || (b_shared && b_step != '0 && a_step != '0 && !a_step[0]);

  ime_clock_gate u_gate_key_b (
    .clk(clk),
    .rst_n(rst_n),
    .enable(key_b_load),
    .scan_en(scan_en),
    .gated_clk(key_b_clk)
  );

  always_ff @(posedge key_b_clk) begin
    key_b <= a_step == 5'd2 ? expanded_key : key_data;
  end

  // Pad registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
    end else begin
      pad_valid <= final_round;
    end
  end

  ime_clock_gate u_gate_pad (
    .clk(clk),
    .rst_n(rst_n),
    .enable(final_round),
    .scan_en(scan_en),
    .gated_clk(pad_clk)
  );

  always_ff @(posedge pad_clk) begin
    pad_data <= round_out;
    pad_tag <= a_step == LAST_STEP ? a_tag : b_tag;
  end

endmodule
