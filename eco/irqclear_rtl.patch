--- a/rtl/ime_pkg.sv
+++ b/rtl/ime_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [11:0] CFG_REGION     = 12'h142;
   localparam logic [11:0] CFG_TREE       = 12'h143;
   localparam logic [11:0] CFG_LOCK       = 12'h144;
+  localparam logic [11:0] CFG_IRQ_CLEAR  = 12'h145;
 
   // tree
   localparam int TREE_MAX_LEVELS = 4;
--- a/rtl/top/ime.sv
+++ b/rtl/top/ime.sv
@@ -237,7 +237,7 @@
   logic [2:0]       tree_levels;
   logic [4:0][45:0] tree_base;
   logic             invalidate;
-  logic             config_applied;
+  logic             irq_clear;
   logic             config_busy;
   logic             config_line_read;
   logic [5:0]       config_line_id;
@@ -280,7 +280,7 @@
     .tree_levels(tree_levels),
     .tree_base(tree_base),
     .invalidate(invalidate),
-    .applied(config_applied),
+    .irq_clear(irq_clear),
     .busy(config_busy),
     .response_valid(config_valid),
     .response_id(config_id),
@@ -562,7 +562,7 @@
     .config_status(config_status),
     .config_accept(config_accept),
     .drop(drop),
-    .config_applied(config_applied),
+    .irq_clear(irq_clear),
     .rsp_valid(rsp_valid),
     .rsp_id(rsp_id),
     .rsp_status(rsp_status),
--- a/rtl/top/ime_config.sv
+++ b/rtl/top/ime_config.sv
@@ -42,7 +42,7 @@
   output logic [4:0][45:0]  tree_base,
 
   output logic              invalidate,
-  output logic              applied,
+  output logic              irq_clear,
   output logic              busy,
 
   // answer
@@ -77,11 +77,12 @@
   logic        is_region;
   logic        is_tree;
   logic        is_lock;
+  logic        is_irq_clear;
   logic        known;
   logic        locked;
   logic        lock_request;
 
-  // Once locked, every register but ROOT decodes as unknown
+  // Once locked, every register but ROOT and IRQ_CLEAR decodes as unknown
   assign number = head_addr[11:0];
   assign low_page = head_addr[45:12] == '0;
   assign is_round_key = !locked && low_page && number[11:8] == 4'd0 && number[3:0] <= 4'd10;
@@ -91,7 +92,8 @@
   assign is_region = !locked && low_page && number == CFG_REGION;
   assign is_tree = !locked && low_page && number == CFG_TREE;
   assign is_lock = !locked && low_page && number == CFG_LOCK;
-  assign known = is_round_key || is_hash_power || is_key_valid || is_root || is_region || is_tree || is_lock;
+  assign is_irq_clear = low_page && number == CFG_IRQ_CLEAR;
+  assign known = is_round_key || is_hash_power || is_key_valid || is_root || is_region || is_tree || is_lock || is_irq_clear;
 
   // Sequence
   always_ff @(posedge clk) begin
@@ -127,12 +129,12 @@
   assign line_read = state == READ && !line_write;
   assign line_read_id = head_id;
 
-  assign applied = state == APPLY;
+  assign irq_clear = state == APPLY && is_irq_clear;
   // Hold completions back from the cycle the CONFIG starts, so that its
   // held-line read never meets theirs
   assign busy = state != IDLE || (head_valid && drained);
-  // A LOCK holds no value that the caches depend on, so it invalidates nothing
-  assign invalidate = state == APPLY && known && !is_lock;
+  // LOCK and IRQ_CLEAR hold no value that the caches depend on, so they invalidate nothing
+  assign invalidate = state == APPLY && known && !is_lock && !is_irq_clear;
 
   assign response_valid = state == RESPOND;
   assign response_id = head_id;
--- a/rtl/top/ime_egress.sv
+++ b/rtl/top/ime_egress.sv
@@ -24,7 +24,7 @@
 
   // error events
   input  logic         drop,
-  input  logic         config_applied,
+  input  logic         irq_clear,
 
   // response link
   output logic         rsp_valid,
@@ -88,7 +88,7 @@
     end
   end
 
-  // Error level
+  // Error level, set ahead of a clear in the same cycle so that no error is lost
   logic error_set;
 
   assign error_set = drop || (sent && (sent_status == ST_INTEGRITY || sent_status == ST_PROTOCOL));
@@ -98,7 +98,7 @@
       irq_error <= 1'b0;
     else if (error_set)
       irq_error <= 1'b1;
-    else if (config_applied)
+    else if (irq_clear)
       irq_error <= 1'b0;
   end
 
