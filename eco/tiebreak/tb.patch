--- a/tb/moonrise_me_tb.sv
+++ b/tb/moonrise_me_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] AddrZsadP = 8'h0B;
   localparam logic [7:0] AddrZsadB = 8'h0C;
   localparam logic [31:0] IdValue = 32'h4D4D4531;
+  localparam string CaseRoot = "tests/cases/tiebreak/";
 
   // clocks
   real core_period;
@@ -238,7 +239,7 @@
   task automatic load_case(input string name);
     string dir;
     int pix_lines, fetch_lines, mb_lines, res_lines, cfg_lines, frame_lines, mb, frame, fetch_frames, loaded;
-    dir = {"tests/cases/", name, "/"};
+    dir = {CaseRoot, name, "/"};
     if (n_cases == CaseMax) fail("too many cases");
     for (int i = 0; i < 6; i++) meta_mem[i] = '1;
     $readmemh({dir, "meta.hex"}, meta_mem);
@@ -1823,6 +1824,7 @@
       "settings_race": test_settings_race();
       "coder_wait": test_coder_wait();
       "reset_storm": test_reset_storm();
+      "ties": test_ties();
       default: fail({"unknown test ", name});
     endcase
   endtask
