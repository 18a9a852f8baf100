diff -ruN a/tb/ime_bench_pkg.sv b/tb/ime_bench_pkg.sv
--- a/tb/ime_bench_pkg.sv
+++ b/tb/ime_bench_pkg.sv
@@ -17,7 +17,8 @@
     SEND_NORMAL,
     SEND_DROP,
     SEND_FREE_READ_DATA,
-    SEND_LOST
+    SEND_LOST,
+    SEND_IGNORED
   } send_kind_t;
 
   typedef enum int {
@@ -128,6 +129,10 @@
     longint         first_credit_cycle;
     bit             irq_expect;
     bit             irq_dontcare;
+    longint         last_drop_sample;
+    longint         last_lost_sample;
+    logic           irq_log [longint];
+    bit             credit_log [longint];
     int             irq_unexplained;
     int             responses;
     int             lost_transactions;
@@ -219,12 +224,16 @@
       case (m.kind)
         SEND_DROP: begin
           irq_expect = 1;
+          last_drop_sample = sample;
           return;
         end
         SEND_LOST: begin
           irq_dontcare = 1;
+          last_lost_sample = sample;
           return;
         end
+        SEND_IGNORED:
+          return;
         SEND_FREE_READ_DATA: begin
           expected.status = ST_PROTOCOL;
           expected.data   = '0;
@@ -417,9 +426,12 @@
       end
       if (r.status == ST_INTEGRITY || r.status == ST_PROTOCOL)
         irq_expect = 1;
-      if (t.kind == TX_CONFIG && r.status == ST_OK) begin
-        irq_expect   = 0;
-        irq_dontcare = 0;
+      // Only an IRQ_CLEAR clears the error, when it is applied four cycles
+      // before its answer. A message dropped on the pins six or fewer cycles
+      // before the answer sets it at or after that cycle, and the set wins.
+      if (t.kind == TX_CONFIG && r.status == ST_OK && model.clears_irq(t.addr)) begin
+        irq_expect   = last_drop_sample >= now - 6;
+        irq_dontcare = irq_dontcare && last_lost_sample >= now - 6;
       end
       done[t.order] = now;
       seen[t.order] = r;
@@ -512,6 +524,9 @@
       if (in_reset && now == reset_start + 2)
         clear_link();
 
+      irq_log[now] = vif.irq_error;
+      if (vif.req_credit === 1'b1)
+        credit_log[now] = 1;
       if (!reset_seen)
         return;
       judged = !(in_reset && now < reset_start + 2);
@@ -866,9 +881,14 @@
       set_key_valid(model.key_valid);
     endtask
 
+    task irq_clear();
+      int id;
+      config_write(46'(IRQ_CLEAR_REGISTER), junk_rng.next_line(), id);
+    endtask
+
     task clear_irq(string step);
       if (irq_expect || irq_dontcare || vif.irq_error === 1'b1) begin
-        invalidate();
+        irq_clear();
         settle({step, " clear"});
       end
     endtask
@@ -1471,6 +1491,9 @@
 
       // The configuration lock, after the body above
       run_lock();
+
+      // The error interrupt clear, after the lock's steps
+      run_irq_clear();
     endtask
 
     // Configuration lock (ECO after release 1.3). A LOCK with data[0] = 1 makes
@@ -1529,8 +1552,8 @@
       saved = model.keys[1].round_key(0, 5);
       value = junk_rng.next_line();
       config_alone(round_key_number(1, 0, 5), value, ST_OK, "ROUND_KEY after LOCK with data[0] = 0");
-      if (vif.irq_error !== 1'b0)
-        fail("ROUND_KEY after LOCK with data[0] = 0: irq_error set");
+      if (vif.irq_error !== 1'b1)
+        fail("ROUND_KEY after a refused LOCK: irq_error cleared");
       order = next_order;
       /*verilator unroll_disable*/
       for (int i = 0; i < 4; i++)
@@ -1623,6 +1646,7 @@
       longint      first;
       longint      refused;
       logic [45:0] lines [$];
+      bit          irq_before;
 
       value = junk_rng.next_line();
       numbers.push_back(round_key_number(1, 0, 5));
@@ -1678,6 +1702,7 @@
       foreach (numbers[k]) begin
         other = 4 * (1 + k % 7) + k % 4;
         mark = fetch_log.size();
+        irq_before = irq_expect;
         root_order = next_order;
         set_root(model.tree.root);
         first = next_order;
@@ -1697,9 +1722,9 @@
         expect_status(refused + 2, ST_OK, {names[k], ": write after, same page"});
         expect_status(refused + 3, ST_OK, {names[k], ": walk after"});
         expect_status(refused + 4, ST_BYPASS, {names[k], ": read outside the region"});
-        if (k > 0 && !(irq_at_response.exists(root_order) && irq_at_response[root_order] === 1'b0))
-          fail($sformatf("ROOT while locked: irq_error %b with its response, expected clear",
-                         irq_at_response.exists(root_order) ? irq_at_response[root_order] : 1'bx));
+        if (!(irq_at_response.exists(root_order) && irq_at_response[root_order] === irq_before))
+          fail($sformatf("ROOT while locked: irq_error %b with its response, expected %b as before",
+                         irq_at_response.exists(root_order) ? irq_at_response[root_order] : 1'bx, irq_before));
         if (!(irq_at_response.exists(refused) && irq_at_response[refused] === 1'b1))
           fail({names[k], " while locked: irq_error not set with its PROTOCOL response"});
         lines = {};
@@ -1707,6 +1732,14 @@
         add_path(lines, other, 0);
         expect_fetches(mark, lines, {names[k], " while locked: fetches"});
         settle({names[k], " refused"});
+
+        // Every other round ends with an IRQ_CLEAR, so that the next ROOT meets both levels
+        if (k % 2 == 1) begin
+          config_alone(46'(IRQ_CLEAR_REGISTER), junk_rng.next_line(), ST_OK, "IRQ_CLEAR after a refusal");
+          settle({names[k], ": IRQ_CLEAR"});
+          if (vif.irq_error !== 1'b0)
+            fail({names[k], ": irq_error set after the IRQ_CLEAR"});
+        end
       end
     endtask
 
@@ -1835,6 +1868,549 @@
       lock_then_round_key();
     endtask
 
+    // Error interrupt clear (ECO of release 1.6). Only an applied IRQ_CLEAR
+    // clears irq_error, four cycles before its OK answer. It writes nothing,
+    // invalidates nothing and is accepted while locked.
+
+    function logic irq_at(longint at);
+      return irq_log.exists(at) ? irq_log[at] : 1'bx;
+    endfunction
+
+    // Check irq_error cycle by cycle from t to last against the level set in
+    // set_at and cleared in clear_at. A set in the cycle of the clear wins.
+    function void expect_irq_trace(longint t, longint last, logic start_level, longint set_at, longint clear_at,
+                                   string step);
+      logic level;
+      level = start_level;
+      /*verilator unroll_disable*/
+      for (longint c = t; c <= last; c++) begin
+        if (c == clear_at)
+          level = c == set_at;
+        else if (c == set_at)
+          level = 1'b1;
+        if (irq_at(c) !== level) begin
+          fail($sformatf("%s: irq_error %b in t + %0d, expected %b", step, irq_at(c), c - t, level));
+          return;
+        end
+      end
+    endfunction
+
+    // Opcode 0, dropped, and no data message
+    function message_t bad_opcode();
+      message_t m;
+      m = make_message(3'd0, rng.below(64), rng.below(8), 46'(rng.next()), rng.next_line());
+      m.kind = SEND_DROP;
+      m.tag = rng.next();
+      return m;
+    endfunction
+
+    task raise_irq(string step);
+      message_t script [$];
+      int       offsets [$];
+      script = {bad_opcode()};
+      offsets = '{0};
+      play(script, offsets);
+      wait_irq(step, 12);
+      settle(step);
+    endtask
+
+    function message_t irq_clear_message();
+      int id;
+      for (id = 0; id < IDS; id++)
+        if (!reserved[id] && table_entry[id].kind == TX_NONE)
+          break;
+      reserved[id] = 1;
+      return make_message(OP_CONFIG, id, 0, 46'(IRQ_CLEAR_REGISTER), junk_rng.next_line());
+    endfunction
+
+    // One IRQ_CLEAR alone on an idle engine: answered OK in t + 8, irq_error
+    // 0 from r - 3, the credit back in r + 1
+    task irq_clear_alone(string step);
+      longint order;
+      longint t;
+      longint r;
+      logic   start_level;
+      start_level = vif.irq_error;
+      order = next_order;
+      irq_clear();
+      wait_done(order);
+      repeat (4) @(posedge vif.clk);
+      expect_status(order, ST_OK, step);
+      t = started[order];
+      r = done[order];
+      if (r != t + 8)
+        fail($sformatf("%s: answered in t + %0d, expected t + 8", step, r - t));
+      expect_irq_trace(t, r + 3, start_level, -1, r - 3, step);
+      if (!credit_log.exists(r + 1))
+        fail($sformatf("%s: no req_credit in r + 1", step));
+      settle(step);
+    endtask
+
+    // Reset, then the configuration of the config run again
+    task irq_reset(string step);
+      link_hold = 1;
+      @(posedge vif.clk);
+      vif.rst_n <= 1'b0;
+      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
+      vif.rst_n <= 1'b1;
+      @(posedge vif.clk);
+      link_hold = 0;
+      wait_credits();
+      setup_protected(1, 32, 8'b0000_0111, 0);
+      warm_pages(1, 0, 16);
+      settle({step, ": configured again"});
+    endtask
+
+    // Reads of one line on each page, each expected OK, and with no fetch
+    // where the pages are cached
+    task warm_reads(int pages, bit cached, string step);
+      int     id;
+      int     mark;
+      longint order;
+      logic [45:0] lines [$];
+      mark = fetch_log.size();
+      order = next_order;
+      /*verilator unroll_disable*/
+      for (int p = 0; p < pages; p++)
+        read_line(1, own_line(1, p, 1), id);
+      wait_quiet();
+      /*verilator unroll_disable*/
+      for (longint o = order; o < order + longint'(pages); o++)
+        expect_status(o, ST_OK, step);
+      if (cached)
+        expect_fetches(mark, lines, step);
+    endtask
+
+    // irq_error stays set across every other CONFIG answered OK, the LOCK
+    // last, and an IRQ_CLEAR then clears it while locked
+    task irq_kept();
+      logic [45:0] numbers [$];
+      line_t       values [$];
+      string       names [$];
+      line_t       value;
+      int          id;
+      longint      order;
+
+      value = junk_rng.next_line();
+      value[127:0] = model.keys[1].round_key(0, 5);
+      numbers.push_back(round_key_number(1, 0, 5));
+      values.push_back(value);
+      names.push_back("ROUND_KEY");
+      value = junk_rng.next_line();
+      value[63:0] = model.keys[2].powers[3];
+      numbers.push_back(hash_power_number(2, 3));
+      values.push_back(value);
+      names.push_back("HASH_POWER");
+      value = junk_rng.next_line();
+      value[7:0] = model.key_valid;
+      numbers.push_back(46'(CFG_KEY_VALID));
+      values.push_back(value);
+      names.push_back("KEY_VALID");
+      value = junk_rng.next_line();
+      value[45:0] = model.region_base;
+      value[109:64] = model.region_limit;
+      numbers.push_back(46'(CFG_REGION));
+      values.push_back(value);
+      names.push_back("REGION");
+      value = junk_rng.next_line();
+      value[2:0] = 3'(model.tree.levels);
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 5; k++)
+        value[64*k + 64 +: 46] = model.tree.level_base[k];
+      numbers.push_back(46'(CFG_TREE));
+      values.push_back(value);
+      names.push_back("TREE");
+      numbers.push_back(46'(CFG_ROOT));
+      values.push_back(model.tree.root);
+      names.push_back("ROOT");
+      numbers.push_back(46'(LOCK_REGISTER));
+      values.push_back(lock_value(0));
+      names.push_back("LOCK with data[0] = 0");
+      numbers.push_back(46'(LOCK_REGISTER));
+      values.push_back(lock_value(1));
+      names.push_back("LOCK with data[0] = 1");
+
+      raise_irq("error before the CONFIGs");
+      /*verilator unroll_disable*/
+      foreach (numbers[k]) begin
+        order = next_order;
+        config_write(numbers[k], values[k], id);
+        wait_done(order);
+        expect_status(order, ST_OK, names[k]);
+        if (!(irq_at_response.exists(order) && irq_at_response[order] === 1'b1))
+          fail({names[k], ": irq_error cleared by its answer"});
+        settle({names[k], " leaves irq_error set"});
+      end
+      warm_reads(8, 0, "reads after the CONFIGs");
+      irq_clear_alone("IRQ_CLEAR while locked");
+      config_alone(46'(CFG_KEY_VALID), values[2], ST_PROTOCOL, "KEY_VALID after the LOCK");
+      irq_clear_alone("IRQ_CLEAR after a refusal");
+    endtask
+
+    // An IRQ_CLEAR and a message dropped 'offset' cycles after it: opcode 0,
+    // or a WRITE one cycle after the IRQ_CLEAR, dropped as too close
+    task irq_clear_meets_drop(int offset, bit start_level, bit write);
+      message_t script [$];
+      int       offsets [$];
+      message_t m;
+      longint   order;
+      longint   t;
+      longint   r;
+      string    step;
+      string    dropped;
+
+      dropped = "opcode 0";
+      if (write)
+        dropped = "WRITE";
+      step = $sformatf("IRQ_CLEAR in t and %s in t + %0d, irq_error %0d before", dropped, offset, start_level);
+      if (start_level)
+        raise_irq({step, ": set"});
+      else
+        clear_irq(step);
+      if (vif.irq_error !== start_level)
+        fail({step, ": irq_error not as prepared"});
+      m = irq_clear_message();
+      order = m.order;
+      script = {m};
+      if (write) begin
+        m = make_message(OP_WRITE, (m.id + 1) % IDS, 1, own_line(1, 0, 16), rng.next_line());
+        m.kind = SEND_DROP;
+      end
+      else
+        m = bad_opcode();
+      script.push_back(m);
+      offsets = '{0, offset};
+      play(script, offsets);
+      wait_done(order);
+      repeat (8) @(posedge vif.clk);
+      expect_status(order, ST_OK, step);
+      t = started[order];
+      r = done[order];
+      if (r != t + 8)
+        fail($sformatf("%s: answered in t + %0d, expected t + 8", step, r - t));
+      expect_irq_trace(t, r + 6, start_level, t + offset + 3, r - 3, step);
+      settle(step);
+    endtask
+
+    // A refused CONFIG and an IRQ_CLEAR two cycles apart, in either order
+    task irq_clear_and_refusal(bit clear_first);
+      message_t script [$];
+      int       offsets [$];
+      message_t m;
+      int       id;
+      longint   clear_order;
+      longint   refused_order;
+      longint   first;
+      longint   second;
+      line_t    value;
+      string    step;
+
+      step = "refused KEY_VALID, then an IRQ_CLEAR";
+      if (clear_first)
+        step = "IRQ_CLEAR, then a refused KEY_VALID";
+      raise_irq({step, ": set"});
+      value = junk_rng.next_line();
+      value[7:0] = 8'h00;
+      get_id(id);
+      m = make_message(OP_CONFIG, id, 0, 46'(CFG_KEY_VALID), value);
+      refused_order = m.order;
+      script = {m};
+      m = irq_clear_message();
+      clear_order = m.order;
+      if (clear_first)
+        script.push_front(m);
+      else
+        script.push_back(m);
+      offsets = '{0, 2};
+      play(script, offsets);
+      wait_quiet();
+      repeat (4) @(posedge vif.clk);
+      expect_status(refused_order, ST_PROTOCOL, step);
+      expect_status(clear_order, ST_OK, step);
+      if (!(done.exists(clear_order) && done.exists(refused_order)))
+        return;
+      first = clear_first ? done[clear_order] : done[refused_order];
+      second = clear_first ? done[refused_order] : done[clear_order];
+      if (second != first + 6)
+        fail($sformatf("%s: answers %0d cycles apart, expected 6", step, second - first));
+      if (irq_at_response[refused_order] !== 1'b1)
+        fail({step, ": irq_error not set with the PROTOCOL answer"});
+      if (clear_first)
+        expect_irq_trace(done[clear_order] - 4, done[refused_order] + 2, 1'b1, done[refused_order],
+                         done[clear_order] - 3, step);
+      else
+        expect_irq_trace(done[refused_order], done[clear_order] + 2, 1'b1, -1, done[clear_order] - 3, step);
+      warm_reads(4, 1, {step, ": reads"});
+      settle(step);
+    endtask
+
+    // ROOT and IRQ_CLEAR two cycles apart, in either order: the ROOT
+    // invalidates both caches, the IRQ_CLEAR nothing
+    task irq_clear_and_root(bit clear_first);
+      message_t    script [$];
+      int          offsets [$];
+      message_t    m;
+      int          id;
+      int          mark;
+      longint      clear_order;
+      longint      root_order;
+      longint      order;
+      logic [45:0] lines [$];
+      string       step;
+
+      step = "ROOT, then an IRQ_CLEAR";
+      if (clear_first)
+        step = "IRQ_CLEAR, then a ROOT";
+      warm_pages(1, 0, 16);
+      settle({step, ": warm"});
+      raise_irq({step, ": set"});
+      get_id(id);
+      m = make_message(OP_CONFIG, id, 0, 46'(CFG_ROOT), model.tree.root);
+      root_order = m.order;
+      script = {m};
+      m = irq_clear_message();
+      clear_order = m.order;
+      if (clear_first)
+        script.push_front(m);
+      else
+        script.push_back(m);
+      offsets = '{0, 2};
+      play(script, offsets);
+      wait_quiet();
+      expect_status(root_order, ST_OK, step);
+      expect_status(clear_order, ST_OK, step);
+      if (done.exists(clear_order) && done.exists(root_order)
+          && (done[clear_order] < done[root_order]) != clear_first)
+        fail({step, ": answers not in queue order"});
+      if (done.exists(clear_order) && done.exists(root_order) && !clear_first
+          && irq_at_response[root_order] !== 1'b1)
+        fail({step, ": the ROOT cleared irq_error"});
+      mark = fetch_log.size();
+      order = next_order;
+      read_line(1, own_line(1, 5, 1), id);
+      wait_quiet();
+      add_path(lines, 5, model.tree.levels);
+      expect_fetches(mark, lines, {step, ": walk after the ROOT"});
+      expect_status(order, ST_OK, {step, ": walk after the ROOT"});
+      settle(step);
+      if (vif.irq_error !== 1'b0)
+        fail({step, ": irq_error set"});
+    endtask
+
+    // An IRQ_CLEAR behind three reads that wait for data, one of them
+    // INTEGRITY and one walking, while the controller holds no credits
+    task irq_clear_under_traffic();
+      int          id;
+      int          held [3];
+      longint      held_order [3];
+      longint      clear_order;
+      longint      r;
+      int          later;
+      int          waited;
+      message_t    m;
+      line_t       data;
+      digit_t      tag;
+      logic [45:0] addr;
+
+      clear_irq("IRQ_CLEAR under traffic");
+      warm_pages(1, 0, 16);
+      settle("warm before the IRQ_CLEAR");
+      held_order[0] = next_order;
+      read_held(1, own_line(1, 1, 1), held[0]);
+      addr = own_line(1, 6, 1);
+      dram_read(1, addr, data, tag);
+      get_id(held[1]);
+      m = make_message(OP_READ_ADDR, held[1], 1, addr, '0);
+      m.hold_data = 1;
+      m.use_data = 1;
+      m.data = data;
+      m.tag = tag ^ 64'h1;
+      held_order[1] = m.order;
+      push_request(m);
+      held_order[2] = next_order;
+      read_held(1, own_line(1, 21, 1), held[2]);
+      clear_order = next_order;
+      irq_clear();
+      later = 10;
+      /*verilator unroll_disable*/
+      for (int i = 0; i < later; i++) begin
+        if (i % 3 == 1)
+          write_line(1, fresh_line(8, 8), rng.next_line(), id);
+        else
+          read_line(1, own_line(1, 0, 16), id);
+      end
+      waited = 0;
+      while (!(credits == 0 && request_queue.size() > 0) && waited < 400) begin
+        @(posedge vif.clk);
+        waited++;
+      end
+      repeat (100) @(posedge vif.clk);
+      if (credits != 0 || request_queue.size() == 0)
+        fail($sformatf("IRQ_CLEAR under traffic: controller holds %0d credits, %0d requests waiting", credits,
+                       request_queue.size()));
+      if (done.exists(clear_order))
+        fail("IRQ_CLEAR applied while earlier reads had no data");
+      $display("[%0d] IRQ_CLEAR waiting with %0d credits held and %0d requests queued", edge_now(), credits,
+               request_queue.size());
+      /*verilator unroll_disable*/
+      foreach (held[i])
+        release_data(held[i], 3 + 4 * i);
+      wait_quiet();
+      expect_status(held_order[0], ST_OK, "read before the IRQ_CLEAR");
+      expect_status(held_order[1], ST_INTEGRITY, "forged read before the IRQ_CLEAR");
+      expect_status(held_order[2], ST_OK, "walk before the IRQ_CLEAR");
+      expect_status(clear_order, ST_OK, "IRQ_CLEAR under traffic");
+      if (!done.exists(clear_order))
+        return;
+      r = done[clear_order];
+      /*verilator unroll_disable*/
+      foreach (held_order[i])
+        if (!(done.exists(held_order[i]) && done[held_order[i]] < r))
+          fail($sformatf("IRQ_CLEAR answered before earlier read %0d", i));
+      /*verilator unroll_disable*/
+      for (longint o = clear_order + 1; o < clear_order + 1 + longint'(later); o++)
+        if (!(done.exists(o) && done[o] > r))
+          fail($sformatf("request %0d after the IRQ_CLEAR not answered after it", o));
+      if (irq_at(r - 4) !== 1'b1 || irq_at(r - 3) !== 1'b0 || irq_at(r) !== 1'b0)
+        fail($sformatf("IRQ_CLEAR under traffic: irq_error %b %b %b in r - 4, r - 3 and r, expected 1 0 0",
+                       irq_at(r - 4), irq_at(r - 3), irq_at(r)));
+      if (!credit_log.exists(r + 1))
+        fail("IRQ_CLEAR under traffic: no req_credit in r + 1");
+      settle("IRQ_CLEAR under traffic");
+    endtask
+
+    // LOCK and IRQ_CLEAR at 'offset' cycles, in either order, on an unlocked
+    // engine. One cycle after the LOCK the IRQ_CLEAR is dropped as too close.
+    task irq_clear_and_lock(int offset, bit clear_first);
+      message_t script [$];
+      int       offsets [$];
+      message_t m;
+      message_t clear;
+      int       id;
+      longint   lock_order;
+      longint   t;
+      string    step;
+      line_t    value;
+
+      if (clear_first)
+        step = $sformatf("IRQ_CLEAR in t and LOCK in t + %0d", offset);
+      else
+        step = $sformatf("LOCK in t and IRQ_CLEAR in t + %0d", offset);
+      raise_irq({step, ": set"});
+      get_id(id);
+      m = make_message(OP_CONFIG, id, 0, 46'(LOCK_REGISTER), lock_value(1));
+      lock_order = m.order;
+      script = {m};
+      clear = irq_clear_message();
+      if (offset == 1)
+        clear.kind = SEND_DROP;
+      if (clear_first)
+        script.push_front(clear);
+      else
+        script.push_back(clear);
+      offsets = '{0, offset};
+      play(script, offsets);
+      wait_quiet();
+      repeat (4) @(posedge vif.clk);
+      reserved[clear.id] = 0;
+      expect_status(lock_order, ST_OK, step);
+      if (offset == 1) begin
+        t = started[lock_order];
+        expect_irq_trace(t, done[lock_order] + 4, 1'b1, -1, -1, step);
+      end
+      else begin
+        expect_status(clear.order, ST_OK, step);
+        if (done.exists(clear.order) && done.exists(lock_order)
+            && (done[clear.order] < done[lock_order]) != clear_first)
+          fail({step, ": answers not in queue order"});
+        if (vif.irq_error !== 1'b0)
+          fail({step, ": irq_error not cleared"});
+      end
+      settle(step);
+      value = junk_rng.next_line();
+      value[7:0] = 8'h00;
+      config_alone(46'(CFG_KEY_VALID), value, ST_PROTOCOL, {step, ": KEY_VALID locked"});
+      warm_reads(4, 1, {step, ": reads"});
+      settle({step, ": locked"});
+    endtask
+
+    // An IRQ_CLEAR in the first cycle after reset is dropped without a
+    // credit, and opcode 0 in the last cycle with rst_n low is ignored
+    task irq_clear_after_reset();
+      message_t m;
+      message_t clear;
+      longint   rise;
+
+      raise_irq("IRQ_CLEAR after reset: set");
+      link_hold = 1;
+      @(posedge vif.clk);
+      vif.rst_n <= 1'b0;
+      rise = edge_now() + longint'(RESET_MIN_CYCLES) + 1;
+      m = bad_opcode();
+      m.kind = SEND_IGNORED;
+      m.at_cycle = rise - 1;
+      raw_queue.push_back(m);
+      clear = irq_clear_message();
+      clear.kind = SEND_DROP;
+      clear.at_cycle = rise;
+      raw_queue.push_back(clear);
+      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
+      vif.rst_n <= 1'b1;
+      @(posedge vif.clk);
+      link_hold = 0;
+      wait_credits();
+      reserved[clear.id] = 0;
+      if (irq_at(rise + 2) !== 1'b0 || irq_at(rise + 3) !== 1'b1)
+        fail($sformatf("IRQ_CLEAR after reset: irq_error %b %b in t + 2 and t + 3, expected 0 1", irq_at(rise + 2),
+                       irq_at(rise + 3)));
+      settle("IRQ_CLEAR in the first cycle after reset");
+      setup_protected(1, 32, 8'b0000_0111, 0);
+      warm_pages(1, 0, 16);
+      settle("IRQ_CLEAR after reset: configured again");
+    endtask
+
+    // A reset while an IRQ_CLEAR waits behind reads: lost without an answer
+    task irq_clear_lost_in_reset();
+      int held [2];
+
+      raise_irq("reset while an IRQ_CLEAR waits: set");
+      read_held(1, own_line(1, 2, 1), held[0]);
+      read_held(1, own_line(1, 22, 1), held[1]);
+      irq_clear();
+      repeat (60) @(posedge vif.clk);
+      if (vif.irq_error !== 1'b1)
+        fail("reset while an IRQ_CLEAR waits: irq_error cleared before the reads");
+      irq_reset("reset while an IRQ_CLEAR waits");
+    endtask
+
+    task run_irq_clear();
+      irq_reset("IRQ_CLEAR steps");
+      irq_kept();
+      irq_clear_meets_drop(1, 1, 0);
+      irq_clear_meets_drop(2, 1, 0);
+      irq_clear_meets_drop(3, 1, 0);
+      irq_clear_meets_drop(2, 0, 0);
+      irq_clear_meets_drop(3, 0, 0);
+      irq_clear_meets_drop(1, 0, 1);
+      irq_clear_and_refusal(0);
+      irq_clear_and_refusal(1);
+      irq_clear_and_root(0);
+      irq_clear_and_root(1);
+      warm_pages(1, 0, 16);
+      settle("warm before an IRQ_CLEAR");
+      raise_irq("IRQ_CLEAR with the caches warm: set");
+      irq_clear_alone("IRQ_CLEAR with the caches warm");
+      warm_reads(16, 1, "hits after an IRQ_CLEAR");
+      irq_clear_under_traffic();
+      irq_clear_lost_in_reset();
+      irq_clear_and_lock(1, 0);
+      irq_reset("unlocked");
+      irq_clear_and_lock(2, 0);
+      irq_reset("unlocked");
+      irq_clear_and_lock(2, 1);
+      irq_clear_after_reset();
+    endtask
+
     task run_epoch();
       int          id;
       logic [45:0] lines [8];
@@ -2298,12 +2874,13 @@
       expect_status(order, ST_OK, "read behind opcode 0");
       settle("opcode 0 on a busy id");
 
-      // Unknown registers. Since the configuration-lock ECO, 0x144 is LOCK and is
-      // answered OK (the LOCK runs are in the config run), so the first number
-      // past the registers is now 0x145.
+      // Unknown registers. 0x144 is LOCK and 0x145 IRQ_CLEAR, both answered OK
+      // (their runs are in the config run), so the first number past the
+      // registers is now 0x146. IRQ_CLEAR on a high page is unknown.
       clear_irq("unknown registers");
       value = rng.next_line();
-      config_write(46'h145, value, id);
+      config_write(46'h146, value, id);
+      config_write({34'h1, IRQ_CLEAR_REGISTER}, value, id);
       config_write(46'h00b, value, id);
       config_write(46'h0ff, value, id);
       config_write(46'h1ff, value, id);
@@ -2615,6 +3192,8 @@
       meta_credit_owed = 0;
       credit_start = 0;
       last_data_cycle = -10;
+      last_drop_sample = -100;
+      last_lost_sample = -100;
       fetch_outstanding = 0;
       fetch_id = 0;
       stale_fetch_valid = 0;
diff -ruN a/tb/ime_ref_pkg.sv b/tb/ime_ref_pkg.sv
--- a/tb/ime_ref_pkg.sv
+++ b/tb/ime_ref_pkg.sv
@@ -17,6 +17,10 @@
   // from the specification rather than taken from the design's package
   localparam logic [11:0] LOCK_REGISTER = 12'h144;
 
+  // Error interrupt clear (ECO of release 1.6), numbered from the
+  // specification as the lock is
+  localparam logic [11:0] IRQ_CLEAR_REGISTER = 12'h145;
+
   // FIPS-197 appendix C.1
   localparam block_t FIPS_KEY    = 128'h000102030405060708090a0b0c0d0e0f;
   localparam block_t FIPS_PLAIN  = 128'h00112233445566778899aabbccddeeff;
@@ -448,17 +452,22 @@
         return number[3:0] <= 4'd10;
       if (number[11:6] == 6'b000100)
         return 1;
-      return number[11:0] >= CFG_KEY_VALID && number[11:0] <= LOCK_REGISTER;
+      return number[11:0] >= CFG_KEY_VALID && number[11:0] <= IRQ_CLEAR_REGISTER;
+    endfunction
+
+    function bit clears_irq(logic [45:0] number);
+      return number == 46'(IRQ_CLEAR_REGISTER);
     endfunction
 
     // Take one CONFIG into the model. Round keys and powers go into keys[], so
     // that a write that is applied changes the expected lines, and one that is
     // refused leaves them. The lock is set once the LOCK is applied, so every
-    // later CONFIG but ROOT is refused like one to an unknown register.
+    // later CONFIG but ROOT and IRQ_CLEAR is refused like one to an unknown
+    // register. IRQ_CLEAR changes no register of the model.
     function logic [1:0] apply_config(logic [45:0] number, line_t value);
       if (!config_known(number))
         return ST_PROTOCOL;
-      if (locked && number[11:0] != CFG_ROOT)
+      if (locked && number[11:0] != CFG_ROOT && number[11:0] != IRQ_CLEAR_REGISTER)
         return ST_PROTOCOL;
       if (number[11:8] == 4'h0) begin
         keys[number[7:5]].write_round_key(int'(number[4]), int'(number[3:0]), value[127:0]);
