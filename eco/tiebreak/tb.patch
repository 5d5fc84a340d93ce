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
@@ -1909,6 +1910,306 @@
     finish_run(3);
   endtask
 
+  // flat frames
+  // The current MB is flat, and the searched reference is a column term plus a
+  // row term, each built so that the 16x16 SAD drops by exactly the vector
+  // cost from one candidate to the next at lambda 8. Every candidate of that
+  // search then has the same 16x16 cost, so only the tie-break picks its best.
+  // The other reference is flat, 40 above the MB, and loses. Frame 0 does
+  // this to the previous search and frame 1 to the background search.
+  localparam int FlatLevel = 100;
+  localparam int FlatQp = 31;
+  localparam int FlatLambda = 8;
+  localparam logic [17:0] FlatIntra = 18'h3FFFF;
+  localparam int FlatCount = 60;
+  // Loop bounds are held in variables, as for the static frame. Index 0 is
+  // window P and index 1 window B.
+  int flat_side = 16;
+  int flat_rows = 48;
+  int flat_columns = 64;
+  int flat_x_first [2] = '{-24, -8};
+  int flat_y_first [2] = '{-16, -4};
+  int flat_x_count [2] = '{48, 16};
+  int flat_y_count [2] = '{32, 8};
+
+  int flat_picture [2][48][64];
+  int flat_cost [2][5], flat_x [2][5], flat_y [2][5], flat_sad [2][5], flat_distance [2][5];
+  int flat_zero_sad [2];
+  bit flat_one_cost [2];
+
+  function automatic int code_length(input int d);
+    int k, n;
+    k = d > 0 ? 2 * d - 1 : -2 * d;
+    n = 0;
+    while (((k + 1) >> (n + 1)) != 0) n++;
+    return 2 * n + 1;
+  endfunction
+
+  // Value at coordinate c of a term for candidates first to last of one
+  // component. Coordinates first + 16 to last + 15 follow from the one 16
+  // before, the others are free.
+  function automatic int flat_term(input int c, input int first, input int last, input int salt);
+    int start, value;
+    start = c;
+    while (start >= first + 16 && start <= last + 15) start -= 16;
+    value = 6 + ((start + 64) * 7 + salt) % 5;
+    for (int x = start; x + 16 <= c; x += 16) value -= (code_length(x + 1) - code_length(x)) / 2;
+    return value;
+  endfunction
+
+  function automatic int flat_pixel(input int frame, input int window, input int x, input int y);
+    if ((window == 1) == (frame == 0)) return FlatLevel + 40;
+    if (window == 1) return FlatLevel + flat_term(x, -8, 7, 3) + flat_term(y, -4, 3, 4);
+    return FlatLevel + flat_term(x, -24, 23, 1) + flat_term(y, -16, 15, 2);
+  endfunction
+
+  // Bests of one search of the flat MB at predictor (0, 0), best 0 the 16x16
+  // and 1 to 4 the partitions, with the equal-cost tie-break.
+  task automatic flat_search(input int window);
+    int x_first, y_first, columns, rows, cost, distance, first_cost;
+    int sad [5];
+    x_first = flat_x_first[window];
+    y_first = flat_y_first[window];
+    columns = flat_x_count[window];
+    rows = flat_y_count[window];
+    flat_one_cost[window] = 1'b1;
+    first_cost = -1;
+    for (int y = y_first; y < y_first + rows; y++)
+      for (int x = x_first; x < x_first + columns; x++) begin
+        for (int k = 0; k < 5; k++) sad[k] = 0;
+        for (int r = 0; r < flat_side; r++)
+          for (int c = 0; c < flat_side; c++) begin
+            cost = flat_picture[window][y + r + 16][x + c + 24] - FlatLevel;
+            sad[1 + 2 * (r / 8) + c / 8] += cost < 0 ? -cost : cost;
+          end
+        sad[0] = sad[1] + sad[2] + sad[3] + sad[4];
+        distance = (x < 0 ? -x : x) + (y < 0 ? -y : y);
+        for (int b = 0; b < 5; b++) begin
+          cost = sad[b] + FlatLambda * (code_length(x) + code_length(y));
+          if (cost > 32'h3FFFF) cost = 32'h3FFFF;
+          if (b == 0) begin
+            if (first_cost < 0) first_cost = cost;
+            else if (cost != first_cost) flat_one_cost[window] = 1'b0;
+          end
+          if ((x == x_first && y == y_first) || cost < flat_cost[window][b] ||
+              (cost == flat_cost[window][b] && distance < flat_distance[window][b])) begin
+            flat_cost[window][b] = cost;
+            flat_x[window][b] = x;
+            flat_y[window][b] = y;
+            flat_sad[window][b] = sad[b];
+            flat_distance[window][b] = distance;
+          end
+        end
+        if (x == 0 && y == 0) flat_zero_sad[window] = sad[0];
+      end
+  endtask
+
+  function automatic logic [15:0] vector_field(input int x, input int y);
+    return {8'(y), 8'(x)};
+  endfunction
+
+  // expected beats of the flat frame's MB, from both searches
+  task automatic flat_result(input int frame, input int mb);
+    int cost8 [2], cost [2], mode;
+    bit part [2];
+    logic [63:0] beat;
+    for (int w = 0; w < 2; w++) begin
+      cost8[w] = flat_cost[w][1] + flat_cost[w][2] + flat_cost[w][3] + flat_cost[w][4];
+      if (cost8[w] > 32'h3FFFF) cost8[w] = 32'h3FFFF;
+      part[w] = cost8[w] < flat_cost[w][0];
+      cost[w] = part[w] ? cost8[w] : flat_cost[w][0];
+    end
+    mode = cost[1] < cost[0] ? 1 : 0;
+    if (int'(FlatIntra) < cost[mode]) fail("the flat frame's intra cost is too low");
+    beat = '0;
+    beat[1:0] = 2'(mode);
+    beat[2] = part[mode];
+    beat[8:3] = 6'(FlatQp);
+    beat[25] = 1'b1;
+    beat[44:27] = 18'(cost[mode]);
+    beat[51:45] = 7'(FlatLambda);
+    res_mem[4 * mb] = {3'b000, 1'b0, beat};
+    beat = '0;
+    beat[15:0] = vector_field(flat_x[mode][0], flat_y[mode][0]);
+    beat[47:32] = 16'(flat_sad[mode][0]);
+    res_mem[4 * mb + 1] = {3'b000, 1'b0, beat};
+    for (int k = 0; k < 4; k++) beat[16 * k +: 16] = vector_field(flat_x[mode][k + 1], flat_y[mode][k + 1]);
+    res_mem[4 * mb + 2] = {3'b000, 1'b0, beat};
+    beat = '0;
+    beat[17:0] = 18'(cost[0]);
+    beat[35:18] = 18'(cost[1]);
+    beat[53:36] = FlatIntra;
+    res_mem[4 * mb + 3] = {3'b000, 1'b1, beat};
+    stats_mem[frame] = {4'h0, 16'(frame - case_frame0[n_cases] + 1), 32'(flat_zero_sad[0]), 32'(flat_zero_sad[1])};
+  endtask
+
+  // two frames of one MB, laid out in the case memories like a loaded case
+  task automatic add_flat_case();
+    int frame, n_stripes;
+    int stripes [8];
+    int best_x [2], best_y [2];
+    logic [3:0] number;
+    logic [127:0] row;
+    if (n_cases == CaseMax || n_frames + 2 > FrameMax || n_mb + 2 > MbMax || n_pix + 34 > PixMax ||
+        n_fetch + 2 * 8 * 48 > FetchMax || n_cfg + 6 > CfgMax)
+      fail("the flat frames do not fit the case memories");
+    case_frame0[n_cases] = n_frames;
+    case_count_shift[n_cases] = 0;
+    case_name[n_cases] = "flat";
+    for (int f = 0; f < 2; f++) begin
+      frame = n_frames + f;
+      for (int w = 0; w < 2; w++)
+        for (int y = 0; y < flat_rows; y++)
+          for (int x = 0; x < flat_columns; x++) flat_picture[w][y][x] = flat_pixel(f, w, x - 24, y - 16);
+      flat_search(0);
+      flat_search(1);
+      if (!flat_one_cost[f]) fail($sformatf("the %s reference of flat frame %0d gives more than one 16x16 cost",
+                                             f == 0 ? "previous" : "background", f));
+      flat_result(frame, n_mb);
+      best_x[f] = flat_x[f][0];
+      best_y[f] = flat_y[f][0];
+
+      // frame numbers go on from the frame before
+      number = frame > 0 ? pix_mem[frame_pix[frame - 1]][23:20] + 4'd1 : 4'd0;
+      frame_pix[frame] = n_pix;
+      frame_mb[frame] = n_mb;
+      frame_refresh[frame] = 1'b0;
+      frame_case[frame] = n_cases;
+      pix_mem[n_pix] = {3'b000, 1'b1, 104'h0, number, 1'b0, 1'b1, FlatIntra};
+      for (int y = 0; y < flat_side; y++) pix_mem[n_pix + 1 + y] = {3'b000, 1'b0, {16{8'(FlatLevel)}}};
+      n_pix += 17;
+      bits_mem[n_mb] = {3'b000, 1'b1, 32'(FlatCount)};
+      n_mb++;
+
+      // B0 P0, then B1 to B3 and P1 to P3, each entry 2 x stripe + 1 for B
+      stripes = '{1, 0, 3, 5, 7, 2, 4, 6};
+      n_stripes = 8;
+      frame_fetch[frame] = n_fetch;
+      for (int i = 0; i < n_stripes; i++)
+        for (int r = 0; r < flat_rows; r++) begin
+          for (int c = 0; c < flat_side; c++)
+            row[8 * c +: 8] = 8'(flat_picture[stripes[i] % 2][r][16 * (stripes[i] / 2) + c]);
+          fetch_mem[n_fetch] = {4'h0, number, 3'b000, i == 0 && r == 0, row};
+          n_fetch++;
+        end
+      frame_fetch_end[frame] = n_fetch;
+    end
+    frame_pix[n_frames + 2] = n_pix;
+    frame_mb[n_frames + 2] = n_mb;
+
+    // QP fixed at 31 (lambda 8), skip never chosen
+    cfg_mem[n_cfg + 0] = {4'h0, 16'h0, AddrFrameSize, 32'h00000000};
+    cfg_mem[n_cfg + 1] = {4'h0, 16'h0, AddrQpCtrl, {8'd10, 8'(FlatQp), 8'(FlatQp), 8'(FlatQp)}};
+    cfg_mem[n_cfg + 2] = {4'h0, 16'h0, AddrRcLag, 32'd2};
+    cfg_mem[n_cfg + 3] = {4'h0, 16'h0, AddrBudgetP, 32'h00000400};
+    cfg_mem[n_cfg + 4] = {4'h0, 16'h0, AddrBudgetBg, 32'h00010000};
+    cfg_mem[n_cfg + 5] = {4'h0, 16'h0, AddrSkipMult, 32'h00000000};
+    for (int i = n_cfg; i < n_cfg + 6; i++) cfg_frame[i] = n_frames;
+    for (int a = 1; a <= 6; a++) frame_regs[n_frames][a] = reg_default(a[7:0]);
+    for (int i = n_cfg; i < n_cfg + 6; i++) frame_regs[n_frames][cfg_mem[i][39:32]] = cfg_mem[i][31:0];
+    for (int a = 1; a <= 6; a++) frame_regs[n_frames + 1][a] = frame_regs[n_frames][a];
+    $display("case flat: 2 frames of one MB, every 16x16 candidate of one cost, best (%0d,%0d) of the previous search in frame 0 and (%0d,%0d) of the background search in frame 1",
+             best_x[0], best_y[0], best_x[1], best_y[1]);
+    n_cfg += 6;
+    n_frames += 2;
+    n_cases++;
+    bits_end = n_mb;
+    cycle_limit = run_start + 200_000 + 8_000 * longint'(n_mb);
+  endtask
+
+  // resets in traffic
+
+  // Core reset alone in the middle of frame f, after frame f + 1's settings
+  // are committed, with every stream offering a beat through the reset and in
+  // its first cycle after. Both streams drop to frame f + 1, which runs on the
+  // snapshot that the core asks for.
+  task automatic core_reset_in_frame(input int f);
+    set_profile("continuous");
+    fresh_start(f, f);
+    pix_limit = frame_pix[f + 2];
+    fetch_limit = frame_fetch_end[f + 1];
+    while (res_index < 4 * (frame_mb[f] + 2)) @(negedge core_clk);
+    apply_settings(f + 1);
+    commit();
+    if (res_index >= 4 * (frame_mb[f + 1] - 1)) fail($sformatf("frame %0d is too short for a core reset in it", f));
+    @(negedge core_clk);
+    if (!(pix_valid && fetch_valid)) fail("a source is idle when the core reset falls");
+    core_rst_n = 1'b0;
+    $display("core reset in frame %0d at pixel beat %0d, fetch beat %0d, result beat %0d", f,
+             pix_index - frame_pix[f], fetch_index - frame_fetch[f], res_index - 4 * frame_mb[f]);
+    wait_core_cycles(8);
+    rewind_results(f + 1);
+    count_base = int'(stats_mem[f + 1][79:64]) - 1;
+    wait_core_cycles(40);
+    if (!(pix_valid && fetch_valid)) fail("a source is idle at the end of the core reset");
+    core_reset_release();
+  endtask
+
+  // Register reset alone, with a write held on the port from inside the reset
+  // so that the register side meets it in its first cycle out of reset. The
+  // write must take effect, every other register must read its default, and
+  // the core keeps its staged settings.
+  task automatic cfg_reset_with_write(input logic [7:0] addr, input logic [31:0] value);
+    realtime rise;
+    int n;
+    @(negedge cfg_clk);
+    if (cfg_ack) fail("cfg_ack high before a register reset");
+    cfg_rst_n = 1'b0;
+    repeat (4) @(negedge cfg_clk);
+    cfg_write = 1'b1;
+    cfg_addr = addr;
+    cfg_wdata = value;
+    cfg_req = 1'b1;
+    repeat (4) @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    rise = $realtime;
+    live_lost = 1'b1;
+    n = 0;
+    do begin
+      @(negedge cfg_clk);
+      if (++n > AckLimit) fail($sformatf("no cfg_ack for the write of register %02h held over a register reset", addr));
+    end while (!cfg_ack);
+    if ($realtime < rise + 4 * CfgPeriod) fail("cfg_ack before the register side left reset");
+    cfg_req = 1'b0;
+    n = 0;
+    while (cfg_ack) begin
+      @(negedge cfg_clk);
+      if (++n > AckLimit) fail("cfg_ack stays high after the write held over a register reset");
+    end
+    for (int a = 1; a <= 6; a++)
+      reg_expect(a[7:0], a == addr ? value & reg_mask(addr) : reg_default(a[7:0]),
+                 "after a write held over a register reset");
+  endtask
+
+  task automatic cfg_reset_in_frame(input int f, input logic [7:0] addr, input logic [31:0] value);
+    while (res_index < 4 * (frame_mb[f] + 2)) @(negedge core_clk);
+    cfg_reset_with_write(addr, value);
+    check_stats_cleared("after a register reset, before the next frame completes");
+    reg_expect(AddrStatus, 32'h0, "STATUS after a register reset");
+    if (res_index >= 4 * frame_mb[f + 1]) fail($sformatf("frame %0d completed before the registers were checked", f));
+  endtask
+
+  // case ties and the flat frames, then each reset alone in the traffic of ties
+  task automatic test_ties();
+    set_profile("light");
+    start_case("ties");
+    add_flat_case();
+    fetch_limit = n_fetch;
+    if (n_frames != 4 || frame_mb[2] != 16 || case_frame0[1] != 2)
+      fail("case ties is not the one this run is written for");
+    case_count_shift[1] = case_frame0[1];
+    power_up(1'b1);
+    reg_expect(AddrId, IdValue, "ID");
+    run_frames(0, n_frames - 1, 1'b1);
+    wait_counts_done(n_frames - 1);
+
+    core_reset_in_frame(0);
+    cfg_reset_in_frame(1, AddrQpCtrl, 32'h0A2D0A14);
+    finish_frame(1);
+    wait_counts_done(1);
+    finish_run(1);
+  endtask
+
   // what a test leaves behind, cleared before the next test of the same run
   task automatic clear_run();
     repeat (4) @(negedge cfg_clk);
@@ -1960,6 +2261,7 @@
       "coder_wait": test_coder_wait();
       "reset_storm": test_reset_storm();
       "double_reset": test_double_reset();
+      "ties": test_ties();
       default: fail({"unknown test ", name});
     endcase
   endtask
