--- a/tb/moonrise_me_tb.sv
+++ b/tb/moonrise_me_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] AddrZsadP = 8'h0B;
   localparam logic [7:0] AddrZsadB = 8'h0C;
   localparam logic [31:0] IdValue = 32'h4D4D4531;
-  localparam string CaseRoot = "tests/cases/tiebreak/";
+  localparam string CaseRoot = "tests/cases/eco/";
 
   // clocks
   real core_period;
@@ -189,7 +189,7 @@
       AddrQpCtrl: return 32'h1F3F3F3F;
       AddrRcLag: return 32'h0000000F;
       AddrBudgetP, AddrBudgetBg: return 32'hFFFFFFFF;
-      AddrSkipMult: return 32'h000000FF;
+      AddrSkipMult: return 32'hFFFF00FF;
       default: return 32'h0;
     endcase
   endfunction
@@ -211,8 +211,8 @@
     logic [63:0] d;
     d = v[63:0];
     case (beat)
-      0: return $sformatf("last=%0d mode=%0d part8x8=%0d qp=%0d mb=(%0d,%0d) frame_start=%0d bg_refresh=%0d cost=%05h lambda=%0d rsv=%03h",
-                          v[64], d[1:0], d[2], d[8:3], d[16:9], d[24:17], d[25], d[26], d[44:27], d[51:45], d[63:52]);
+      0: return $sformatf("last=%0d mode=%0d part8x8=%0d qp=%0d mb=(%0d,%0d) frame_start=%0d bg_refresh=%0d cost=%05h lambda=%0d bg_skip=%0d rsv=%03h",
+                          v[64], d[1:0], d[2], d[8:3], d[16:9], d[24:17], d[25], d[26], d[44:27], d[51:45], d[52], d[63:53]);
       1: return $sformatf("last=%0d v=(%0d,%0d) pred=(%0d,%0d) sad=%0d rsv=%04h", v[64],
                           $signed(d[7:0]), $signed(d[15:8]), $signed(d[23:16]), $signed(d[31:24]), d[47:32], d[63:48]);
       2: return $sformatf("last=%0d p0=(%0d,%0d) p1=(%0d,%0d) p2=(%0d,%0d) p3=(%0d,%0d)", v[64],
@@ -718,7 +718,7 @@
     qp = res_mem[4 * frame_mb[f]][8:3];
     qp = (qp + 6'd13) % 6'd52;
     write_setting(AddrQpCtrl, {3'b0, 5'd3, 2'b0, qp, 2'b0, qp, 2'b0, qp});
-    write_setting(AddrSkipMult, ~shadow[AddrSkipMult] & 32'hFF);
+    write_setting(AddrSkipMult, ~shadow[AddrSkipMult] & reg_mask(AddrSkipMult));
     write_setting(AddrBudgetP, shadow[AddrBudgetP] ^ 32'h00F0F000);
     write_setting(AddrRcLag, (shadow[AddrRcLag] & 32'hF) < 8 ? 32'd12 : 32'd2);
     commit();
@@ -1184,8 +1184,8 @@
     reg_expect(AddrStatus, 32'h0, "STATUS after the core reset");
 
     // a write right after the commit changes only the live register
-    reg_write(AddrSkipMult, ~shadow[AddrSkipMult] & 32'hFF);
-    reg_expect(AddrSkipMult, ~shadow[AddrSkipMult] & 32'hFF, "write after a commit");
+    reg_write(AddrSkipMult, ~shadow[AddrSkipMult] & reg_mask(AddrSkipMult));
+    reg_expect(AddrSkipMult, ~shadow[AddrSkipMult] & reg_mask(AddrSkipMult), "write after a commit");
     reg_write(AddrQpCtrl, shadow[AddrQpCtrl] ^ 32'h00000015);
     reg_expect(AddrQpCtrl, (shadow[AddrQpCtrl] ^ 32'h00000015) & reg_mask(AddrQpCtrl), "write after a commit");
     live_lost = 1'b1;
@@ -2210,6 +2210,67 @@
     finish_run(1);
   endtask
 
+  // background skip
+
+  // Commit for frame f while frame f - 1 runs, before MB 3 of frame f - 1 has
+  // left, so that MBs 5 to 7 of that frame are admitted after the commit and
+  // would show a threshold taken at once.
+  task automatic commit_mid_frame(input int f);
+    wait_first_result(f - 1);
+    apply_settings(f);
+    commit();
+    if (res_index >= 4 * (frame_mb[f - 1] + 4))
+      fail($sformatf("the commit for frame %0d completed after MB 3 of frame %0d had left", f, f - 1));
+  endtask
+
+  // Case bg_skip with its thresholds committed mid-frame and read back, a
+  // live write after a commit, then a register reset alone in frame 0 and a
+  // core reset alone in frame 1.
+  task automatic test_bg_skip();
+    set_profile("continuous");
+    start_case("bg_skip");
+    if (n_frames != 4 || frame_mb[4] != 32 || frame_refresh[2] || !frame_refresh[3])
+      fail("case bg_skip is not the one this run is written for");
+    power_up(1'b1);
+    reg_expect(AddrSkipMult, reg_default(AddrSkipMult), "SKIP_MULT after power-up");
+    apply_settings(0);
+    commit();
+    open_frame(0);
+
+    // threshold 0 for frame 1, then 65535 for frame 2, and a live write that frame 2 must not see
+    commit_mid_frame(1);
+    open_frame(1);
+    finish_frame(0);
+    commit_mid_frame(2);
+    write_setting(AddrSkipMult, 32'h00050010);
+    live_lost = 1'b1;
+    open_frame(2);
+    finish_frame(1);
+    next_frame(3);
+    finish_frame(3);
+    wait_counts_done(3);
+
+    // The core keeps threshold 100 through the register reset. The top value
+    // written after it would make MBs 6 and 7 background skips, and the
+    // default would make MBs 3 and 5 previous and intra.
+    fresh_start(0, 0);
+    open_frame(0);
+    fetch_limit = frame_fetch_end[0];
+    cfg_reset_in_frame(0, AddrSkipMult, 32'hFFFF0010);
+    finish_frame(0);
+    wait_counts_done(0);
+
+    // frame 2's top threshold reaches the core only through the snapshot it asks for
+    core_reset_in_frame(1);
+    finish_frame(2);
+    wait_counts_done(2);
+    apply_settings(3);
+    commit();
+    open_frame(3);
+    finish_frame(3);
+    finish_run(3);
+  endtask
+
   // what a test leaves behind, cleared before the next test of the same run
   task automatic clear_run();
     repeat (4) @(negedge cfg_clk);
@@ -2262,6 +2323,7 @@
       "reset_storm": test_reset_storm();
       "double_reset": test_double_reset();
       "ties": test_ties();
+      "bg_skip": test_bg_skip();
       default: fail({"unknown test ", name});
     endcase
   endtask
