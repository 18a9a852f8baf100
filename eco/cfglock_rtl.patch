Configuration lock: register LOCK (0x144) in the configuration decoder. Apply with patch -p1 to a copy of the frozen sources.

--- a/rtl/ime_pkg.sv
+++ b/rtl/ime_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] CFG_ROOT       = 12'h141;
   localparam logic [11:0] CFG_REGION     = 12'h142;
   localparam logic [11:0] CFG_TREE       = 12'h143;
+  localparam logic [11:0] CFG_LOCK       = 12'h144;
 
   // read timing seen at the pins, metadata cached and lanes free
   localparam int PAD_TO_RESPONSE_CYCLES = 10;
--- a/rtl/top/ime_config.sv
+++ b/rtl/top/ime_config.sv
@@ -76,17 +76,22 @@
   logic        is_root;
   logic        is_region;
   logic        is_tree;
+  logic        is_lock;
   logic        known;
+  logic        locked;
+  logic        lock_request;
 
+  // Once locked, every register but ROOT decodes as unknown
   assign number = head_addr[11:0];
   assign low_page = head_addr[45:12] == '0;
-  assign is_round_key = low_page && number[11:8] == 4'd0 && number[3:0] <= 4'd10;
-  assign is_hash_power = low_page && number[11:6] == CFG_HASH_POWER[11:6];
-  assign is_key_valid = low_page && number == CFG_KEY_VALID;
+  assign is_round_key = !locked && low_page && number[11:8] == 4'd0 && number[3:0] <= 4'd10;
+  assign is_hash_power = !locked && low_page && number[11:6] == CFG_HASH_POWER[11:6];
+  assign is_key_valid = !locked && low_page && number == CFG_KEY_VALID;
   assign is_root = low_page && number == CFG_ROOT;
-  assign is_region = low_page && number == CFG_REGION;
-  assign is_tree = low_page && number == CFG_TREE;
-  assign known = is_round_key || is_hash_power || is_key_valid || is_root || is_region || is_tree;
+  assign is_region = !locked && low_page && number == CFG_REGION;
+  assign is_tree = !locked && low_page && number == CFG_TREE;
+  assign is_lock = !locked && low_page && number == CFG_LOCK;
+  assign known = is_round_key || is_hash_power || is_key_valid || is_root || is_region || is_tree || is_lock;
 
   // Sequence
   always_ff @(posedge clk) begin
@@ -126,7 +131,8 @@
   // Hold completions back from the cycle the CONFIG starts, so that its
   // held-line read never meets theirs
   assign busy = state != IDLE || (head_valid && drained);
-  assign invalidate = state == APPLY && known;
+  // A LOCK holds no value that the caches depend on, so it invalidates nothing
+  assign invalidate = state == APPLY && known && !is_lock;
 
   assign response_valid = state == RESPOND;
   assign response_id = head_id;
@@ -228,10 +234,13 @@
       tree_limit <= '0;
       tree_span <= '0;
       tree_levels <= '0;
+      lock_request <= 1'b0;
+      locked <= 1'b0;
     end else begin
       cfg_valid <= '0;
       if (state == APPLY) begin
         cfg_valid <= lane_write;
+        lock_request <= is_lock && line_data[0];
         if (is_key_valid)
           key_valid <= line_data[7:0];
         if (is_root)
@@ -247,6 +256,10 @@
         tree_span <= 24'd1 << (11 + 3 * tree_levels);
       if (state == TREE_LIMIT && (is_region || is_tree))
         tree_limit <= {1'b0, region_base} + 47'(tree_span);
+
+      // Lock once the LOCK is answered, so that its own answer is decoded unlocked
+      if (pop && lock_request)
+        locked <= 1'b1;
     end
   end
 
