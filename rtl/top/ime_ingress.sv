// Request ingress and lookup queue
module ime_ingress
  import ime_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request link
  input  logic         req_valid,
  input  logic [2:0]   req_opcode,
  input  logic [5:0]   req_id,
  input  logic [2:0]   req_domain,
  input  logic [45:0]  req_addr,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_tag,
  output logic         req_credit,
  input  logic         meta_credit,

  // transaction table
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

  // held line, written one cycle after the decode from the data register
  output logic         line_write,
  output logic [5:0]   line_write_id,
  output logic [511:0] line_data,
  output logic         line_write_next,

  // received tag
  output logic         tag_valid,
  output logic [5:0]   tag_id,
  output logic [63:0]  tag_value,

  // metadata fetch
  input  logic         fetch_outstanding,
  input  logic [5:0]   fetch_id,
  output logic         meta_data_valid,
  output logic         meta_credit_pulse,

  // lookup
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

  // walk on a seed miss
  output logic         walk_start,
  input  logic         walk_done,
  input  logic         walk_pass,

  // CONFIG at the head
  output logic         config_head,
  input  logic         config_pop,

  output logic         drop
);

  // Port registers

  logic         message_valid;
  logic [2:0]   opcode;
  logic [5:0]   id;
  logic [2:0]   domain;
  logic [45:0]  addr;
  logic [511:0] data;
  logic [63:0]  tag;
  logic         credit_in;
  logic         data_message;
  logic         pin_data_message;
  logic         data_capture;
  logic         data_clock;
  logic         addr_clock;

  assign data_message = message_valid && (opcode == OP_READ_DATA || opcode == OP_WRITE ||
                                          opcode == OP_META_DATA || opcode == OP_CONFIG);
  assign pin_data_message = req_valid && (req_opcode == OP_READ_DATA || req_opcode == OP_WRITE ||
                                          req_opcode == OP_META_DATA || req_opcode == OP_CONFIG);

  // Keep the data of the last data message that kept its spacing. It stays
  // for two cycles, which covers the write one cycle after the decode.
  assign data_capture = pin_data_message && !data_message;

  ime_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(data_capture),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  ime_clock_gate u_addr_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(req_valid),
    .scan_en(scan_en),
    .gated_clk(addr_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= req_data;
    tag <= req_tag;
  end

  always_ff @(posedge addr_clock) begin
    addr <= req_addr;
  end

  // The valid register is not reset, so that a message in the first cycle
  // after reset reaches the decode, which drops it for want of a credit.
  always_ff @(posedge clk) begin
    message_valid <= req_valid;
    opcode <= req_opcode;
    id <= req_id;
    domain <= req_domain;
    credit_in <= meta_credit;
  end

  // Decode

  logic message;
  logic is_read_addr;
  logic is_read_data;
  logic is_write;
  logic is_meta;
  logic is_config;
  logic requested;
  logic previous_data;
  logic too_close;

  assign message = message_valid && rst_n;
  assign is_read_addr = message && opcode == OP_READ_ADDR;
  assign is_read_data = message && opcode == OP_READ_DATA;
  assign is_write = message && opcode == OP_WRITE;
  assign is_meta = message && opcode == OP_META_DATA;
  assign is_config = message && opcode == OP_CONFIG;
  assign requested = is_read_addr || is_write || is_config;

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_data <= 1'b0;
    else
      previous_data <= data_message;
  end

  assign too_close = data_message && previous_data;

  // Outcomes
  logic [3:0] held;
  logic       spend;
  logic       give_back;
  logic       read_data_take;
  logic       meta_take;
  logic       bad_opcode;

  assign query_id = id;

  assign spend = requested && held != 0;
  assign give_back = spend && (too_close || query_busy);
  assign open_valid = spend && !too_close && !query_busy;
  assign open_id = id;
  assign open_read = is_read_addr;
  assign open_domain = domain;

  assign read_data_take = is_read_data && !too_close && query_busy && query_read && !query_data;
  assign protocol_valid = is_read_data && !too_close && !query_busy;
  assign protocol_id = id;
  assign data_valid = read_data_take;
  assign data_id = id;

  assign meta_take = is_meta && !too_close && fetch_outstanding && id == fetch_id;
  assign bad_opcode = message && (opcode == 3'd0 || opcode == 3'd6 || opcode == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      line_write <= 1'b0;
      line_write_id <= '0;
      meta_data_valid <= 1'b0;
      meta_credit_pulse <= 1'b0;
    end else begin
      drop <= (requested && held == 0) || give_back ||
              (is_read_data && !read_data_take && !protocol_valid) ||
              (is_meta && !meta_take) || bad_opcode;
      line_write <= (open_valid && !is_read_addr) || read_data_take;
      line_write_id <= id;
      meta_data_valid <= meta_take;
      meta_credit_pulse <= credit_in;
    end
  end

  assign line_data = data;
  assign line_write_next = data_message && !too_close && !is_meta;

  assign tag_valid = read_data_take;
  assign tag_id = id;
  assign tag_value = tag;

  // Lookup queue, head at entry 0

  typedef struct packed {
    logic [5:0]  id;
    logic        read;
    logic        setting;
    logic [2:0]  domain;
    logic [45:0] addr;
  } entry_t;

  entry_t [REQ_CREDITS-1:0] entry;
  entry_t                   arrival;
  logic [3:0]               count;
  logic [3:0]               count_kept;
  logic                     pop;
  logic                     lookup_pending;
  logic                     walk_active;
  logic                     queue_clock;

  assign arrival = '{id: id, read: is_read_addr, setting: is_config, domain: domain, addr: addr};
  assign count_kept = count - 4'(pop);

  ime_clock_gate u_queue_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(open_valid || pop),
    .scan_en(scan_en),
    .gated_clk(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int e = 0; e < REQ_CREDITS; e++) begin
      if (open_valid && 4'(e) == count_kept)
        entry[e] <= arrival;
      else if (pop && e < REQ_CREDITS - 1)
        entry[e] <= entry[e+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_kept + 4'(open_valid);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!open_valid || count_kept < 4'(REQ_CREDITS)) |-> !open_valid || count_kept < 4'(REQ_CREDITS));

  // Send the head to the lookup, or the arrival itself when the queue is empty
  logic candidate;

  assign candidate = count == 0 ? open_valid && !is_config : !entry[0].setting;
  assign lookup_issue = candidate && !lookup_pending && !walk_active && dispatch_space;
  assign lookup_addr = count == 0 ? addr : entry[0].addr;
  assign lookup_domain = count == 0 ? domain : entry[0].domain;

  // Resolve the lookup one cycle later
  logic protect;
  logic resolve;

  assign protect = in_region && keys_ok && tree_ok;
  assign new_candidate = lookup_pending && protect;
  assign resolve = lookup_pending && (!protect || seed_hit);
  assign walk_start = lookup_pending && protect && !seed_hit;

  assign head_id = entry[0].id;
  assign head_domain = entry[0].domain;
  assign head_addr = entry[0].addr;

  always_comb begin
    lookup_valid = resolve || (walk_done && !walk_pass);
    lookup_id = entry[0].id;
    if (!resolve)
      lookup_status = ST_INTEGRITY;
    else if (!in_region)
      lookup_status = ST_BYPASS;
    else if (!keys_ok || !tree_ok)
      lookup_status = ST_INTEGRITY;
    else
      lookup_status = ST_OK;
  end

  assign pop = lookup_valid || config_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      walk_active <= 1'b0;
    end else begin
      lookup_pending <= lookup_issue;
      if (walk_start)
        walk_active <= 1'b1;
      else if (walk_done)
        walk_active <= 1'b0;
    end
  end

  assign config_head = count != 0 && entry[0].setting && !lookup_pending;
  assign lines_coming = !walk_active && (count > 4'd1 || (count == 4'd1 && !lookup_pending && !entry[0].setting));

  // Credits

  localparam logic [4:0] START = 5'(CREDIT_START_CYCLES - 2);

  logic [3:0] owed;
  logic [4:0] wait_count;
  logic       pulse;

  assign pulse = wait_count == START && owed != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      owed <= 4'(REQ_CREDITS);
      held <= '0;
      req_credit <= 1'b0;
    end else begin
      if (wait_count != START)
        wait_count <= wait_count + 5'd1;
      owed <= owed - 4'(pulse) + 4'(pop) + 4'(give_back);
      held <= held + 4'(pulse) - 4'(spend);
      req_credit <= pulse;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(5'(owed) + 5'(held) + 5'(count) == 5'(REQ_CREDITS)) |-> 5'(owed) + 5'(held) + 5'(count) == 5'(REQ_CREDITS));

endmodule
