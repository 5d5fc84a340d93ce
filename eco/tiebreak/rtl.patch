--- a/rtl/best_tracker.sv
+++ b/rtl/best_tracker.sv
@@ -1,8 +1,9 @@
 // Best candidate tracker. Registered stages ahead of the compare work out each
-// candidate's vector, its bits against the predictor, the vector cost and the
-// five costs (16x16 and four 8x8), and five compare loops keep the lowest of
-// each, first for an MB's background search and then for its previous search.
-// The bests are shown for one cycle when a search ends.
+// candidate's vector, its bits and distance to the predictor, the vector cost
+// and the five costs (16x16 and four 8x8), and five compare loops keep the
+// lowest of each, first for an MB's background search and then for its
+// previous search. On equal cost the candidate nearer the predictor wins. The
+// bests are shown for one cycle when a search ends.
 //
 // A cost never reaches the 18-bit saturation value. The largest 16x16 SAD is
 // 65,280 and the largest vector cost 2 x 127 x 15, so a 16x16 cost fits 17 bits
@@ -181,6 +182,7 @@
   logic [6:0]  t2_lambda;
   logic [10:0] t2_vector;
   logic [3:0]  t2_length;
+  logic [6:0]  t2_distance;
   logic        t2_zero;
   logic        t2_predicted;
   logic [55:0] t2_sad;
@@ -201,6 +203,7 @@
     t2_lambda    <= t1_lambda;
     t2_vector    <= t1_vector;
     t2_length    <= 4'(bit_length(magnitude_x)) + 4'(bit_length({1'b0, magnitude_y})) + 4'd1;
+    t2_distance  <= 7'(magnitude_x) + 7'(magnitude_y);
     t2_zero      <= t1_zero;
     t2_predicted <= t1_distance_x == 7'd0 && t1_distance_y == 6'd0;
     t2_sad       <= t1_sad;
@@ -223,6 +226,7 @@
   logic        t3_previous;
   logic [10:0] t3_vector;
   logic [11:0] t3_vector_cost;
+  logic [6:0]  t3_distance;
   logic [55:0] t3_sad;
   logic [15:0] t3_sad16;
 
@@ -240,6 +244,7 @@
     t3_previous    <= t2_previous;
     t3_vector      <= t2_vector;
     t3_vector_cost <= {11'(t2_lambda) * 11'(t2_length), 1'b0};
+    t3_distance    <= t2_distance;
     t3_sad         <= t2_sad;
     t3_sad16       <= t2_sad16;
   end
@@ -250,6 +255,7 @@
   logic        t4_previous;
   logic [10:0] t4_vector;
   logic [16:0] t4_cost;
+  logic [6:0]  t4_distance;
   logic [15:0] t4_sad16;
   logic [14:0] t4_part_cost [4];
 
@@ -267,6 +273,7 @@
     t4_previous <= t3_previous;
     t4_vector   <= t3_vector;
     t4_cost     <= 17'(t3_sad16) + 17'(t3_vector_cost);
+    t4_distance <= t3_distance;
     t4_sad16    <= t3_sad16;
     for (int k = 0; k < 4; k++) begin
       t4_part_cost[k] <= 15'(t3_sad[14*k +: 14]) + 15'(t3_vector_cost);
@@ -275,26 +282,33 @@
 
   // compare loops
   // Nothing else may sit between the best registers and their update: the
-  // compare is a subtraction whose borrow is strict less-than.
-  logic [17:0] cost_difference;
-  logic [15:0] part_difference [4];
-
-  assign cost_difference = {1'b0, t4_cost} - {1'b0, best_cost};
-
-  always_ff @(posedge tracker_clk) begin
-    if (t4_valid && (t4_first || cost_difference[17])) begin
-      best_cost   <= t4_cost;
-      best_vector <= t4_vector;
-      best_sad    <= t4_sad16;
+  // compare is a subtraction whose borrow is strict less-than. The distance
+  // forms the low bits of each side, so a tie in cost goes to the smaller
+  // distance and a tie in both keeps the earlier candidate.
+  logic [6:0]  best_distance;
+  logic [27:0] part_distance;
+  logic [24:0] cost_difference;
+  logic [22:0] part_difference [4];
+
+  assign cost_difference = {1'b0, t4_cost, t4_distance} - {1'b0, best_cost, best_distance};
+
+  always_ff @(posedge tracker_clk) begin
+    if (t4_valid && (t4_first || cost_difference[24])) begin
+      best_cost     <= t4_cost;
+      best_distance <= t4_distance;
+      best_vector   <= t4_vector;
+      best_sad      <= t4_sad16;
     end
   end
 
   for (genvar k = 0; k < 4; k++) begin : g_part
-    assign part_difference[k] = {1'b0, t4_part_cost[k]} - {1'b0, part_cost[15*k +: 15]};
+    assign part_difference[k] = {1'b0, t4_part_cost[k], t4_distance} -
+                                {1'b0, part_cost[15*k +: 15], part_distance[7*k +: 7]};
 
     always_ff @(posedge tracker_clk) begin
-      if (t4_valid && (t4_first || part_difference[k][15])) begin
+      if (t4_valid && (t4_first || part_difference[k][22])) begin
         part_cost[15*k +: 15]   <= t4_part_cost[k];
+        part_distance[7*k +: 7] <= t4_distance;
         part_vector[11*k +: 11] <= t4_vector;
       end
     end
