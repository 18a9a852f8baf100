Configuration lock: the reference model brought to LOCK (0x144), the LOCK tests in the config run, the unknown-register check moved to 0x145, and a READ_DATA burst in the latency run. Apply with patch -p1 to a copy of the frozen testbench.

--- a/tb/ime_bench_pkg.sv
+++ b/tb/ime_bench_pkg.sv
@@ -111,6 +111,7 @@
     longint         started [longint];
     longint         done [longint];
     response_t      seen [longint];
+    logic           irq_at_response [longint];
     bit             line_busy [logic [45:0]];
     bit             written [logic [45:0]];
     int             line_domain [logic [45:0]];
@@ -121,6 +122,7 @@
     bit             in_reset;
     longint         reset_start;
     longint         rise_cycle;
+    longint         first_credit_cycle;
     bit             irq_expect;
     bit             irq_dontcare;
     int             irq_unexplained;
@@ -418,6 +420,7 @@
       end
       done[t.order] = now;
       seen[t.order] = r;
+      irq_at_response[t.order] = vif.irq_error;
       if (line_busy.exists(t.addr))
         line_busy.delete(t.addr);
       table_entry[id].kind = TX_NONE;
@@ -528,6 +531,8 @@
         return;
 
       if (vif.req_credit === 1'b1) begin
+        if (first_credit_cycle <= rise_cycle)
+          first_credit_cycle = now;
         if (now < credit_start)
           fail($sformatf("req_credit %0d cycles after reset, before the start time", now - rise_cycle));
         credits++;
@@ -1024,6 +1029,44 @@
       if (worst > 30)
         fail($sformatf("pad latency %0d cycles, bound 30", worst));
       settle("latency");
+
+      // Added with the configuration-lock ECO, for a mutant of the pad
+      // buffer's tag queue that no run reached
+      read_data_burst();
+    endtask
+
+    // Eight reads, then their READ_DATA at the full rate, one every two
+    // cycles, started from 24 to 88 cycles after the reads were queued, so
+    // that the burst meets the MAC pads of the same reads at every phase. The
+    // tags then queue up in the pad buffer while MAC pads and completions hold
+    // its SRAM port, and a second tag arrives while the first still waits.
+    task read_data_burst();
+      int       held [8];
+      longint   first;
+      message_t script [$];
+      int       offsets [$];
+
+      /*verilator unroll_disable*/
+      for (int wait_cycles = 24; wait_cycles <= 88; wait_cycles += 4) begin
+        first = next_order;
+        /*verilator unroll_disable*/
+        foreach (held[i])
+          read_held(1, own_line(1, 0, 8), held[i]);
+        repeat (wait_cycles) @(posedge vif.clk);
+        script = {};
+        offsets = {};
+        /*verilator unroll_disable*/
+        foreach (held[i]) begin
+          script.push_back(make_message(OP_READ_DATA, held[i], 0, 46'h0, '0));
+          offsets.push_back(2 * i);
+        end
+        play(script, offsets);
+        wait_quiet();
+        /*verilator unroll_disable*/
+        for (longint o = first; o < first + 8; o++)
+          expect_status(o, ST_OK, $sformatf("READ_DATA at the full rate, %0d cycles after the reads", wait_cycles));
+      end
+      settle("READ_DATA at the full rate");
     endtask
 
     task run_bypass();
@@ -1327,6 +1370,371 @@
         if (done.exists(o) && done.exists(config_order) && done[o] < done[config_order])
           fail($sformatf("request %0d after the CONFIG answered before it", o));
       settle("configuration during traffic");
+
+      // The configuration lock, after the body above
+      run_lock();
+    endtask
+
+    // Configuration lock (ECO after release 1.3). A LOCK with data[0] = 1 makes
+    // every later CONFIG but ROOT be refused as one to an unknown register: no
+    // effect, answered PROTOCOL, irq_error set, no cache invalidated. Only reset
+    // clears the lock.
+
+    function logic [45:0] round_key_number(int domain, int key_type, int round);
+      return 46'(CFG_ROUND_KEY) + 46'({domain[2:0], key_type[0], round[3:0]});
+    endfunction
+
+    function logic [45:0] hash_power_number(int domain, int m);
+      return 46'(CFG_HASH_POWER) + 46'(8 * domain + m - 1);
+    endfunction
+
+    // An idle line that no other domain has written or read
+    function logic [45:0] own_line(int domain, int first_page, int pages);
+      logic [45:0] addr;
+      do
+        addr = idle_line(first_page, pages);
+      while (line_domain.exists(addr) && line_domain[addr] != domain);
+      return addr;
+    endfunction
+
+    function line_t lock_value(bit set);
+      line_t value;
+      value = junk_rng.next_line();
+      value[0] = set;
+      return value;
+    endfunction
+
+    // One CONFIG alone, its status checked against the specification's as well
+    // as against the model's
+    task config_alone(logic [45:0] number, line_t value, logic [1:0] status, string step);
+      int     id;
+      longint order;
+      order = next_order;
+      config_write(number, value, id);
+      wait_done(order);
+      expect_status(order, status, step);
+    endtask
+
+    // LOCK with data[0] = 0 changes nothing, and a LOCK number with
+    // req_addr[45:12] not zero is an unknown register: a ROUND_KEY after them
+    // is applied, clears irq_error, and the reads after it decrypt with its
+    // new value
+    task lock_bit_clear();
+      int     id;
+      longint order;
+      line_t  value;
+      block_t saved;
+
+      clear_irq("LOCK with data[0] = 0");
+      config_alone(46'(LOCK_REGISTER), lock_value(0), ST_OK, "LOCK with data[0] = 0");
+      config_alone({34'h1, LOCK_REGISTER}, lock_value(1), ST_PROTOCOL, "LOCK number on a high page");
+      saved = model.keys[1].round_key(0, 5);
+      value = junk_rng.next_line();
+      config_alone(round_key_number(1, 0, 5), value, ST_OK, "ROUND_KEY after LOCK with data[0] = 0");
+      if (vif.irq_error !== 1'b0)
+        fail("ROUND_KEY after LOCK with data[0] = 0: irq_error set");
+      order = next_order;
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 4; i++)
+        read_line(1, own_line(1, 0, 16), id);
+      wait_quiet();
+      /*verilator unroll_disable*/
+      for (longint o = order; o < order + 4; o++)
+        expect_status(o, ST_OK, "read with the new round key");
+      value = junk_rng.next_line();
+      value[127:0] = saved;
+      config_alone(round_key_number(1, 0, 5), value, ST_OK, "ROUND_KEY restored");
+      settle("LOCK with data[0] = 0");
+    endtask
+
+    // A LOCK behind three reads that wait for data, one of them walking, while
+    // the controller holds no credits
+    task lock_under_traffic();
+      int     id;
+      int     held [3];
+      longint held_order [3];
+      longint lock_order;
+      int     later;
+      int     waited;
+
+      warm_pages(1, 0, 16);
+      settle("warm before the LOCK");
+      held_order[0] = next_order;
+      read_held(1, own_line(1, 1, 1), held[0]);
+      held_order[1] = next_order;
+      read_held(1, own_line(1, 6, 1), held[1]);
+      held_order[2] = next_order;
+      read_held(1, own_line(1, 21, 1), held[2]);
+      lock_order = next_order;
+      config_write(46'(LOCK_REGISTER), lock_value(1), id);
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
+        fail($sformatf("LOCK under traffic: controller holds %0d credits, %0d requests waiting", credits,
+                       request_queue.size()));
+      if (done.exists(lock_order))
+        fail("LOCK applied while earlier reads had no data");
+      $display("[%0d] LOCK waiting with %0d credits held and %0d requests queued", edge_now(), credits,
+               request_queue.size());
+      /*verilator unroll_disable*/
+      foreach (held[i])
+        release_data(held[i], 3 + 4 * i);
+      wait_quiet();
+      expect_status(lock_order, ST_OK, "LOCK under traffic");
+      /*verilator unroll_disable*/
+      foreach (held_order[i]) begin
+        expect_status(held_order[i], ST_OK, "read before the LOCK");
+        if (!(done.exists(held_order[i]) && done.exists(lock_order) && done[held_order[i]] < done[lock_order]))
+          fail($sformatf("LOCK answered before earlier read %0d", i));
+      end
+      /*verilator unroll_disable*/
+      for (longint o = lock_order + 1; o < lock_order + 1 + longint'(later); o++)
+        if (!(done.exists(o) && done.exists(lock_order) && done[o] > done[lock_order]))
+          fail($sformatf("request %0d after the LOCK not answered after it", o));
+      settle("LOCK under traffic");
+    endtask
+
+    // Every locked kind refused, one at a time, with values that would break
+    // the traffic if they were taken. Each round starts with a ROOT, which is
+    // still applied: answered OK, it clears irq_error and invalidates both
+    // caches, so the first read of page 1 (cached in the round before) walks
+    // from the top. The refused CONFIG follows that read; the second read of
+    // page 1 and a write on it must hit, and a walk on another seed line must
+    // fetch that seed line alone, its level-1 node still cached.
+    task lock_refusals();
+      logic [45:0] numbers [$];
+      line_t       values [$];
+      string       names [$];
+      line_t       value;
+      int          id;
+      int          mark;
+      int          other;
+      longint      root_order;
+      longint      first;
+      longint      refused;
+      logic [45:0] lines [$];
+
+      value = junk_rng.next_line();
+      numbers.push_back(round_key_number(1, 0, 5));
+      values.push_back(value);
+      names.push_back("ROUND_KEY of domain 1, data key round 5");
+      value = junk_rng.next_line();
+      numbers.push_back(round_key_number(1, 1, 0));
+      values.push_back(value);
+      names.push_back("ROUND_KEY of domain 1, MAC key round 0");
+      value = junk_rng.next_line();
+      numbers.push_back(round_key_number(0, 1, 10));
+      values.push_back(value);
+      names.push_back("ROUND_KEY of domain 0, MAC key round 10");
+      value = junk_rng.next_line();
+      numbers.push_back(hash_power_number(1, 3));
+      values.push_back(value);
+      names.push_back("HASH_POWER H^3 of domain 1");
+      value = junk_rng.next_line();
+      numbers.push_back(hash_power_number(0, 8));
+      values.push_back(value);
+      names.push_back("HASH_POWER H^8 of domain 0");
+      value = junk_rng.next_line();
+      value[7:0] = 8'b0000_0100;
+      numbers.push_back(46'(CFG_KEY_VALID));
+      values.push_back(value);
+      names.push_back("KEY_VALID");
+      value = junk_rng.next_line();
+      value[45:0]   = line_addr(16, 0);
+      value[109:64] = line_addr(48, 0);
+      numbers.push_back(46'(CFG_REGION));
+      values.push_back(value);
+      names.push_back("REGION");
+      value = junk_rng.next_line();
+      value[2:0] = 3'd2;
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 5; k++)
+        value[64*k + 64 +: 46] = tree_base_of(3, k);
+      numbers.push_back(46'(CFG_TREE));
+      values.push_back(value);
+      names.push_back("TREE");
+      numbers.push_back(46'(LOCK_REGISTER));
+      values.push_back(lock_value(1));
+      names.push_back("LOCK with data[0] = 1");
+      numbers.push_back(46'(LOCK_REGISTER));
+      values.push_back(lock_value(0));
+      names.push_back("LOCK with data[0] = 0");
+
+      // Page 1 cached before the first round
+      read_line(1, own_line(1, 1, 1), id);
+      settle("page 1 cached");
+
+      /*verilator unroll_disable*/
+      foreach (numbers[k]) begin
+        other = 4 * (1 + k % 7) + k % 4;
+        mark = fetch_log.size();
+        root_order = next_order;
+        set_root(model.tree.root);
+        first = next_order;
+        read_line(1, own_line(1, 1, 1), id);
+        refused = next_order;
+        config_write(numbers[k], values[k], id);
+        read_line(1, own_line(1, 1, 1), id);
+        write_line(1, fresh_line(1, 1), rng.next_line(), id);
+        read_line(1, own_line(1, other, 1), id);
+        read_line(1, line_addr(40, k), id);
+        wait_quiet();
+
+        expect_status(root_order, ST_OK, "ROOT while locked");
+        expect_status(first, ST_OK, {names[k], ": read before"});
+        expect_status(refused, ST_PROTOCOL, {names[k], " while locked"});
+        expect_status(refused + 1, ST_OK, {names[k], ": read after, same page"});
+        expect_status(refused + 2, ST_OK, {names[k], ": write after, same page"});
+        expect_status(refused + 3, ST_OK, {names[k], ": walk after"});
+        expect_status(refused + 4, ST_BYPASS, {names[k], ": read outside the region"});
+        if (k > 0 && !(irq_at_response.exists(root_order) && irq_at_response[root_order] === 1'b0))
+          fail($sformatf("ROOT while locked: irq_error %b with its response, expected clear",
+                         irq_at_response.exists(root_order) ? irq_at_response[root_order] : 1'bx));
+        if (!(irq_at_response.exists(refused) && irq_at_response[refused] === 1'b1))
+          fail({names[k], " while locked: irq_error not set with its PROTOCOL response"});
+        lines = {};
+        add_path(lines, 1, model.tree.levels);
+        add_path(lines, other, 0);
+        expect_fetches(mark, lines, {names[k], " while locked: fetches"});
+        settle({names[k], " refused"});
+      end
+    endtask
+
+    // Round keys stay in the SRAM over a reset but must be written again, and
+    // hash powers are cleared: write every key and power of the domains but
+    // the data key's round 5 of domain 1, which the ROUND_KEY right after the
+    // reset has written
+    task reload_after_reset(logic [7:0] domains);
+      int    id;
+      line_t value;
+      /*verilator unroll_disable*/
+      for (int d = 0; d < 8; d++) begin
+        if (!domains[d])
+          continue;
+        /*verilator unroll_disable*/
+        for (int key_type = 0; key_type < 2; key_type++)
+          for (int round = 0; round < 11; round++) begin
+            if (d == 1 && key_type == 0 && round == 5)
+              continue;
+            value = junk_rng.next_line();
+            value[127:0] = model.keys[d].round_key(key_type, round);
+            config_write(round_key_number(d, key_type, round), value, id);
+          end
+        /*verilator unroll_disable*/
+        for (int m = 1; m <= 8; m++) begin
+          value = junk_rng.next_line();
+          value[63:0] = model.keys[d].powers[m];
+          config_write(hash_power_number(d, m), value, id);
+        end
+      end
+      set_key_valid(domains);
+      set_tree();
+      set_root(model.tree.root);
+      set_region(REGION_BASE, line_addr(32, 0));
+      settle("configuration after reset");
+    endtask
+
+    // Reset clears the lock: a ROUND_KEY sent as early as the link allows, in
+    // the cycle after the first credit, is applied, and so is the whole
+    // configuration after it
+    task lock_reset(string step);
+      int     id;
+      longint order;
+      line_t  value;
+
+      link_hold = 1;
+      @(posedge vif.clk);
+      vif.rst_n <= 1'b0;
+      repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
+      vif.rst_n <= 1'b1;
+      @(posedge vif.clk);
+      link_hold = 0;
+      value = junk_rng.next_line();
+      order = next_order;
+      config_write(round_key_number(1, 0, 5), value, id);
+      wait_done(order);
+      expect_status(order, ST_OK, {step, ": ROUND_KEY right after reset"});
+      if (!started.exists(order) || started[order] != first_credit_cycle + 1)
+        fail($sformatf("%s: ROUND_KEY sent at edge %0d, not in the one after the first credit (%0d)", step,
+                       started.exists(order) ? started[order] : -1, first_credit_cycle));
+      $display("[%0d] %s: ROUND_KEY %0d edges after rst_n rose, in the edge after the first credit, answered %s",
+               edge_now(), step, started[order] - rise_cycle, status_name(seen[order].status));
+      wait_credits();
+      reload_after_reset(8'b0000_0111);
+
+      // The reads decrypt with the round key written right after the reset
+      order = next_order;
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 6; i++)
+        read_line(1, own_line(1, 0, 16), id);
+      wait_quiet();
+      /*verilator unroll_disable*/
+      for (longint o = order; o < order + 6; o++)
+        expect_status(o, ST_OK, {step, ": read after reset"});
+      settle({step, ": lock cleared"});
+    endtask
+
+    // A LOCK and a ROUND_KEY as close as the link allows, two cycles apart: the
+    // ROUND_KEY waits behind the LOCK and is decoded locked
+    task lock_then_round_key();
+      message_t script [$];
+      int       offsets [$];
+      message_t m;
+      int       id;
+      longint   lock_order;
+      longint   key_order;
+      longint   order;
+
+      warm_pages(1, 0, 16);
+      settle("warm before LOCK and ROUND_KEY");
+      get_id(id);
+      m = make_message(OP_CONFIG, id, 0, 46'(LOCK_REGISTER), lock_value(1));
+      lock_order = m.order;
+      script = {m};
+      get_id(id);
+      m = make_message(OP_CONFIG, id, 0, round_key_number(1, 0, 5), junk_rng.next_line());
+      key_order = m.order;
+      script.push_back(m);
+      offsets = '{0, 2};
+      play(script, offsets);
+      order = next_order;
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 6; i++)
+        read_line(1, own_line(1, 0, 16), id);
+      wait_quiet();
+      expect_status(lock_order, ST_OK, "LOCK before a ROUND_KEY");
+      expect_status(key_order, ST_PROTOCOL, "ROUND_KEY two cycles after a LOCK");
+      if (!(started.exists(key_order) && started.exists(lock_order) && started[key_order] == started[lock_order] + 2))
+        fail("ROUND_KEY not sent two cycles after the LOCK");
+      /*verilator unroll_disable*/
+      for (longint o = order; o < order + 6; o++)
+        expect_status(o, ST_OK, "read with the old round key");
+      settle("LOCK and ROUND_KEY two cycles apart");
+    endtask
+
+    task run_lock();
+      lock_bit_clear();
+      lock_under_traffic();
+      lock_refusals();
+      lock_reset("reset after the refusals");
+      // A LOCK as the last CONFIG before a reset, so that the reset meets the
+      // lock just set
+      config_alone(46'(LOCK_REGISTER), lock_value(1), ST_OK, "LOCK just before a reset");
+      settle("LOCK just before a reset");
+      lock_reset("reset right after a LOCK");
+      lock_then_round_key();
     endtask
 
     task run_epoch();
@@ -1771,10 +2179,12 @@
       expect_status(order, ST_OK, "read behind opcode 0");
       settle("opcode 0 on a busy id");
 
-      // Unknown registers
+      // Unknown registers. Since the configuration-lock ECO, 0x144 is LOCK and is
+      // answered OK (the LOCK runs are in the config run), so the first number
+      // past the registers is now 0x145.
       clear_irq("unknown registers");
       value = rng.next_line();
-      config_write(46'h144, value, id);
+      config_write(46'h145, value, id);
       config_write(46'h00b, value, id);
       config_write(46'h0ff, value, id);
       config_write(46'h1ff, value, id);
@@ -2083,6 +2493,7 @@
       in_reset = 0;
       reset_start = 0;
       rise_cycle = 0;
+      first_credit_cycle = -1;
       irq_expect = 0;
       irq_dontcare = 0;
       irq_unexplained = 0;
--- a/tb/ime_ref_pkg.sv
+++ b/tb/ime_ref_pkg.sv
@@ -13,6 +13,10 @@
   typedef logic [63:0]        digit_t;
   typedef logic [8:1][63:0]   powers_t;
 
+  // Configuration lock (ECO after release 1.3): register LOCK, numbered here
+  // from the specification rather than taken from the design's package
+  localparam logic [11:0] LOCK_REGISTER = 12'h144;
+
   // FIPS-197 appendix C.1
   localparam block_t FIPS_KEY    = 128'h000102030405060708090a0b0c0d0e0f;
   localparam block_t FIPS_PLAIN  = 128'h00112233445566778899aabbccddeeff;
@@ -269,6 +273,24 @@
     function block_t round_key(int key_type, int round);
       return key_type == 0 ? data_schedule[round] : mac_schedule[round];
     endfunction
+
+    // A ROUND_KEY write. A lane derives round key 1 from round key 0 and never
+    // reads the stored round-1 word, so a write of round 1 changes nothing.
+    function void write_round_key(int key_type, int round, block_t value);
+      schedule_t schedule;
+      schedule_t derived;
+      schedule = key_type == 0 ? data_schedule : mac_schedule;
+      if (round != 1)
+        schedule[round] = value;
+      if (round == 0) begin
+        derived = expand_key(value);
+        schedule[1] = derived[1];
+      end
+      if (key_type == 0)
+        data_schedule = schedule;
+      else
+        mac_schedule = schedule;
+    endfunction
   endclass
 
   // Integrity tree image
@@ -387,6 +409,7 @@
     bit             root_loaded;
     line_t          root;
     bit             region_loaded;
+    bit             locked;
     logic [45:0]    region_base;
     logic [45:0]    region_limit;
     bit             tree_loaded;
@@ -408,6 +431,7 @@
       root_loaded   = 0;
       root          = '0;
       region_loaded = 0;
+      locked        = 0;
       region_base   = '0;
       region_limit  = '0;
       tree_loaded   = 0;
@@ -424,15 +448,30 @@
         return number[3:0] <= 4'd10;
       if (number[11:6] == 6'b000100)
         return 1;
-      return number[11:0] >= CFG_KEY_VALID && number[11:0] <= CFG_TREE;
+      return number[11:0] >= CFG_KEY_VALID && number[11:0] <= LOCK_REGISTER;
     endfunction
 
-    // Take one CONFIG into the model; round keys and powers are not kept
-    // here, because the bench only writes the values of keys[]
+    // Take one CONFIG into the model. Round keys and powers go into keys[], so
+    // that a write that is applied changes the expected lines, and one that is
+    // refused leaves them. The lock is set once the LOCK is applied, so every
+    // later CONFIG but ROOT is refused like one to an unknown register.
     function logic [1:0] apply_config(logic [45:0] number, line_t value);
       if (!config_known(number))
         return ST_PROTOCOL;
+      if (locked && number[11:0] != CFG_ROOT)
+        return ST_PROTOCOL;
+      if (number[11:8] == 4'h0) begin
+        keys[number[7:5]].write_round_key(int'(number[4]), int'(number[3:0]), value[127:0]);
+        return ST_OK;
+      end
+      if (number[11:6] == 6'b000100) begin
+        keys[number[5:3]].powers[int'(number[2:0]) + 1] = value[63:0];
+        return ST_OK;
+      end
       case (number[11:0])
+        LOCK_REGISTER:
+          if (value[0])
+            locked = 1;
         CFG_KEY_VALID:
           key_valid = value[7:0];
         CFG_ROOT: begin
