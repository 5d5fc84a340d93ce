`timescale 1ns/1ps
// Moonrise-ME top-level testbench, replaying the model's cases on every port
module moonrise_me_tb;

  localparam int PixMax = 8192;
  localparam int FetchMax = 32768;
  localparam int MbMax = 1024;
  localparam int ResMax = 4 * MbMax;
  localparam int CfgMax = 1024;
  localparam int FrameMax = 256;
  localparam int CaseMax = 8;
  localparam real CfgPeriod = 10.0;
  localparam int IdleLimit = 40000;
  localparam int AckLimit = 4000;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrFrameSize = 8'h01;
  localparam logic [7:0] AddrQpCtrl = 8'h02;
  localparam logic [7:0] AddrRcLag = 8'h03;
  localparam logic [7:0] AddrBudgetP = 8'h04;
  localparam logic [7:0] AddrBudgetBg = 8'h05;
  localparam logic [7:0] AddrSkipMult = 8'h06;
  localparam logic [7:0] AddrCommit = 8'h08;
  localparam logic [7:0] AddrStatus = 8'h09;
  localparam logic [7:0] AddrFrameCount = 8'h0A;
  localparam logic [7:0] AddrZsadP = 8'h0B;
  localparam logic [7:0] AddrZsadB = 8'h0C;
  localparam logic [31:0] IdValue = 32'h4D4D4531;

  // clocks
  real core_period;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the register clock starts off the core grid, as the two are asynchronous
  initial begin
    #0.37;
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  // design under test
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic pix_valid = 1'b0, pix_first = 1'b0;
  logic [127:0] pix_data = '0;
  logic fetch_valid = 1'b0, fetch_first = 1'b0;
  logic [3:0] fetch_frame = '0;
  logic [127:0] fetch_data = '0;
  logic res_ready = 1'b0;
  logic bits_valid = 1'b0, bits_first = 1'b0;
  logic [31:0] bits_count = '0;
  logic cfg_req = 1'b0, cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire pix_ready, fetch_ready, res_valid, res_last, bits_ready, cfg_ack;
  wire [63:0] res_data;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;

  moonrise_me dut (
    .core_clk, .core_rst_n, .cfg_clk, .cfg_rst_n,
    .pix_valid, .pix_ready, .pix_first, .pix_data,
    .fetch_valid, .fetch_ready, .fetch_first, .fetch_frame, .fetch_data,
    .res_valid, .res_ready, .res_last, .res_data,
    .bits_valid, .bits_ready, .bits_first, .bits_count,
    .cfg_req, .cfg_ack, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // case memories, one hex digit wider than the files so that a missing line shows
  logic [131:0] pix_mem [PixMax];
  logic [139:0] fetch_mem [FetchMax];
  logic [35:0] bits_mem [MbMax];
  logic [67:0] res_mem [ResMax];
  logic [59:0] cfg_mem [CfgMax];
  logic [83:0] stats_mem [FrameMax];
  logic [35:0] meta_mem [6];

  int frame_pix [FrameMax + 1];
  int frame_mb [FrameMax + 1];
  int frame_fetch [FrameMax + 1];
  int frame_fetch_end [FrameMax + 1];
  bit frame_refresh [FrameMax + 1];
  int frame_case [FrameMax + 1];
  int cfg_frame [CfgMax];
  logic [31:0] shadow_at [FrameMax][1:6];
  logic [31:0] frame_regs [FrameMax][1:6];

  int n_pix = 0, n_fetch = 0, n_mb = 0, n_cfg = 0, n_frames = 0, n_cases = 0;
  int case_frame0 [CaseMax];
  int case_count_shift [CaseMax];
  string case_name [CaseMax];

  string test_name, test_list;
  int seed, test_start;
  bit failed = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 3_000_000;
  longint run_start = 0;

  // stimulus profile
  int pix_gap_percent = 0, pix_gap_max = 1;
  int fetch_gap_percent = 0, fetch_gap_max = 1;
  int res_ready_percent = 100;
  int coder_delay_min = 3, coder_delay_max = 6;
  int pix_pause_at = -1;
  int fetch_pause_at = -1;
  int number_shift = 0;
  int hold_beats [$];
  int hold_lengths [$];
  bit hold_done = 1'b0;
  int hold_left = 0;
  bit coder_hold = 1'b0;
  bit coder_waits = 1'b0;

  // source and sink state
  int pix_index = 0, pix_limit = 0, pix_gap = 0;
  bit pix_stale = 1'b0, pix_fire = 1'b0;
  int fetch_index = 0, fetch_limit = 0, fetch_gap = 0;
  bit fetch_stale = 1'b0, fetch_fire = 1'b0;
  int res_index = 0;
  bit res_pend = 1'b0;
  logic [64:0] res_pend_beat;
  int bits_index = 0, bits_end = 0;
  bit bits_stale = 1'b0, bits_fire = 1'b0;
  int bits_old_end = -1, bits_resume = -1;
  int res_alt_beats = 0, res_alt_choice = -1;
  bit mb_done [MbMax];
  longint mb_ready_at [MbMax];
  longint mb_first_cycle [MbMax];
  int mb_accepted = 0;

  // reset windows, counted in rising edges of each domain
  int core_low_edges = 0, core_high_edges = 1000;
  int cfg_low_edges = 0, cfg_high_edges = 1000;
  bit core_was_reset = 1'b0, cfg_was_reset = 1'b0;
  bit core_quiet, cfg_quiet;
  int core_reset_recent = 0;

  // frame starts reached by each stream since the last core reset
  bit restart_armed = 1'b0;
  int pix_reach = -1, fetch_reach = -1, pix_seen = -1, fetch_seen = -1;
  bit pix_reach_refresh = 1'b0, pix_seen_refresh = 1'b0;
  bit pix_ready_before = 1'b0, fetch_ready_before = 1'b0;

  // static frame of run widths, checked by rule rather than against res_mem
  // Its size is held in variables so that Verilator does not unroll the loops that build it.
  localparam logic [17:0] StaticIntra = 18'h3FFFF;
  int static_width = 129;
  int static_height = 2;
  int static_first = MbMax;

  // refresh MBs taken and not yet out, against two result entries and four queue slots
  localparam int FillDepth = 6;
  bit fill_watch = 1'b0;
  int fill_first = 0, fill_taken = 0, fill_full_cycles = 0;

  // register side state
  logic [31:0] shadow [1:6];
  bit live_lost = 1'b0;
  int count_base = 0;
  bit cfg_ack_prev = 1'b0, cfg_req_at_edge = 1'b0;
  realtime access_ack_time = 0;
  bit stats_exact = 1'b0;

  // common tasks

  task automatic fail(input string msg);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %s: %s (time %0t, core cycle %0d)", test_name, msg, $realtime, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [31:0] reg_mask(input logic [7:0] addr);
    case (addr)
      AddrFrameSize: return 32'h0000FFFF;
      AddrQpCtrl: return 32'h1F3F3F3F;
      AddrRcLag: return 32'h0000000F;
      AddrBudgetP, AddrBudgetBg: return 32'hFFFFFFFF;
      AddrSkipMult: return 32'h000000FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_default(input logic [7:0] addr);
    case (addr)
      AddrId: return IdValue;
      AddrFrameSize: return 32'h00005EA7;
      AddrQpCtrl: return 32'h0A330A1C;
      AddrRcLag: return 32'h00000004;
      AddrBudgetP: return 32'h00060000;
      AddrBudgetBg: return 32'h00200000;
      AddrSkipMult: return 32'h00000010;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string beat_text(input int beat, input logic [64:0] v);
    logic [63:0] d;
    d = v[63:0];
    case (beat)
      0: return $sformatf("last=%0d mode=%0d part8x8=%0d qp=%0d mb=(%0d,%0d) frame_start=%0d bg_refresh=%0d cost=%05h lambda=%0d rsv=%03h",
                          v[64], d[1:0], d[2], d[8:3], d[16:9], d[24:17], d[25], d[26], d[44:27], d[51:45], d[63:52]);
      1: return $sformatf("last=%0d v=(%0d,%0d) pred=(%0d,%0d) sad=%0d rsv=%04h", v[64],
                          $signed(d[7:0]), $signed(d[15:8]), $signed(d[23:16]), $signed(d[31:24]), d[47:32], d[63:48]);
      2: return $sformatf("last=%0d p0=(%0d,%0d) p1=(%0d,%0d) p2=(%0d,%0d) p3=(%0d,%0d)", v[64],
                          $signed(d[7:0]), $signed(d[15:8]), $signed(d[23:16]), $signed(d[31:24]),
                          $signed(d[39:32]), $signed(d[47:40]), $signed(d[55:48]), $signed(d[63:56]));
      default: return $sformatf("last=%0d cost_prev=%05h cost_bg=%05h cost_intra=%05h rsv=%03h",
                                v[64], d[17:0], d[35:18], d[53:36], d[63:54]);
    endcase
  endfunction

  function automatic int frame_of_mb(input int mb);
    for (int f = n_frames - 1; f >= 0; f--)
      if (frame_mb[f] <= mb) return f;
    return 0;
  endfunction

  // case loading

  task automatic load_file_check(input string file, input int loaded, input int expected);
    if (loaded != expected)
      fail($sformatf("%s holds %0d lines where meta.hex gives %0d", file, loaded, expected));
  endtask

  task automatic load_case(input string name);
    string dir;
    int pix_lines, fetch_lines, mb_lines, res_lines, cfg_lines, frame_lines, mb, frame, fetch_frames, loaded;
    dir = {"tests/cases/", name, "/"};
    if (n_cases == CaseMax) fail("too many cases");
    for (int i = 0; i < 6; i++) meta_mem[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_mem);
    for (int i = 0; i < 6; i++)
      if (meta_mem[i][35:32] != 0) fail({"cannot read ", dir, "meta.hex"});
    pix_lines = meta_mem[0][31:0]; fetch_lines = meta_mem[1][31:0]; mb_lines = meta_mem[2][31:0];
    res_lines = meta_mem[3][31:0]; cfg_lines = meta_mem[4][31:0]; frame_lines = meta_mem[5][31:0];
    if (n_pix + pix_lines > PixMax || n_fetch + fetch_lines > FetchMax || n_mb + mb_lines > MbMax ||
        n_cfg + cfg_lines > CfgMax || n_frames + frame_lines > FrameMax || res_lines != 4 * mb_lines || pix_lines != 17 * mb_lines || frame_lines == 0)
      fail($sformatf("case %s: sizes out of range or inconsistent (%0d %0d %0d %0d %0d %0d)",
                     name, pix_lines, fetch_lines, mb_lines, res_lines, cfg_lines, frame_lines));

    // every file, with a marker above the data bits
    for (int i = n_pix; i < PixMax; i++) pix_mem[i] = {4'hF, 128'h0};
    for (int i = n_fetch; i < FetchMax; i++) fetch_mem[i] = {4'hF, 136'h0};
    for (int i = n_mb; i < MbMax; i++) bits_mem[i] = {4'hF, 32'h0};
    for (int i = 4 * n_mb; i < ResMax; i++) res_mem[i] = {4'hF, 64'h0};
    for (int i = n_cfg; i < CfgMax; i++) cfg_mem[i] = {4'hF, 56'h0};
    for (int i = n_frames; i < FrameMax; i++) stats_mem[i] = {4'hF, 80'h0};
    $readmemh({dir, "pix.hex"}, pix_mem, n_pix);
    if (fetch_lines > 0) $readmemh({dir, "fetch.hex"}, fetch_mem, n_fetch);
    $readmemh({dir, "bits.hex"}, bits_mem, n_mb);
    $readmemh({dir, "res.hex"}, res_mem, 4 * n_mb);
    if (cfg_lines > 0) $readmemh({dir, "cfg.hex"}, cfg_mem, n_cfg);
    $readmemh({dir, "stats.hex"}, stats_mem, n_frames);
    loaded = 0;
    for (int i = n_pix; i < PixMax && pix_mem[i][131:129] == 0; i++) loaded++;
    load_file_check({dir, "pix.hex"}, loaded, pix_lines);
    loaded = 0;
    for (int i = n_fetch; i < FetchMax && fetch_mem[i][139:136] == 0 && fetch_mem[i][131:129] == 0; i++) loaded++;
    load_file_check({dir, "fetch.hex"}, loaded, fetch_lines);
    loaded = 0;
    for (int i = n_mb; i < MbMax && bits_mem[i][35:33] == 0; i++) loaded++;
    load_file_check({dir, "bits.hex"}, loaded, mb_lines);
    loaded = 0;
    for (int i = 4 * n_mb; i < ResMax && res_mem[i][67:65] == 0; i++) loaded++;
    load_file_check({dir, "res.hex"}, loaded, res_lines);
    loaded = 0;
    for (int i = n_cfg; i < CfgMax && cfg_mem[i][59:56] == 0; i++) loaded++;
    load_file_check({dir, "cfg.hex"}, loaded, cfg_lines);
    loaded = 0;
    for (int i = n_frames; i < FrameMax && stats_mem[i][83:80] == 0; i++) loaded++;
    load_file_check({dir, "stats.hex"}, loaded, frame_lines);

    // frames and MBs from the pixel stream
    mb = n_mb;
    frame = n_frames;
    if (!(pix_mem[n_pix][128] && pix_mem[n_pix][18]))
      fail($sformatf("case %s does not open with a frame start header", name));
    for (int i = n_pix; i < n_pix + pix_lines; i++) begin
      if (pix_mem[i][128]) begin
        if (pix_mem[i][18]) begin
          if (frame == n_frames + frame_lines) fail($sformatf("case %s has more frames than meta.hex", name));
          frame_pix[frame] = i;
          frame_mb[frame] = mb;
          frame_refresh[frame] = pix_mem[i][19];
          frame_case[frame] = n_cases;
          frame++;
        end
        mb++;
      end
      if (pix_mem[i][128] != ((i - n_pix) % 17 == 0))
        fail($sformatf("case %s: pixel beat %0d breaks the header and 16 rows pattern", name, i - n_pix));
    end
    if (frame != n_frames + frame_lines || mb != n_mb + mb_lines)
      fail($sformatf("case %s: %0d frames and %0d MBs in pix.hex", name, frame - n_frames, mb - n_mb));
    frame_pix[frame] = n_pix + pix_lines;
    frame_mb[frame] = n_mb + mb_lines;

    // fetch frames, none for a background-refresh frame
    fetch_frames = 0;
    frame = n_frames;
    for (int i = n_fetch; i < n_fetch + fetch_lines; i++) begin
      if (fetch_mem[i][128]) begin
        while (frame < n_frames + frame_lines && frame_refresh[frame]) begin
          frame_fetch[frame] = -1;
          frame++;
        end
        if (frame == n_frames + frame_lines) fail($sformatf("case %s: more fetch frames than frames", name));
        frame_fetch[frame] = i;
        frame++;
      end else if (i == n_fetch) begin
        fail($sformatf("case %s: fetch.hex does not open with fetch_first", name));
      end
    end
    while (frame < n_frames + frame_lines) begin
      if (!frame_refresh[frame]) fail($sformatf("case %s: frame %0d has no fetch", name, frame - n_frames));
      frame_fetch[frame] = -1;
      frame++;
    end
    loaded = n_fetch + fetch_lines;
    for (int f = n_frames + frame_lines - 1; f >= n_frames; f--) begin
      frame_fetch_end[f] = loaded;
      if (frame_fetch[f] >= 0) loaded = frame_fetch[f];
    end

    // results and counts agree with the frames
    for (int f = n_frames; f < n_frames + frame_lines; f++) begin
      for (int m = frame_mb[f]; m < frame_mb[f + 1]; m++) begin
        for (int b = 0; b < 4; b++)
          if (res_mem[4 * m + b][64] != (b == 3)) fail($sformatf("case %s: res_last misplaced at MB %0d", name, m - n_mb));
        if (res_mem[4 * m][25] != (m == frame_mb[f]) || res_mem[4 * m][26] != frame_refresh[f])
          fail($sformatf("case %s: result framing of MB %0d disagrees with pix.hex", name, m - n_mb));
        if (bits_mem[m][32] != (m == frame_mb[f]))
          fail($sformatf("case %s: bits_first misplaced at MB %0d", name, m - n_mb));
      end
      if (frame_fetch[f] >= 0 && fetch_mem[frame_fetch[f]][135:132] != pix_mem[frame_pix[f]][23:20])
        fail($sformatf("case %s: frame %0d has numbers %0d and %0d on the two streams", name, f - n_frames,
                       pix_mem[frame_pix[f]][23:20], fetch_mem[frame_fetch[f]][135:132]));
    end

    for (int i = n_cfg; i < n_cfg + cfg_lines; i++) begin
      cfg_frame[i] = int'(cfg_mem[i][55:40]) + n_frames;
      if (cfg_frame[i] >= n_frames + frame_lines) fail($sformatf("case %s: cfg.hex names frame %0d", name, cfg_mem[i][55:40]));
    end

    // settings in force for each frame, starting from the defaults
    for (int a = 1; a <= 6; a++) frame_regs[n_frames][a] = reg_default(a[7:0]);
    for (int f = n_frames; f < n_frames + frame_lines; f++) begin
      if (f > n_frames)
        for (int a = 1; a <= 6; a++) frame_regs[f][a] = frame_regs[f - 1][a];
      for (int i = n_cfg; i < n_cfg + cfg_lines; i++)
        if (cfg_frame[i] == f && cfg_mem[i][39:32] >= 1 && cfg_mem[i][39:32] <= 6)
          frame_regs[f][cfg_mem[i][39:32]] = cfg_mem[i][31:0];
    end

    case_frame0[n_cases] = n_frames;
    case_count_shift[n_cases] = 0;
    case_name[n_cases] = name;
    $display("case %s: %0d frames, %0d MBs, %0d pixel beats, %0d fetch beats, %0d register writes",
             name, frame_lines, mb_lines, pix_lines, fetch_lines, cfg_lines);
    n_pix += pix_lines;
    n_fetch += fetch_lines;
    n_mb += mb_lines;
    n_cfg += cfg_lines;
    n_frames += frame_lines;
    n_cases++;
    bits_end = n_mb;
    cycle_limit = run_start + 200_000 + 8_000 * longint'(n_mb);
  endtask

  // reset windows

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000) core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_req_at_edge <= cfg_req;
    if (!cfg_rst_n) begin
      cfg_low_edges <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      cfg_low_edges <= 0;
      if (cfg_high_edges < 1000) cfg_high_edges <= cfg_high_edges + 1;
    end
  end

  // core side: sources, result sink, coder and handshake checks, all driven on the falling edge
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (core_low_edges >= 3) core_was_reset = 1'b1;
    core_quiet = core_was_reset && !test_mode && (core_rst_n ? core_high_edges <= 4 : core_low_edges >= 3);
    if (!core_rst_n || core_high_edges <= 8) core_reset_recent = 8;
    else if (core_reset_recent > 0) core_reset_recent--;

    if (core_quiet && (pix_ready || fetch_ready || bits_ready || res_valid))
      fail($sformatf("port active during core reset: pix_ready=%0d fetch_ready=%0d bits_ready=%0d res_valid=%0d",
                     pix_ready, fetch_ready, bits_ready, res_valid));

    if (fill_watch) check_queue_fill();

    // pixel source
    if (pix_fire) begin
      if (pix_stale) pix_stale = 1'b0;
      else pix_index++;
      pix_valid = 1'b0;
      if (pix_gap_percent > 0 && $urandom_range(99) < pix_gap_percent) pix_gap = $urandom_range(pix_gap_max, 1);
    end
    if (!pix_valid && core_was_reset) begin
      if (pix_gap > 0) pix_gap--;
      else if (pix_index < pix_limit && pix_index != pix_pause_at) begin
        pix_valid = 1'b1;
        pix_first = pix_mem[pix_index][128];
        pix_data = pix_mem[pix_index][127:0];
        if (pix_first && pix_data[18]) pix_data[23:20] = pix_data[23:20] + 4'(number_shift);
      end
    end
    pix_fire = pix_valid && pix_ready;

    // fetch source
    if (fetch_fire) begin
      if (fetch_stale) fetch_stale = 1'b0;
      else fetch_index++;
      fetch_valid = 1'b0;
      if (fetch_gap_percent > 0 && $urandom_range(99) < fetch_gap_percent) fetch_gap = $urandom_range(fetch_gap_max, 1);
    end
    if (!fetch_valid && core_was_reset) begin
      if (fetch_gap > 0) fetch_gap--;
      else if (fetch_index < fetch_limit && fetch_index != fetch_pause_at) begin
        fetch_valid = 1'b1;
        fetch_first = fetch_mem[fetch_index][128];
        fetch_frame = fetch_mem[fetch_index][135:132];
        if (fetch_first) fetch_frame = fetch_frame + 4'(number_shift);
        fetch_data = fetch_mem[fetch_index][127:0];
      end
    end
    fetch_fire = fetch_valid && fetch_ready;

    if (!core_rst_n) begin
      restart_armed = 1'b1;
      pix_reach = -1;
      fetch_reach = -1;
      pix_seen = -1;
      fetch_seen = -1;
      pix_reach_refresh = 1'b0;
      pix_seen_refresh = 1'b0;
      pix_ready_before = 1'b0;
      fetch_ready_before = 1'b0;
    end else if (restart_armed) check_frame_starts();

    // coder: count i goes out only after MB i's last result beat
    if (bits_fire) begin
      if (bits_stale) bits_stale = 1'b0;
      else bits_index++;
      bits_valid = 1'b0;
    end
    if (!bits_valid && bits_resume >= 0 && bits_index >= bits_old_end) begin
      bits_index = bits_resume;
      bits_resume = -1;
    end
    if (!bits_valid && core_was_reset && !coder_hold && bits_index < bits_end && mb_done[bits_index] &&
        cycle >= mb_ready_at[bits_index]) begin
      bits_valid = 1'b1;
      bits_first = bits_mem[bits_index][32];
      bits_count = bits_mem[bits_index][31:0];
    end
    bits_fire = bits_valid && bits_ready;

    // result sink
    if (res_pend && core_reset_recent == 0 && (!res_valid || {res_last, res_data} != res_pend_beat))
      fail($sformatf("result beat changed while stalled: was %017h, now valid=%0d %017h",
                     res_pend_beat, res_valid, {res_last, res_data}));
    if (hold_beats.size() > 0 && hold_left == 0 && res_index == hold_beats[0] && res_valid) begin
      hold_left = hold_lengths.pop_front();
      void'(hold_beats.pop_front());
      hold_done = hold_beats.size() == 0;
      $display("res_ready held low for %0d cycles from cycle %0d", hold_left, cycle);
    end
    if (!core_was_reset) res_ready = 1'b0;
    else if (hold_left > 0) begin
      hold_left--;
      res_ready = 1'b0;
    end else if (coder_waits && bits_index < res_index / 4) res_ready = 1'b0;
    else res_ready = $urandom_range(99) < res_ready_percent;
    res_pend = res_valid && !res_ready;
    res_pend_beat = {res_last, res_data};
    if (res_valid && res_ready) check_result();

    if (pix_fire || fetch_fire || bits_fire || (res_valid && res_ready)) last_progress = cycle;
    if (core_was_reset && cycle - last_progress > IdleLimit)
      fail($sformatf("watchdog: no transfer for %0d cycles (pix %0d/%0d, fetch %0d/%0d, results %0d/%0d, counts %0d/%0d)",
                     IdleLimit, pix_index, pix_limit, fetch_index, fetch_limit, res_index, 4 * n_mb, bits_index, bits_end));
    if (cycle > cycle_limit) fail("watchdog: run longer than its case allows");
  end

  task automatic check_result();
    int mb, beat;
    logic [64:0] got, want;
    mb = res_index / 4;
    beat = res_index % 4;
    got = {res_last, res_data};
    if (mb >= n_mb) fail($sformatf("result beat %017h after the last MB", got));
    want = mb >= static_first ? static_beat(mb - static_first, beat, got) : res_mem[res_index][64:0];
    if (res_alt_beats != 0) begin
      if (res_alt_choice < 0) res_alt_choice = got === want ? 0 : 1;
      if (res_alt_choice == 1) want = res_mem[res_index + res_alt_beats][64:0];
    end
    if (got !== want) begin
      if (mb >= static_first)
        $display("result mismatch at MB (%0d,%0d) of the static frame, beat %0d", (mb - static_first) % static_width,
                 (mb - static_first) / static_width, beat);
      else
        $display("result mismatch at MB %0d (frame %0d, MB %0d of case %s), beat %0d",
                 mb, frame_of_mb(mb), mb - frame_mb[case_frame0[frame_case[frame_of_mb(mb)]]],
                 case_name[frame_case[frame_of_mb(mb)]], beat);
      if (res_alt_beats != 0) $display("  results of settings set %0d expected", res_alt_choice);
      $display("  expected %017h  %s", want, beat_text(beat, want));
      $display("  got      %017h  %s", got, beat_text(beat, got));
      fail($sformatf("result mismatch at MB %0d beat %0d", mb, beat));
    end
    if (beat == 0) mb_first_cycle[mb] = cycle;
    if (beat == 3 && bits_resume >= 0 && (bits_index < bits_old_end || bits_valid))
      fail($sformatf("the first result after the core reset left before the older counts were taken (%0d of %0d sent)",
                     bits_index, bits_old_end));
    if (beat == 3) begin
      mb_done[mb] = 1'b1;
      mb_ready_at[mb] = cycle + $urandom_range(coder_delay_max, coder_delay_min);
      mb_accepted++;
    end
    res_index++;
  endtask

  // After a core reset each stream stops at a frame start until the other
  // stream has shown one too. Only the stream that is 1 to 8 frames behind may
  // then go on, to drop its frame, unless the numbers are equal, and at exactly
  // 8 apart only the pixel stream. A refresh frame's rows need no fetch, so the
  // pixel stream may pass its header. Until the streams match, each ready is
  // high at most every other cycle, except for the rows of a refresh frame.
  function automatic bit not_ahead(input int mine, input int other, input int most);
    return other >= 0 && ((other - mine) & 15) <= most;
  endfunction

  task automatic check_frame_starts();
    bit pix_start, fetch_start;
    if (pix_ready && pix_ready_before && !pix_reach_refresh)
      fail("pix_ready high in two cycles running before the streams matched");
    if (fetch_ready && fetch_ready_before)
      fail("fetch_ready high in two cycles running before the streams matched");
    pix_ready_before = pix_ready;
    fetch_ready_before = fetch_ready;

    pix_start = pix_valid && pix_first && pix_data[18];
    fetch_start = fetch_valid && fetch_first;
    if (pix_start) begin
      pix_seen = pix_data[23:20];
      pix_seen_refresh = pix_data[19];
    end
    if (fetch_start) fetch_seen = fetch_frame;

    if (pix_fire) begin
      if (pix_reach >= 0 && !pix_reach_refresh && !not_ahead(pix_reach, fetch_seen, 8))
        fail($sformatf("pixel beat %0d accepted beyond the start of frame number %0d while the fetch stream shows %0d",
                       pix_index, pix_reach, fetch_seen));
      if (pix_start) begin
        pix_reach = pix_data[23:20];
        pix_reach_refresh = pix_data[19];
      end
    end
    if (fetch_fire) begin
      if (fetch_reach >= 0 && !not_ahead(fetch_reach, pix_seen, 7))
        fail($sformatf("fetch beat %0d accepted beyond the start of frame number %0d while the pixel stream shows %0d",
                       fetch_index, fetch_reach, pix_seen));
      if (fetch_start) fetch_reach = fetch_frame;
    end

    if (pix_seen >= 0 && !pix_seen_refresh && pix_seen == fetch_seen) restart_armed = 1'b0;
  endtask

  // With every MB of a refresh frame, an MB that has been taken and whose last
  // result beat has not left holds a result entry or a queue slot. Six of them
  // leave no slot free, so no further beat may be taken.
  task automatic check_queue_fill();
    int out;
    if (pix_fire && pix_first) fill_taken++;
    out = res_index / 4 - fill_first;
    if (fill_taken - out >= FillDepth) begin
      if (pix_valid) fill_full_cycles++;
      if (pix_ready)
        fail($sformatf("pix_ready high with %0d refresh MBs taken and %0d results out, so no queue slot is free",
                       fill_taken, out));
    end
  endtask

  // register side checks
  always @(negedge cfg_clk) begin
    if (cfg_low_edges >= 3) cfg_was_reset = 1'b1;
    cfg_quiet = cfg_was_reset && !test_mode && (cfg_rst_n ? cfg_high_edges <= 4 : cfg_low_edges >= 3);
    if (cfg_quiet && (cfg_ack || cfg_rdata != 0))
      fail($sformatf("register port active during register reset: cfg_ack=%0d cfg_rdata=%08h", cfg_ack, cfg_rdata));
    if (cfg_was_reset && !cfg_ack && cfg_rdata != 0)
      fail($sformatf("cfg_rdata=%08h while cfg_ack is low", cfg_rdata));
    if (cfg_was_reset && !test_mode && cfg_rst_n && !cfg_quiet && !cfg_ack && cfg_ack_prev && cfg_req_at_edge)
      fail("cfg_ack fell while cfg_req was still high");
    cfg_ack_prev = cfg_ack;
  end

  // cfg_ack may rise only while a request is up. The host moves cfg_req at
  // falling edges alone, and the check runs on every rise, clock edge or not.
  always @(posedge cfg_ack)
    if (cfg_was_reset && !cfg_req) fail("cfg_ack rose while cfg_req was low");

  // register port, four-phase, host side
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    @(negedge cfg_clk);
    n = 0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail("cfg_ack stuck high before an access");
    end
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail($sformatf("no cfg_ack for %s of register %02h", write ? "a write" : "a read", addr));
    end while (!cfg_ack);
    rdata = cfg_rdata;
    access_ack_time = $realtime;
    cfg_req = 1'b0;
    n = 0;
    do begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail($sformatf("cfg_ack stays high after the access to register %02h", addr));
    end while (cfg_ack);
    last_progress = cycle;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want) fail($sformatf("register %02h reads %08h, expected %08h (%s)", addr, got, want, what));
  endtask

  task automatic check_defaults(input string what);
    for (int a = 1; a <= 6; a++) reg_expect(a[7:0], reg_default(a[7:0]), what);
    reg_expect(AddrId, IdValue, what);
    reg_expect(AddrCommit, 32'h0, what);
    reg_expect(8'h07, 32'h0, what);
    reg_expect(8'h0D, 32'h0, what);
    reg_expect(8'hFF, 32'h0, what);
  endtask

  task automatic check_stats_cleared(input string what);
    reg_expect(AddrFrameCount, 32'h0, what);
    reg_expect(AddrZsadP, 32'h0, what);
    reg_expect(AddrZsadB, 32'h0, what);
  endtask

  // settings

  task automatic write_setting(input logic [7:0] addr, input logic [31:0] value);
    reg_write(addr, value);
    reg_expect(addr, value & reg_mask(addr), "read back after a write");
  endtask

  task automatic commit();
    reg_write(AddrCommit, 32'h1);
  endtask

  task automatic apply_settings(input int f);
    if (live_lost) begin
      for (int a = 1; a <= 6; a++) write_setting(a[7:0], shadow[a]);
      live_lost = 1'b0;
    end
    for (int i = 0; i < n_cfg; i++)
      if (cfg_frame[i] == f) begin
        write_setting(cfg_mem[i][39:32], cfg_mem[i][31:0]);
        if (cfg_mem[i][39:32] >= 1 && cfg_mem[i][39:32] <= 6) shadow[cfg_mem[i][39:32]] = cfg_mem[i][31:0];
      end
    for (int a = 1; a <= 6; a++) shadow_at[f][a] = shadow[a];
  endtask

  // a set that gives the frame's first MB another QP and another skip threshold
  task automatic commit_decoy(input int f);
    logic [5:0] qp;
    qp = res_mem[4 * frame_mb[f]][8:3];
    qp = (qp + 6'd13) % 6'd52;
    write_setting(AddrQpCtrl, {3'b0, 5'd3, 2'b0, qp, 2'b0, qp, 2'b0, qp});
    write_setting(AddrSkipMult, ~shadow[AddrSkipMult] & 32'hFF);
    write_setting(AddrBudgetP, shadow[AddrBudgetP] ^ 32'h00F0F000);
    write_setting(AddrRcLag, (shadow[AddrRcLag] & 32'hF) < 8 ? 32'd12 : 32'd2);
    commit();
    live_lost = 1'b1;
  endtask

  // frames

  task automatic wait_core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic open_frame(input int f);
    pix_limit = frame_pix[f + 1];
  endtask

  task automatic wait_first_result(input int f);
    while (res_index <= 4 * frame_mb[f]) @(negedge core_clk);
  endtask

  task automatic wait_frame_done(input int f);
    while (res_index < 4 * frame_mb[f + 1]) @(negedge core_clk);
  endtask

  task automatic wait_counts_done(input int f);
    while (bits_index < frame_mb[f + 1] || bits_valid) @(negedge core_clk);
  endtask

  // FRAME_COUNT, ZSAD_P and ZSAD_B after frame f; a newer frame may already have replaced them
  task automatic check_stats(input int f);
    logic [31:0] count, zsad_p, zsad_b, count_again;
    int want, g;
    want = int'(stats_mem[f][79:64]) + case_count_shift[frame_case[f]] - count_base;
    count = 0;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(AddrFrameCount, count);
      if (count == want || (count > want && !stats_exact)) begin
        reg_read(AddrZsadP, zsad_p);
        reg_read(AddrZsadB, zsad_b);
        reg_read(AddrFrameCount, count_again);
        if (count_again == count) begin
          g = f + int'(count) - want;
          if (count[31:16] != 0 || g >= n_frames)
            fail($sformatf("FRAME_COUNT reads %08h after frame %0d, expected %0d", count, f, want));
          stats_exact = 1'b0;
          if (g != f) $display("note: frame %0d statistics were replaced by frame %0d before they were read", f, g);
          if (zsad_p != stats_mem[g][63:32] || zsad_b != stats_mem[g][31:0])
            fail($sformatf("statistics after frame %0d: ZSAD_P=%08h ZSAD_B=%08h, expected %08h %08h",
                           g, zsad_p, zsad_b, stats_mem[g][63:32], stats_mem[g][31:0]));
          return;
        end
      end
      repeat (4) @(negedge cfg_clk);
    end
    fail($sformatf("FRAME_COUNT stays at %0d after frame %0d, expected %0d", count, f, want));
  endtask

  task automatic finish_frame(input int f);
    wait_frame_done(f);
    check_stats(f);
  endtask

  // boundary into frame f during continuous traffic: settings go in once frame f - 1 has started
  task automatic next_frame(input int f);
    wait_first_result(f - 1);
    apply_settings(f);
    commit();
    if (frame_refresh[f]) begin
      finish_frame(f - 1);
      open_frame(f);
    end else begin
      open_frame(f);
      finish_frame(f - 1);
    end
  endtask

  task automatic run_frames(input int first, input int last, input bit settings_first);
    if (settings_first) begin
      apply_settings(first);
      commit();
    end
    open_frame(first);
    for (int f = first + 1; f <= last; f++) next_frame(f);
    finish_frame(last);
  endtask

  // end of a run: every count taken, every beat used, and nothing more comes out
  task automatic finish_run(input int last);
    wait_counts_done(last);
    if (pix_index != pix_limit || pix_valid) fail($sformatf("pixel beats left: %0d of %0d sent", pix_index, pix_limit));
    while (fetch_index < fetch_limit && cycle - last_progress < 3000) @(negedge core_clk);
    if (fetch_index != fetch_limit) fail($sformatf("fetch beats left: %0d of %0d sent", fetch_index, fetch_limit));
    res_ready_percent = 100;
    repeat (300) begin
      @(negedge core_clk);
      if (res_valid) fail("result beat after the last expected MB");
    end
    reg_expect(AddrId, IdValue, "ID at the end");
    test_mode_reset();
  endtask

  // in test mode the reset pins act at the next edge, without the synchronizers
  task automatic test_mode_reset();
    int n;
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = AddrId;
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail("no cfg_ack for the read before the test-mode reset");
    end while (!cfg_ack);
    @(negedge core_clk);
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    @(negedge core_clk);
    if (pix_ready || fetch_ready || bits_ready || res_valid)
      fail("a core port is still active one edge into a test-mode reset");
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (cfg_ack || cfg_rdata != 0)
      fail("cfg_ack is still high one edge into a test-mode reset");
    cfg_req = 1'b0;
  endtask

  // resets

  task automatic power_up(input bit release_core);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    if (release_core) begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_core_cycles(10);
    end
  endtask

  // rewind every stream to the start of frame f, while the core is in reset
  task automatic rewind(input int f);
    if (pix_valid && pix_index != frame_pix[f]) pix_stale = 1'b1;
    pix_index = frame_pix[f];
    if (fetch_valid && frame_fetch[f] >= 0 && fetch_index != frame_fetch[f]) fetch_stale = 1'b1;
    if (frame_fetch[f] >= 0) fetch_index = frame_fetch[f];
    rewind_results(f);
  endtask

  task automatic rewind_results(input int f);
    rewind_sink(f);
    if (bits_valid) bits_stale = 1'b1;
    bits_index = frame_mb[f];
    bits_resume = -1;
  endtask

  task automatic rewind_sink(input int f);
    res_index = 4 * frame_mb[f];
    res_pend = 1'b0;
    for (int m = frame_mb[f]; m < MbMax; m++) mb_done[m] = 1'b0;
    stats_exact = 1'b1;
  endtask

  function automatic int fetch_start_of(input int f);
    return frame_fetch[f] >= 0 ? frame_fetch[f] : frame_fetch_end[f];
  endfunction

  task automatic core_reset_low();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core_cycles(8);
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    live_lost = 1'b1;
  endtask

  // res_ready held low for a while once the given result beat is offered, in beat order
  task automatic add_hold(input int beat, input int cycles);
    hold_beats.push_back(beat);
    hold_lengths.push_back(cycles);
  endtask

  task automatic set_profile(input string name);
    case (name)
      "continuous": begin
        pix_gap_percent = 0; fetch_gap_percent = 0; res_ready_percent = 100;
        coder_delay_min = 3; coder_delay_max = 6;
      end
      "light": begin
        pix_gap_percent = 10; pix_gap_max = 4; fetch_gap_percent = 8; fetch_gap_max = 3; res_ready_percent = 85;
        coder_delay_min = 1; coder_delay_max = 60;
      end
      default: begin
        pix_gap_percent = 30; pix_gap_max = 40; fetch_gap_percent = 25; fetch_gap_max = 12; res_ready_percent = 55;
        coder_delay_min = 0; coder_delay_max = 400;
      end
    endcase
  endtask

  task automatic start_case(input string name);
    load_case(name);
    fetch_limit = n_fetch;
    pix_limit = 0;
  endtask

  // tests

  task automatic test_plain(input string name, input string profile);
    set_profile(profile);
    start_case(name);
    power_up(1'b1);
    reg_expect(AddrId, IdValue, "ID");
    run_frames(0, n_frames - 1, 1'b1);
    finish_run(n_frames - 1);
  endtask

  task automatic test_workload();
    longint worst, gap;
    test_plain("workload", "continuous");
    worst = 0;
    for (int m = 1; m < n_mb; m++) begin
      gap = mb_first_cycle[m] - mb_first_cycle[m - 1];
      if (gap > worst) worst = gap;
    end
    $display("FIGURE mb_cycles %0d", worst);
  endtask

  task automatic test_stalls();
    set_profile("heavy");
    start_case("stalls");
    add_hold(4 * 2 + 1, 5000);
    // a stall in the second result entry, so that both entries fill while MBs 6 and 7 wait
    add_hold(4 * 5 + 1, 5000);
    power_up(1'b1);
    reg_expect(AddrId, IdValue, "ID");
    run_frames(0, n_frames - 1, 1'b1);
    if (!hold_done) fail("a long result stall never happened");
    finish_run(n_frames - 1);
  endtask

  // a core reset alone in the middle of reset_a, then reset_b on the settings kept from before
  task automatic test_core_reset();
    int fb;
    set_profile("light");
    start_case("reset_a");
    load_case("reset_b");
    fb = case_frame0[1];
    if (frame_mb[1] < 4) fail("case reset_a is too short for this run");
    fetch_limit = n_fetch;
    power_up(1'b1);
    reg_expect(AddrId, IdValue, "ID");
    reg_expect(AddrStatus, 32'h0, "STATUS out of reset");
    apply_settings(0);
    commit();
    for (int i = 0; i < n_cfg; i++)
      if (cfg_frame[i] == fb && cfg_mem[i][39:32] >= 1 && cfg_mem[i][39:32] <= 6 &&
          shadow[cfg_mem[i][39:32]] != cfg_mem[i][31:0])
        fail($sformatf("case reset_b sets register %02h to %08h, reset_a to %08h",
                       cfg_mem[i][39:32], cfg_mem[i][31:0], shadow[cfg_mem[i][39:32]]));

    // MB 3 stops after its eighth row, the coder keeps count 0, and MB 1's result stalls after its first beat
    pix_pause_at = frame_pix[0] + 3 * 17 + 9;
    coder_hold = 1'b1;
    add_hold(4 * 1 + 1, 400);
    pix_limit = frame_pix[fb + 1];
    while (!(hold_done && hold_left < 300 && fetch_valid)) @(negedge core_clk);
    if (!(pix_index == pix_pause_at && fetch_valid && fetch_index < frame_fetch[fb] && mb_done[0]))
      fail($sformatf("streams not in mid-frame at the reset: pixel beat %0d, fetch beat %0d", pix_index, fetch_index));

    @(negedge core_clk);
    core_rst_n = 1'b0;
    pix_pause_at = -1;
    $display("core reset at cycle %0d: pixel beat %0d, fetch beat %0d, result beat %0d",
             cycle, pix_index, fetch_index, res_index);

    // The queue takes a count as soon as it is offered, so count 0 goes out
    // only once the core is in reset. It then waits on the port until the
    // release, as a count of a result from before the reset.
    wait_core_cycles(4);
    coder_hold = 1'b0;
    wait_core_cycles(4);
    if (!(bits_valid && bits_index == frame_mb[0]))
      fail("count 0 is not offered during the core reset");
    rewind_results(fb);
    hold_left = 0;
    wait_core_cycles(60);
    reg_expect(AddrStatus, 32'h1, "STATUS during a core reset");
    wait_core_cycles(60);
    if (!(pix_valid && fetch_valid && bits_valid))
      fail("a source is idle at the end of the core reset");
    core_reset_release();
    wait_first_result(fb);
    reg_expect(AddrStatus, 32'h0, "STATUS after a core reset");
    for (int f = fb + 1; f < n_frames; f++) next_frame(f);
    finish_frame(n_frames - 1);
    finish_run(n_frames - 1);
  endtask

  // register reset alone, arriving while a read is acknowledged; the request stays up through the reset
  task automatic cfg_reset_with_read(input logic [7:0] addr, input logic [31:0] want);
    realtime rise;
    logic [31:0] got;
    int n;
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = addr;
    cfg_wdata = 32'h0;
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail("no cfg_ack for the read before a register reset");
    end while (!cfg_ack);
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    rise = $realtime;
    live_lost = 1'b1;
    n = 0;
    do begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail("no cfg_ack for the access held over a register reset");
    end while (!cfg_ack);
    if ($realtime < rise + 4 * CfgPeriod) fail("cfg_ack before the register side left reset");
    got = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge cfg_clk);
    if (got != want) fail($sformatf("register %02h reads %08h after a register reset, expected %08h", addr, got, want));
  endtask

  task automatic test_cfg_reset();
    logic [31:0] pattern;
    set_profile("light");
    start_case("stalls");
    if (n_frames < 2) fail("case stalls needs two frames for this run");
    power_up(1'b1);

    // register map
    check_defaults("default after power-up");
    check_stats_cleared("after power-up");
    reg_expect(AddrStatus, 32'h0, "STATUS");
    for (int p = 0; p < 3; p++) begin
      pattern = p == 0 ? 32'hFFFFFFFF : p == 1 ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
      for (int a = 0; a < 16; a++)
        if (a != 8) reg_write(a[7:0], pattern);
      for (int a = 1; a <= 6; a++) reg_expect(a[7:0], pattern & reg_mask(a[7:0]), "pattern read back");
      reg_expect(AddrId, IdValue, "ID after a write");
      reg_expect(8'h07, 32'h0, "unused address");
      reg_expect(8'h0F, 32'h0, "unused address");
      reg_expect(AddrStatus, 32'h0, "STATUS after a write");
      check_stats_cleared("after a write");
    end
    cfg_reset_with_read(AddrFrameSize, reg_default(AddrFrameSize));
    check_defaults("default after a register reset");

    // traffic, with a register reset in the middle of frame 1
    apply_settings(0);
    commit();
    open_frame(0);
    next_frame(1);
    while (res_index < 4 * frame_mb[1] + 2) @(negedge core_clk);
    if (res_index >= 4 * (frame_mb[2] - 1)) fail("frame 1 is too short for this run");
    cfg_reset_with_read(AddrFrameCount, 32'h0);
    check_defaults("default after a register reset in traffic");
    check_stats_cleared("after a register reset, before the next frame completes");
    reg_expect(AddrStatus, 32'h0, "STATUS after a register reset");
    if (res_index >= 4 * frame_mb[2]) fail("frame 1 completed before the registers were checked");
    for (int f = 2; f < n_frames; f++) next_frame(f);
    finish_frame(n_frames - 1);
    finish_run(n_frames - 1);
  endtask

  // STATUS against register resets, with the core running and then in reset
  task automatic test_status();
    power_up(1'b1);
    reg_expect(AddrStatus, 32'h0, "STATUS out of reset");
    cfg_reset_with_read(AddrStatus, 32'h0);
    reg_expect(AddrStatus, 32'h0, "STATUS after a register reset");

    // The core has been in reset for many register cycles before each register
    // reset, so a read answered as soon as the register side is back must see it.
    core_reset_low();
    wait_core_cycles(100);
    reg_expect(AddrStatus, 32'h1, "STATUS during a core reset");
    cfg_reset_pulse(6);
    repeat (6) @(negedge cfg_clk);
    reg_expect(AddrStatus, 32'h1, "STATUS during a core reset, after a register reset");
    cfg_reset_with_read(AddrStatus, 32'h1);

    core_reset_release();
    wait_core_cycles(100);
    reg_expect(AddrStatus, 32'h0, "STATUS after a core reset");
    reg_expect(AddrId, IdValue, "ID at the end");
    test_mode_reset();
  endtask

  // commit ordering against both resets
  task automatic drain_frame(input int f);
    finish_frame(f);
    wait_counts_done(f);
  endtask

  task automatic replay_after_core_reset(input int f, input bit two_commits);
    if (two_commits) commit_decoy(f);
    for (int a = 1; a <= 6; a++) write_setting(a[7:0], shadow_at[f][a]);
    for (int a = 1; a <= 6; a++) shadow[a] = shadow_at[f][a];
    live_lost = 1'b0;
    commit();
    core_reset_low();
    rewind(f);
    open_frame(f);
    fetch_limit = frame_fetch_end[f];
    count_base = int'(stats_mem[f][79:64]) - 1;
    wait_core_cycles(60);
    reg_expect(AddrStatus, 32'h1, "STATUS during a core reset");
    wait_core_cycles(20);
    if (!(pix_valid && fetch_valid)) fail("a source is idle at the end of the core reset");
    core_reset_release();
    finish_frame(f);
    wait_counts_done(f);
  endtask

  task automatic test_commit();
    realtime release_time, ack_time;
    int last;
    set_profile("light");
    start_case("commit");
    load_case("cfg_race");
    last = case_frame0[1] - 1;
    if (last < 2) fail("case commit needs three frames for this run");

    // frame 0: committed while the core is still in reset
    power_up(1'b0);
    reg_expect(AddrId, IdValue, "ID");
    reg_expect(AddrStatus, 32'h1, "STATUS with the core in reset");
    apply_settings(0);
    fork
      begin
        commit();
        ack_time = access_ack_time;
      end
      begin
        repeat (40) @(negedge cfg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (ack_time < release_time + 4 * core_period)
      fail($sformatf("commit acknowledged at %0t, before the core left reset (released at %0t)", ack_time, release_time));
    reg_expect(AddrStatus, 32'h0, "STATUS after the core reset");

    // a write right after the commit changes only the live register
    reg_write(AddrSkipMult, ~shadow[AddrSkipMult] & 32'hFF);
    reg_expect(AddrSkipMult, ~shadow[AddrSkipMult] & 32'hFF, "write after a commit");
    reg_write(AddrQpCtrl, shadow[AddrQpCtrl] ^ 32'h00000015);
    reg_expect(AddrQpCtrl, (shadow[AddrQpCtrl] ^ 32'h00000015) & reg_mask(AddrQpCtrl), "write after a commit");
    live_lost = 1'b1;
    open_frame(0);

    // frame 1: two commits, the second wins, and a register reset after them changes nothing
    wait_first_result(0);
    commit_decoy(1);
    apply_settings(1);
    commit();
    finish_frame(0);
    cfg_reset_pulse(6);
    repeat (6) @(negedge cfg_clk);
    check_defaults("default after a register reset");
    check_stats_cleared("after a register reset");
    open_frame(1);

    // frame 2: one commit, then a register reset
    wait_first_result(1);
    apply_settings(2);
    commit();
    finish_frame(1);
    cfg_reset_pulse(6);
    repeat (6) @(negedge cfg_clk);
    check_defaults("default after a register reset");
    open_frame(2);
    for (int f = 3; f <= last; f++) next_frame(f);
    drain_frame(last);

    // core reset alone after one commit, then after two
    replay_after_core_reset(0, 1'b0);
    replay_after_core_reset(1, 1'b1);

    // register reset alone while a commit crosses to the core
    settings_race(case_frame0[1]);
    finish_run(case_frame0[1]);
  endtask

  // commit, with a register reset falling k cycles after the request; 1 if the commit was acknowledged first
  task automatic commit_across_cfg_reset(input int k, output bit acked);
    int n;
    @(negedge cfg_clk);
    n = 0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      if (++n > AckLimit) fail("cfg_ack stuck high before a commit");
    end
    cfg_write = 1'b1;
    cfg_addr = AddrCommit;
    cfg_wdata = 32'h1;
    cfg_req = 1'b1;
    acked = 1'b0;
    for (int i = 0; i < k && !acked; i++) begin
      @(negedge cfg_clk);
      acked = cfg_ack;
    end
    if (acked) begin
      cfg_req = 1'b0;
      n = 0;
      while (cfg_ack) begin
        @(negedge cfg_clk);
        if (++n > AckLimit) fail("cfg_ack stays high after a commit");
      end
    end

    // the request goes down only once the register side is in reset
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_req = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    live_lost = 1'b1;
    repeat (6) @(negedge cfg_clk);
    last_progress = cycle;
  endtask

  // one picture again, whose results under the first or the second set of its case are both accepted
  task automatic race_replay(input int f, output int choice);
    if (pix_valid || fetch_valid) fail("a source is busy before a replay");
    pix_index = frame_pix[f];
    pix_limit = frame_pix[f + 1];
    fetch_index = frame_fetch[f];
    fetch_limit = frame_fetch_end[f];
    rewind_results(f);
    res_alt_beats = 4 * (frame_mb[f + 1] - frame_mb[f]);
    res_alt_choice = -1;
    wait_frame_done(f);
    wait_counts_done(f);
    choice = res_alt_choice;
    res_alt_beats = 0;
    number_shift++;
  endtask

  task automatic settings_race(input int f);
    int held, got, taken, kept;
    bit acked;
    if (frame_fetch[f] < 0 || frame_mb[f + 2] - frame_mb[f + 1] != frame_mb[f + 1] - frame_mb[f])
      fail("the race case needs two codings of one ordinary frame");
    for (int a = 1; a <= 6; a++) write_setting(a[7:0], frame_regs[f][a]);
    commit();
    race_replay(f, got);
    if (got != 0) fail("the race frame does not code under the first set after a plain commit");
    held = 0;
    taken = 0;
    kept = 0;
    for (int k = 0; k < 8; k++) begin
      for (int a = 1; a <= 6; a++) write_setting(a[7:0], frame_regs[f + 1 - held][a]);
      commit_across_cfg_reset(k, acked);
      race_replay(f, got);
      if (acked && got == held) fail($sformatf("commit acknowledged before a register reset, but the core kept its old set (k = %0d)", k));
      if (got == held) kept++;
      else taken++;
      held = got;
    end
    $display("settings race: %0d commits taken whole, %0d abandoned", taken, kept);
  endtask

  task automatic test_settings_race();
    set_profile("light");
    start_case("cfg_race");
    fetch_limit = 0;
    power_up(1'b1);
    settings_race(0);
    finish_run(0);
  endtask

  // restarts after a core reset

  // power-up with the sources idle, then the settings of frame s committed and every stream at frame f
  task automatic fresh_start(input int f, input int s);
    if (pix_valid || fetch_valid || bits_valid) fail("a source is busy before a power-up");
    pix_limit = 0;
    fetch_limit = 0;
    power_up(1'b1);
    for (int a = 1; a <= 6; a++) begin
      write_setting(a[7:0], frame_regs[s][a]);
      shadow[a] = frame_regs[s][a];
    end
    live_lost = 1'b0;
    commit();
    pix_index = frame_pix[f];
    pix_limit = pix_index;
    fetch_index = fetch_start_of(f);
    fetch_limit = fetch_index;
    rewind_results(f);
    count_base = int'(stats_mem[f][79:64]) - 1;
  endtask

  // Frame 1's first MB is queued while the fetch is held in frame 0. Both
  // streams must then drop to frame 2, the fetch stream through frame 1 whose
  // number is one behind across the wrap.
  task automatic restart_pixel_ahead();
    int n;
    fresh_start(0, 0);
    // the fetch stops before frame 0's row 1 B1 stripe, so MBs 0 and 1 finish and MB 2 waits
    fetch_pause_at = frame_fetch[0] + 48 * 12;
    fetch_limit = frame_fetch_end[2];
    pix_limit = frame_pix[3];
    n = 0;
    while (!(pix_index > frame_pix[1] && fetch_index == fetch_pause_at)) begin
      @(negedge core_clk);
      if (++n > 20000) fail("frame 1's header never entered the queue");
    end
    wait_core_cycles(20);
    $display("core reset with the pixel stream in frame 1 (beat %0d) and the fetch stream in frame 0 (beat %0d)",
             pix_index - frame_pix[1], fetch_index - frame_fetch[0]);
    core_reset_low();
    fetch_pause_at = -1;
    rewind_results(2);
    count_base = int'(stats_mem[2][79:64]) - 1;
    core_reset_release();
    finish_frame(2);
    wait_counts_done(2);
  endtask

  // Frame 3's first stripes are taken while the pixel stream waits before
  // frame 3. After the reset the pixel stream drops frame 3 and both go on
  // with frame 4.
  task automatic restart_fetch_ahead();
    int n;
    fresh_start(2, 2);
    pix_limit = frame_pix[3];
    fetch_limit = frame_fetch_end[3];
    finish_frame(2);
    n = 0;
    while (fetch_index <= frame_fetch[3] + 48) begin
      @(negedge core_clk);
      if (++n > 5000) fail("the fetch stream did not run into frame 3");
    end
    $display("core reset with the fetch stream in frame 3 (beat %0d) and the pixel stream before frame 3",
             fetch_index - frame_fetch[3]);
    core_reset_low();
    rewind_results(4);
    count_base = int'(stats_mem[4][79:64]) - 1;
    pix_limit = frame_pix[5];
    fetch_limit = frame_fetch_end[4];
    core_reset_release();
    finish_frame(4);
    wait_counts_done(4);
  endtask

  // The fetch stream waits at a frame start 8 numbers ahead of the pixel
  // stream's, so the pixel stream drops the 8 frames between them.
  task automatic restart_eight_apart(input int f);
    fresh_start(f, f);
    core_reset_low();
    fetch_index = frame_fetch[f + 8];
    fetch_limit = frame_fetch_end[f + 8];
    pix_limit = frame_pix[f + 9];
    rewind_results(f + 8);
    count_base = int'(stats_mem[f + 8][79:64]) - 1;
    $display("core reset with the fetch stream at frame number %0d and the pixel stream at %0d",
             fetch_mem[fetch_index][135:132], pix_mem[pix_index][23:20]);
    core_reset_release();
    finish_frame(f + 8);
    wait_counts_done(f + 8);
  endtask

  // Frame 5 is cut with two of its counts still held by the coder, the first
  // of them with bits_first. They reach the block after the reset and before
  // the first result of frame 6, which codes as skip throughout.
  task automatic restart_counts();
    int old_end;
    fresh_start(5, 5);
    pix_limit = frame_pix[7];
    fetch_limit = frame_fetch_end[6];
    pix_pause_at = frame_pix[5] + 3 * 17 + 9;
    coder_hold = 1'b1;
    while (!(mb_done[frame_mb[5] + 1] && pix_index == pix_pause_at)) @(negedge core_clk);
    if (fetch_index >= frame_fetch[6]) fail("the fetch stream left frame 5 before the reset");
    core_reset_low();
    old_end = frame_mb[5];
    while (mb_done[old_end]) old_end++;
    $display("core reset in frame 5 with %0d counts held, pixel beat %0d, fetch beat %0d",
             old_end - frame_mb[5], pix_index - frame_pix[5], fetch_index - frame_fetch[5]);
    rewind_sink(6);
    bits_old_end = old_end;
    bits_resume = frame_mb[6];
    count_base = int'(stats_mem[6][79:64]) - 1;
    pix_pause_at = -1;
    coder_hold = 1'b0;
    core_reset_release();
    finish_frame(6);
    wait_counts_done(6);
  endtask

  // A refresh frame's header is offered from inside a core reset. The core
  // has staged frame 6's settings, and frame 7's are committed while it is in
  // reset, so the frame shows whether its MBs waited for the snapshot.
  task automatic restart_refresh();
    fresh_start(7, 6);
    core_reset_low();
    pix_limit = frame_pix[8];
    apply_settings(7);
    fork
      commit();
      begin
        repeat (10) @(negedge cfg_clk);
        if (!(pix_valid && pix_index == frame_pix[7] && frame_refresh[7]))
          fail("the refresh frame's header is not offered during the core reset");
        core_reset_release();
      end
    join
    finish_frame(7);
    wait_counts_done(7);
  endtask

  // Core reset in the window in which the register side copies a frame's
  // statistics. Each trial runs two frames from a reset and resets again 0 to
  // 36 cycles into the second frame's result, in steps of one cycle where the
  // copy is expected. The registers must then hold the second frame's figures
  // or the first's, whole. Trials take frames 0 and 1 or 1 and 2 in turn, so
  // no trial can pass on its predecessor's figures.
  task automatic restart_stats_copy(input int f);
    int first, second, copied, missed, delay;
    logic [31:0] count, zsad_p, zsad_b;
    fresh_start(f, f);
    core_reset_low();
    copied = 0;
    missed = 0;
    for (int t = 0; t < 16; t++) begin
      first = f + t % 2;
      second = first + 1;
      rewind(first);
      pix_limit = frame_pix[second + 1];
      fetch_limit = frame_fetch_end[second];
      core_reset_release();
      while (res_index <= 4 * frame_mb[second]) @(negedge core_clk);
      delay = t < 12 ? t : 12 + 8 * (t - 12);
      wait_core_cycles(delay);
      core_rst_n = 1'b0;
      repeat (12) @(negedge cfg_clk);
      reg_read(AddrFrameCount, count);
      reg_read(AddrZsadP, zsad_p);
      reg_read(AddrZsadB, zsad_b);
      if (count == 2 && zsad_p == stats_mem[second][63:32] && zsad_b == stats_mem[second][31:0]) copied++;
      else if (count == 1 && zsad_p == stats_mem[first][63:32] && zsad_b == stats_mem[first][31:0]) missed++;
      else
        fail($sformatf("statistics after a core reset %0d cycles into frame %0d's result: %08h %08h %08h, expected 2 %08h %08h or 1 %08h %08h",
                       delay, second - f, count, zsad_p, zsad_b, stats_mem[second][63:32], stats_mem[second][31:0],
                       stats_mem[first][63:32], stats_mem[first][31:0]));
      wait_core_cycles(8);
    end
    $display("statistics copy: %0d resets after the copy, %0d before it", copied, missed);

    // one clean frame to end on
    rewind(f);
    count_base = int'(stats_mem[f][79:64]) - 1;
    pix_limit = frame_pix[f + 1];
    fetch_limit = frame_fetch_end[f];
    core_reset_release();
    finish_frame(f);
    wait_counts_done(f);
  endtask

  // A refresh frame of eight MBs arrives after a core reset, before the
  // streams are matched, while results are held back. Two MBs take the result
  // entries and four fill the queue, and the rest must wait until results leave.
  task automatic restart_queue_fill(input int f);
    fresh_start(f, f);
    core_reset_low();
    pix_limit = frame_pix[f + 1];
    add_hold(4 * frame_mb[f], 800);
    fill_first = frame_mb[f];
    fill_taken = 0;
    fill_full_cycles = 0;
    fill_watch = 1'b1;
    core_reset_release();
    finish_frame(f);
    wait_counts_done(f);
    fill_watch = 1'b0;
    if (!hold_done) fail("the result stall of the queue fill never happened");
    $display("queue fill: a beat waited %0d cycles with no queue slot free", fill_full_cycles);
    if (fill_full_cycles < 200) fail("the queue never stayed full for 200 cycles");
  endtask

  task automatic test_restart(input string part);
    int last;
    set_profile("continuous");
    start_case("restart");
    load_case("statcopy");
    load_case("queue_fill");
    fetch_limit = 0;
    if (case_frame0[1] != 8 || frame_mb[8] != 32 || !frame_refresh[7] || case_frame0[2] != 19 ||
        !frame_refresh[19] || frame_mb[20] - frame_mb[19] != 8 || n_frames != 20)
      fail("cases restart, statcopy and queue_fill are not the ones this run is written for");
    last = -1;
    if (part == "all" || part == "pixel_ahead") begin restart_pixel_ahead(); last = 2; end
    if (part == "all" || part == "fetch_ahead") begin restart_fetch_ahead(); last = 4; end
    if (part == "all" || part == "eight_apart") begin restart_eight_apart(10); last = 18; end
    if (part == "all" || part == "count_restart") begin restart_counts(); last = 6; end
    if (part == "all" || part == "stats_copy") begin restart_stats_copy(8); last = 8; end
    if (part == "all" || part == "refresh_restart") begin restart_refresh(); last = 7; end
    if (part == "all" || part == "queue_fill") begin restart_queue_fill(19); last = 19; end
    if (last < 0) fail({"unknown part ", part});
    finish_run(last);
  endtask

  // static frame
  // The current picture equals the P reference and every B pixel differs from
  // it (XOR 5A), so every MB must be skip at the zero vector with SAD 0,
  // whatever QP rate control gives it. Rows and columns outside the picture
  // carry the same texture, which stands in for the fetch source's padding.
  function automatic logic [7:0] static_pixel(input int x, input int y);
    int h;
    h = x * 73 + y * 151;
    return 8'((h ^ (h >>> 3) ^ (x * y)) & 255);
  endfunction

  function automatic logic [127:0] static_row(input int x0, input int y, input bit background);
    logic [127:0] row;
    for (int x = 0; x < 16; x++) row[8 * x +: 8] = static_pixel(x0 + x, y) ^ (background ? 8'h5A : 8'h00);
    return row;
  endfunction

  // expected beat of MB n, taking QP and lambda from the beat itself
  function automatic logic [64:0] static_beat(input int n, input int beat, input logic [64:0] got);
    logic [7:0] mb_x, mb_y;
    mb_x = 8'(n % static_width);
    mb_y = 8'(n / static_width);
    case (beat)
      0: return {1'b0, 12'h0, got[51:45], 18'h0, 1'b0, n == 0, mb_y, mb_x, got[8:3], 1'b0, 2'd2};
      3: return {1'b1, 10'h0, StaticIntra, got[35:0]};
      default: return 65'h0;
    endcase
  endfunction

  // pixel, fetch and count streams of the static frame, in stream order
  task automatic add_static_frame();
    int mb;
    int stripes [$];
    if (n_pix + 17 * static_width * static_height > PixMax || n_mb + static_width * static_height > MbMax)
      fail("the static frame does not fit the case memories");
    static_first = n_mb;
    mb = 0;
    for (int my = 0; my < static_height; my++)
      for (int mx = 0; mx < static_width; mx++) begin
        pix_mem[n_pix] = {3'b000, 1'b1, 104'h0, 4'h0, 1'b0, mb == 0, StaticIntra};
        for (int y = 0; y < 16; y++) pix_mem[n_pix + 1 + y] = {3'b000, 1'b0, static_row(16 * mx, 16 * my + y, 1'b0)};
        bits_mem[n_mb] = {3'b000, mb == 0, 32'd180};
        n_pix += 17;
        n_mb++;
        mb++;
      end
    bits_end = n_mb;

    // stripe order, each entry 1024 x MB row + 2 x stripe + 1 for B
    stripes.push_back(1);
    stripes.push_back(0);
    for (int my = 0; my < static_height; my++) begin
      for (int s = 1; s <= 3; s++) stripes.push_back(1024 * my + 2 * s + 1);
      for (int s = 1; s <= 3; s++) stripes.push_back(1024 * my + 2 * s);
      for (int mx = 0; mx < static_width - 1; mx++) begin
        stripes.push_back(1024 * my + 2 * (mx + 4) + 1);
        stripes.push_back(1024 * my + 2 * (mx + 4));
      end
      if (my < static_height - 1) begin
        stripes.push_back(1024 * (my + 1) + 1);
        stripes.push_back(1024 * (my + 1));
      end
    end
    if (n_fetch + 48 * stripes.size() > FetchMax) fail("the static frame does not fit the fetch memory");
    foreach (stripes[i])
      for (int r = 0; r < 48; r++) begin
        fetch_mem[n_fetch] = {4'h0, 4'h0, 3'b000, i == 0 && r == 0,
                              static_row(16 * (stripes[i] % 1024 / 2) - 24, 16 * (stripes[i] / 1024) - 16 + r,
                                         stripes[i][0])};
        n_fetch++;
      end
  endtask

  // Only a width above 128 MBs uses the top bit of the loader's pair count.
  // The frame runs up to MB 3 of row 1, whose windows begin with the stripes
  // after the row end, and a core reset then cuts it short, because the rest
  // of the frame would only add time.
  task automatic widths_wide();
    int pix_start, fetch_start;
    set_profile("continuous");
    pix_start = n_pix;
    fetch_start = n_fetch;
    add_static_frame();
    // Test mode ends only once the synchronizers hold the resets too.
    repeat (4) @(negedge cfg_clk);
    test_mode = 1'b0;
    power_up(1'b1);
    write_setting(AddrFrameSize, {16'h0, 8'(static_height - 1), 8'(static_width - 1)});
    commit();
    pix_index = pix_start;
    pix_limit = n_pix;
    fetch_index = fetch_start;
    fetch_limit = n_fetch;
    res_index = 4 * static_first;
    bits_index = static_first;
    cycle_limit = cycle + 200_000 + 8_000 * longint'(static_width + 4);
    while (res_index < 4 * (static_first + static_width + 4)) @(negedge core_clk);
    $display("static frame %0dx%0d: %0d MBs checked, up to MB 3 of row 1", static_width, static_height,
             res_index / 4 - static_first);
    core_reset_low();
    test_mode_reset();
  endtask

  task automatic test_widths();
    test_plain("widths", "light");
    widths_wide();
  endtask

  // cases back to back on one core, so FRAME_COUNT runs on across them
  task automatic test_chain();
    set_profile("heavy");
    start_case("widths");
    load_case("refresh");
    load_case("extremes");
    load_case("rate");
    fetch_limit = n_fetch;
    for (int c = 0; c < n_cases; c++) case_count_shift[c] = case_frame0[c];
    // results stall in a frame with rc_lag 15, where admission runs on without counts
    add_hold(4 * (frame_mb[case_frame0[3] + 1] + 4) + 1, 4000);
    power_up(1'b1);
    reg_expect(AddrId, IdValue, "ID");
    run_frames(0, n_frames - 1, 1'b1);
    finish_run(n_frames - 1);
  endtask

  // coder that waits for its count to be taken

  // Each frame runs alone and must be done within its own limit, so that a
  // deadlock between results and counts fails the run at once.
  localparam int FrameCycles = 4000;
  localparam int MbCycles = 3000;

  task automatic test_coder_wait();
    int mbs, allowed;
    longint limit;
    string kind;
    set_profile("continuous");
    coder_delay_min = 0;
    coder_delay_max = 0;
    coder_waits = 1'b1;
    start_case("coder_wait");
    power_up(1'b1);
    reg_expect(AddrId, IdValue, "ID");
    for (int f = 0; f < n_frames; f++) begin
      apply_settings(f);
      commit();
      open_frame(f);
      mbs = frame_mb[f + 1] - frame_mb[f];
      if (frame_refresh[f]) kind = "refresh";
      else kind = "ordinary";
      allowed = FrameCycles + MbCycles * mbs;
      limit = cycle + allowed;
      while (res_index < 4 * frame_mb[f + 1] || bits_index < frame_mb[f + 1] || bits_valid) begin
        @(negedge core_clk);
        if (cycle > limit)
          fail($sformatf("%s frame %0d at rc_lag %0d not done within %0d cycles: %0d of %0d results and %0d of %0d counts taken, res_valid=%0d bits_valid=%0d bits_ready=%0d",
                         kind, f, frame_regs[f][AddrRcLag], allowed,
                         res_index / 4 - frame_mb[f], mbs, bits_index - frame_mb[f], mbs, res_valid, bits_valid, bits_ready));
      end
      check_stats(f);
    end
    finish_run(n_frames - 1);
  endtask

  // core resets before the streams have met

  localparam int StormCopies = 4;
  localparam int StormResets = 24;
  localparam int StormTail = 2;

  function automatic int pixel_frame_from(input int index);
    for (int f = 0; f < n_frames; f++)
      if (frame_pix[f] >= index) return f;
    return n_frames;
  endfunction

  function automatic int fetch_frame_from(input int index);
    for (int f = 0; f < n_frames; f++)
      if (frame_fetch[f] >= index) return f;
    return n_frames;
  endfunction

  // frames on which the two streams restart after a core reset, by the frame numbers
  task automatic restart_frames(output int pixel, output int fetch);
    logic [3:0] pixel_number, fetch_number;
    pixel = pixel_frame_from(pix_index);
    fetch = fetch_frame_from(fetch_index);
    while (pixel < n_frames && fetch < n_frames) begin
      pixel_number = pix_mem[frame_pix[pixel]][23:20];
      fetch_number = fetch_mem[frame_fetch[fetch]][135:132];
      if (pixel_number == fetch_number) return;
      if (4'(fetch_number - pixel_number) <= 4'd8) pixel++;
      else fetch++;
    end
  endtask

  // Case reset_storm four times over, 60 frames numbered 0 to 59 modulo 16.
  // Both sources send whenever they have a beat, through every reset. After
  // each reset the numbers must bring both streams to the same frame, and the
  // results that follow must be that frame's own. The sources stop after the
  // frame that follows the last restart, because later frames meet no reset.
  task automatic test_reset_storm();
    int pixel, fetch, gap, last;
    set_profile("continuous");
    start_case("reset_storm");
    for (int c = 1; c < StormCopies; c++) load_case("reset_storm");
    fetch_limit = n_fetch;
    if (n_frames != 60 || frame_mb[n_frames] != 120 || frame_fetch[0] != 0)
      fail("case reset_storm is not the one this run is written for");
    for (int f = 0; f < n_frames; f++) begin
      pix_mem[frame_pix[f]][23:20] = 4'(f);
      fetch_mem[frame_fetch[f]][135:132] = 4'(f);
    end
    for (int c = 0; c < n_cases; c++) case_count_shift[c] = case_frame0[c];
    power_up(1'b1);
    apply_settings(0);
    commit();
    pix_limit = frame_pix[n_frames];
    while (res_index < 4 * 4) @(negedge core_clk);

    for (int r = 1; r <= StormResets; r++) begin
      gap = $urandom_range(400, 300);
      wait_core_cycles(gap);
      core_reset_low();
      restart_frames(pixel, fetch);
      if (pixel != fetch)
        fail($sformatf("core reset %0d of %0d: the frame numbers restart the pixel stream on frame %0d and the fetch stream on frame %0d, from next frame starts %0d and %0d",
                       r, StormResets, pixel, fetch, pixel_frame_from(pix_index), fetch_frame_from(fetch_index)));
      if (pixel + StormTail > n_frames)
        fail($sformatf("core reset %0d of %0d: fewer than %0d frames left to restart on", r, StormResets, StormTail));
      rewind_results(pixel);
      count_base = pixel;
      if (r == StormResets) begin
        last = pixel + StormTail - 1;
        pix_limit = frame_pix[last + 1];
        fetch_limit = frame_fetch_end[last];
      end
      core_reset_release();
    end
    $display("after the last core reset both streams restart on frame %0d", pixel);

    finish_frame(last);
    finish_run(last);
  endtask

  // commit during a second core reset

  localparam int DoubleTrials = 9;
  localparam int ShortTrials = 10;
  localparam int ShortLength = 21;
  localparam int ShortCommitAt = 4;

  // code frame 1 again on QP 30, committed
  task automatic double_reset_restore();
    write_setting(AddrQpCtrl, frame_regs[1][AddrQpCtrl]);
    shadow[AddrQpCtrl] = frame_regs[1][AddrQpCtrl];
    commit();
    pix_index = frame_pix[1];
    pix_limit = frame_pix[2];
    fetch_index = frame_fetch[1];
    fetch_limit = frame_fetch_end[1];
    rewind_results(1);
    wait_frame_done(1);
    wait_counts_done(1);
  endtask

  // refresh frame 2 and ordinary frame 3 offered from inside the second reset
  task automatic double_reset_offer();
    pix_index = frame_pix[2];
    pix_limit = frame_pix[4];
    fetch_index = frame_fetch[3];
    fetch_limit = frame_fetch_end[3];
    rewind_results(2);
    count_base = int'(stats_mem[2][79:64]) - 1;
  endtask

  task automatic double_reset_check(input realtime release_time);
    if (access_ack_time < release_time) fail("commit acknowledged during the second core reset");
    finish_frame(2);
    finish_frame(3);
    wait_counts_done(3);
  endtask

  // Case double_reset: frames 0 and 1 at QP 30, then QP 40 written without a
  // commit. A first core reset of 8 cycles is followed, 10 to 50 cycles after
  // its release, by a second one of 100 to 300 cycles, during which the commit
  // is written and refresh frame 2 is offered. Frames 2 and 3 must both take
  // the committed set. Each later trial first restores QP 30 and codes frame 1
  // on it. The short trials do the same with a second reset of 21 cycles,
  // 15 to 42 cycles after the first.
  task automatic test_double_reset();
    int gap, length;
    realtime release_time;
    set_profile("continuous");
    start_case("double_reset");
    if (n_frames != 4 || frame_refresh[1] || !frame_refresh[2] || frame_refresh[3] || frame_mb[4] != 4)
      fail("case double_reset is not the one this run is written for");
    fetch_limit = frame_fetch_end[1];
    power_up(1'b1);
    run_frames(0, 1, 1'b1);
    wait_counts_done(1);

    for (int t = 0; t < DoubleTrials; t++) begin
      gap = 10 + 5 * t;
      length = 100 + 25 * t;
      if (t > 0) double_reset_restore();
      apply_settings(2);
      $display("double reset: second core reset %0d cycles after the first, %0d cycles long", gap, length);
      core_reset_low();
      core_reset_release();
      wait_core_cycles(gap);
      core_rst_n = 1'b0;
      wait_core_cycles(8);
      double_reset_offer();
      fork
        commit();
        begin
          wait_core_cycles(length - 8);
          if (!(pix_valid && pix_index == frame_pix[2]))
            fail("the refresh frame's header is not offered during the second core reset");
          core_reset_release();
          release_time = $realtime;
        end
      join
      double_reset_check(release_time);
    end

    // The short trials count core cycles from a cfg_clk falling edge, so that
    // the host raises the COMMIT request at the seventh falling edge after it,
    // 4 cycles after core_rst_n falls, and the register side takes the write
    // while the core is still in reset. The first reset then starts at cycle
    // 62 - 4 - gap, which sets its phase against cfg_clk as well.
    for (int t = 0; t < ShortTrials; t++) begin
      gap = 15 + 3 * t;
      double_reset_restore();
      apply_settings(2);
      $display("double reset: second core reset %0d cycles after the first, %0d cycles long", gap, ShortLength);
      @(negedge cfg_clk);
      fork
        begin
          repeat (6) @(negedge cfg_clk);
          commit();
        end
        begin
          wait_core_cycles(62 - ShortCommitAt - gap);
          core_rst_n = 1'b0;
          wait_core_cycles(8);
          core_rst_n = 1'b1;
          wait_core_cycles(gap);
          if (cfg_req) fail("the COMMIT request is up before the second core reset");
          core_rst_n = 1'b0;
          wait_core_cycles(3);
          double_reset_offer();
          wait_core_cycles(ShortLength - 3);
          if (!cfg_req) fail("the COMMIT request is not up during the second core reset");
          if (!(pix_valid && pix_index == frame_pix[2]))
            fail("the refresh frame's header is not offered during the second core reset");
          core_rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      double_reset_check(release_time);
    end
    finish_run(3);
  endtask

  // what a test leaves behind, cleared before the next test of the same run
  task automatic clear_run();
    repeat (4) @(negedge cfg_clk);
    test_mode = 1'b0;
    run_start = cycle;
    last_progress = cycle;
    cycle_limit = cycle + 3_000_000;
    n_pix = 0; n_fetch = 0; n_mb = 0; n_cfg = 0; n_frames = 0; n_cases = 0;
    pix_gap_percent = 0; pix_gap_max = 1; fetch_gap_percent = 0; fetch_gap_max = 1;
    res_ready_percent = 100; coder_delay_min = 3; coder_delay_max = 6;
    pix_pause_at = -1; fetch_pause_at = -1; number_shift = 0;
    hold_beats.delete(); hold_lengths.delete();
    hold_done = 1'b0; hold_left = 0; coder_hold = 1'b0; coder_waits = 1'b0;
    pix_index = 0; pix_limit = 0; pix_gap = 0; pix_stale = 1'b0; pix_fire = 1'b0;
    fetch_index = 0; fetch_limit = 0; fetch_gap = 0; fetch_stale = 1'b0; fetch_fire = 1'b0;
    res_index = 0; res_pend = 1'b0;
    bits_index = 0; bits_end = 0; bits_stale = 1'b0; bits_fire = 1'b0; bits_old_end = -1; bits_resume = -1;
    res_alt_beats = 0; res_alt_choice = -1;
    for (int m = 0; m < MbMax; m++) begin
      mb_done[m] = 1'b0;
      mb_ready_at[m] = 0;
      mb_first_cycle[m] = 0;
    end
    static_first = MbMax;
    fill_watch = 1'b0;
    for (int a = 1; a <= 6; a++) shadow[a] = reg_default(a[7:0]);
    live_lost = 1'b0;
    count_base = 0;
    stats_exact = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "commit": test_commit();
      "status": test_status();
      "widths": test_widths();
      "refresh": test_plain("refresh", "light");
      "extremes": test_plain("extremes", "light");
      "rate": test_plain("rate", "heavy");
      "chain": test_chain();
      "restart": test_restart("all");
      "pixel_ahead", "fetch_ahead", "eight_apart", "count_restart", "refresh_restart", "stats_copy", "queue_fill":
        test_restart(name);
      "settings_race": test_settings_race();
      "coder_wait": test_coder_wait();
      "reset_storm": test_reset_storm();
      "double_reset": test_double_reset();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // main

  initial begin
    for (int m = 0; m < MbMax; m++) begin
      mb_done[m] = 1'b0;
      mb_ready_at[m] = 0;
      mb_first_cycle[m] = 0;
    end
    for (int a = 1; a <= 6; a++) shadow[a] = reg_default(a[7:0]);
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test_list, seed);

    // +test=A+B runs A, then B from a power-up
    test_start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == "+") begin
        test_name = test_list.substr(test_start, i - 1);
        if (test_start > 0) begin
          clear_run();
          $display("test %s", test_name);
        end
        run_test(test_name);
        test_start = i + 1;
      end
    $display("%0d MBs checked in %0d core cycles", mb_accepted, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
