// Ingress as its consumers read it
module mutant_ingress_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [2:0]   req_opcode,
  input  logic [5:0]   req_id,
  input  logic [2:0]   req_domain,
  input  logic [45:0]  req_addr,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_tag,
  output logic         req_credit,
  input  logic         meta_credit,
  output logic [5:0]   query_id,
  input  logic         query_busy,
  input  logic         query_read,
  input  logic         query_data,
  output logic         open_valid,
  output logic [5:0]   open_id,
  output logic         open_read,
  output logic [2:0]   open_domain,
  output logic         protocol_valid,
  output logic [5:0]   protocol_id,
  output logic         data_valid,
  output logic [5:0]   data_id,
  output logic         lookup_valid,
  output logic [5:0]   lookup_id,
  output logic [1:0]   lookup_status,
  output logic         line_write,
  output logic [5:0]   line_write_id,
  output logic [511:0] line_data,
  output logic         line_write_next,
  output logic         tag_valid,
  output logic [5:0]   tag_id,
  output logic [63:0]  tag_value,
  input  logic         fetch_outstanding,
  input  logic [5:0]   fetch_id,
  output logic         meta_data_valid,
  output logic         meta_credit_pulse,
  output logic         lookup_issue,
  output logic [45:0]  lookup_addr,
  output logic [2:0]   lookup_domain,
  input  logic         in_region,
  input  logic         keys_ok,
  input  logic         tree_ok,
  input  logic         seed_hit,
  input  logic         dispatch_space,
  output logic         new_candidate,
  output logic [5:0]   head_id,
  output logic [2:0]   head_domain,
  output logic [45:0]  head_addr,
  output logic         lines_coming,
  output logic         walk_start,
  input  logic         walk_done,
  input  logic         walk_pass,
  output logic         config_head,
  input  logic         config_pop,
  output logic         drop
);

  logic [5:0]  id;
  logic [2:0]  domain;
  logic [45:0] addr;
  logic [5:0]  looked_id;
  logic        decoded_open_valid;
  logic        decoded_open_read;
  logic        decoded_protocol_valid;
  logic        decoded_data_valid;
  logic        decoded_tag_valid;
  logic        decoded_lookup_issue;
  logic        decoded_line_write_next;

  // Take the end of a walk only while one runs, and the answer to a CONFIG only while it is at
  // the head, as the walker and the configuration unit give them
  logic        walking;

  always_ff @(posedge clk) begin
    if (!rst_n)
      walking <= 1'b0;
    else if (walk_start)
      walking <= 1'b1;
    else if (walk_done)
      walking <= 1'b0;
  end

  ime_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_id(req_id),
    .req_domain(req_domain),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_tag(req_tag),
    .req_credit(req_credit),
    .meta_credit(meta_credit),
    .query_id(query_id),
    .query_busy(query_busy),
    .query_read(query_read),
    .query_data(query_data),
    .open_valid(decoded_open_valid),
    .open_id(open_id),
    .open_read(decoded_open_read),
    .open_domain(open_domain),
    .protocol_valid(decoded_protocol_valid),
    .protocol_id(protocol_id),
    .data_valid(decoded_data_valid),
    .data_id(data_id),
    .lookup_valid(lookup_valid),
    .lookup_id(looked_id),
    .lookup_status(lookup_status),
    .line_write(line_write),
    .line_write_id(line_write_id),
    .line_data(line_data),
    .line_write_next(decoded_line_write_next),
    .tag_valid(decoded_tag_valid),
    .tag_id(tag_id),
    .tag_value(tag_value),
    .fetch_outstanding(fetch_outstanding),
    .fetch_id(fetch_id),
    .meta_data_valid(meta_data_valid),
    .meta_credit_pulse(meta_credit_pulse),
    .lookup_issue(decoded_lookup_issue),
    .lookup_addr(lookup_addr),
    .lookup_domain(lookup_domain),
    .in_region(in_region),
    .keys_ok(keys_ok),
    .tree_ok(tree_ok),
    .seed_hit(seed_hit),
    .dispatch_space(dispatch_space),
    .new_candidate(new_candidate),
    .head_id(id),
    .head_domain(domain),
    .head_addr(addr),
    .lines_coming(lines_coming),
    .walk_start(walk_start),
    .walk_done(walk_done && walking),
    .walk_pass(walk_pass),
    .config_head(config_head),
    .config_pop(config_pop && config_head),
    .drop(drop)
  );

  // Show the strobes of the decode only outside reset, in which their consumers clear themselves
  assign open_valid = decoded_open_valid && rst_n;
  assign open_read = decoded_open_read && rst_n;
  assign protocol_valid = decoded_protocol_valid && rst_n;
  assign data_valid = decoded_data_valid && rst_n;
  assign tag_valid = decoded_tag_valid && rst_n;
  assign lookup_issue = decoded_lookup_issue && rst_n;
  assign line_write_next = decoded_line_write_next && rst_n;

  // Count the entries from the queue's own ports: opened less popped since reset
  logic [3:0] entries;
  logic       held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entries <= '0;
    else
      entries <= entries - 4'(lookup_valid || (config_pop && config_head)) + 4'(decoded_open_valid);
  end

  assign held = entries != '0;

  // Show the head only while it holds an entry
  assign head_id = id & {6{held}};
  assign head_domain = domain & {3{held}};
  assign head_addr = addr & {46{held}};
  assign lookup_id = looked_id & {6{held}};

endmodule
