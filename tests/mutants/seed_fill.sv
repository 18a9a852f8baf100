// Seed cache as the walker fills it
module mutant_seed_fill
  import ime_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [5:0]        start_id,
  input  logic [37:0]       start_line,
  output logic              done,
  output logic              pass,
  input  logic [2:0]        tree_levels,
  input  logic [4:0][45:0]  tree_base,
  input  logic [511:0]      root,
  input  logic              meta_credit_pulse,
  output logic              meta_valid,
  output logic [5:0]        meta_id,
  output logic [45:0]       meta_addr,
  output logic              fetch_outstanding,
  output logic [5:0]        fetch_id,
  input  logic              meta_data_valid,
  input  logic [511:0]      meta_data,
  output logic              node_tag_read,
  output logic              node_data_read,
  output logic [7:0]        node_set,
  input  logic [33:0]       node_tag,
  input  logic              node_valid,
  input  logic [511:0]      node_data,
  output logic              node_write,
  output logic [33:0]       node_write_tag,
  output logic              node_mark,
  output logic              hash_request,
  output logic [511:0]      staging,
  input  logic              hash_accept,
  input  logic              hash_done,
  input  logic [63:0]       hash_value,
  output logic              mac_request,
  output logic [127:0]      mac_block,
  input  logic              mac_accept,
  input  logic              pad_valid,
  input  logic [63:0]       pad_value,
  input  logic              read_valid,
  input  logic [7:0]        read_set,
  input  logic [31:0]       page_high,
  output logic              hit,
  output logic [63:0]       data_seed,
  output logic [63:0]       mac_seed,
  input  logic              invalidate
);

  logic         walker_idle;
  logic         fill_valid;
  logic [7:0]   fill_set;
  logic [31:0]  fill_tag;
  logic [127:0] fill_record;

  ime_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .start_id(start_id),
    .start_line(start_line),
    .done(done),
    .pass(pass),
    .tree_levels(tree_levels),
    .tree_base(tree_base),
    .root(root),
    .meta_credit_pulse(meta_credit_pulse),
    .meta_valid(meta_valid),
    .meta_id(meta_id),
    .meta_addr(meta_addr),
    .fetch_outstanding(fetch_outstanding),
    .fetch_id(fetch_id),
    .meta_data_valid(meta_data_valid),
    .meta_data(meta_data),
    .node_tag_read(node_tag_read),
    .node_data_read(node_data_read),
    .node_set(node_set),
    .node_tag(node_tag),
    .node_valid(node_valid),
    .node_data(node_data),
    .node_write(node_write),
    .node_write_tag(node_write_tag),
    .node_mark(node_mark),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_tag(fill_tag),
    .fill_record(fill_record),
    .hash_request(hash_request),
    .staging(staging),
    .hash_accept(hash_accept),
    .hash_done(hash_done),
    .hash_value(hash_value),
    .mac_request(mac_request),
    .mac_block(mac_block),
    .mac_accept(mac_accept),
    .pad_valid(pad_valid),
    .pad_value(pad_value),
    .idle(walker_idle)
  );


  // Read and invalidate only while the walker is idle
  logic read;
  logic clear;
  logic found;
  logic compare;

  assign read = read_valid && walker_idle;
  assign clear = invalidate && walker_idle;

  ime_seed_cache u_seed_cache (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(read),
    .read_set(read_set),
    .page_high(page_high),
    .hit(found),
    .data_seed(data_seed),
    .mac_seed(mac_seed),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_tag(fill_tag),
    .fill_record(fill_record),
    .invalidate(clear)
  );

  // Show the hit only in the compare cycle of a read
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare <= 1'b0;
    else
      compare <= read;
  end

  assign hit = found && compare;

endmodule
