// Testbench controller, DRAM model and checks
package ime_bench_pkg;

  import ime_pkg::*;
  import ime_ref_pkg::*;

  localparam int META_QUEUE_DEPTH = 4;
  localparam int WATCHDOG_CYCLES  = 80000;
  localparam int QUIET_TIMEOUT    = 6000;
  localparam int MAX_FAILURES     = 20;
  localparam int LINE_CYCLES_BOUND = 14;

  localparam logic [45:0] REGION_BASE = 46'h0000_0040_0000;
  localparam logic [45:0] TREE_ORIGIN = 46'h0000_0100_0000;

  typedef enum int {
    SEND_NORMAL,
    SEND_DROP,
    SEND_FREE_READ_DATA,
    SEND_LOST,
    SEND_IGNORED
  } send_kind_t;

  typedef enum int {
    TX_NONE,
    TX_READ,
    TX_WRITE,
    TX_CONFIG,
    TX_PROTOCOL
  } tx_kind_t;

  typedef struct {
    logic [2:0]  opcode;
    int          id;
    int          domain;
    logic [45:0] addr;
    line_t       data;
    digit_t      tag;
    send_kind_t  kind;
    bit          hold_data;
    bit          use_data;
    int          latency;
    longint      at_cycle;
    longint      order;
  } message_t;

  typedef struct {
    tx_kind_t    kind;
    bit          has_data;
    longint      start_cycle;
    longint      data_cycle;
    response_t   expected;
    line_t       read_data;
    digit_t      read_tag;
    logic [45:0] addr;
    int          domain;
    longint      order;
  } transaction_t;

  typedef struct {
    int          id;
    logic [45:0] addr;
    longint      due;
    send_kind_t  kind;
  } due_t;

  // The bench is a class so that each task is compiled once, rather than
  // inlined at every call site of the runs.
  class ime_bench;

    virtual ime_link_if vif;

    function new(virtual ime_link_if link);
      vif = link;
    endfunction

    // Run settings
    string          test_name;
    int             seed;
    real            period_ns;
    ime_random      rng;
    ime_random      junk_rng;
    ime_ref_engine  model;

    // Link state
    int             failures;
    transaction_t   table_entry [IDS];
    bit             reserved [IDS];
    int             id_cursor;
    message_t       request_queue [$];
    message_t       raw_queue [$];
    due_t           data_due [$];
    due_t           meta_due [$];
    int             credits;
    int             engine_meta_credits;
    int             meta_credit_owed;
    longint         credit_start;
    longint         last_data_cycle;
    bit             fetch_outstanding;
    int             fetch_id;
    bit             stale_fetch_valid;
    int             stale_fetch_id;
    logic [45:0]    fetch_log [$];
    int             fetch_id_log [$];
    logic [45:0]    region_origin;
    logic [45:0]    tree_origin;
    bit             meta_wrong_id;
    int             dram_min;
    int             dram_max;
    int             meta_min;
    int             meta_max;
    bit             link_hold;
    bit             meta_credit_held;
    longint         next_order;
    longint         started [longint];
    longint         done [longint];
    response_t      seen [longint];
    logic           irq_at_response [longint];
    bit             line_busy [logic [45:0]];
    bit             written [logic [45:0]];
    int             line_domain [logic [45:0]];

    // Reset and error state
    bit             reset_seen;
    bit             rise_seen;
    bit             in_reset;
    longint         reset_start;
    longint         rise_cycle;
    longint         first_credit_cycle;
    bit             irq_expect;
    bit             irq_dontcare;
    longint         last_drop_sample;
    longint         last_lost_sample;
    logic           irq_log [longint];
    bit             credit_log [longint];
    int             irq_unexplained;
    int             responses;
    int             lost_transactions;

    // Report a mismatch and keep going
    function void fail(string text);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", vif.cycle + 1, text);
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL after %0d failures", failures);
        $error("bench stopped");
        $finish;
      end
    endfunction

    function string status_name(logic [1:0] status);
      case (status)
        ST_OK:        return "OK";
        ST_BYPASS:    return "BYPASS";
        ST_INTEGRITY: return "INTEGRITY";
        default:      return "PROTOCOL";
      endcase
    endfunction

    function bit is_data_opcode(logic [2:0] opcode);
      return opcode == OP_READ_DATA || opcode == OP_WRITE || opcode == OP_META_DATA || opcode == OP_CONFIG;
    endfunction

    function bit is_credit_opcode(logic [2:0] opcode);
      return opcode == OP_READ_ADDR || opcode == OP_WRITE || opcode == OP_CONFIG;
    endfunction

    // DRAM image

    function void dram_read(int domain, logic [45:0] addr, output line_t data, output digit_t tag);
      if (!model.memory.exists(addr)) begin
        line_t plain;
        plain = mix_line({18'h0, addr} ^ 64'h0da7a ^ 64'(seed));
        if (model.in_region(addr) && model.tree != null && model.tree.page_in_tree(model.page_of(addr))) begin
          line_t  cipher;
          digit_t sealed_tag;
          model.seal(domain, addr, plain, cipher, sealed_tag);
          model.memory[addr]     = cipher;
          model.memory_tag[addr] = sealed_tag;
        end
        else begin
          model.memory[addr]     = plain;
          model.memory_tag[addr] = mix64({18'h0, addr});
        end
      end
      if (!line_domain.exists(addr))
        line_domain[addr] = domain;
      data = model.memory[addr];
      tag  = model.memory_tag.exists(addr) ? model.memory_tag[addr] : 64'h0;
    endfunction

    // Sending

    function void start_transaction(message_t m, longint sample, tx_kind_t kind, response_t expected,
                                              line_t read_data, digit_t read_tag);
      table_entry[m.id].kind        = kind;
      table_entry[m.id].has_data    = 0;
      table_entry[m.id].start_cycle = sample;
      table_entry[m.id].data_cycle  = 0;
      table_entry[m.id].expected    = expected;
      table_entry[m.id].read_data   = read_data;
      table_entry[m.id].read_tag    = read_tag;
      table_entry[m.id].addr        = m.addr;
      table_entry[m.id].domain      = m.domain;
      table_entry[m.id].order       = m.order;
      started[m.order] = sample;
    endfunction

    // Account for a message that the engine samples at edge 'sample'
    function void account(message_t m, longint sample);
      response_t expected;
      line_t     data;
      digit_t    tag;

      if (is_credit_opcode(m.opcode)) begin
        if (credits > 0)
          credits--;
        else if (m.kind == SEND_NORMAL)
          fail($sformatf("bench sent id %0d without a credit", m.id));
      end
      if (is_data_opcode(m.opcode))
        last_data_cycle = sample;

      case (m.kind)
        SEND_DROP: begin
          irq_expect = 1;
          last_drop_sample = sample;
          return;
        end
        SEND_LOST: begin
          irq_dontcare = 1;
          last_lost_sample = sample;
          return;
        end
        SEND_IGNORED:
          return;
        SEND_FREE_READ_DATA: begin
          expected.status = ST_PROTOCOL;
          expected.data   = '0;
          expected.tag    = '0;
          start_transaction(m, sample, TX_PROTOCOL, expected, '0, '0);
          table_entry[m.id].has_data = 1;
          return;
        end
        default: ;
      endcase

      case (m.opcode)
        OP_READ_ADDR: begin
          if (m.use_data) begin
            data = m.data;
            tag  = m.tag;
          end
          else
            dram_read(m.domain, m.addr, data, tag);
          expected = model.expect_read(m.domain, m.addr, data, tag);
          start_transaction(m, sample, TX_READ, expected, data, tag);
          if (!m.hold_data)
            data_due.push_back('{m.id, m.addr, sample + longint'(m.latency > 0 ? m.latency : rng.range(dram_min, dram_max)), SEND_NORMAL});
        end
        OP_WRITE: begin
          expected = model.expect_write(m.domain, m.addr, m.data);
          start_transaction(m, sample, TX_WRITE, expected, m.data, '0);
        end
        OP_CONFIG: begin
          expected.status = model.apply_config(m.addr, m.data);
          expected.data   = '0;
          expected.tag    = '0;
          start_transaction(m, sample, TX_CONFIG, expected, '0, '0);
        end
        OP_READ_DATA: begin
          if (table_entry[m.id].kind != TX_READ || table_entry[m.id].has_data)
            fail($sformatf("bench sent READ_DATA on id %0d with no read waiting", m.id));
          table_entry[m.id].has_data   = 1;
          table_entry[m.id].data_cycle = sample;
        end
        OP_META_DATA: begin
          fetch_outstanding = 0;
          meta_credit_owed++;
        end
        default: ;
      endcase
    endfunction

    // Drive one message for the next edge; unused fields carry junk
    function void drive(message_t m);
      vif.req_valid  <= 1'b1;
      vif.req_opcode <= m.opcode;
      vif.req_id     <= 6'(m.id);
      vif.req_domain <= (m.opcode == OP_READ_ADDR || m.opcode == OP_WRITE) ? 3'(m.domain) : 3'(junk_rng.next());
      vif.req_addr   <= (m.opcode == OP_READ_ADDR || m.opcode == OP_WRITE || m.opcode == OP_CONFIG) ? m.addr : 46'(junk_rng.next());
      vif.req_data   <= (m.opcode == OP_READ_ADDR) ? junk_rng.next_line() : m.data;
      vif.req_tag    <= (m.opcode == OP_READ_DATA) ? m.tag : junk_rng.next();
    endfunction

    function void drive_idle();
      vif.req_valid  <= 1'b0;
      vif.req_opcode <= 3'(junk_rng.next());
      vif.req_id     <= 6'(junk_rng.next());
      vif.req_domain <= 3'(junk_rng.next());
      vif.req_addr   <= 46'(junk_rng.next());
      vif.req_data   <= junk_rng.next_line();
      vif.req_tag    <= junk_rng.next();
    endfunction

    function int earliest_due(ref due_t list [$], input longint sample);
      int best;
      best = -1;
      /*verilator unroll_disable*/
      foreach (list[i])
        if (list[i].due <= sample && (best < 0 || list[i].due < list[best].due))
          best = i;
      return best;
    endfunction

    // Pick the message for the next edge
    function void send_next(longint now);
      longint   sample;
      bit       data_free;
      int       pick;
      message_t m;

      sample = now + 1;

      // Scripted messages own the link while any are queued
      if (raw_queue.size() > 0) begin
        if (raw_queue[0].at_cycle <= sample) begin
          m = raw_queue.pop_front();
          if (m.at_cycle < sample)
            fail($sformatf("scripted message for cycle %0d sent late", m.at_cycle));
          if (m.opcode == OP_READ_DATA && m.kind == SEND_NORMAL && !m.use_data) begin
            m.data = table_entry[m.id].read_data;
            m.tag  = table_entry[m.id].read_tag;
          end
          account(m, sample);
          drive(m);
          return;
        end
        drive_idle();
        return;
      end

      if (in_reset || link_hold || !vif.rst_n) begin
        drive_idle();
        return;
      end

      data_free = sample >= last_data_cycle + 2;

      // Metadata and read data first, then requests in order
      if (data_free) begin
        pick = earliest_due(meta_due, sample);
        if (pick >= 0) begin
          m = '{opcode: OP_META_DATA, id: meta_due[pick].id, domain: 0, addr: meta_due[pick].addr, data: '0, tag: '0,
                kind: meta_due[pick].kind, hold_data: 0, use_data: 0, latency: 0, at_cycle: 0, order: 0};
          m.data = model.memory.exists(m.addr) ? model.memory[m.addr] : '0;
          meta_due.delete(pick);
          account(m, sample);
          drive(m);
          return;
        end
        pick = earliest_due(data_due, sample);
        if (pick >= 0) begin
          m = '{opcode: OP_READ_DATA, id: data_due[pick].id, domain: 0, addr: 46'h0, data: '0, tag: '0,
                kind: SEND_NORMAL, hold_data: 0, use_data: 0, latency: 0, at_cycle: 0, order: 0};
          m.data = table_entry[m.id].read_data;
          m.tag  = table_entry[m.id].read_tag;
          data_due.delete(pick);
          account(m, sample);
          drive(m);
          return;
        end
      end

      if (request_queue.size() > 0 && credits > 0) begin
        m = request_queue[0];
        if (table_entry[m.id].kind == TX_NONE && (m.opcode == OP_READ_ADDR || data_free)) begin
          void'(request_queue.pop_front());
          account(m, sample);
          drive(m);
          return;
        end
      end
      drive_idle();
    endfunction

    function void drive_meta_credit(longint now);
      if (meta_credit_owed > 0 && now + 1 >= credit_start && !in_reset && vif.rst_n && !meta_credit_held) begin
        vif.meta_credit <= 1'b1;
        meta_credit_owed--;
        engine_meta_credits++;
      end
      else
        vif.meta_credit <= 1'b0;
    endfunction

    // Monitor

    function void check_response(longint now);
      int           id;
      transaction_t t;
      response_t    r;

      id = int'(vif.rsp_id);
      t  = table_entry[id];
      r.status = vif.rsp_status;
      r.data   = vif.rsp_data;
      r.tag    = vif.rsp_tag;
      if (t.kind == TX_NONE) begin
        fail($sformatf("response on free id %0d, status %s", id, status_name(vif.rsp_status)));
        return;
      end
      if ((t.kind == TX_READ || t.kind == TX_PROTOCOL) && (!t.has_data || t.data_cycle >= now))
        fail($sformatf("id %0d answered before its READ_DATA", id));
      if (r.status !== t.expected.status)
        fail($sformatf("id %0d addr %h: status %s, expected %s", id, t.addr, status_name(r.status),
                       status_name(t.expected.status)));
      else if (r.data !== t.expected.data)
        fail($sformatf("id %0d addr %h: data %h, expected %h", id, t.addr, r.data, t.expected.data));
      else if (r.tag !== t.expected.tag)
        fail($sformatf("id %0d addr %h: tag %h, expected %h", id, t.addr, r.tag, t.expected.tag));

      if (t.kind == TX_WRITE && (r.status == ST_OK || r.status == ST_BYPASS)) begin
        model.memory[t.addr]     = r.data;
        model.memory_tag[t.addr] = r.tag;
      end
      if (r.status == ST_INTEGRITY || r.status == ST_PROTOCOL)
        irq_expect = 1;
      // Only an IRQ_CLEAR clears the error, when it is applied four cycles
      // before its answer. A message dropped on the pins six or fewer cycles
      // before the answer sets it at or after that cycle, and the set wins.
      if (t.kind == TX_CONFIG && r.status == ST_OK && model.clears_irq(t.addr)) begin
        irq_expect   = last_drop_sample >= now - 6;
        irq_dontcare = irq_dontcare && last_lost_sample >= now - 6;
      end
      done[t.order] = now;
      seen[t.order] = r;
      irq_at_response[t.order] = vif.irq_error;
      if (line_busy.exists(t.addr))
        line_busy.delete(t.addr);
      table_entry[id].kind = TX_NONE;
      reserved[id] = 0;
      responses++;
    endfunction

    function void check_fetch(longint now);
      due_t entry;
      if (engine_meta_credits <= 0)
        fail($sformatf("fetch of %h without a metadata credit", vif.meta_addr));
      else
        engine_meta_credits--;
      if (fetch_outstanding)
        fail($sformatf("fetch of %h while fetch id %0d is outstanding", vif.meta_addr, fetch_id));
      if (model.tree == null || !model.tree.good.exists(vif.meta_addr))
        fail($sformatf("fetch of %h, not a line of the tree", vif.meta_addr));
      fetch_outstanding = 1;
      fetch_id = int'(vif.meta_id);
      fetch_log.push_back(vif.meta_addr);
      fetch_id_log.push_back(int'(vif.meta_id));
      entry.id   = int'(vif.meta_id);
      entry.addr = vif.meta_addr;
      entry.kind = SEND_NORMAL;
      entry.due  = now + longint'(rng.range(meta_min, meta_max));
      if (meta_wrong_id) begin
        meta_wrong_id = 0;
        meta_due.push_back('{int'(vif.meta_id ^ 6'h1), vif.meta_addr, now + 2, SEND_DROP});
        if (entry.due < now + 5)
          entry.due = now + 5;
      end
      meta_due.push_back(entry);
    endfunction

    function bit error_response_pending();
      foreach (table_entry[i])
        if (table_entry[i].kind != TX_NONE && table_entry[i].expected.status inside {ST_INTEGRITY, ST_PROTOCOL})
          return 1;
      return 0;
    endfunction

    // Forget every transaction; the controller's link logic is reset too
    function void clear_link();
      foreach (table_entry[i]) begin
        if (table_entry[i].kind != TX_NONE)
          lost_transactions++;
        table_entry[i].kind = TX_NONE;
        reserved[i] = 0;
      end
      request_queue.delete();
      data_due.delete();
      meta_due.delete();
      line_busy.delete();
      if (fetch_outstanding) begin
        stale_fetch_valid = 1;
        stale_fetch_id    = fetch_id;
      end
      fetch_outstanding   = 0;
      credits             = 0;
      engine_meta_credits = 0;
      meta_credit_owed    = 0;
      irq_expect          = 0;
      irq_dontcare        = 0;
      irq_unexplained     = 0;
      model.clear();
    endfunction

    function void monitor(longint now);
      bit judged;
      bit quiet_required;

      if (!vif.rst_n) begin
        if (!in_reset) begin
          in_reset    = 1;
          reset_seen  = 1;
          reset_start = now;
        end
      end
      else if (in_reset) begin
        in_reset     = 0;
        rise_seen    = 1;
        rise_cycle   = now;
        credit_start = now + CREDIT_START_CYCLES;
        meta_credit_owed = META_QUEUE_DEPTH;
      end
      if (in_reset && now == reset_start + 2)
        clear_link();

      irq_log[now] = vif.irq_error;
      if (vif.req_credit === 1'b1)
        credit_log[now] = 1;
      if (!reset_seen)
        return;
      judged = !(in_reset && now < reset_start + 2);
      quiet_required = in_reset && now >= reset_start + 2;

      if (judged && $isunknown({vif.req_credit, vif.rsp_valid, vif.meta_valid, vif.irq_error}))
        fail($sformatf("control output unknown: req_credit %b rsp_valid %b meta_valid %b irq_error %b",
                       vif.req_credit, vif.rsp_valid, vif.meta_valid, vif.irq_error));

      if (quiet_required) begin
        if (vif.req_credit === 1'b1 || vif.rsp_valid === 1'b1 || vif.meta_valid === 1'b1 || vif.irq_error === 1'b1)
          fail("output active while reset is asserted");
        return;
      end

      // Outputs before the power-up reset has acted are not judged
      if (vif.rsp_valid === 1'b1 && (judged || rise_seen))
        check_response(now);

      if (!judged)
        return;

      if (vif.req_credit === 1'b1) begin
        if (first_credit_cycle <= rise_cycle)
          first_credit_cycle = now;
        if (now < credit_start)
          fail($sformatf("req_credit %0d cycles after reset, before the start time", now - rise_cycle));
        credits++;
        if (credits > REQ_CREDITS)
          fail($sformatf("%0d request credits outstanding", credits));
      end

      if (vif.meta_valid === 1'b1)
        check_fetch(now);

      if (vif.irq_error === 1'b1 && !irq_expect && !irq_dontcare && !error_response_pending())
        irq_unexplained++;
      else
        irq_unexplained = 0;
      if (irq_unexplained == 3)
        fail("irq_error set with no error");
    endfunction

    // Sample the pins and drive the next cycle
    function void step();
      longint now;
      now = vif.cycle + 1;
      monitor(now);
      send_next(now);
      drive_meta_credit(now);
      if (now > WATCHDOG_CYCLES) begin
        fail("watchdog");
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    endfunction


    // Test helpers

    function longint edge_now();
      return vif.cycle + 1;
    endfunction

    task get_id(output int id);
      forever begin
        /*verilator unroll_disable*/
        for (int k = 0; k < IDS; k++) begin
          int candidate;
          candidate = (id_cursor + k) % IDS;
          if (!reserved[candidate] && table_entry[candidate].kind == TX_NONE) begin
            reserved[candidate] = 1;
            id_cursor = candidate + 1;
            id = candidate;
            return;
          end
        end
        @(posedge vif.clk);
      end
    endtask

    function message_t make_message(logic [2:0] opcode, int id, int domain, logic [45:0] addr, line_t data);
      message_t m;
      m = '{opcode: opcode, id: id, domain: domain, addr: addr, data: data, tag: '0, kind: SEND_NORMAL,
            hold_data: 0, use_data: 0, latency: 0, at_cycle: 0, order: next_order};
      next_order++;
      return m;
    endfunction

    task push_request(message_t m);
      if (m.opcode != OP_CONFIG)
        line_busy[m.addr] = 1;
      request_queue.push_back(m);
    endtask

    task read_line(int domain, logic [45:0] addr, output int id);
      get_id(id);
      push_request(make_message(OP_READ_ADDR, id, domain, addr, '0));
    endtask

    task read_held(int domain, logic [45:0] addr, output int id);
      message_t m;
      get_id(id);
      m = make_message(OP_READ_ADDR, id, domain, addr, '0);
      m.hold_data = 1;
      push_request(m);
    endtask

    task read_forged(int domain, logic [45:0] addr, line_t data, digit_t tag, output int id);
      message_t m;
      get_id(id);
      m = make_message(OP_READ_ADDR, id, domain, addr, '0);
      m.use_data = 1;
      m.data     = data;
      m.tag      = tag;
      push_request(m);
    endtask

    task write_line(int domain, logic [45:0] addr, line_t data, output int id);
      get_id(id);
      written[addr] = 1;
      line_domain[addr] = domain;
      push_request(make_message(OP_WRITE, id, domain, addr, data));
    endtask

    task config_write(logic [45:0] number, line_t value, output int id);
      get_id(id);
      push_request(make_message(OP_CONFIG, id, 0, number, value));
    endtask

    task release_data(int id, int delay);
      data_due.push_back('{id, table_entry[id].addr, edge_now() + longint'(delay), SEND_NORMAL});
    endtask

    task wait_sent(int id);
      int waited;
      waited = 0;
      while (table_entry[id].kind == TX_NONE) begin
        @(posedge vif.clk);
        waited++;
        if (waited > QUIET_TIMEOUT) begin
          fail($sformatf("id %0d never sent", id));
          return;
        end
      end
    endtask

    task wait_done(longint order);
      int waited;
      waited = 0;
      while (!done.exists(order)) begin
        @(posedge vif.clk);
        waited++;
        if (waited > QUIET_TIMEOUT) begin
          fail($sformatf("transaction %0d never answered", order));
          return;
        end
      end
    endtask

    function bit link_busy();
      foreach (table_entry[i])
        if (table_entry[i].kind != TX_NONE)
          return 1;
      return request_queue.size() > 0 || raw_queue.size() > 0 || data_due.size() > 0 || meta_due.size() > 0
             || fetch_outstanding;
    endfunction

    task wait_quiet();
      int waited;
      waited = 0;
      while (link_busy()) begin
        @(posedge vif.clk);
        waited++;
        if (waited == QUIET_TIMEOUT) begin
          /*verilator unroll_disable*/
          foreach (table_entry[i])
            if (table_entry[i].kind != TX_NONE)
              fail($sformatf("id %0d (%s, addr %h) never answered", i, table_entry[i].kind.name(),
                             table_entry[i].addr));
          if (request_queue.size() > 0)
            fail($sformatf("%0d requests never sent, %0d credits", request_queue.size(), credits));
          fail("link never went quiet");
          return;
        end
      end
    endtask

    // Wait for quiet, then check the error flag and the credit count
    task settle(string step);
      wait_quiet();
      repeat (12) @(posedge vif.clk);
      if (!irq_dontcare && vif.irq_error !== irq_expect)
        fail($sformatf("%s: irq_error %b, expected %b", step, vif.irq_error, irq_expect));
      if (credits != REQ_CREDITS)
        fail($sformatf("%s: %0d request credits held, expected %0d", step, credits, REQ_CREDITS));
      $display("[%0d] %s done, %0d responses", edge_now(), step, responses);
    endtask

    task wait_irq(string step, int cycles_allowed);
      for (int k = 0; k < cycles_allowed; k++) begin
        if (vif.irq_error === 1'b1)
          return;
        @(posedge vif.clk);
      end
      fail($sformatf("%s: irq_error not set within %0d cycles", step, cycles_allowed));
    endtask

    task wait_credits();
      int waited;
      waited = 0;
      while (credits < REQ_CREDITS) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("only %0d request credits after reset", credits));
          return;
        end
      end
    endtask

    // Run a script of messages at fixed offsets from a common start
    task play(ref message_t script [$], input int offsets [$]);
      longint base;
      base = edge_now() + 3;
      /*verilator unroll_disable*/
      foreach (script[i]) begin
        script[i].at_cycle = base + longint'(offsets[i]);
        raw_queue.push_back(script[i]);
      end
      while (raw_queue.size() > 0)
        @(posedge vif.clk);
      @(posedge vif.clk);
    endtask

    // The first reset starts from power-up with rst_n already low
    task start_link(int low_cycles, bit credits_first);
      vif.rst_n = 1'b0;
      repeat (low_cycles) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.clk);
      link_hold = 0;
      if (credits_first)
        wait_credits();
    endtask

    // Configuration

    function logic [45:0] tree_base_of(int origin, int level);
      return tree_origin + 46'(origin) * 46'h40_0000 + 46'(level) * 46'h1_0000;
    endfunction

    function logic [45:0] line_addr(int page, int line);
      return region_origin + 46'(page) * 46'd64 + 46'(line);
    endfunction

    task build_tree(int levels, int pages, int origin, logic [63:0] epoch);
      logic [45:0] bases [5];
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++)
        bases[k] = tree_base_of(origin, k);
      model.tree = new(model.keys[0], levels, bases, pages);
      model.tree.seed_pages(epoch);
      model.tree.build();
      model.store_tree();
    endtask

    task load_domain(int domain);
      int    id;
      line_t value;
      load_round_keys(domain);
      /*verilator unroll_disable*/
      for (int m = 1; m <= 8; m++) begin
        value = junk_rng.next_line();
        value[63:0] = model.keys[domain].powers[m];
        config_write(46'(CFG_HASH_POWER) + 46'(8 * domain + m - 1), value, id);
      end
    endtask

    // Write the hash powers of several domains with the kinds and lanes
    // interleaved and BYPASS traffic between the writes. A power must keep its
    // value while the others of its lane and kind are written.
    task load_powers_interleaved(logic [7:0] domains);
      int    id;
      int    order [8];
      line_t value;

      order = '{5, 2, 7, 4, 1, 6, 3, 8};
      /*verilator unroll_disable*/
      foreach (order[k])
        for (int d = 0; d < 8; d++) begin
          if (!domains[d])
            continue;
          value = junk_rng.next_line();
          value[63:0] = model.keys[d].powers[order[k]];
          config_write(46'(CFG_HASH_POWER) + 46'(8 * d + order[k] - 1), value, id);
          if (rng.below(2) == 0)
            write_line(rng.below(8), 46'(rng.next()), rng.next_line(), id);
          else
            read_line(rng.below(8), 46'(rng.next()), id);
        end
    endtask

    task load_round_keys(int domain);
      int    id;
      line_t value;
      /*verilator unroll_disable*/
      for (int key_type = 0; key_type < 2; key_type++)
        for (int round = 0; round < 11; round++) begin
          value = junk_rng.next_line();
          value[127:0] = model.keys[domain].round_key(key_type, round);
          config_write(46'(CFG_ROUND_KEY) + 46'({domain[2:0], key_type[0], round[3:0]}), value, id);
        end
    endtask

    task set_key_valid(logic [7:0] mask);
      int    id;
      line_t value;
      value = junk_rng.next_line();
      value[7:0] = mask;
      config_write(46'(CFG_KEY_VALID), value, id);
    endtask

    task set_root(line_t root);
      int id;
      config_write(46'(CFG_ROOT), root, id);
    endtask

    task set_region(logic [45:0] base, logic [45:0] limit);
      int    id;
      line_t value;
      value = junk_rng.next_line();
      value[45:0]   = base;
      value[109:64] = limit;
      config_write(46'(CFG_REGION), value, id);
    endtask

    task set_tree();
      int    id;
      line_t value;
      value = junk_rng.next_line();
      value[2:0] = 3'(model.tree.levels);
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++)
        value[64*k + 64 +: 46] = model.tree.level_base[k];
      config_write(46'(CFG_TREE), value, id);
    endtask

    // Rewrite a harmless register, which also clears both caches
    task invalidate();
      set_key_valid(model.key_valid);
    endtask

    task irq_clear();
      int id;
      config_write(46'(IRQ_CLEAR_REGISTER), junk_rng.next_line(), id);
    endtask

    task clear_irq(string step);
      if (irq_expect || irq_dontcare || vif.irq_error === 1'b1) begin
        irq_clear();
        settle({step, " clear"});
      end
    endtask

    task setup_protected(int levels, int pages, logic [7:0] domains, int origin);
      build_tree(levels, pages, origin, 64'h1);
      /*verilator unroll_disable*/
      for (int d = 0; d < 8; d++)
        if (domains[d])
          load_domain(d);
      set_key_valid(domains);
      set_tree();
      set_root(model.tree.root);
      set_region(region_origin, line_addr(pages, 0));
      settle("configuration");
    endtask

    // Read one line in each seed line so that every page is cached
    task warm_pages(int domain, int first_page, int pages);
      int id;
      /*verilator unroll_disable*/
      for (int p = first_page; p < first_page + pages; p += 4)
        read_line(domain, line_addr(p, rng.below(64)), id);
      wait_quiet();
    endtask

    function logic [45:0] fresh_line(int first_page, int pages);
      logic [45:0] addr;
      do
        addr = line_addr(first_page + rng.below(pages), rng.below(64));
      while (written.exists(addr) || line_busy.exists(addr));
      return addr;
    endfunction

    function logic [45:0] idle_line(int first_page, int pages);
      logic [45:0] addr;
      do
        addr = line_addr(first_page + rng.below(pages), rng.below(64));
      while (line_busy.exists(addr));
      return addr;
    endfunction

    // Random reads and writes over cached pages
    task random_traffic(int count, int first_page, int pages, int domain_set [$]);
      int id;
      /*verilator unroll_disable*/
      for (int i = 0; i < count; i++) begin
        int domain;
        domain = domain_set[rng.below(domain_set.size())];
        while (request_queue.size() >= 6)
          @(posedge vif.clk);
        if (rng.below(2) == 0)
          write_line(domain, fresh_line(first_page, pages), rng.next_line(), id);
        else begin
          logic [45:0] addr;
          addr = idle_line(first_page, pages);
          read_line(line_domain.exists(addr) ? line_domain[addr] : domain, addr, id);
        end
      end
    endtask

    function void expect_status(longint order, logic [1:0] status, string step);
      if (!seen.exists(order))
        fail($sformatf("%s: transaction %0d not answered", step, order));
      else if (seen[order].status !== status)
        fail($sformatf("%s: status %s, expected %s", step, status_name(seen[order].status), status_name(status)));
    endfunction

    // Expect the fetches since 'mark' to be exactly these lines
    function void expect_fetches(int mark, logic [45:0] lines [$], string step);
      if (fetch_log.size() - mark != lines.size()) begin
        fail($sformatf("%s: %0d fetches, expected %0d", step, fetch_log.size() - mark, lines.size()));
        return;
      end
      /*verilator unroll_disable*/
      foreach (lines[i])
        if (fetch_log[mark + i] !== lines[i])
          fail($sformatf("%s: fetch %0d of %h, expected %h", step, i, fetch_log[mark + i], lines[i]));
    endfunction

    // Every fetch since 'mark' must carry the id of the transaction that walks
    function void expect_fetch_ids(int mark, int id, string step);
      /*verilator unroll_disable*/
      for (int i = mark; i < fetch_id_log.size(); i++)
        if (fetch_id_log[i] != id)
          fail($sformatf("%s: fetch of %h with meta_id %0d, expected %0d", step, fetch_log[i], fetch_id_log[i], id));
    endfunction

    function void add_path(ref logic [45:0] lines [$], input int page, int from_level);
      for (int k = from_level; k >= 0; k--)
        lines.push_back(model.tree.node_addr(k, model.tree.path_index(page, k)));
    endfunction

    // Runs

    task run_workload();
      int     domains [$];
      longint first_order;
      longint first_done;
      longint last_done;
      int     lines;
      real    per_line;

      setup_protected(1, 64, 8'b0000_0111, 0);
      warm_pages(1, 0, 64);
      settle("warm");

      dram_min = 24;
      dram_max = 48;
      lines = 200;
      domains = '{0, 1, 2};
      first_order = next_order;
      random_traffic(lines, 0, 64, domains);
      wait_quiet();

      first_done = -1;
      last_done  = -1;
      /*verilator unroll_disable*/
      for (longint o = first_order; o < first_order + longint'(lines); o++) begin
        if (!done.exists(o))
          continue;
        if (first_done < 0 || done[o] < first_done)
          first_done = done[o];
        if (done[o] > last_done)
          last_done = done[o];
      end
      per_line = real'(last_done - first_done) / real'(lines - 1);
      $display("FIGURE cycles_per_line %0.2f", per_line);
      if (per_line > real'(LINE_CYCLES_BOUND))
        fail($sformatf("%0.2f cycles a line, bound %0d", per_line, LINE_CYCLES_BOUND));
      settle("workload");
    endtask

    task run_latency();
      int       worst;
      message_t script [$];
      int       offsets [$];

      setup_protected(0, 8, 8'b0000_0011, 0);
      warm_pages(1, 0, 8);
      settle("warm");

      worst = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        int     id;
        longint order;
        int     latency;
        message_t m;
        get_id(id);
        m = make_message(OP_READ_ADDR, id, 1, line_addr(i, rng.below(64)), '0);
        m.hold_data = 1;
        order = m.order;
        line_busy[m.addr] = 1;
        script = {};
        script.push_back(m);
        script.push_back(make_message(OP_READ_DATA, id, 0, 46'h0, '0));
        offsets = '{0, 2};
        play(script, offsets);
        wait_done(order);
        latency = int'(done[order] - started[order]) - PAD_TO_RESPONSE_CYCLES;
        $display("[%0d] read id %0d page %0d: response %0d cycles after READ_ADDR, pad latency %0d",
                 edge_now(), id, i, done[order] - started[order], latency);
        if (latency > worst)
          worst = latency;
        expect_status(order, ST_OK, "latency read");
        repeat (60) @(posedge vif.clk);
      end
      $display("FIGURE pad_latency_cycles %0d", worst);
      if (worst > 30)
        fail($sformatf("pad latency %0d cycles, bound 30", worst));
      settle("latency");

      // Added with the configuration-lock ECO, for a mutant of the pad
      // buffer's tag queue that no run reached
      read_data_burst();
    endtask

    // Eight reads, then their READ_DATA at the full rate, one every two
    // cycles, started from 24 to 88 cycles after the reads were queued, so
    // that the burst meets the MAC pads of the same reads at every phase. The
    // tags then queue up in the pad buffer while MAC pads and completions hold
    // its SRAM port, and a second tag arrives while the first still waits.
    task read_data_burst();
      int       held [8];
      longint   first;
      message_t script [$];
      int       offsets [$];

      /*verilator unroll_disable*/
      for (int wait_cycles = 24; wait_cycles <= 88; wait_cycles += 4) begin
        first = next_order;
        /*verilator unroll_disable*/
        foreach (held[i])
          read_held(1, own_line(1, 0, 8), held[i]);
        repeat (wait_cycles) @(posedge vif.clk);
        script = {};
        offsets = {};
        /*verilator unroll_disable*/
        foreach (held[i]) begin
          script.push_back(make_message(OP_READ_DATA, held[i], 0, 46'h0, '0));
          offsets.push_back(2 * i);
        end
        play(script, offsets);
        wait_quiet();
        /*verilator unroll_disable*/
        for (longint o = first; o < first + 8; o++)
          expect_status(o, ST_OK, $sformatf("READ_DATA at the full rate, %0d cycles after the reads", wait_cycles));
      end
      settle("READ_DATA at the full rate");
    endtask

    task run_bypass();
      int     id;
      longint order;
      logic [45:0] limit;
      logic [45:0] edges [$];

      // Before any configuration
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++) begin
        logic [45:0] addr;
        addr = 46'(rng.next());
        order = next_order;
        if (i % 2 == 0)
          write_line(rng.below(8), addr, rng.next_line(), id);
        else
          read_line(rng.below(8), addr, id);
        wait_done(order);
        expect_status(order, ST_BYPASS, "before configuration");
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        order = next_order;
        read_line(1, line_addr(i, i), id);
        wait_done(order);
        expect_status(order, ST_BYPASS, "region line before configuration");
      end
      settle("bypass before configuration");

      // Every id with a read and then a write before any configuration
      order = next_order;
      /*verilator unroll_disable*/
      for (int i = 0; i < IDS; i++)
        read_line(rng.below(8), 46'(rng.next()), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (int i = 0; i < IDS; i++)
        write_line(rng.below(8), 46'(rng.next()), rng.next_line(), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + 2 * IDS; o++)
        expect_status(o, ST_BYPASS, "every id before configuration");
      settle("every id before configuration");

      // Region loaded without a root
      build_tree(1, 16, 0, 64'h1);
      load_domain(0);
      load_domain(1);
      set_key_valid(8'b0000_0011);
      set_tree();
      limit = line_addr(16, 0);
      set_region(REGION_BASE, limit);
      settle("region without root");
      edges = '{REGION_BASE - 1, REGION_BASE, limit - 1, limit, line_addr(5, 7)};
      /*verilator unroll_disable*/
      foreach (edges[i]) begin
        order = next_order;
        read_line(1, edges[i], id);
        wait_done(order);
        expect_status(order, (i == 0 || i == 3) ? ST_BYPASS : ST_INTEGRITY, "no root");
        order = next_order;
        write_line(1, edges[i], rng.next_line(), id);
        wait_done(order);
        expect_status(order, (i == 0 || i == 3) ? ST_BYPASS : ST_INTEGRITY, "no root");
      end
      settle("no root");

      // Every id with a read and a write inside the region without a root
      order = next_order;
      /*verilator unroll_disable*/
      for (int i = 0; i < IDS; i++)
        read_line(1, line_addr(rng.below(16), rng.below(64)), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (int i = 0; i < IDS; i++)
        write_line(1, fresh_line(0, 16), rng.next_line(), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + 2 * IDS; o++)
        expect_status(o, ST_INTEGRITY, "every id without a root");
      settle("every id without a root");

      // Root loaded
      set_root(model.tree.root);
      settle("root");
      /*verilator unroll_disable*/
      foreach (edges[i]) begin
        order = next_order;
        read_line(1, edges[i], id);
        wait_done(order);
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++)
        write_line(1, fresh_line(0, 16), rng.next_line(), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (int i = 0; i < 10; i++)
        read_line(1, line_addr(i, 0), id);
      settle("protected after root");

      // Region written with limit not above base
      set_region(limit, limit);
      settle("region unloaded");
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        order = next_order;
        read_line(1, line_addr(i, 1), id);
        wait_done(order);
        expect_status(order, ST_BYPASS, "region unloaded");
      end
      settle("bypass");
    endtask

    // Return no metadata credit until the engine has spent all it holds
    task credit_drought_walk();
      int          id;
      int          mark;
      int          waited;
      int          spent;
      logic [45:0] lines [$];
      longint      order;

      invalidate();
      settle("invalidate before the credit drought");
      mark = fetch_log.size();
      meta_credit_held = 1;
      order = next_order;
      read_line(1, line_addr(9, 17), id);
      waited = 0;
      while (!(fetch_log.size() - mark >= META_QUEUE_DEPTH && !fetch_outstanding) && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      repeat (300) @(posedge vif.clk);
      spent = fetch_log.size() - mark;
      $display("[%0d] credit drought: %0d fetches with %0d credits, %0d left", edge_now(), spent,
               META_QUEUE_DEPTH, engine_meta_credits);
      if (spent != META_QUEUE_DEPTH)
        fail($sformatf("credit drought: %0d fetches, expected %0d before any credit returned", spent,
                       META_QUEUE_DEPTH));
      if (done.exists(order))
        fail("credit drought: walk finished without its last fetch");
      meta_credit_held = 0;
      wait_quiet();
      lines = {};
      add_path(lines, 9, model.tree.levels);
      expect_fetches(mark, lines, "credit drought");
      expect_status(order, ST_OK, "credit drought");
      settle("credit drought");
    endtask

    task run_walk();
      int          levels_list [$];
      int          id;
      int          mark;
      logic [45:0] lines [$];
      longint      order;

      levels_list = '{0, 1, 2, 4};
      load_domain(0);
      load_domain(1);
      /*verilator unroll_disable*/
      foreach (levels_list[i]) begin
        int levels;
        int pages;
        levels = levels_list[i];
        pages  = levels == 0 ? 40 : (levels == 4 ? 16 : 264);
        build_tree(levels, pages, i, 64'h1);
        set_key_valid(8'b0000_0011);
        set_tree();
        set_root(model.tree.root);
        set_region(REGION_BASE, line_addr(pages, 0));
        settle($sformatf("tree of %0d levels", levels));

        // Cold walk from the root down
        mark = fetch_log.size();
        order = next_order;
        read_line(1, line_addr(1, 3), id);
        wait_quiet();
        lines = {};
        add_path(lines, 1, levels);
        expect_fetches(mark, lines, $sformatf("cold walk, %0d levels", levels));
        expect_fetch_ids(mark, id, "cold walk");
        expect_status(order, ST_OK, "cold walk");

        // Other pages of the seed line hit
        mark = fetch_log.size();
        order = next_order;
        read_line(1, line_addr(2, 9), id);
        write_line(1, fresh_line(3, 1), rng.next_line(), id);
        wait_quiet();
        lines = {};
        expect_fetches(mark, lines, "seed line hit");
        expect_status(order, ST_OK, "seed line hit");

        // Two walks under one uncached level-1 node
        if (levels == 1 || levels == 2) begin
          mark = fetch_log.size();
          read_line(1, line_addr(40, 0), id);
          read_line(1, line_addr(52, 0), id);
          wait_quiet();
          lines = {};
          add_path(lines, 40, 1);
          lines.push_back(model.tree.node_addr(0, 13));
          expect_fetches(mark, lines, "two walks on one node");
        end

        // Pages past the root's eight children
        if (levels == 0) begin
          order = next_order;
          read_line(1, line_addr(33, 0), id);
          write_line(1, line_addr(38, 5), rng.next_line(), id);
          wait_quiet();
          expect_status(order, ST_INTEGRITY, "page outside the tree");
          expect_status(order + 1, ST_INTEGRITY, "page outside the tree");
        end

        // Last line under the root and the first line past it
        if (levels <= 1) begin
          int last;
          last = 4 * 8 ** (levels + 1) - 1;
          mark = fetch_log.size();
          order = next_order;
          read_line(1, line_addr(last, 63), id);
          wait_quiet();
          lines = {};
          add_path(lines, last, levels);
          expect_fetches(mark, lines, $sformatf("last page under the root, %0d levels", levels));
          expect_fetch_ids(mark, id, "last page under the root");
          expect_status(order, ST_OK, "last page under the root");
          mark = fetch_log.size();
          order = next_order;
          read_line(1, line_addr(last + 1, 0), id);
          write_line(1, line_addr(last + 1, 1), rng.next_line(), id);
          wait_quiet();
          lines = {};
          expect_fetches(mark, lines, $sformatf("first page past the root, %0d levels", levels));
          expect_status(order, ST_INTEGRITY, "first page past the root");
          expect_status(order + 1, ST_INTEGRITY, "first page past the root");
        end
        settle($sformatf("walks, %0d levels", levels));

        // A five-fetch walk with the metadata credits held back
        if (levels == 4)
          credit_drought_walk();

        // Sixty-four ids on sixty-four cold pages
        if (levels == 2) begin
          int shuffled [64];
          int cold_lines;
          int conflicts [$];
          int steps [$];
          int from_levels [$];
          invalidate();
          settle("invalidate");
          /*verilator unroll_disable*/
          foreach (shuffled[p])
            shuffled[p] = p;
          shuffled.shuffle();
          dram_min = 4;
          dram_max = 30;

          // Each line on the pages' paths is fetched once, because no two share a cache set
          lines = {};
          /*verilator unroll_disable*/
          for (int p = 0; p < 64; p += 4)
            add_path(lines, p, 2);
          lines = lines.unique();
          cold_lines = lines.size();
          mark = fetch_log.size();
          /*verilator unroll_disable*/
          foreach (shuffled[p])
            read_line(1, line_addr(shuffled[p], 20 + p % 40), id);
          wait_quiet();
          dram_min = 20;
          dram_max = 40;
          if (fetch_log.size() - mark != cold_lines)
            fail($sformatf("64 cold pages: %0d fetches, expected %0d", fetch_log.size() - mark, cold_lines));
          /*verilator unroll_disable*/
          for (int a = mark; a < fetch_log.size(); a++)
            for (int b = a + 1; b < fetch_log.size(); b++)
              if (fetch_log[a] === fetch_log[b])
                fail($sformatf("64 cold pages: %h fetched twice", fetch_log[a]));
          settle("64 cold pages");

          // Seed line 0 cached first, then tree lines whose node-cache sets
          // differ from its set in one bit. Page 256 then takes the seed-cache
          // entries of pages 0 to 3, so page 1 must walk from seed line 0 as
          // cached, with no fetch.
          invalidate();
          settle("invalidate before the set bits");
          steps = '{0, 4, 8, 16, 32, 64, 128, 256};
          from_levels = '{2, 0, 0, 0, 1, 1, 1, 2};
          /*verilator unroll_disable*/
          foreach (steps[i]) begin
            mark = fetch_log.size();
            order = next_order;
            read_line(1, line_addr(steps[i], 11), id);
            wait_quiet();
            lines = {};
            add_path(lines, steps[i], from_levels[i]);
            expect_fetches(mark, lines, $sformatf("page %0d, set bit %0d", steps[i], i));
            expect_fetch_ids(mark, id, "tree lines one set bit apart");
            expect_status(order, ST_OK, "tree lines one set bit apart");
          end
          mark = fetch_log.size();
          order = next_order;
          read_line(1, line_addr(1, 12), id);
          wait_quiet();
          lines = {};
          expect_fetches(mark, lines, "seed line 0 from the node cache");
          expect_status(order, ST_OK, "seed line 0 from the node cache");
          settle("tree lines one set bit apart");

          // Pages in one seed-cache set, and seed lines in the node-cache sets of nodes
          conflicts = '{0, 128, 4, 256, 8, 1, 257, 1, 129, 5, 258, 0};
          /*verilator unroll_disable*/
          foreach (conflicts[i])
            read_line(1, line_addr(conflicts[i], 30 + i), id);
          wait_quiet();
          /*verilator unroll_disable*/
          foreach (conflicts[i]) begin
            read_line(1, line_addr(conflicts[i], 50 - i), id);
            wait_quiet();
          end
          settle("cache set conflicts");
        end
      end
    endtask

    task run_config();
      int     id;
      int     held [3];
      longint held_order [3];
      longint config_order;
      int     later;
      int     waited;

      setup_protected(1, 32, 8'b0000_0111, 0);
      warm_pages(1, 0, 16);
      settle("warm");

      // Reads waiting for data, one of them on a cold page
      held_order[0] = next_order;
      read_held(1, line_addr(0, 5), held[0]);
      held_order[1] = next_order;
      read_held(2, line_addr(4, 6), held[1]);
      held_order[2] = next_order;
      read_held(1, line_addr(20, 7), held[2]);
      config_order = next_order;
      set_key_valid(8'b0000_0011);
      later = 10;
      /*verilator unroll_disable*/
      for (int i = 0; i < later; i++) begin
        if (i % 3 == 1)
          write_line(i % 2 == 0 ? 1 : 2, fresh_line(8, 8), rng.next_line(), id);
        else
          read_line(i % 2 == 0 ? 1 : 2, idle_line(0, 16), id);
      end

      // The controller runs out of credits behind the waiting CONFIG
      waited = 0;
      while (!(credits == 0 && request_queue.size() > 0) && waited < 400) begin
        @(posedge vif.clk);
        waited++;
      end
      repeat (100) @(posedge vif.clk);
      if (credits != 0 || request_queue.size() == 0)
        fail($sformatf("configuration run: controller holds %0d credits, %0d requests waiting", credits,
                       request_queue.size()));
      if (done.exists(config_order))
        fail("CONFIG applied while earlier reads had no data");
      $display("[%0d] CONFIG waiting with %0d credits held and %0d requests queued", edge_now(), credits,
               request_queue.size());

      /*verilator unroll_disable*/
      foreach (held[i])
        release_data(held[i], 3 + 4 * i);
      wait_quiet();
      /*verilator unroll_disable*/
      foreach (held_order[i])
        if (!(done.exists(held_order[i]) && done.exists(config_order) && done[held_order[i]] < done[config_order]))
          fail($sformatf("CONFIG answered before earlier read %0d", i));
      /*verilator unroll_disable*/
      for (longint o = config_order + 1; o < config_order + 1 + longint'(later); o++)
        if (done.exists(o) && done.exists(config_order) && done[o] < done[config_order])
          fail($sformatf("request %0d after the CONFIG answered before it", o));
      settle("configuration during traffic");

      // The configuration lock, after the body above
      run_lock();

      // The error interrupt clear, after the lock's steps
      run_irq_clear();
    endtask

    // Configuration lock (ECO after release 1.3). A LOCK with data[0] = 1 makes
    // every later CONFIG but ROOT be refused as one to an unknown register: no
    // effect, answered PROTOCOL, irq_error set, no cache invalidated. Only reset
    // clears the lock.

    function logic [45:0] round_key_number(int domain, int key_type, int round);
      return 46'(CFG_ROUND_KEY) + 46'({domain[2:0], key_type[0], round[3:0]});
    endfunction

    function logic [45:0] hash_power_number(int domain, int m);
      return 46'(CFG_HASH_POWER) + 46'(8 * domain + m - 1);
    endfunction

    // An idle line that no other domain has written or read
    function logic [45:0] own_line(int domain, int first_page, int pages);
      logic [45:0] addr;
      do
        addr = idle_line(first_page, pages);
      while (line_domain.exists(addr) && line_domain[addr] != domain);
      return addr;
    endfunction

    function line_t lock_value(bit set);
      line_t value;
      value = junk_rng.next_line();
      value[0] = set;
      return value;
    endfunction

    // One CONFIG alone, its status checked against the specification's as well
    // as against the model's
    task config_alone(logic [45:0] number, line_t value, logic [1:0] status, string step);
      int     id;
      longint order;
      order = next_order;
      config_write(number, value, id);
      wait_done(order);
      expect_status(order, status, step);
    endtask

    // LOCK with data[0] = 0 changes nothing, and a LOCK number with
    // req_addr[45:12] not zero is an unknown register: a ROUND_KEY after them
    // is applied, clears irq_error, and the reads after it decrypt with its
    // new value
    task lock_bit_clear();
      int     id;
      longint order;
      line_t  value;
      block_t saved;

      clear_irq("LOCK with data[0] = 0");
      config_alone(46'(LOCK_REGISTER), lock_value(0), ST_OK, "LOCK with data[0] = 0");
      config_alone({34'h1, LOCK_REGISTER}, lock_value(1), ST_PROTOCOL, "LOCK number on a high page");
      saved = model.keys[1].round_key(0, 5);
      value = junk_rng.next_line();
      config_alone(round_key_number(1, 0, 5), value, ST_OK, "ROUND_KEY after LOCK with data[0] = 0");
      if (vif.irq_error !== 1'b1)
        fail("ROUND_KEY after a refused LOCK: irq_error cleared");
      order = next_order;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        read_line(1, own_line(1, 0, 16), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + 4; o++)
        expect_status(o, ST_OK, "read with the new round key");
      value = junk_rng.next_line();
      value[127:0] = saved;
      config_alone(round_key_number(1, 0, 5), value, ST_OK, "ROUND_KEY restored");
      settle("LOCK with data[0] = 0");
    endtask

    // A LOCK behind three reads that wait for data, one of them walking, while
    // the controller holds no credits
    task lock_under_traffic();
      int     id;
      int     held [3];
      longint held_order [3];
      longint lock_order;
      int     later;
      int     waited;

      warm_pages(1, 0, 16);
      settle("warm before the LOCK");
      held_order[0] = next_order;
      read_held(1, own_line(1, 1, 1), held[0]);
      held_order[1] = next_order;
      read_held(1, own_line(1, 6, 1), held[1]);
      held_order[2] = next_order;
      read_held(1, own_line(1, 21, 1), held[2]);
      lock_order = next_order;
      config_write(46'(LOCK_REGISTER), lock_value(1), id);
      later = 10;
      /*verilator unroll_disable*/
      for (int i = 0; i < later; i++) begin
        if (i % 3 == 1)
          write_line(1, fresh_line(8, 8), rng.next_line(), id);
        else
          read_line(1, own_line(1, 0, 16), id);
      end
      waited = 0;
      while (!(credits == 0 && request_queue.size() > 0) && waited < 400) begin
        @(posedge vif.clk);
        waited++;
      end
      repeat (100) @(posedge vif.clk);
      if (credits != 0 || request_queue.size() == 0)
        fail($sformatf("LOCK under traffic: controller holds %0d credits, %0d requests waiting", credits,
                       request_queue.size()));
      if (done.exists(lock_order))
        fail("LOCK applied while earlier reads had no data");
      $display("[%0d] LOCK waiting with %0d credits held and %0d requests queued", edge_now(), credits,
               request_queue.size());
      /*verilator unroll_disable*/
      foreach (held[i])
        release_data(held[i], 3 + 4 * i);
      wait_quiet();
      expect_status(lock_order, ST_OK, "LOCK under traffic");
      /*verilator unroll_disable*/
      foreach (held_order[i]) begin
        expect_status(held_order[i], ST_OK, "read before the LOCK");
        if (!(done.exists(held_order[i]) && done.exists(lock_order) && done[held_order[i]] < done[lock_order]))
          fail($sformatf("LOCK answered before earlier read %0d", i));
      end
      /*verilator unroll_disable*/
      for (longint o = lock_order + 1; o < lock_order + 1 + longint'(later); o++)
        if (!(done.exists(o) && done.exists(lock_order) && done[o] > done[lock_order]))
          fail($sformatf("request %0d after the LOCK not answered after it", o));
      settle("LOCK under traffic");
    endtask

    // Every locked kind refused, one at a time, with values that would break
    // the traffic if they were taken. Each round starts with a ROOT, which is
    // still applied: answered OK, it clears irq_error and invalidates both
    // caches, so the first read of page 1 (cached in the round before) walks
    // from the top. The refused CONFIG follows that read; the second read of
    // page 1 and a write on it must hit, and a walk on another seed line must
    // fetch that seed line alone, its level-1 node still cached.
    task lock_refusals();
      logic [45:0] numbers [$];
      line_t       values [$];
      string       names [$];
      line_t       value;
      int          id;
      int          mark;
      int          other;
      longint      root_order;
      longint      first;
      longint      refused;
      logic [45:0] lines [$];
      bit          irq_before;

      value = junk_rng.next_line();
      numbers.push_back(round_key_number(1, 0, 5));
      values.push_back(value);
      names.push_back("ROUND_KEY of domain 1, data key round 5");
      value = junk_rng.next_line();
      numbers.push_back(round_key_number(1, 1, 0));
      values.push_back(value);
      names.push_back("ROUND_KEY of domain 1, MAC key round 0");
      value = junk_rng.next_line();
      numbers.push_back(round_key_number(0, 1, 10));
      values.push_back(value);
      names.push_back("ROUND_KEY of domain 0, MAC key round 10");
      value = junk_rng.next_line();
      numbers.push_back(hash_power_number(1, 3));
      values.push_back(value);
      names.push_back("HASH_POWER H^3 of domain 1");
      value = junk_rng.next_line();
      numbers.push_back(hash_power_number(0, 8));
      values.push_back(value);
      names.push_back("HASH_POWER H^8 of domain 0");
      value = junk_rng.next_line();
      value[7:0] = 8'b0000_0100;
      numbers.push_back(46'(CFG_KEY_VALID));
      values.push_back(value);
      names.push_back("KEY_VALID");
      value = junk_rng.next_line();
      value[45:0]   = line_addr(16, 0);
      value[109:64] = line_addr(48, 0);
      numbers.push_back(46'(CFG_REGION));
      values.push_back(value);
      names.push_back("REGION");
      value = junk_rng.next_line();
      value[2:0] = 3'd2;
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++)
        value[64*k + 64 +: 46] = tree_base_of(3, k);
      numbers.push_back(46'(CFG_TREE));
      values.push_back(value);
      names.push_back("TREE");
      numbers.push_back(46'(LOCK_REGISTER));
      values.push_back(lock_value(1));
      names.push_back("LOCK with data[0] = 1");
      numbers.push_back(46'(LOCK_REGISTER));
      values.push_back(lock_value(0));
      names.push_back("LOCK with data[0] = 0");

      // Page 1 cached before the first round
      read_line(1, own_line(1, 1, 1), id);
      settle("page 1 cached");

      /*verilator unroll_disable*/
      foreach (numbers[k]) begin
        other = 4 * (1 + k % 7) + k % 4;
        mark = fetch_log.size();
        irq_before = irq_expect;
        root_order = next_order;
        set_root(model.tree.root);
        first = next_order;
        read_line(1, own_line(1, 1, 1), id);
        refused = next_order;
        config_write(numbers[k], values[k], id);
        read_line(1, own_line(1, 1, 1), id);
        write_line(1, fresh_line(1, 1), rng.next_line(), id);
        read_line(1, own_line(1, other, 1), id);
        read_line(1, line_addr(40, k), id);
        wait_quiet();

        expect_status(root_order, ST_OK, "ROOT while locked");
        expect_status(first, ST_OK, {names[k], ": read before"});
        expect_status(refused, ST_PROTOCOL, {names[k], " while locked"});
        expect_status(refused + 1, ST_OK, {names[k], ": read after, same page"});
        expect_status(refused + 2, ST_OK, {names[k], ": write after, same page"});
        expect_status(refused + 3, ST_OK, {names[k], ": walk after"});
        expect_status(refused + 4, ST_BYPASS, {names[k], ": read outside the region"});
        if (!(irq_at_response.exists(root_order) && irq_at_response[root_order] === irq_before))
          fail($sformatf("ROOT while locked: irq_error %b with its response, expected %b as before",
                         irq_at_response.exists(root_order) ? irq_at_response[root_order] : 1'bx, irq_before));
        if (!(irq_at_response.exists(refused) && irq_at_response[refused] === 1'b1))
          fail({names[k], " while locked: irq_error not set with its PROTOCOL response"});
        lines = {};
        add_path(lines, 1, model.tree.levels);
        add_path(lines, other, 0);
        expect_fetches(mark, lines, {names[k], " while locked: fetches"});
        settle({names[k], " refused"});

        // Every other round ends with an IRQ_CLEAR, so that the next ROOT meets both levels
        if (k % 2 == 1) begin
          config_alone(46'(IRQ_CLEAR_REGISTER), junk_rng.next_line(), ST_OK, "IRQ_CLEAR after a refusal");
          settle({names[k], ": IRQ_CLEAR"});
          if (vif.irq_error !== 1'b0)
            fail({names[k], ": irq_error set after the IRQ_CLEAR"});
        end
      end
    endtask

    // Round keys stay in the SRAM over a reset but must be written again, and
    // hash powers are cleared: write every key and power of the domains but
    // the data key's round 5 of domain 1, which the ROUND_KEY right after the
    // reset has written
    task reload_after_reset(logic [7:0] domains);
      int    id;
      line_t value;
      /*verilator unroll_disable*/
      for (int d = 0; d < 8; d++) begin
        if (!domains[d])
          continue;
        /*verilator unroll_disable*/
        for (int key_type = 0; key_type < 2; key_type++)
          for (int round = 0; round < 11; round++) begin
            if (d == 1 && key_type == 0 && round == 5)
              continue;
            value = junk_rng.next_line();
            value[127:0] = model.keys[d].round_key(key_type, round);
            config_write(round_key_number(d, key_type, round), value, id);
          end
        /*verilator unroll_disable*/
        for (int m = 1; m <= 8; m++) begin
          value = junk_rng.next_line();
          value[63:0] = model.keys[d].powers[m];
          config_write(hash_power_number(d, m), value, id);
        end
      end
      set_key_valid(domains);
      set_tree();
      set_root(model.tree.root);
      set_region(REGION_BASE, line_addr(32, 0));
      settle("configuration after reset");
    endtask

    // Reset clears the lock: a ROUND_KEY sent as early as the link allows, in
    // the cycle after the first credit, is applied, and so is the whole
    // configuration after it
    task lock_reset(string step);
      int     id;
      longint order;
      line_t  value;

      link_hold = 1;
      @(posedge vif.clk);
      vif.rst_n <= 1'b0;
      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.clk);
      link_hold = 0;
      value = junk_rng.next_line();
      order = next_order;
      config_write(round_key_number(1, 0, 5), value, id);
      wait_done(order);
      expect_status(order, ST_OK, {step, ": ROUND_KEY right after reset"});
      if (!started.exists(order) || started[order] != first_credit_cycle + 1)
        fail($sformatf("%s: ROUND_KEY sent at edge %0d, not in the one after the first credit (%0d)", step,
                       started.exists(order) ? started[order] : -1, first_credit_cycle));
      $display("[%0d] %s: ROUND_KEY %0d edges after rst_n rose, in the edge after the first credit, answered %s",
               edge_now(), step, started[order] - rise_cycle, status_name(seen[order].status));
      wait_credits();
      reload_after_reset(8'b0000_0111);

      // The reads decrypt with the round key written right after the reset
      order = next_order;
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++)
        read_line(1, own_line(1, 0, 16), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + 6; o++)
        expect_status(o, ST_OK, {step, ": read after reset"});
      settle({step, ": lock cleared"});
    endtask

    // A LOCK and a ROUND_KEY as close as the link allows, two cycles apart: the
    // ROUND_KEY waits behind the LOCK and is decoded locked
    task lock_then_round_key();
      message_t script [$];
      int       offsets [$];
      message_t m;
      int       id;
      longint   lock_order;
      longint   key_order;
      longint   order;

      warm_pages(1, 0, 16);
      settle("warm before LOCK and ROUND_KEY");
      get_id(id);
      m = make_message(OP_CONFIG, id, 0, 46'(LOCK_REGISTER), lock_value(1));
      lock_order = m.order;
      script = {m};
      get_id(id);
      m = make_message(OP_CONFIG, id, 0, round_key_number(1, 0, 5), junk_rng.next_line());
      key_order = m.order;
      script.push_back(m);
      offsets = '{0, 2};
      play(script, offsets);
      order = next_order;
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++)
        read_line(1, own_line(1, 0, 16), id);
      wait_quiet();
      expect_status(lock_order, ST_OK, "LOCK before a ROUND_KEY");
      expect_status(key_order, ST_PROTOCOL, "ROUND_KEY two cycles after a LOCK");
      if (!(started.exists(key_order) && started.exists(lock_order) && started[key_order] == started[lock_order] + 2))
        fail("ROUND_KEY not sent two cycles after the LOCK");
      /*verilator unroll_disable*/
      for (longint o = order; o < order + 6; o++)
        expect_status(o, ST_OK, "read with the old round key");
      settle("LOCK and ROUND_KEY two cycles apart");
    endtask

    task run_lock();
      lock_bit_clear();
      lock_under_traffic();
      lock_refusals();
      lock_reset("reset after the refusals");
      // A LOCK as the last CONFIG before a reset, so that the reset meets the
      // lock just set
      config_alone(46'(LOCK_REGISTER), lock_value(1), ST_OK, "LOCK just before a reset");
      settle("LOCK just before a reset");
      lock_reset("reset right after a LOCK");
      lock_then_round_key();
    endtask

    // Error interrupt clear (ECO of release 1.6). Only an applied IRQ_CLEAR
    // clears irq_error, four cycles before its OK answer. It writes nothing,
    // invalidates nothing and is accepted while locked.

    function logic irq_at(longint at);
      return irq_log.exists(at) ? irq_log[at] : 1'bx;
    endfunction

    // Check irq_error cycle by cycle from t to last against the level set in
    // set_at and cleared in clear_at. A set in the cycle of the clear wins.
    function void expect_irq_trace(longint t, longint last, logic start_level, longint set_at, longint clear_at,
                                   string step);
      logic level;
      level = start_level;
      /*verilator unroll_disable*/
      for (longint c = t; c <= last; c++) begin
        if (c == clear_at)
          level = c == set_at;
        else if (c == set_at)
          level = 1'b1;
        if (irq_at(c) !== level) begin
          fail($sformatf("%s: irq_error %b in t + %0d, expected %b", step, irq_at(c), c - t, level));
          return;
        end
      end
    endfunction

    // Opcode 0, dropped, and no data message
    function message_t bad_opcode();
      message_t m;
      m = make_message(3'd0, rng.below(64), rng.below(8), 46'(rng.next()), rng.next_line());
      m.kind = SEND_DROP;
      m.tag = rng.next();
      return m;
    endfunction

    task raise_irq(string step);
      message_t script [$];
      int       offsets [$];
      script = {bad_opcode()};
      offsets = '{0};
      play(script, offsets);
      wait_irq(step, 12);
      settle(step);
    endtask

    function message_t irq_clear_message();
      int id;
      for (id = 0; id < IDS; id++)
        if (!reserved[id] && table_entry[id].kind == TX_NONE)
          break;
      reserved[id] = 1;
      return make_message(OP_CONFIG, id, 0, 46'(IRQ_CLEAR_REGISTER), junk_rng.next_line());
    endfunction

    // One IRQ_CLEAR alone on an idle engine: answered OK in t + 8, irq_error
    // 0 from r - 3, the credit back in r + 1
    task irq_clear_alone(string step);
      longint order;
      longint t;
      longint r;
      logic   start_level;
      start_level = vif.irq_error;
      order = next_order;
      irq_clear();
      wait_done(order);
      repeat (4) @(posedge vif.clk);
      expect_status(order, ST_OK, step);
      t = started[order];
      r = done[order];
      if (r != t + 8)
        fail($sformatf("%s: answered in t + %0d, expected t + 8", step, r - t));
      expect_irq_trace(t, r + 3, start_level, -1, r - 3, step);
      if (!credit_log.exists(r + 1))
        fail($sformatf("%s: no req_credit in r + 1", step));
      settle(step);
    endtask

    // Reset, then the configuration of the config run again
    task irq_reset(string step);
      link_hold = 1;
      @(posedge vif.clk);
      vif.rst_n <= 1'b0;
      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.clk);
      link_hold = 0;
      wait_credits();
      setup_protected(1, 32, 8'b0000_0111, 0);
      warm_pages(1, 0, 16);
      settle({step, ": configured again"});
    endtask

    // Reads of one line on each page, each expected OK, and with no fetch
    // where the pages are cached
    task warm_reads(int pages, bit cached, string step);
      int     id;
      int     mark;
      longint order;
      logic [45:0] lines [$];
      mark = fetch_log.size();
      order = next_order;
      /*verilator unroll_disable*/
      for (int p = 0; p < pages; p++)
        read_line(1, own_line(1, p, 1), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + longint'(pages); o++)
        expect_status(o, ST_OK, step);
      if (cached)
        expect_fetches(mark, lines, step);
    endtask

    // irq_error stays set across every other CONFIG answered OK, the LOCK
    // last, and an IRQ_CLEAR then clears it while locked
    task irq_kept();
      logic [45:0] numbers [$];
      line_t       values [$];
      string       names [$];
      line_t       value;
      int          id;
      longint      order;

      value = junk_rng.next_line();
      value[127:0] = model.keys[1].round_key(0, 5);
      numbers.push_back(round_key_number(1, 0, 5));
      values.push_back(value);
      names.push_back("ROUND_KEY");
      value = junk_rng.next_line();
      value[63:0] = model.keys[2].powers[3];
      numbers.push_back(hash_power_number(2, 3));
      values.push_back(value);
      names.push_back("HASH_POWER");
      value = junk_rng.next_line();
      value[7:0] = model.key_valid;
      numbers.push_back(46'(CFG_KEY_VALID));
      values.push_back(value);
      names.push_back("KEY_VALID");
      value = junk_rng.next_line();
      value[45:0] = model.region_base;
      value[109:64] = model.region_limit;
      numbers.push_back(46'(CFG_REGION));
      values.push_back(value);
      names.push_back("REGION");
      value = junk_rng.next_line();
      value[2:0] = 3'(model.tree.levels);
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++)
        value[64*k + 64 +: 46] = model.tree.level_base[k];
      numbers.push_back(46'(CFG_TREE));
      values.push_back(value);
      names.push_back("TREE");
      numbers.push_back(46'(CFG_ROOT));
      values.push_back(model.tree.root);
      names.push_back("ROOT");
      numbers.push_back(46'(LOCK_REGISTER));
      values.push_back(lock_value(0));
      names.push_back("LOCK with data[0] = 0");
      numbers.push_back(46'(LOCK_REGISTER));
      values.push_back(lock_value(1));
      names.push_back("LOCK with data[0] = 1");

      raise_irq("error before the CONFIGs");
      /*verilator unroll_disable*/
      foreach (numbers[k]) begin
        order = next_order;
        config_write(numbers[k], values[k], id);
        wait_done(order);
        expect_status(order, ST_OK, names[k]);
        if (!(irq_at_response.exists(order) && irq_at_response[order] === 1'b1))
          fail({names[k], ": irq_error cleared by its answer"});
        settle({names[k], " leaves irq_error set"});
      end
      warm_reads(8, 0, "reads after the CONFIGs");
      irq_clear_alone("IRQ_CLEAR while locked");
      config_alone(46'(CFG_KEY_VALID), values[2], ST_PROTOCOL, "KEY_VALID after the LOCK");
      irq_clear_alone("IRQ_CLEAR after a refusal");
    endtask

    // An IRQ_CLEAR and a message dropped 'offset' cycles after it: opcode 0,
    // or a WRITE one cycle after the IRQ_CLEAR, dropped as too close
    task irq_clear_meets_drop(int offset, bit start_level, bit write);
      message_t script [$];
      int       offsets [$];
      message_t m;
      longint   order;
      longint   t;
      longint   r;
      string    step;
      string    dropped;

      dropped = "opcode 0";
      if (write)
        dropped = "WRITE";
      step = $sformatf("IRQ_CLEAR in t and %s in t + %0d, irq_error %0d before", dropped, offset, start_level);
      if (start_level)
        raise_irq({step, ": set"});
      else
        clear_irq(step);
      if (vif.irq_error !== start_level)
        fail({step, ": irq_error not as prepared"});
      m = irq_clear_message();
      order = m.order;
      script = {m};
      if (write) begin
        m = make_message(OP_WRITE, (m.id + 1) % IDS, 1, own_line(1, 0, 16), rng.next_line());
        m.kind = SEND_DROP;
      end
      else
        m = bad_opcode();
      script.push_back(m);
      offsets = '{0, offset};
      play(script, offsets);
      wait_done(order);
      repeat (8) @(posedge vif.clk);
      expect_status(order, ST_OK, step);
      t = started[order];
      r = done[order];
      if (r != t + 8)
        fail($sformatf("%s: answered in t + %0d, expected t + 8", step, r - t));
      expect_irq_trace(t, r + 6, start_level, t + offset + 3, r - 3, step);
      settle(step);
    endtask

    // A refused CONFIG and an IRQ_CLEAR two cycles apart, in either order
    task irq_clear_and_refusal(bit clear_first);
      message_t script [$];
      int       offsets [$];
      message_t m;
      int       id;
      longint   clear_order;
      longint   refused_order;
      longint   first;
      longint   second;
      line_t    value;
      string    step;

      step = "refused KEY_VALID, then an IRQ_CLEAR";
      if (clear_first)
        step = "IRQ_CLEAR, then a refused KEY_VALID";
      raise_irq({step, ": set"});
      value = junk_rng.next_line();
      value[7:0] = 8'h00;
      get_id(id);
      m = make_message(OP_CONFIG, id, 0, 46'(CFG_KEY_VALID), value);
      refused_order = m.order;
      script = {m};
      m = irq_clear_message();
      clear_order = m.order;
      if (clear_first)
        script.push_front(m);
      else
        script.push_back(m);
      offsets = '{0, 2};
      play(script, offsets);
      wait_quiet();
      repeat (4) @(posedge vif.clk);
      expect_status(refused_order, ST_PROTOCOL, step);
      expect_status(clear_order, ST_OK, step);
      if (!(done.exists(clear_order) && done.exists(refused_order)))
        return;
      first = clear_first ? done[clear_order] : done[refused_order];
      second = clear_first ? done[refused_order] : done[clear_order];
      if (second != first + 6)
        fail($sformatf("%s: answers %0d cycles apart, expected 6", step, second - first));
      if (irq_at_response[refused_order] !== 1'b1)
        fail({step, ": irq_error not set with the PROTOCOL answer"});
      if (clear_first)
        expect_irq_trace(done[clear_order] - 4, done[refused_order] + 2, 1'b1, done[refused_order],
                         done[clear_order] - 3, step);
      else
        expect_irq_trace(done[refused_order], done[clear_order] + 2, 1'b1, -1, done[clear_order] - 3, step);
      warm_reads(4, 1, {step, ": reads"});
      settle(step);
    endtask

    // ROOT and IRQ_CLEAR two cycles apart, in either order: the ROOT
    // invalidates both caches, the IRQ_CLEAR nothing
    task irq_clear_and_root(bit clear_first);
      message_t    script [$];
      int          offsets [$];
      message_t    m;
      int          id;
      int          mark;
      longint      clear_order;
      longint      root_order;
      longint      order;
      logic [45:0] lines [$];
      string       step;

      step = "ROOT, then an IRQ_CLEAR";
      if (clear_first)
        step = "IRQ_CLEAR, then a ROOT";
      warm_pages(1, 0, 16);
      settle({step, ": warm"});
      raise_irq({step, ": set"});
      get_id(id);
      m = make_message(OP_CONFIG, id, 0, 46'(CFG_ROOT), model.tree.root);
      root_order = m.order;
      script = {m};
      m = irq_clear_message();
      clear_order = m.order;
      if (clear_first)
        script.push_front(m);
      else
        script.push_back(m);
      offsets = '{0, 2};
      play(script, offsets);
      wait_quiet();
      expect_status(root_order, ST_OK, step);
      expect_status(clear_order, ST_OK, step);
      if (done.exists(clear_order) && done.exists(root_order)
          && (done[clear_order] < done[root_order]) != clear_first)
        fail({step, ": answers not in queue order"});
      if (done.exists(clear_order) && done.exists(root_order) && !clear_first
          && irq_at_response[root_order] !== 1'b1)
        fail({step, ": the ROOT cleared irq_error"});
      mark = fetch_log.size();
      order = next_order;
      read_line(1, own_line(1, 5, 1), id);
      wait_quiet();
      add_path(lines, 5, model.tree.levels);
      expect_fetches(mark, lines, {step, ": walk after the ROOT"});
      expect_status(order, ST_OK, {step, ": walk after the ROOT"});
      settle(step);
      if (vif.irq_error !== 1'b0)
        fail({step, ": irq_error set"});
    endtask

    // An IRQ_CLEAR behind three reads that wait for data, one of them
    // INTEGRITY and one walking, while the controller holds no credits
    task irq_clear_under_traffic();
      int          id;
      int          held [3];
      longint      held_order [3];
      longint      clear_order;
      longint      r;
      int          later;
      int          waited;
      message_t    m;
      line_t       data;
      digit_t      tag;
      logic [45:0] addr;

      clear_irq("IRQ_CLEAR under traffic");
      warm_pages(1, 0, 16);
      settle("warm before the IRQ_CLEAR");
      held_order[0] = next_order;
      read_held(1, own_line(1, 1, 1), held[0]);
      addr = own_line(1, 6, 1);
      dram_read(1, addr, data, tag);
      get_id(held[1]);
      m = make_message(OP_READ_ADDR, held[1], 1, addr, '0);
      m.hold_data = 1;
      m.use_data = 1;
      m.data = data;
      m.tag = tag ^ 64'h1;
      held_order[1] = m.order;
      push_request(m);
      held_order[2] = next_order;
      read_held(1, own_line(1, 21, 1), held[2]);
      clear_order = next_order;
      irq_clear();
      later = 10;
      /*verilator unroll_disable*/
      for (int i = 0; i < later; i++) begin
        if (i % 3 == 1)
          write_line(1, fresh_line(8, 8), rng.next_line(), id);
        else
          read_line(1, own_line(1, 0, 16), id);
      end
      waited = 0;
      while (!(credits == 0 && request_queue.size() > 0) && waited < 400) begin
        @(posedge vif.clk);
        waited++;
      end
      repeat (100) @(posedge vif.clk);
      if (credits != 0 || request_queue.size() == 0)
        fail($sformatf("IRQ_CLEAR under traffic: controller holds %0d credits, %0d requests waiting", credits,
                       request_queue.size()));
      if (done.exists(clear_order))
        fail("IRQ_CLEAR applied while earlier reads had no data");
      $display("[%0d] IRQ_CLEAR waiting with %0d credits held and %0d requests queued", edge_now(), credits,
               request_queue.size());
      /*verilator unroll_disable*/
      foreach (held[i])
        release_data(held[i], 3 + 4 * i);
      wait_quiet();
      expect_status(held_order[0], ST_OK, "read before the IRQ_CLEAR");
      expect_status(held_order[1], ST_INTEGRITY, "forged read before the IRQ_CLEAR");
      expect_status(held_order[2], ST_OK, "walk before the IRQ_CLEAR");
      expect_status(clear_order, ST_OK, "IRQ_CLEAR under traffic");
      if (!done.exists(clear_order))
        return;
      r = done[clear_order];
      /*verilator unroll_disable*/
      foreach (held_order[i])
        if (!(done.exists(held_order[i]) && done[held_order[i]] < r))
          fail($sformatf("IRQ_CLEAR answered before earlier read %0d", i));
      /*verilator unroll_disable*/
      for (longint o = clear_order + 1; o < clear_order + 1 + longint'(later); o++)
        if (!(done.exists(o) && done[o] > r))
          fail($sformatf("request %0d after the IRQ_CLEAR not answered after it", o));
      if (irq_at(r - 4) !== 1'b1 || irq_at(r - 3) !== 1'b0 || irq_at(r) !== 1'b0)
        fail($sformatf("IRQ_CLEAR under traffic: irq_error %b %b %b in r - 4, r - 3 and r, expected 1 0 0",
                       irq_at(r - 4), irq_at(r - 3), irq_at(r)));
      if (!credit_log.exists(r + 1))
        fail("IRQ_CLEAR under traffic: no req_credit in r + 1");
      settle("IRQ_CLEAR under traffic");
    endtask

    // LOCK and IRQ_CLEAR at 'offset' cycles, in either order, on an unlocked
    // engine. One cycle after the LOCK the IRQ_CLEAR is dropped as too close.
    task irq_clear_and_lock(int offset, bit clear_first);
      message_t script [$];
      int       offsets [$];
      message_t m;
      message_t clear;
      int       id;
      longint   lock_order;
      longint   t;
      string    step;
      line_t    value;

      if (clear_first)
        step = $sformatf("IRQ_CLEAR in t and LOCK in t + %0d", offset);
      else
        step = $sformatf("LOCK in t and IRQ_CLEAR in t + %0d", offset);
      raise_irq({step, ": set"});
      get_id(id);
      m = make_message(OP_CONFIG, id, 0, 46'(LOCK_REGISTER), lock_value(1));
      lock_order = m.order;
      script = {m};
      clear = irq_clear_message();
      if (offset == 1)
        clear.kind = SEND_DROP;
      if (clear_first)
        script.push_front(clear);
      else
        script.push_back(clear);
      offsets = '{0, offset};
      play(script, offsets);
      wait_quiet();
      repeat (4) @(posedge vif.clk);
      reserved[clear.id] = 0;
      expect_status(lock_order, ST_OK, step);
      if (offset == 1) begin
        t = started[lock_order];
        expect_irq_trace(t, done[lock_order] + 4, 1'b1, -1, -1, step);
      end
      else begin
        expect_status(clear.order, ST_OK, step);
        if (done.exists(clear.order) && done.exists(lock_order)
            && (done[clear.order] < done[lock_order]) != clear_first)
          fail({step, ": answers not in queue order"});
        if (vif.irq_error !== 1'b0)
          fail({step, ": irq_error not cleared"});
      end
      settle(step);
      value = junk_rng.next_line();
      value[7:0] = 8'h00;
      config_alone(46'(CFG_KEY_VALID), value, ST_PROTOCOL, {step, ": KEY_VALID locked"});
      warm_reads(4, 1, {step, ": reads"});
      settle({step, ": locked"});
    endtask

    // An IRQ_CLEAR in the first cycle after reset is dropped without a
    // credit, and opcode 0 in the last cycle with rst_n low is ignored
    task irq_clear_after_reset();
      message_t m;
      message_t clear;
      longint   rise;

      raise_irq("IRQ_CLEAR after reset: set");
      link_hold = 1;
      @(posedge vif.clk);
      vif.rst_n <= 1'b0;
      rise = edge_now() + longint'(RESET_MIN_CYCLES) + 1;
      m = bad_opcode();
      m.kind = SEND_IGNORED;
      m.at_cycle = rise - 1;
      raw_queue.push_back(m);
      clear = irq_clear_message();
      clear.kind = SEND_DROP;
      clear.at_cycle = rise;
      raw_queue.push_back(clear);
      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.clk);
      link_hold = 0;
      wait_credits();
      reserved[clear.id] = 0;
      if (irq_at(rise + 2) !== 1'b0 || irq_at(rise + 3) !== 1'b1)
        fail($sformatf("IRQ_CLEAR after reset: irq_error %b %b in t + 2 and t + 3, expected 0 1", irq_at(rise + 2),
                       irq_at(rise + 3)));
      settle("IRQ_CLEAR in the first cycle after reset");
      setup_protected(1, 32, 8'b0000_0111, 0);
      warm_pages(1, 0, 16);
      settle("IRQ_CLEAR after reset: configured again");
    endtask

    // A reset while an IRQ_CLEAR waits behind reads: lost without an answer
    task irq_clear_lost_in_reset();
      int held [2];

      raise_irq("reset while an IRQ_CLEAR waits: set");
      read_held(1, own_line(1, 2, 1), held[0]);
      read_held(1, own_line(1, 22, 1), held[1]);
      irq_clear();
      repeat (60) @(posedge vif.clk);
      if (vif.irq_error !== 1'b1)
        fail("reset while an IRQ_CLEAR waits: irq_error cleared before the reads");
      irq_reset("reset while an IRQ_CLEAR waits");
    endtask

    task run_irq_clear();
      irq_reset("IRQ_CLEAR steps");
      irq_kept();
      irq_clear_meets_drop(1, 1, 0);
      irq_clear_meets_drop(2, 1, 0);
      irq_clear_meets_drop(3, 1, 0);
      irq_clear_meets_drop(2, 0, 0);
      irq_clear_meets_drop(3, 0, 0);
      irq_clear_meets_drop(1, 0, 1);
      irq_clear_and_refusal(0);
      irq_clear_and_refusal(1);
      irq_clear_and_root(0);
      irq_clear_and_root(1);
      warm_pages(1, 0, 16);
      settle("warm before an IRQ_CLEAR");
      raise_irq("IRQ_CLEAR with the caches warm: set");
      irq_clear_alone("IRQ_CLEAR with the caches warm");
      warm_reads(16, 1, "hits after an IRQ_CLEAR");
      irq_clear_under_traffic();
      irq_clear_lost_in_reset();
      irq_clear_and_lock(1, 0);
      irq_reset("unlocked");
      irq_clear_and_lock(2, 0);
      irq_reset("unlocked");
      irq_clear_and_lock(2, 1);
      irq_clear_after_reset();
    endtask

    task run_epoch();
      int          id;
      logic [45:0] lines [8];
      line_t       plain [8];
      line_t       old_cipher [8];
      digit_t      old_tag [8];
      longint      order;
      logic [45:0] stale;

      setup_protected(1, 32, 8'b0000_0011, 0);
      warm_pages(1, 0, 32);
      settle("warm");

      /*verilator unroll_disable*/
      foreach (lines[i]) begin
        lines[i] = fresh_line(0, 32);
        plain[i] = rng.next_line();
        write_line(1, lines[i], plain[i], id);
      end
      stale = fresh_line(0, 32);
      write_line(1, stale, rng.next_line(), id);
      wait_quiet();
      /*verilator unroll_disable*/
      foreach (lines[i]) begin
        old_cipher[i] = model.memory[lines[i]];
        old_tag[i]    = model.memory_tag[lines[i]];
        read_line(1, lines[i], id);
      end
      settle("epoch 1");

      // Renew the seeds and rewrite the tree as BYPASS writes
      model.tree.seed_pages(64'h2);
      model.tree.build();
      /*verilator unroll_disable*/
      foreach (model.tree.good[a])
        if (model.memory[a] !== model.tree.good[a])
          write_line(rng.below(8), a, model.tree.good[a], id);
      wait_quiet();
      set_root(model.tree.root);
      settle("epoch change");

      /*verilator unroll_disable*/
      foreach (lines[i]) begin
        order = next_order;
        write_line(1, lines[i], plain[i], id);
        wait_done(order);
        if (seen[order].data === old_cipher[i])
          fail($sformatf("line %h: same ciphertext in the new epoch", lines[i]));
        read_line(1, lines[i], id);
      end
      wait_quiet();

      // Replay old lines
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        order = next_order;
        read_forged(1, lines[i], old_cipher[i], old_tag[i], id);
        wait_done(order);
        expect_status(order, ST_INTEGRITY, "replayed line");
      end
      order = next_order;
      read_line(1, stale, id);
      wait_done(order);
      expect_status(order, ST_INTEGRITY, "line of the old epoch");
      settle("epoch 2");
    endtask

    task tamper_case(logic [45:0] node, int bad_page, int good_page, string step);
      int     id;
      longint order;
      line_t  saved;
      saved = model.memory[node];
      model.memory[node] = saved ^ (line_t'(1) << rng.below(512));
      invalidate();
      settle({step, " tampered"});
      order = next_order;
      read_line(1, line_addr(bad_page, rng.below(64)), id);
      wait_done(order);
      expect_status(order, ST_INTEGRITY, step);
      order = next_order;
      read_line(1, line_addr(good_page, rng.below(64)), id);
      wait_done(order);
      expect_status(order, good_page == bad_page ? ST_INTEGRITY : ST_OK, {step, ", other page"});
      model.memory[node] = saved;
      invalidate();
      settle({step, " restored"});
      order = next_order;
      read_line(1, line_addr(bad_page, rng.below(64)), id);
      wait_done(order);
      expect_status(order, ST_OK, {step, " restored"});
    endtask

    task run_integrity();
      int          id;
      longint      order;
      logic [45:0] addr;
      line_t       data;
      digit_t      tag;
      line_t       node_v1;
      line_t       node_v2;
      digit_t      tag_v1;
      digit_t      tag_v2;
      digit_t      guess;
      digit_t      x;
      line_t       forged;
      logic [45:0] node;

      setup_protected(2, 64, 8'b0000_0011, 0);
      warm_pages(1, 0, 64);
      settle("warm");

      // Flipped ciphertext and tag bits
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++) begin
        addr = idle_line(0, 64);
        dram_read(1, addr, data, tag);
        if (i % 2 == 0)
          data = data ^ (line_t'(1) << rng.below(512));
        else
          tag = tag ^ (digit_t'(1) << rng.below(64));
        order = next_order;
        read_forged(1, addr, data, tag, id);
        wait_done(order);
        expect_status(order, ST_INTEGRITY, i % 2 == 0 ? "flipped ciphertext" : "flipped tag");
        order = next_order;
        read_line(1, addr, id);
        wait_done(order);
        expect_status(order, ST_OK, "line after a flipped copy");
      end
      settle("flipped bits");

      // Tampered seed line and nodes
      tamper_case(model.tree.node_addr(0, 5), 21, 4, "seed line");
      tamper_case(model.tree.node_addr(1, 1), 40, 3, "level-1 node");
      tamper_case(model.tree.node_addr(2, 0), 7, 7, "level-2 node");

      // Forge a node from two versions, as against a linear tag
      node    = model.tree.node_addr(1, 0);
      node_v1 = model.tree.good[node];
      tag_v1  = model.tree.good[model.tree.node_addr(2, 0)][63:0];
      /*verilator unroll_disable*/
      for (int p = 28; p < 32; p++)
        model.tree.renew_page(p, 64'h3);
      model.tree.build();
      model.store_tree();
      node_v2 = model.tree.good[node];
      tag_v2  = model.tree.good[model.tree.node_addr(2, 0)][63:0];
      if (node_v1[447:0] !== node_v2[447:0] || node_v1[511:448] === node_v2[511:448])
        fail("forged node: versions differ in more than child 7");
      set_root(model.tree.root);
      settle("second version");
      guess = gf_mul(tag_v1 ^ tag_v2, gf_inverse(node_v1[511:448] ^ node_v2[511:448]));
      x = rng.next() | 64'h1;
      forged = node_v2;
      forged[447:384] ^= x;
      forged[511:448] ^= gf_mul(x, guess);
      if (line_hash(forged, model.keys[0].powers) === line_hash(node_v2, model.keys[0].powers))
        fail("forged node: guessed hash key is the real one");
      model.memory[node] = forged;
      invalidate();
      settle("forged node stored");
      order = next_order;
      read_line(1, line_addr(0, 3), id);
      read_line(1, line_addr(25, 3), id);
      wait_quiet();
      expect_status(order, ST_INTEGRITY, "forged node");
      expect_status(order + 1, ST_INTEGRITY, "forged node");
      model.memory[node] = node_v2;
      invalidate();
      settle("forged node removed");
      order = next_order;
      read_line(1, line_addr(0, 3), id);
      wait_done(order);
      expect_status(order, ST_OK, "node restored");
      settle("integrity");
    endtask

    task run_errors();
      int          id;
      int          other;
      longint      order;
      message_t    script [$];
      int          offsets [$];
      message_t    m;
      line_t       value;

      // Requests before the first credit
      start_link(RESET_MIN_CYCLES, 0);
      script = {};
      get_id(id);
      m = make_message(OP_READ_ADDR, id, 1, line_addr(0, 0), '0);
      m.kind = SEND_DROP;
      script.push_back(m);
      get_id(other);
      m = make_message(OP_WRITE, other, 1, line_addr(0, 1), rng.next_line());
      m.kind = SEND_DROP;
      script.push_back(m);
      value = '0;
      value[45:0]   = REGION_BASE;
      value[109:64] = line_addr(32, 0);
      m = make_message(OP_CONFIG, 63, 0, 46'(CFG_REGION), value);
      m.kind = SEND_DROP;
      script.push_back(m);
      offsets = '{0, 2, 4};
      play(script, offsets);
      reserved[id] = 0;
      reserved[other] = 0;
      wait_credits();
      settle("no credit");

      // The dropped REGION never took effect
      order = next_order;
      read_line(1, line_addr(1, 1), id);
      wait_done(order);
      expect_status(order, ST_BYPASS, "dropped CONFIG");

      setup_protected(1, 32, 8'b0000_0011, 0);
      warm_pages(1, 0, 32);
      settle("warm");

      // READ_ADDR, WRITE and CONFIG on a busy read id
      /*verilator unroll_disable*/
      for (int opcode = 0; opcode < 3; opcode++) begin
        clear_irq("busy id");
        read_held(1, line_addr(2, 10 + opcode), id);
        wait_sent(id);
        value = rng.next_line();
        value[45:0]   = line_addr(8, 0);
        value[109:64] = line_addr(9, 0);
        m = make_message(opcode == 0 ? OP_READ_ADDR : (opcode == 1 ? OP_WRITE : OP_CONFIG), id, 1,
                         opcode == 2 ? 46'(CFG_REGION) : line_addr(3, opcode), value);
        m.kind = SEND_DROP;
        script = {m};
        offsets = '{0};
        play(script, offsets);
        release_data(id, 6);
        settle("busy id");
      end

      // READ_DATA on a write
      clear_irq("READ_DATA on a write");
      write_line(1, fresh_line(0, 32), rng.next_line(), id);
      wait_sent(id);
      m = make_message(OP_READ_DATA, id, 0, 46'h0, rng.next_line());
      m.kind = SEND_DROP;
      script = {m};
      offsets = '{0};
      play(script, offsets);
      settle("READ_DATA on a write");

      // READ_DATA on a waiting CONFIG
      clear_irq("READ_DATA on a CONFIG");
      read_held(1, line_addr(5, 1), other);
      order = next_order;
      invalidate();
      wait_sent(other);
      while (!started.exists(order))
        @(posedge vif.clk);
      repeat (4) @(posedge vif.clk);
      id = -1;
      /*verilator unroll_disable*/
      foreach (table_entry[i])
        if (table_entry[i].kind == TX_CONFIG && table_entry[i].order == order)
          id = i;
      if (id < 0)
        fail("READ_DATA on a CONFIG: no CONFIG waiting");
      else begin
        m = make_message(OP_READ_DATA, id, 0, 46'h0, rng.next_line());
        m.kind = SEND_DROP;
        script = {m};
        offsets = '{0};
        play(script, offsets);
        wait_irq("READ_DATA on a CONFIG", 12);
      end
      release_data(other, 4);
      settle("READ_DATA on a CONFIG");

      // Second READ_DATA on a read
      clear_irq("second READ_DATA");
      get_id(id);
      m = make_message(OP_READ_ADDR, id, 1, line_addr(6, 2), '0);
      m.hold_data = 1;
      order = m.order;
      script = {m};
      script.push_back(make_message(OP_READ_DATA, id, 0, 46'h0, '0));
      m = make_message(OP_READ_DATA, id, 0, 46'h0, rng.next_line());
      m.kind = SEND_DROP;
      m.use_data = 1;
      m.tag = rng.next();
      script.push_back(m);
      offsets = '{0, 2, 4};
      play(script, offsets);
      wait_done(order);
      expect_status(order, ST_OK, "second READ_DATA");
      settle("second READ_DATA");

      // READ_DATA on a free id
      clear_irq("READ_DATA on a free id");
      get_id(id);
      m = make_message(OP_READ_DATA, id, 0, 46'h0, rng.next_line());
      m.kind = SEND_FREE_READ_DATA;
      m.use_data = 1;
      script = {m};
      offsets = '{0};
      play(script, offsets);
      settle("READ_DATA on a free id");

      // READ_DATA on every free id in turn, at the full rate
      clear_irq("READ_DATA on every free id");
      script = {};
      offsets = {};
      /*verilator unroll_disable*/
      for (int i = 0; i < IDS; i++) begin
        get_id(id);
        m = make_message(OP_READ_DATA, id, 0, 46'h0, rng.next_line());
        m.kind = SEND_FREE_READ_DATA;
        m.use_data = 1;
        script.push_back(m);
        offsets.push_back(2 * i);
      end
      order = script[0].order;
      play(script, offsets);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + IDS; o++)
        expect_status(o, ST_PROTOCOL, "READ_DATA on every free id");
      settle("READ_DATA on every free id");

      // META_DATA with no fetch
      clear_irq("META_DATA with no fetch");
      m = make_message(OP_META_DATA, rng.below(64), 0, 46'h0, rng.next_line());
      m.kind = SEND_DROP;
      script = {m};
      offsets = '{0};
      play(script, offsets);
      settle("META_DATA with no fetch");

      // META_DATA with the wrong id during a walk
      invalidate();
      settle("invalidate");
      meta_wrong_id = 1;
      order = next_order;
      read_line(1, line_addr(9, 9), id);
      wait_done(order);
      expect_status(order, ST_OK, "walk after a wrong META_DATA");
      settle("META_DATA with the wrong id");

      // META_DATA one cycle after a READ_DATA
      invalidate();
      settle("invalidate");
      meta_min = 400;
      meta_max = 400;
      read_held(1, line_addr(13, 1), other);
      order = next_order;
      read_line(1, line_addr(14, 2), id);
      while (!fetch_outstanding)
        @(posedge vif.clk);
      repeat (2) @(posedge vif.clk);
      m = make_message(OP_META_DATA, fetch_id, 0, 46'h0, model.memory[fetch_log[fetch_log.size() - 1]]);
      m.kind = SEND_DROP;
      script = {make_message(OP_READ_DATA, other, 0, 46'h0, '0), m};
      offsets = '{0, 1};
      play(script, offsets);
      repeat (6) @(posedge vif.clk);
      if (!fetch_outstanding)
        fail("META_DATA one cycle after READ_DATA: fetch answered");
      meta_due.delete();
      meta_due.push_back('{fetch_id, fetch_log[fetch_log.size() - 1], edge_now() + 4, SEND_NORMAL});
      meta_min = 10;
      meta_max = 40;
      wait_done(order);
      settle("META_DATA after READ_DATA");

      // Data messages one cycle apart
      clear_irq("WRITE after READ_DATA");
      get_id(id);
      get_id(other);
      m = make_message(OP_READ_ADDR, id, 1, line_addr(7, 7), '0);
      m.hold_data = 1;
      order = m.order;
      script = {m};
      script.push_back(make_message(OP_READ_DATA, id, 0, 46'h0, '0));
      m = make_message(OP_WRITE, other, 1, fresh_line(0, 32), rng.next_line());
      m.kind = SEND_DROP;
      script.push_back(m);
      offsets = '{0, 2, 3};
      play(script, offsets);
      reserved[other] = 0;
      settle("WRITE after READ_DATA");

      clear_irq("READ_DATA after WRITE");
      read_held(1, line_addr(10, 3), id);
      wait_sent(id);
      get_id(other);
      m = make_message(OP_WRITE, other, 1, fresh_line(0, 32), rng.next_line());
      script = {m};
      m = make_message(OP_READ_DATA, id, 0, 46'h0, '0);
      m.kind = SEND_DROP;
      m.data = table_entry[id].read_data;
      m.tag  = table_entry[id].read_tag;
      m.use_data = 1;
      script.push_back(m);
      offsets = '{0, 1};
      play(script, offsets);
      repeat (60) @(posedge vif.clk);
      release_data(id, 2);
      settle("READ_DATA after WRITE");

      clear_irq("CONFIG after READ_DATA");
      get_id(id);
      get_id(other);
      m = make_message(OP_READ_ADDR, id, 1, line_addr(11, 4), '0);
      m.hold_data = 1;
      script = {m};
      script.push_back(make_message(OP_READ_DATA, id, 0, 46'h0, '0));
      value = rng.next_line();
      value[7:0] = 8'h00;
      m = make_message(OP_CONFIG, other, 0, 46'(CFG_KEY_VALID), value);
      m.kind = SEND_DROP;
      script.push_back(m);
      offsets = '{0, 2, 3};
      play(script, offsets);
      reserved[other] = 0;
      settle("CONFIG after READ_DATA");
      order = next_order;
      read_line(1, line_addr(11, 5), id);
      wait_done(order);
      expect_status(order, ST_OK, "keys after a dropped CONFIG");

      // Opcodes 0, 6 and 7, each alone so that each must set irq_error
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        logic [2:0] opcode;
        opcode = i == 0 ? 3'd0 : (i == 1 ? 3'd6 : 3'd7);
        clear_irq($sformatf("opcode %0d", opcode));
        if (vif.irq_error !== 1'b0)
          fail($sformatf("opcode %0d: irq_error not clear before the message", opcode));
        m = make_message(opcode, rng.below(64), rng.below(8), 46'(rng.next()), rng.next_line());
        m.kind = SEND_DROP;
        m.tag = rng.next();
        script = {m};
        offsets = '{0};
        play(script, offsets);
        wait_irq($sformatf("opcode %0d", opcode), 12);
        settle($sformatf("opcode %0d", opcode));
      end

      // Opcode 0 on a busy read id leaves the read alone
      clear_irq("opcode 0 on a busy id");
      read_held(1, line_addr(12, 20), id);
      wait_sent(id);
      order = table_entry[id].order;
      m = make_message(3'd0, id, 1, line_addr(12, 21), rng.next_line());
      m.kind = SEND_DROP;
      script = {m};
      offsets = '{0};
      play(script, offsets);
      wait_irq("opcode 0 on a busy id", 12);
      release_data(id, 4);
      wait_done(order);
      expect_status(order, ST_OK, "read behind opcode 0");
      settle("opcode 0 on a busy id");

      // Unknown registers. 0x144 is LOCK and 0x145 IRQ_CLEAR, both answered OK
      // (their runs are in the config run), so the first number past the
      // registers is now 0x146. IRQ_CLEAR on a high page is unknown.
      clear_irq("unknown registers");
      value = rng.next_line();
      config_write(46'h146, value, id);
      config_write({34'h1, IRQ_CLEAR_REGISTER}, value, id);
      config_write(46'h00b, value, id);
      config_write(46'h0ff, value, id);
      config_write(46'h1ff, value, id);
      value[45:0]   = line_addr(2, 0);
      value[109:64] = line_addr(3, 0);
      config_write({34'h1, 12'h142}, value, id);
      settle("unknown registers");
      order = next_order;
      read_line(1, line_addr(12, 12), id);
      wait_done(order);
      expect_status(order, ST_OK, "region after unknown registers");
      settle("protocol");
    endtask

    task run_domains();
      int          id;
      longint      order;
      int          domain_set [$];
      logic [7:0]  loaded;

      loaded = 8'b1110_1011;

      // Region and tree at the top of the address space, so that the high
      // address bits of every block and fetch are ones
      region_origin = 46'h3fff_ffff_8000;
      tree_origin = 46'h3fff_fff0_0000;

      // Every domain but 2 and 4, the hash powers written interleaved
      // The round keys go after the powers, so that the last write on every
      // lane's configuration port is a key-SRAM write. It must not be repeated
      // while the traffic below reads the keys.
      build_tree(1, 32, 0, 64'h1);
      load_powers_interleaved(loaded);
      /*verilator unroll_disable*/
      for (int d = 0; d < 8; d++)
        if (loaded[d])
          load_round_keys(d);
      set_key_valid(loaded);
      set_tree();
      set_root(model.tree.root);
      set_region(region_origin, line_addr(32, 0));
      settle("configuration");
      /*verilator unroll_disable*/
      for (int d = 0; d < 8; d++)
        if (loaded[d])
          warm_pages(d, 0, 16);
      settle("warm");

      // Interleaved domains, a walk in the middle
      domain_set = '{0, 1, 2, 3, 4, 5, 6, 7};
      random_traffic(32, 0, 16, domain_set);
      read_line(3, line_addr(24, 1), id);
      random_traffic(32, 0, 16, domain_set);
      settle("interleaved domains");

      // Domain 0 without keys, then restored
      set_key_valid(loaded & 8'hfe);
      settle("domain 0 unloaded");
      order = next_order;
      read_line(1, line_addr(28, 2), id);
      read_line(1, line_addr(1, 2), id);
      write_line(3, fresh_line(0, 16), rng.next_line(), id);
      wait_quiet();
      /*verilator unroll_disable*/
      for (longint o = order; o < order + 3; o++)
        expect_status(o, ST_INTEGRITY, "domain 0 unloaded");
      set_key_valid(loaded);
      settle("domain 0 loaded");
      order = next_order;
      read_line(1, line_addr(28, 2), id);
      wait_done(order);
      expect_status(order, ST_OK, "walk with domain 0 loaded");
      settle("domains");
    endtask

    task run_reuse();
      int     reused;
      longint order;
      longint reuse_order;
      int     holds [$];

      holds = '{0, 20, 80};
      setup_protected(1, 32, 8'b0000_0011, 0);
      warm_pages(1, 0, 8);
      settle("warm");

      // Early INTEGRITY waits for its READ_DATA; its id is reused at once
      foreach (holds[i]) begin
        order = next_order;
        read_held(2, line_addr(3, 3 + i), reused);
        wait_sent(reused);
        repeat (holds[i]) @(posedge vif.clk);
        if (done.exists(order))
          fail("early failure answered before its READ_DATA");
        reuse_order = next_order;
        push_request(make_message(OP_READ_ADDR, reused, 1, line_addr(3, 10 + i), '0));
        release_data(reused, 2);
        wait_quiet();
        expect_status(order, ST_INTEGRITY, "domain without keys");
        expect_status(reuse_order, ST_OK, "reused id");
        if (started.exists(reuse_order) && done.exists(order) && started[reuse_order] != done[order] + 1)
          fail($sformatf("id %0d reused %0d cycles after its response", reused, started[reuse_order] - done[order]));
      end
      settle("early failure");

      // Every id reused in the cycle after its response, with no other response between
      /*verilator unroll_disable*/
      for (int i = 0; i < IDS; i++) begin
        order = next_order;
        read_line(1, own_line(1, 0, 8), reused);
        reuse_order = next_order;
        push_request(make_message(OP_READ_ADDR, reused, 1, own_line(1, 0, 8), '0));
        wait_quiet();
        expect_status(order, ST_OK, "read before the reuse");
        expect_status(reuse_order, ST_OK, "every id reused");
        if (!(started.exists(reuse_order) && done.exists(order) && started[reuse_order] == done[order] + 1))
          fail($sformatf("id %0d not reused in the cycle after its response", reused));
      end
      settle("every id reused");
    endtask

    // One read transfer, with reset asserted 'offset' cycles after READ_ADDR
    task reset_in_transfer(int offset);
      message_t script [$];
      int       offsets [$];
      message_t m;
      int       id;
      longint   base;

      get_id(id);
      m = make_message(OP_READ_ADDR, id, 0, line_addr(rng.below(8), rng.below(64)), '0);
      m.hold_data = 1;
      if (offset == 0)
        m.kind = SEND_LOST;
      script = {m};
      m = make_message(OP_READ_DATA, id, 0, 46'h0, '0);
      if (offset <= 2)
        m.kind = SEND_LOST;
      script.push_back(m);
      offsets = '{0, 2};
      base = edge_now() + 3;
      /*verilator unroll_disable*/
      foreach (script[i]) begin
        script[i].at_cycle = base + longint'(offsets[i]);
        raw_queue.push_back(script[i]);
      end
      while (edge_now() < base + longint'(offset) - 1)
        @(posedge vif.clk);
      link_hold = 1;
      vif.rst_n <= 1'b0;
      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.clk);
      link_hold = 0;
      raw_queue.delete();
      wait_credits();
      $display("[%0d] reset %0d cycles into a transfer, %0d transactions lost", edge_now(), offset,
               lost_transactions);
    endtask

    task run_reset();
      int       id;
      longint   order;
      message_t script [$];
      int       offsets [$];
      message_t m;
      longint   rise;
      int       baseline;
      int       one_domain [$];
      int       points [$];

      one_domain = '{1};
      setup_protected(1, 32, 8'b0000_0011, 0);
      warm_pages(1, 0, 16);
      random_traffic(20, 0, 16, one_domain);
      settle("before reset");

      // Reset in mid-traffic with a fetch outstanding
      invalidate();
      settle("invalidate");
      meta_min = 300;
      meta_max = 300;
      random_traffic(6, 0, 16, one_domain);
      while (!fetch_outstanding)
        @(posedge vif.clk);
      repeat (5) @(posedge vif.clk);
      link_hold = 1;
      @(posedge vif.clk);
      vif.rst_n <= 1'b0;
      rise = edge_now() + longint'(RESET_MIN_CYCLES) + 1;

      // A READ_ADDR in the first cycle after reset, before any credit
      get_id(id);
      m = make_message(OP_READ_ADDR, id, 1, line_addr(1, 1), '0);
      m.kind = SEND_LOST;
      m.at_cycle = rise;
      raw_queue.push_back(m);
      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
      vif.rst_n <= 1'b1;
      @(posedge vif.clk);
      link_hold = 0;
      meta_min = 10;
      meta_max = 40;
      wait_credits();
      reserved[id] = 0;
      $display("[%0d] reset in mid-traffic, %0d transactions lost", edge_now(), lost_transactions);

      // Stale META_DATA of the fetch that the reset cut off
      if (!stale_fetch_valid)
        fail("no fetch outstanding at reset");
      m = make_message(OP_META_DATA, stale_fetch_id, 0, 46'h0, rng.next_line());
      m.kind = SEND_DROP;
      script = {m};
      offsets = '{0};
      play(script, offsets);
      settle("stale META_DATA");

      // Traffic after reset: bypass first, then protected again
      order = next_order;
      read_line(1, line_addr(1, 1), id);
      wait_done(order);
      expect_status(order, ST_BYPASS, "read after reset");
      setup_protected(1, 32, 8'b0000_0011, 0);
      random_traffic(30, 0, 16, one_domain);
      settle("traffic after reset");

      // Resets while writes keep every lane busy, each followed by traffic on every lane
      points = '{6, 15, 24};
      /*verilator unroll_disable*/
      foreach (points[i]) begin
        int first;
        write_line(1, fresh_line(0, 16), rng.next_line(), first);
        /*verilator unroll_disable*/
        for (int k = 0; k < 11; k++)
          write_line(1, fresh_line(0, 16), rng.next_line(), id);
        wait_sent(first);
        repeat (points[i]) @(posedge vif.clk);
        link_hold = 1;
        @(posedge vif.clk);
        vif.rst_n <= 1'b0;
        repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
        vif.rst_n <= 1'b1;
        @(posedge vif.clk);
        link_hold = 0;
        wait_credits();
        $display("[%0d] reset %0d cycles into a burst of writes, %0d transactions lost", edge_now(), points[i],
                 lost_transactions);
        setup_protected(1, 32, 8'b0000_0011, 0);
        warm_pages(1, 0, 16);
        random_traffic(24, 0, 16, one_domain);
        settle($sformatf("reset under load at %0d", points[i]));
      end

      // Length of one read transfer with its pages cached
      setup_protected(1, 32, 8'b0000_0001, 0);
      warm_pages(0, 0, 8);
      get_id(id);
      m = make_message(OP_READ_ADDR, id, 0, line_addr(2, 2), '0);
      m.hold_data = 1;
      order = m.order;
      script = {m};
      script.push_back(make_message(OP_READ_DATA, id, 0, 46'h0, '0));
      offsets = '{0, 2};
      play(script, offsets);
      wait_done(order);
      baseline = int'(done[order] - started[order]);
      settle("transfer before resets");

      // Resets across one transfer
      points = '{0, 1, 2, 3, 7, baseline / 2, baseline - 3, baseline - 1};
      /*verilator unroll_disable*/
      foreach (points[i]) begin
        reset_in_transfer(points[i]);
        order = next_order;
        write_line(0, 46'(rng.next()), rng.next_line(), id);
        wait_done(order);
        expect_status(order, ST_BYPASS, "bypass after reset");
        setup_protected(1, 32, 8'b0000_0001, 0);
        warm_pages(0, 0, 8);
        settle($sformatf("reset at %0d", points[i]));
      end
      order = next_order;
      one_domain = '{0};
      random_traffic(20, 0, 8, one_domain);
      settle("traffic after resets");
    endtask

    // Main
    task run();
      vif.rst_n       = 1'b0;
      vif.req_valid   = 1'b0;
      vif.req_opcode  = 3'd0;
      vif.req_id      = 6'd0;
      vif.req_domain  = 3'd0;
      vif.req_addr    = 46'h0;
      vif.req_data    = '0;
      vif.req_tag     = 64'h0;
      vif.meta_credit = 1'b0;

      failures = 0;
      /*verilator unroll_disable*/
      foreach (table_entry[i]) begin
        table_entry[i].kind = TX_NONE;
        reserved[i] = 0;
      end
      id_cursor = 0;
      credits = 0;
      engine_meta_credits = 0;
      meta_credit_owed = 0;
      credit_start = 0;
      last_data_cycle = -10;
      last_drop_sample = -100;
      last_lost_sample = -100;
      fetch_outstanding = 0;
      fetch_id = 0;
      stale_fetch_valid = 0;
      stale_fetch_id = 0;
      meta_wrong_id = 0;
      dram_min = 20;
      dram_max = 40;
      meta_min = 10;
      meta_max = 40;
      link_hold = 1;
      meta_credit_held = 0;
      next_order = 0;
      region_origin = REGION_BASE;
      tree_origin = TREE_ORIGIN;
      reset_seen = 0;
      rise_seen = 0;
      in_reset = 0;
      reset_start = 0;
      rise_cycle = 0;
      first_credit_cycle = -1;
      irq_expect = 0;
      irq_dontcare = 0;
      irq_unexplained = 0;
      responses = 0;
      lost_transactions = 0;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng      = new(64'(seed));
      junk_rng = new(64'(seed) ^ 64'h6a09e667);
      model    = new(64'(seed) * 64'h10001);

      if (self_test() != 0) begin
        $display("BENCH FAIL reference model");
        $error("reference model self-test");
        $finish;
      end
      $display("reference model: FIPS-197 C.1 and hash algebra pass");
      period_ns = 0.8888;
      void'($value$plusargs("period_ns=%f", period_ns));
      $display("run %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);

      // Reset runs use the shortest reset from the power-up state
      if (test_name != "errors")
        start_link(test_name == "reset" ? RESET_MIN_CYCLES : 8, 1);

      case (test_name)
        "workload":  run_workload();
        "latency":   run_latency();
        "bypass":    run_bypass();
        "walk":      run_walk();
        "config":    run_config();
        "epoch":     run_epoch();
        "integrity": run_integrity();
        "errors":    run_errors();
        "domains":   run_domains();
        "reuse":     run_reuse();
        "reset":     run_reset();
        default:     fail($sformatf("unknown run %s", test_name));
      endcase

      settle("end");
      $display("%0d responses checked, %0d transactions lost to resets, %0d fetches", responses, lost_transactions,
               fetch_log.size());
      if (failures == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL %0d failures", failures);
        $error("bench failed");
      end
      $finish;
    endtask
  endclass

endpackage
