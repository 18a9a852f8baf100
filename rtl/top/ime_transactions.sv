// Transaction table
module ime_transactions
  import ime_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // request accepted
  input  logic        open_valid,
  input  logic [5:0]  open_id,
  input  logic        open_read,
  input  logic [2:0]  open_domain,

  // READ_DATA on a free id
  input  logic        protocol_valid,
  input  logic [5:0]  protocol_id,

  // READ_DATA taken
  input  logic        data_valid,
  input  logic [5:0]  data_id,

  // lookup outcome
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_id,
  input  logic [1:0]  lookup_status,

  // pads written
  input  logic        pair0_valid,
  input  logic [5:0]  pair0_id,
  input  logic        pair1_valid,
  input  logic [5:0]  pair1_id,
  input  logic        mac_valid,
  input  logic [5:0]  mac_id,

  // completion picked
  input  logic        pick_valid,
  input  logic [5:0]  pick_id,

  // response left
  input  logic        release_valid,
  input  logic [5:0]  release_id,

  // ingress query
  input  logic [5:0]  query_id,
  output logic        query_busy,
  output logic        query_read,
  output logic        query_data,

  // datapath query
  input  logic [5:0]  info_id,
  output logic        info_read,
  output logic [1:0]  info_status,
  output logic [2:0]  info_domain,

  output logic [63:0] ready,
  output logic        looked_any
);

  logic [63:0] busy;
  logic [63:0] read;
  logic [63:0] data;
  logic [63:0] looked;
  logic [63:0] picked;
  logic [63:0] pad0;
  logic [63:0] pad1;
  logic [63:0] padm;
  logic [1:0]  status [64];
  logic [2:0]  domain [64];

  // Update every entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n) begin
        busy[i]   <= 1'b0;
        read[i]   <= 1'b0;
        data[i]   <= 1'b0;
        looked[i] <= 1'b0;
        picked[i] <= 1'b0;
        pad0[i]   <= 1'b0;
        pad1[i]   <= 1'b0;
        padm[i]   <= 1'b0;
        status[i] <= ST_OK;
        domain[i] <= 3'd0;
      end else if (release_valid && release_id == 6'(i)) begin
        busy[i]   <= 1'b0;
        looked[i] <= 1'b0;
        picked[i] <= 1'b0;
      end else if (open_valid && open_id == 6'(i)) begin
        busy[i]   <= 1'b1;
        read[i]   <= open_read;
        data[i]   <= !open_read;
        looked[i] <= 1'b0;
        picked[i] <= 1'b0;
        pad0[i]   <= 1'b0;
        pad1[i]   <= 1'b0;
        padm[i]   <= 1'b0;
        status[i] <= ST_OK;
        domain[i] <= open_domain;
      end else if (protocol_valid && protocol_id == 6'(i)) begin
        busy[i]   <= 1'b1;
        read[i]   <= 1'b0;
        data[i]   <= 1'b1;
        looked[i] <= 1'b1;
        picked[i] <= 1'b0;
        status[i] <= ST_PROTOCOL;
        domain[i] <= 3'd0;
      end else begin
        if (data_valid && data_id == 6'(i))
          data[i] <= 1'b1;
        if (lookup_valid && lookup_id == 6'(i)) begin
          looked[i] <= 1'b1;
          status[i] <= lookup_status;
        end
        if (pair0_valid && pair0_id == 6'(i))
          pad0[i] <= 1'b1;
        if (pair1_valid && pair1_id == 6'(i))
          pad1[i] <= 1'b1;
        if (mac_valid && mac_id == 6'(i))
          padm[i] <= 1'b1;
        if (pick_valid && pick_id == 6'(i))
          picked[i] <= 1'b1;
      end
    end
  end

  // Find ids ready for completion
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      ready[i] = busy[i] && looked[i] && !picked[i] && data[i] &&
                 (status[i] != ST_OK || (pad0[i] && pad1[i] && padm[i]));
    end
  end

  assign looked_any = |(busy & looked);

  // Answer queries
  assign query_busy  = busy[query_id];
  assign query_read  = read[query_id];
  assign query_data  = data[query_id];
  assign info_read   = read[info_id];
  assign info_status = status[info_id];
  assign info_domain = domain[info_id];

endmodule
