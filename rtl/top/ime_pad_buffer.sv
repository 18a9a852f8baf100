// Pad buffer
module ime_pad_buffer
  import ime_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // lane returns
  input  logic [3:0]           pad_valid,
  input  logic [3:0][8:0]      pad_tag,
  input  logic [3:0][127:0]    pad_data,

  // READ_DATA tag
  input  logic                 tag_valid,
  input  logic [5:0]           tag_id,
  input  logic [63:0]          tag_value,

  // completion reads of the pads and MAC pad, then of the received tag
  input  logic                 pad_read,
  input  logic                 tag_read,
  input  logic [5:0]           read_id,
  output logic [511:0]         pads,
  output logic [63:0]          mac_word,

  // written
  output logic [1:0]           pair_written,
  output logic [1:0][5:0]      pair_id,
  output logic                 mac_written,
  output logic [5:0]           mac_id,

  // metadata MAC pad for the walker
  output logic                 meta_pad_valid,
  output logic [63:0]          meta_pad,

  // status for the completion issue
  output logic                 pair_write_next,
  output logic                 queues_empty
);

  localparam logic [1:0] TYPE_MAC  = 2'd2;
  localparam logic [1:0] TYPE_META = 2'd3;

  // Lane return registers, one bank a lane, loaded straight from its pins
  logic [3:0]        return_valid;
  logic [3:0][8:0]   return_tag;
  logic [3:0][127:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= '0;
    else
      return_valid <= pad_valid;
  end

  always_ff @(posedge clk) begin
    return_tag <= pad_tag;
    return_data <= pad_data;
  end

  // Counter pairs

  logic [1:0]        first_valid;
  logic [1:0]        second_valid;
  logic [1:0][5:0]   second_id;
  logic [1:0][127:0] first_pad;
  logic [1:0][127:0] second_pad;

  for (genvar q = 0; q < 2; q++) begin : g_pair
    logic [3:0]   select;
    logic         arrive;
    logic         slot;
    logic [5:0]   id;
    logic [127:0] data;
    logic         first_clock;
    logic         second_clock;
    logic [127:0] first;
    logic [127:0] second;

    // Pick the lane that returns a pad of this pair
    always_comb begin
      slot = 1'b0;
      id = '0;
      data = '0;
      for (int l = 0; l < 4; l++) begin
        select[l] = return_valid[l] && return_tag[l][8:7] == 2'(q);
        slot |= select[l] & return_tag[l][6];
        id |= {6{select[l]}} & return_tag[l][5:0];
        data |= {128{select[l]}} & return_data[l];
      end
    end

    assign arrive = |select;

    // A pass of one pair starts at most once every two cycles
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !$isunknown($onehot0(select)) |-> $onehot0(select));

    ime_clock_gate u_first_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(arrive && !slot),
      .scan_en(scan_en),
      .gated_clk(first_clock)
    );

    ime_clock_gate u_second_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(arrive && slot),
      .scan_en(scan_en),
      .gated_clk(second_clock)
    );

    always_ff @(posedge first_clock) begin
      first <= data;
    end

    always_ff @(posedge second_clock) begin
      second <= data;
    end

    assign first_pad[q] = first;
    assign second_pad[q] = second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[q]  <= 1'b0;
        second_valid[q] <= 1'b0;
        second_id[q]    <= '0;
      end else begin
        first_valid[q]  <= arrive ? !slot : 1'b0;
        second_valid[q] <= arrive && slot;
        if (arrive && slot)
          second_id[q] <= id;
      end
    end

    // Write the word once both pads of the pair are staged
    ime_sram_64x256 u_pads (
      .clk(clk),
      .enable(second_valid[q] || pad_read),
      .write(second_valid[q]),
      .address(second_valid[q] ? second_id[q] : read_id),
      .write_data({second_pad[q], first_pad[q]}),
      .read_data(pads[256*q +: 256])
    );

    assign pair_written[q] = second_valid[q];
    assign pair_id[q] = second_id[q];
  end

  // The completion issue sees the write one cycle ahead
  assign pair_write_next = |first_valid;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(pad_read && |second_valid)) |-> !(pad_read && |second_valid));

  // Data MAC pads and metadata MAC pads

  logic [3:0]  mac_select;
  logic [3:0]  meta_select;
  logic [63:0] mac_value;
  logic [5:0]  mac_arrival_id;
  logic [63:0] meta_value;

  always_comb begin
    mac_value = '0;
    mac_arrival_id = '0;
    meta_value = '0;
    for (int l = 0; l < 4; l++) begin
      mac_select[l] = return_valid[l] && return_tag[l][8:7] == TYPE_MAC;
      meta_select[l] = return_valid[l] && return_tag[l][8:7] == TYPE_META;
      mac_value |= {64{mac_select[l]}} & return_data[l][63:0];
      mac_arrival_id |= {6{mac_select[l]}} & return_tag[l][5:0];
      meta_value |= {64{meta_select[l]}} & return_data[l][63:0];
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown($onehot0(mac_select | meta_select)) |-> $onehot0(mac_select | meta_select));

  always_ff @(posedge clk) begin
    if (!rst_n)
      meta_pad_valid <= 1'b0;
    else
      meta_pad_valid <= |meta_select;
  end

  always_ff @(posedge clk) begin
    if (|meta_select)
      meta_pad <= meta_value;
  end

  // The MAC SRAM serves completion reads first, then MAC pads, then received
  // tags. MAC passes start at least four cycles apart, so MAC pads come at most two
  // in any four cycles. The completion issues only with both queues empty and
  // then holds the port for two cycles. Tags come at least two cycles apart.
  // From an issue the MAC queue reaches two entries and the tag queue three,
  // after which the free cycles keep pace with the arrivals.
  localparam int MAC_DEPTH = 2;
  localparam int TAG_DEPTH = 4;

  logic [MAC_DEPTH-1:0][69:0] mac_queue;
  logic [1:0]                 mac_count;
  logic [TAG_DEPTH-1:0][69:0] tag_queue;
  logic [2:0]                 tag_count;
  logic                       mac_write;
  logic                       tag_write;
  logic [6:0]                 mac_address;
  logic [63:0]                mac_write_data;

  assign mac_write = !pad_read && !tag_read && mac_count != 0;
  assign tag_write = !pad_read && !tag_read && mac_count == 0 && tag_count != 0;

  always_comb begin
    if (pad_read)
      mac_address = {1'b0, read_id};
    else if (tag_read)
      mac_address = {1'b1, read_id};
    else if (mac_write)
      mac_address = {1'b0, mac_queue[0][69:64]};
    else
      mac_address = {1'b1, tag_queue[0][69:64]};
  end

  assign mac_write_data = mac_write ? mac_queue[0][63:0] : tag_queue[0][63:0];

  ime_sram_128x64 u_mac (
    .clk(clk),
    .enable(pad_read || tag_read || mac_write || tag_write),
    .write(mac_write || tag_write),
    .address(mac_address),
    .write_data(mac_write_data),
    .read_data(mac_word)
  );

  // Shift the queues, head at entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_count <= '0;
    end else begin
      mac_count <= mac_count + 2'(|mac_select) - 2'(mac_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MAC_DEPTH; e++) begin
      if (mac_write) begin
        if (|mac_select && 2'(e) == mac_count - 2'd1)
          mac_queue[e] <= {mac_arrival_id, mac_value};
        else if (e < MAC_DEPTH - 1)
          mac_queue[e] <= mac_queue[e+1];
      end else if (|mac_select && 2'(e) == mac_count) begin
        mac_queue[e] <= {mac_arrival_id, mac_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + 3'(tag_valid) - 3'(tag_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TAG_DEPTH; e++) begin
      if (tag_write) begin
        if (tag_valid && 3'(e) == tag_count - 3'd1)
          tag_queue[e] <= {tag_id, tag_value};
        else if (e < TAG_DEPTH - 1)
          tag_queue[e] <= tag_queue[e+1];
      end else if (tag_valid && 3'(e) == tag_count) begin
        tag_queue[e] <= {tag_id, tag_value};
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(|mac_select) || mac_count < 2'(MAC_DEPTH) || mac_write) |-> !(|mac_select) || mac_count < 2'(MAC_DEPTH) || mac_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!tag_valid || tag_count < 3'(TAG_DEPTH) || tag_write) |-> !tag_valid || tag_count < 3'(TAG_DEPTH) || tag_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(pad_read && tag_read)) |-> !(pad_read && tag_read));

  assign mac_written = mac_write;
  assign mac_id = mac_queue[0][69:64];
  assign queues_empty = mac_count == 0 && tag_count == 0;

endmodule
