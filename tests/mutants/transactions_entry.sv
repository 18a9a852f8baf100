// Transaction table as the ingress and the datapath use it
module mutant_transactions_entry
  import ime_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_valid,
  input  logic [5:0]  open_id,
  input  logic        open_read,
  input  logic [2:0]  open_domain,
  input  logic        protocol_valid,
  input  logic [5:0]  protocol_id,
  input  logic        data_valid,
  input  logic [5:0]  data_id,
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_id,
  input  logic [1:0]  lookup_status,
  input  logic        pair0_valid,
  input  logic [5:0]  pair0_id,
  input  logic        pair1_valid,
  input  logic [5:0]  pair1_id,
  input  logic        mac_valid,
  input  logic [5:0]  mac_id,
  input  logic        pick_valid,
  input  logic [5:0]  pick_id,
  input  logic        release_valid,
  input  logic [5:0]  release_id,
  input  logic [5:0]  query_id,
  output logic        query_busy,
  output logic        query_read,
  output logic        query_data,
  input  logic [5:0]  info_id,
  output logic        info_read,
  output logic [1:0]  info_status,
  output logic [2:0]  info_domain,
  output logic [63:0] ready,
  output logic        looked_any
);

  // Track the ids opened since their last READ_DATA on a free id
  logic [63:0] opened;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n)
        opened[i] <= 1'b0;
      else if (release_valid && release_id == 6'(i))
        opened[i] <= opened[i];
      else if (open_valid && open_id == 6'(i))
        opened[i] <= 1'b1;
      else if (protocol_valid && protocol_id == 6'(i))
        opened[i] <= 1'b0;
    end
  end

  // Give a lookup outcome only for an opened id
  logic       lookup_opened;
  logic [2:0] domain;

  assign lookup_opened = lookup_valid && opened[lookup_id];

  ime_transactions u_transactions (
    .clk(clk),
    .rst_n(rst_n),
    .open_valid(open_valid),
    .open_id(open_id),
    .open_read(open_read),
    .open_domain(open_domain),
    .protocol_valid(protocol_valid),
    .protocol_id(protocol_id),
    .data_valid(data_valid),
    .data_id(data_id),
    .lookup_valid(lookup_opened),
    .lookup_id(lookup_id),
    .lookup_status(lookup_status),
    .pair0_valid(pair0_valid),
    .pair0_id(pair0_id),
    .pair1_valid(pair1_valid),
    .pair1_id(pair1_id),
    .mac_valid(mac_valid),
    .mac_id(mac_id),
    .pick_valid(pick_valid),
    .pick_id(pick_id),
    .release_valid(release_valid),
    .release_id(release_id),
    .query_id(query_id),
    .query_busy(query_busy),
    .query_read(query_read),
    .query_data(query_data),
    .info_id(info_id),
    .info_read(info_read),
    .info_status(info_status),
    .info_domain(domain),
    .ready(ready),
    .looked_any(looked_any)
  );

  // Show the domain only with status OK, where the datapath hashes the line
  assign info_domain = domain & {3{info_status == ST_OK}};

endmodule
