// Inline memory encryption engine
module ime
  import ime_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // request link
  input  logic                   req_valid,
  input  logic [2:0]             req_opcode,
  input  logic [5:0]             req_id,
  input  logic [2:0]             req_domain,
  input  logic [45:0]            req_addr,
  input  logic [511:0]           req_data,
  input  logic [63:0]            req_tag,
  output logic                   req_credit,

  // response link
  output logic                   rsp_valid,
  output logic [5:0]             rsp_id,
  output logic [1:0]             rsp_status,
  output logic [511:0]           rsp_data,
  output logic [63:0]            rsp_tag,

  // metadata fetch
  output logic                   meta_valid,
  output logic [5:0]             meta_id,
  output logic [45:0]            meta_addr,
  input  logic                   meta_credit,

  output logic                   irq_error
);

  // Register the reset once for the top and the lanes
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Top scan chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:4*LANE_SCAN_CHAINS] = '0;

  // Lane ports
  logic [3:0]         job_valid;
  logic [3:0]         job_slot;
  logic [3:0][2:0]    job_domain;
  logic [3:0]         job_key_type;
  logic [3:0][127:0]  job_block;
  logic [3:0][8:0]    job_tag;
  logic [3:0]         pad_valid;
  logic [3:0][127:0]  pad_data;
  logic [3:0][8:0]    pad_tag;
  logic [3:0]         hash_valid;
  logic [3:0][2:0]    hash_domain;
  logic [3:0][127:0]  hash_block;
  logic [3:0]         part_valid;
  logic [3:0][63:0]   part_hash;
  logic [3:0]         cfg_valid;
  logic [3:0][1:0]    cfg_kind;
  logic [3:0][7:0]    cfg_addr;
  logic [3:0][127:0]  cfg_data;

  // Transaction table
  logic        query_busy;
  logic        query_read;
  logic        query_data;
  logic [5:0]  query_id;
  logic        open_valid;
  logic [5:0]  open_id;
  logic        open_read;
  logic [2:0]  open_domain;
  logic        protocol_valid;
  logic [5:0]  protocol_id;
  logic        data_valid;
  logic [5:0]  data_id;
  logic        lookup_valid;
  logic [5:0]  lookup_id;
  logic [1:0]  lookup_status;
  logic [1:0]  pair_written;
  logic [1:0][5:0] pair_id;
  logic        mac_written;
  logic [5:0]  mac_id;
  logic        pick_valid;
  logic [5:0]  pick_id;
  logic        release_valid;
  logic [5:0]  release_id;
  logic [5:0]  info_id;
  logic        info_read;
  logic [1:0]  info_status;
  logic [2:0]  info_domain;
  logic [63:0] ready;
  logic        looked_any;

  ime_transactions u_transactions (
    .clk(clk),
    .rst_n(reset_n),
    .open_valid(open_valid),
    .open_id(open_id),
    .open_read(open_read),
    .open_domain(open_domain),
    .protocol_valid(protocol_valid),
    .protocol_id(protocol_id),
    .data_valid(data_valid),
    .data_id(data_id),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_status(lookup_status),
    .pair0_valid(pair_written[0]),
    .pair0_id(pair_id[0]),
    .pair1_valid(pair_written[1]),
    .pair1_id(pair_id[1]),
    .mac_valid(mac_written),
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
    .info_domain(info_domain),
    .ready(ready),
    .looked_any(looked_any)
  );

  // Ingress and lookup queue
  logic         line_write;
  logic [5:0]   line_write_id;
  logic [511:0] line_data;
  logic         line_write_next;
  logic         tag_valid;
  logic [5:0]   tag_id;
  logic [63:0]  tag_value;
  logic         fetch_outstanding;
  logic [5:0]   fetch_id;
  logic         meta_data_valid;
  logic         meta_credit_pulse;
  logic         lookup_issue;
  logic [45:0]  lookup_addr;
  logic [2:0]   lookup_domain;
  logic         in_region;
  logic         keys_ok;
  logic         tree_ok;
  logic [37:0]  seed_line;
  logic         seed_hit;
  logic [63:0]  data_seed;
  logic [63:0]  mac_seed;
  logic         dispatch_space;
  logic         new_candidate;
  logic [5:0]   head_id;
  logic [2:0]   head_domain;
  logic [45:0]  head_addr;
  logic         lines_coming;
  logic         walk_start;
  logic         walk_done;
  logic         walk_pass;
  logic         config_head;
  logic         config_pop;
  logic         drop;

  ime_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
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
    .open_valid(open_valid),
    .open_id(open_id),
    .open_read(open_read),
    .open_domain(open_domain),
    .protocol_valid(protocol_valid),
    .protocol_id(protocol_id),
    .data_valid(data_valid),
    .data_id(data_id),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_status(lookup_status),
    .line_write(line_write),
    .line_write_id(line_write_id),
    .line_data(line_data),
    .line_write_next(line_write_next),
    .tag_valid(tag_valid),
    .tag_id(tag_id),
    .tag_value(tag_value),
    .fetch_outstanding(fetch_outstanding),
    .fetch_id(fetch_id),
    .meta_data_valid(meta_data_valid),
    .meta_credit_pulse(meta_credit_pulse),
    .lookup_issue(lookup_issue),
    .lookup_addr(lookup_addr),
    .lookup_domain(lookup_domain),
    .in_region(in_region),
    .keys_ok(keys_ok),
    .tree_ok(tree_ok),
    .seed_hit(seed_hit),
    .dispatch_space(dispatch_space),
    .new_candidate(new_candidate),
    .head_id(head_id),
    .head_domain(head_domain),
    .head_addr(head_addr),
    .lines_coming(lines_coming),
    .walk_start(walk_start),
    .walk_done(walk_done),
    .walk_pass(walk_pass),
    .config_head(config_head),
    .config_pop(config_pop),
    .drop(drop)
  );

  // Configuration registers
  logic [7:0]       key_valid;
  logic             root_loaded;
  logic [511:0]     root;
  logic             region_loaded;
  logic [45:0]      region_base;
  logic [45:0]      region_limit;
  logic [46:0]      tree_limit;
  logic [2:0]       tree_levels;
  logic [4:0][45:0] tree_base;
  logic             invalidate;
  logic             irq_clear;
  logic             config_busy;
  logic             config_line_read;
  logic [5:0]       config_line_id;
  logic [511:0]     held_line;
  logic             config_valid;
  logic [5:0]       config_id;
  logic [1:0]       config_status;
  logic             config_accept;
  logic             walker_idle;
  logic             dispatch_idle;
  logic             datapath_idle;

  ime_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .head_valid(config_head),
    .head_id(head_id),
    .head_addr(head_addr),
    .pop(config_pop),
    .looked_any(looked_any),
    .walker_idle(walker_idle),
    .dispatch_idle(dispatch_idle),
    .datapath_idle(datapath_idle),
    .line_write(line_write),
    .line_read(config_line_read),
    .line_read_id(config_line_id),
    .line_data(held_line),
    .cfg_valid(cfg_valid),
    .cfg_kind(cfg_kind),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .key_valid(key_valid),
    .root_loaded(root_loaded),
    .root(root),
    .region_loaded(region_loaded),
    .region_base(region_base),
    .region_limit(region_limit),
    .tree_limit(tree_limit),
    .tree_levels(tree_levels),
    .tree_base(tree_base),
    .invalidate(invalidate),
    .irq_clear(irq_clear),
    .busy(config_busy),
    .response_valid(config_valid),
    .response_id(config_id),
    .response_status(config_status),
    .response_accept(config_accept)
  );

  // Region check and seed cache
  logic [7:0]   seed_set;
  logic         fill_valid;
  logic [7:0]   fill_set;
  logic [31:0]  fill_tag;
  logic [127:0] fill_record;

  ime_region u_region (
    .clk(clk),
    .issue(lookup_issue),
    .addr(lookup_addr),
    .domain(lookup_domain),
    .region_loaded(region_loaded),
    .region_base(region_base),
    .region_limit(region_limit),
    .tree_limit(tree_limit),
    .key_valid(key_valid),
    .root_loaded(root_loaded),
    .seed_set(seed_set),
    .in_region(in_region),
    .keys_ok(keys_ok),
    .tree_ok(tree_ok),
    .seed_line(seed_line)
  );

  ime_seed_cache u_seed_cache (
    .clk(clk),
    .rst_n(reset_n),
    .read_valid(lookup_issue),
    .read_set(seed_set),
    .page_high(seed_line[37:6]),
    .hit(seed_hit),
    .data_seed(data_seed),
    .mac_seed(mac_seed),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_tag(fill_tag),
    .fill_record(fill_record),
    .invalidate(invalidate)
  );

  // Pad jobs
  logic         meta_request;
  logic [127:0] meta_block;
  logic         meta_accept;

  ime_dispatch u_dispatch (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .new_candidate(new_candidate),
    .new_hit(seed_hit),
    .new_id(head_id),
    .new_domain(head_domain),
    .new_addr(head_addr),
    .new_data_seed(data_seed),
    .new_mac_seed(mac_seed),
    .lines_coming(lines_coming),
    .space(dispatch_space),
    .meta_request(meta_request),
    .meta_block(meta_block),
    .meta_accept(meta_accept),
    .idle(dispatch_idle),
    .job_valid(job_valid),
    .job_slot(job_slot),
    .job_domain(job_domain),
    .job_key_type(job_key_type),
    .job_block(job_block),
    .job_tag(job_tag)
  );

  // Pad buffer
  logic         pad_read;
  logic         tag_read;
  logic [5:0]   read_id;
  logic [511:0] pads;
  logic [63:0]  mac_word;
  logic         meta_pad_valid;
  logic [63:0]  meta_pad;
  logic         pair_write_next;
  logic         queues_empty;

  ime_pad_buffer u_pad_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pad_valid(pad_valid),
    .pad_tag(pad_tag),
    .pad_data(pad_data),
    .tag_valid(tag_valid),
    .tag_id(tag_id),
    .tag_value(tag_value),
    .pad_read(pad_read),
    .tag_read(tag_read),
    .read_id(read_id),
    .pads(pads),
    .mac_word(mac_word),
    .pair_written(pair_written),
    .pair_id(pair_id),
    .mac_written(mac_written),
    .mac_id(mac_id),
    .meta_pad_valid(meta_pad_valid),
    .meta_pad(meta_pad),
    .pair_write_next(pair_write_next),
    .queues_empty(queues_empty)
  );

  // Held lines
  logic line_read;

  ime_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .write_valid(line_write),
    .write_id(line_write_id),
    .write_data(line_data),
    .completion_read(line_read),
    .completion_id(read_id),
    .config_read(config_line_read),
    .config_id(config_line_id),
    .read_data(held_line)
  );

  // Completion
  logic         walk_hash_request;
  logic [511:0] staging;
  logic         walk_hash_accept;
  logic         walk_hash_done;
  logic [63:0]  walk_hash;
  logic         data_load;
  logic [511:0] data_value;
  logic         data_clear;
  logic         data_busy;
  logic         response_valid;
  logic [5:0]   response_id;
  logic [1:0]   response_status;
  logic [63:0]  response_tag;

  ime_datapath u_datapath (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ready(ready),
    .line_write_next(line_write_next),
    .pair_write_next(pair_write_next),
    .queues_empty(queues_empty),
    .pause(config_busy),
    .pick_valid(pick_valid),
    .pick_id(pick_id),
    .info_id(info_id),
    .info_read(info_read),
    .info_status(info_status),
    .info_domain(info_domain),
    .line_read(line_read),
    .pad_read(pad_read),
    .tag_read(tag_read),
    .read_id(read_id),
    .line_data(held_line),
    .pads(pads),
    .mac_word(mac_word),
    .walk_request(walk_hash_request),
    .walk_line(staging),
    .walk_accept(walk_hash_accept),
    .walk_done(walk_hash_done),
    .walk_hash(walk_hash),
    .hash_valid(hash_valid),
    .hash_domain(hash_domain),
    .hash_block(hash_block),
    .part_valid(part_valid),
    .part_hash(part_hash),
    .data_load(data_load),
    .data_value(data_value),
    .data_clear(data_clear),
    .data_busy(data_busy),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_status(response_status),
    .response_tag(response_tag),
    .idle(datapath_idle)
  );

  // Tree walker and node cache
  logic         node_tag_read;
  logic         node_data_read;
  logic [7:0]   node_set;
  logic [33:0]  node_tag;
  logic         node_valid;
  logic [511:0] node_data;
  logic         node_write;
  logic [33:0]  node_write_tag;
  logic         node_mark;

  ime_walker u_walker (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(walk_start),
    .start_id(head_id),
    .start_line(seed_line),
    .done(walk_done),
    .pass(walk_pass),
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
    .meta_data(line_data),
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
    .hash_request(walk_hash_request),
    .staging(staging),
    .hash_accept(walk_hash_accept),
    .hash_done(walk_hash_done),
    .hash_value(walk_hash),
    .mac_request(meta_request),
    .mac_block(meta_block),
    .mac_accept(meta_accept),
    .pad_valid(meta_pad_valid),
    .pad_value(meta_pad),
    .idle(walker_idle)
  );

  ime_node_cache u_node_cache (
    .clk(clk),
    .rst_n(reset_n),
    .tag_read(node_tag_read),
    .data_read(node_data_read),
    .read_set(node_set),
    .tag(node_tag),
    .valid_read(node_valid),
    .data(node_data),
    .write_valid(node_write),
    .write_set(node_set),
    .write_tag(node_write_tag),
    .write_data(line_data),
    .mark_valid(node_mark),
    .mark_set(node_set),
    .invalidate(invalidate)
  );

  // Responses
  ime_egress u_egress (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .data_load(data_load),
    .data_value(data_value),
    .data_clear(data_clear),
    .data_busy(data_busy),
    .completion_valid(response_valid),
    .completion_id(response_id),
    .completion_status(response_status),
    .completion_tag(response_tag),
    .config_valid(config_valid),
    .config_id(config_id),
    .config_status(config_status),
    .config_accept(config_accept),
    .drop(drop),
    .irq_clear(irq_clear),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .irq_error(irq_error),
    .release_valid(release_valid),
    .release_id(release_id)
  );

  // Lane job pipeline registers
  // A job crosses to its lane pins in a cycle of its own, so that the seed hit that starts it
  // has the whole of its cycle to reach the job registers in the dispatch.
  logic [3:0]         lane_job_valid;
  logic [3:0]         lane_job_slot;
  logic [3:0][2:0]    lane_job_domain;
  logic [3:0]         lane_job_key_type;
  logic [3:0][127:0]  lane_job_block;
  logic [3:0][8:0]    lane_job_tag;

  always_ff @(posedge clk) begin
    if (!reset_n)
      lane_job_valid <= '0;
    else
      lane_job_valid <= job_valid;
  end

  always_ff @(posedge clk) begin
    lane_job_slot <= job_slot;
    lane_job_domain <= job_domain;
    lane_job_key_type <= job_key_type;
    lane_job_block <= job_block;
    lane_job_tag <= job_tag;
  end

  // Lanes, west to east
  ime_lane u_lane0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:0]),
    .scan_out(scan_out[11:0]),
    .job_valid(lane_job_valid[0]),
    .job_slot(lane_job_slot[0]),
    .job_domain(lane_job_domain[0]),
    .job_key_type(lane_job_key_type[0]),
    .job_block(lane_job_block[0]),
    .job_tag(lane_job_tag[0]),
    .pad_valid(pad_valid[0]),
    .pad_data(pad_data[0]),
    .pad_tag(pad_tag[0]),
    .hash_valid(hash_valid[0]),
    .hash_domain(hash_domain[0]),
    .hash_block(hash_block[0]),
    .part_valid(part_valid[0]),
    .part_hash(part_hash[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_kind(cfg_kind[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0])
  );

  ime_lane u_lane1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:12]),
    .scan_out(scan_out[23:12]),
    .job_valid(lane_job_valid[1]),
    .job_slot(lane_job_slot[1]),
    .job_domain(lane_job_domain[1]),
    .job_key_type(lane_job_key_type[1]),
    .job_block(lane_job_block[1]),
    .job_tag(lane_job_tag[1]),
    .pad_valid(pad_valid[1]),
    .pad_data(pad_data[1]),
    .pad_tag(pad_tag[1]),
    .hash_valid(hash_valid[1]),
    .hash_domain(hash_domain[1]),
    .hash_block(hash_block[1]),
    .part_valid(part_valid[1]),
    .part_hash(part_hash[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_kind(cfg_kind[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1])
  );

  ime_lane u_lane2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[35:24]),
    .scan_out(scan_out[35:24]),
    .job_valid(lane_job_valid[2]),
    .job_slot(lane_job_slot[2]),
    .job_domain(lane_job_domain[2]),
    .job_key_type(lane_job_key_type[2]),
    .job_block(lane_job_block[2]),
    .job_tag(lane_job_tag[2]),
    .pad_valid(pad_valid[2]),
    .pad_data(pad_data[2]),
    .pad_tag(pad_tag[2]),
    .hash_valid(hash_valid[2]),
    .hash_domain(hash_domain[2]),
    .hash_block(hash_block[2]),
    .part_valid(part_valid[2]),
    .part_hash(part_hash[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_kind(cfg_kind[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2])
  );

  ime_lane u_lane3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[47:36]),
    .scan_out(scan_out[47:36]),
    .job_valid(lane_job_valid[3]),
    .job_slot(lane_job_slot[3]),
    .job_domain(lane_job_domain[3]),
    .job_key_type(lane_job_key_type[3]),
    .job_block(lane_job_block[3]),
    .job_tag(lane_job_tag[3]),
    .pad_valid(pad_valid[3]),
    .pad_data(pad_data[3]),
    .pad_tag(pad_tag[3]),
    .hash_valid(hash_valid[3]),
    .hash_domain(hash_domain[3]),
    .hash_block(hash_block[3]),
    .part_valid(part_valid[3]),
    .part_hash(part_hash[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_kind(cfg_kind[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3])
  );

endmodule
