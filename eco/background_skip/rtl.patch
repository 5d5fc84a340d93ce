--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -30,6 +30,7 @@
   output logic [31:0] set_budget_p,
   output logic [31:0] set_budget_bg,
   output logic [7:0]  set_skip_mult,
+  output logic [15:0] set_bg_skip_threshold,
 
   input  logic        stat_update,
   input  logic [15:0] stat_frame_count,
@@ -62,6 +63,7 @@
   localparam logic [31:0] DEFAULT_BUDGET_P  = 32'h0006_0000;
   localparam logic [31:0] DEFAULT_BUDGET_BG = 32'h0020_0000;
   localparam logic [7:0]  DEFAULT_SKIP_MULT = 8'd16;
+  localparam logic [15:0] DEFAULT_BG_SKIP_THRESHOLD = 16'd0;
 
   // cfg_clk domain
 
@@ -99,6 +101,7 @@
   logic [31:0] budget_p;
   logic [31:0] budget_bg;
   logic [7:0]  skip_mult;
+  logic [15:0] bg_skip_threshold;
 
   logic frame_size_clk;
   logic qp_ctrl_clk;
@@ -201,10 +204,13 @@
   );
 
   always_ff @(posedge skip_mult_clk) begin
-    if (cfg_rst)
+    if (cfg_rst) begin
       skip_mult <= DEFAULT_SKIP_MULT;
-    else
+      bg_skip_threshold <= DEFAULT_BG_SKIP_THRESHOLD;
+    end else begin
       skip_mult <= cfg_wdata_q[7:0];
+      bg_skip_threshold <= cfg_wdata_q[31:16];
+    end
   end
 
   // settings handshake, cfg side
@@ -305,6 +311,7 @@
   logic [31:0] snapshot_budget_p;
   logic [31:0] snapshot_budget_bg;
   logic [7:0]  snapshot_skip_mult;
+  logic [15:0] snapshot_bg_skip_threshold;
   logic        snapshot_clk;
 
   assign snapshot_load = settings_start & (commit_start | defaults_due) & !cfg_rst;
@@ -338,6 +345,7 @@
       snapshot_budget_p <= budget_p;
       snapshot_budget_bg <= budget_bg;
       snapshot_skip_mult <= skip_mult;
+      snapshot_bg_skip_threshold <= bg_skip_threshold;
     end else begin
       snapshot_width_m1 <= DEFAULT_WIDTH_M1;
       snapshot_height_m1 <= DEFAULT_HEIGHT_M1;
@@ -349,6 +357,7 @@
       snapshot_budget_p <= DEFAULT_BUDGET_P;
       snapshot_budget_bg <= DEFAULT_BUDGET_BG;
       snapshot_skip_mult <= DEFAULT_SKIP_MULT;
+      snapshot_bg_skip_threshold <= DEFAULT_BG_SKIP_THRESHOLD;
     end
   end
 
@@ -404,7 +413,7 @@
       ADDR_RC_LAG:      read_value = {28'd0, rc_lag};
       ADDR_BUDGET_P:    read_value = budget_p;
       ADDR_BUDGET_BG:   read_value = budget_bg;
-      ADDR_SKIP_MULT:   read_value = {24'd0, skip_mult};
+      ADDR_SKIP_MULT:   read_value = {bg_skip_threshold, 8'd0, skip_mult};
       ADDR_STATUS:      read_value = {31'd0, core_reset_sync};
       ADDR_FRAME_COUNT: read_value = {16'd0, frame_count};
       ADDR_ZSAD_P:      read_value = zsad_p;
@@ -574,6 +583,7 @@
   logic [31:0] staged_budget_p;
   logic [31:0] staged_budget_bg;
   logic [7:0]  staged_skip_mult;
+  logic [15:0] staged_bg_skip_threshold;
   logic        staged_clk;
 
   // The snapshot_* to staged_* and stat_hold_* to statistics paths carry no
@@ -603,6 +613,7 @@
     staged_budget_p <= snapshot_budget_p;
     staged_budget_bg <= snapshot_budget_bg;
     staged_skip_mult <= snapshot_skip_mult;
+    staged_bg_skip_threshold <= snapshot_bg_skip_threshold;
   end
 
   assign set_width_m1 = staged_width_m1;
@@ -615,6 +626,7 @@
   assign set_budget_p = staged_budget_p;
   assign set_budget_bg = staged_budget_bg;
   assign set_skip_mult = staged_skip_mult;
+  assign set_bg_skip_threshold = staged_bg_skip_threshold;
 
   // statistics, core side
   logic        stat_waiting;
--- a/rtl/mode_decision.sv
+++ b/rtl/mode_decision.sv
@@ -2,7 +2,10 @@
 // entries until its last beat has left, so admission stops while both are
 // taken and a decision never waits. When a search ends we copy its bests,
 // form the 8x8 and reference costs in two steps, and after the previous
-// search decide between skip, previous, background and intra.
+// search decide between skip, background skip, previous, background and
+// intra. The background zero-vector SAD is compared with the frame's
+// threshold when the background bests are captured, so only that one bit
+// waits for the decision.
 //
 // The 8x8 cost never saturates: four partition costs of at most 15 bits each
 // sum to less than 2^17.
@@ -22,6 +25,7 @@
   input  logic        ctx_frame_end,
   input  logic [17:0] ctx_intra_cost,
   input  logic [7:0]  ctx_skip_mult,
+  input  logic [15:0] set_bg_skip_threshold,
   input  logic        pred_valid,
   input  logic [5:0]  pred_x,
   input  logic [4:0]  pred_y,
@@ -95,9 +99,11 @@
   context_t   entry_context  [2];
   logic [10:0] entry_pred    [2];
   decision_t  entry_decision [2];
+  logic [1:0] entry_bg_skip;
   context_t   context_in;
   decision_t  decision_in;
   logic       decide;
+  logic       bg_skip;
 
   assign result_room = !(entry_used[0] && entry_used[1]);
 
@@ -125,6 +131,7 @@
     context_t    context_q;
     logic [10:0] pred_q;
     decision_t   decision_q;
+    logic        bg_skip_q;
 
     assign context_write  = ctx_push && push_entry == 1'(entry);
     assign pred_write     = context_write || (pred_valid && push_entry != 1'(entry));
@@ -165,16 +172,30 @@
 
     always_ff @(posedge decision_clk) begin
       decision_q <= decision_in;
+      bg_skip_q  <= bg_skip;
     end
 
     assign entry_context[entry]  = context_q;
     assign entry_pred[entry]     = pred_q;
     assign entry_decision[entry] = decision_q;
+    assign entry_bg_skip[entry]  = bg_skip_q;
+  end
+
+  // background-skip threshold of the frame in search
+  // An MB compares it at its background capture, which always comes before
+  // the next admission, so a new frame's value never reaches an older MB.
+  logic [15:0] frame_bg_skip_threshold;
+
+  always_ff @(posedge clk) begin
+    if (ctx_push && ctx_frame_start) begin
+      frame_bg_skip_threshold <= set_bg_skip_threshold;
+    end
   end
 
   // bests of each search, 0 background and 1 previous
   bests_t      bests [2];
   logic [15:0] skip_value;
+  logic        zero_below_threshold;
 
   for (genvar search = 0; search < 2; search++) begin : g_search
     logic   capture_clk;
@@ -203,6 +224,12 @@
         skip_value <= skip_sad;
       end
     end
+
+    if (search == 0) begin : g_bg_skip
+      always_ff @(posedge capture_clk) begin
+        zero_below_threshold <= zero_sad < frame_bg_skip_threshold;
+      end
+    end
   end
 
   // 8x8 cost and reference cost, in two steps after the capture
@@ -254,11 +281,13 @@
   logic       previous_wins;
   logic       background_wins;
   logic [1:0] mode;
+  logic [1:0] source;
 
   assign decide = entry_used[decide_entry] && !entry_decided[decide_entry] &&
                   (decide_context.refresh || (ref_step[2] && ref_which));
 
   assign skip            = skip_value < 16'(skip_threshold);
+  assign bg_skip         = !decide_context.refresh && !skip && zero_below_threshold;
   assign previous_wins   = ref_cost[1] <= ref_cost[0] && 18'(ref_cost[1]) <= decide_context.intra_cost;
   assign background_wins = 18'(ref_cost[0]) <= decide_context.intra_cost;
 
@@ -267,6 +296,8 @@
       mode = MODE_INTRA;
     end else if (skip) begin
       mode = MODE_SKIP;
+    end else if (bg_skip) begin
+      mode = MODE_BACKGROUND;
     end else if (previous_wins) begin
       mode = MODE_PREVIOUS;
     end else if (background_wins) begin
@@ -276,11 +307,14 @@
     end
   end
 
+  // A background skip shows the zero vector like intra, with its zero-vector SAD.
+  assign source = bg_skip ? MODE_INTRA : mode;
+
   always_comb begin
     decision_in.mode      = mode;
     decision_in.cost_prev = ref_cost[1];
     decision_in.cost_bg   = ref_cost[0];
-    case (mode)
+    case (source)
       MODE_PREVIOUS: begin
         decision_in.part8x8 = ref_part8x8[1];
         decision_in.vector  = bests[1].vector;
@@ -302,7 +336,7 @@
       default: begin
         decision_in.part8x8 = 1'b0;
         decision_in.vector  = '0;
-        decision_in.sad     = '0;
+        decision_in.sad     = bests[0].zero & {16{bg_skip}};
         decision_in.parts   = '0;
       end
     endcase
@@ -403,6 +437,8 @@
   logic [1:0]  beat;
   logic        load;
   logic [63:0] beat_data;
+  logic        send_bg_skip;
+  logic [1:0]  cost_source;
   logic [17:0] chosen_cost;
   logic [17:0] cost_prev;
   logic [17:0] cost_bg;
@@ -415,9 +451,12 @@
   assign send_decision = entry_decision[send_entry];
   assign cost_prev     = send_context.refresh ? 18'h3ffff : 18'(send_decision.cost_prev);
   assign cost_bg       = send_context.refresh ? 18'h3ffff : 18'(send_decision.cost_bg);
+  assign send_bg_skip  = entry_bg_skip[send_entry];
+  assign cost_source   = send_bg_skip ? MODE_SKIP : send_decision.mode;
 
+  // a background skip reports its SAD as the cost, as a skip does
   always_comb begin
-    case (send_decision.mode)
+    case (cost_source)
       MODE_PREVIOUS:   chosen_cost = cost_prev;
       MODE_BACKGROUND: chosen_cost = cost_bg;
       MODE_SKIP:       chosen_cost = 18'(send_decision.sad);
@@ -427,7 +466,7 @@
 
   always_comb begin
     case (beat)
-      2'd0: beat_data = {12'd0, send_context.lambda, chosen_cost, send_context.refresh,
+      2'd0: beat_data = {11'd0, send_bg_skip, send_context.lambda, chosen_cost, send_context.refresh,
                          send_context.frame_start, send_context.mb_y, send_context.mb_x,
                          send_context.qp, send_decision.part8x8, send_decision.mode};
       2'd1: beat_data = {16'd0, send_decision.sad, vector_field(entry_pred[send_entry]),
--- a/rtl/moonrise_me.sv
+++ b/rtl/moonrise_me.sv
@@ -69,6 +69,7 @@
   logic [31:0] set_budget_p;
   logic [31:0] set_budget_bg;
   logic [7:0]  set_skip_mult;
+  logic [15:0] set_bg_skip_threshold;
   logic        stat_update;
   logic [15:0] stat_frame_count;
   logic [31:0] stat_zsad_p;
@@ -97,6 +98,7 @@
     .set_budget_p     (set_budget_p),
     .set_budget_bg    (set_budget_bg),
     .set_skip_mult    (set_skip_mult),
+    .set_bg_skip_threshold (set_bg_skip_threshold),
     .stat_update      (stat_update),
     .stat_frame_count (stat_frame_count),
     .stat_zsad_p      (stat_zsad_p),
@@ -493,6 +495,7 @@
     .ctx_frame_end    (ctx_frame_end),
     .ctx_intra_cost   (ctx_intra_cost),
     .ctx_skip_mult    (ctx_skip_mult),
+    .set_bg_skip_threshold (set_bg_skip_threshold),
     .pred_valid       (pred_valid),
     .pred_x           (pred_x),
     .pred_y           (pred_y),
