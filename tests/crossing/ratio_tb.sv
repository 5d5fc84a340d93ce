`timescale 1ns/1ps
module ratio_tb;

  // Run settings. The frame update after a core reset comes 14 core cycles
  // after the release, earlier than the block gives it after its fence
  // handshake (block_tb finds 16 at the earliest, with a 0.8 ns register
  // clock).
  real cfg_period = 10.0;
  real core_period = 1.0;
  int reset_cycles = 3;
  int update_delay = 14;
  int phases = 10;
  string cases = "register_commit,core_commit,register_statistics,core_statistics";

  // clocks
  real core_slip = 0.0;
  logic cfg_clk = 0, core_clk = 0, cfg_rst = 1, core_rst = 1;

  always begin
    #(cfg_period / 2.0) cfg_clk = 1;
    #(cfg_period / 2.0) cfg_clk = 0;
  end

  // A slip delays one rising edge, which sets the phase of the next trial.
  always begin
    #(core_period / 2.0 + core_slip) core_clk = 1;
    core_slip = 0.0;
    #(core_period / 2.0) core_clk = 0;
  end

  // device
  logic cfg_req = 0, cfg_write = 0, cfg_ack;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0, cfg_rdata;
  logic settings_valid;
  logic [7:0] width_m1, height_m1, skip_mult;
  logic [5:0] qp_base, qp_min, qp_max;
  logic [4:0] rc_shift;
  logic [3:0] rc_lag;
  logic [31:0] budget_p, budget_bg;
  logic stat_update = 0;
  logic [15:0] stat_frame_count = 0;
  logic [31:0] stat_zsad_p = 0, stat_zsad_b = 0;

  cfg_regs dut (
    .cfg_clk, .cfg_rst, .core_clk, .core_rst, .scan_en(1'b0),
    .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .settings_valid, .set_width_m1(width_m1), .set_height_m1(height_m1),
    .set_qp_base(qp_base), .set_qp_min(qp_min), .set_qp_max(qp_max),
    .set_rc_shift(rc_shift), .set_rc_lag(rc_lag), .set_budget_p(budget_p),
    .set_budget_bg(budget_bg), .set_skip_mult(skip_mult),
    .stat_update, .stat_frame_count, .stat_zsad_p, .stat_zsad_b);

  // statistics copies taken by the register side, by frame
  int copies[int];

  always @(posedge cfg_clk)
    if (!cfg_rst && dut.stat_capture)
      copies[int'(dut.stat_hold_frame_count)]++;

  function automatic int copies_of(input int frame);
    return copies.exists(frame) ? copies[frame] : 0;
  endfunction

  // results by case
  string order[$];
  int trials[string];
  int failures[string];
  string first_failure[string];
  string current;
  string where;
  bit trial_failed;
  real trial_start = 0.0;

  function automatic void begin_trial(input string name, input string domain, input int offset, input int phase);
    if (!trials.exists(name)) begin
      order.push_back(name);
      trials[name] = 0;
      failures[name] = 0;
    end
    trials[name]++;
    current = name;
    where = $sformatf("reset %0d %s cycles after the request, phase %0d/%0d", offset, domain, phase, phases);
    trial_failed = 0;
    trial_start = $realtime;
  endfunction

  // A trial that hangs ends the run as a failure.
  always @(posedge cfg_clk)
    if (trials.size() > 0 && $realtime - trial_start > 20.0 * settle_time()) begin
      $display("FAIL %s: hung with the %s", current, where);
      $display("ratio: FAIL, hung");
      $finish;
    end

  // only the first failure of a trial counts
  function automatic void fail(input string what);
    if (trial_failed)
      return;
    trial_failed = 1;
    if (failures[current] == 0)
      first_failure[current] = {where, ": ", what};
    failures[current]++;
  endfunction

  function automatic real settle_time();
    return 20.0 * cfg_period + 40.0 * core_period;
  endfunction

  task automatic wait_for(input string what, ref logic signal, input logic level);
    real start;
    start = $realtime;
    while (signal !== level) begin
      @(posedge cfg_clk);
      if ($realtime - start > settle_time()) begin
        fail(what);
        return;
      end
    end
  endtask

  // Moves the core clock so that its next rising edge follows a register
  // rising edge by the given fraction of a core period.
  task automatic set_phase(input int phase);
    real edge_time;
    @(posedge cfg_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    core_slip = real'(phase) / phases * core_period - ($realtime - edge_time);
    while (core_slip < 0.0)
      core_slip += core_period;
    @(posedge core_clk);
  endtask

  // port access
  task automatic write(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_req = 1; cfg_write = 1; cfg_addr = address; cfg_wdata = data;
    wait_for($sformatf("no acknowledge for the write to %h", address), cfg_ack, 1'b1);
    cfg_req = 0;
    wait_for("acknowledge stuck high", cfg_ack, 1'b0);
  endtask

  task automatic request_commit();
    @(negedge cfg_clk);
    cfg_req = 1; cfg_write = 1; cfg_addr = 8'h08; cfg_wdata = 0;
  endtask

  function automatic logic handshakes_idle();
    return !dut.settings_req && !dut.settings_release && !dut.settings_ack
        && !dut.stat_req && !dut.stat_ack && !dut.commit_wait;
  endfunction

  // Resets and the update change on the falling edge. A change on the rising
  // edge races the gated-clock registers in Verilator, which then miss it.
  task automatic power_up();
    cfg_req = 0;
    stat_update = 0;
    @(negedge cfg_clk) cfg_rst = 1;
    @(negedge core_clk) core_rst = 1;
    repeat (4) @(negedge cfg_clk);
    repeat (4) @(negedge core_clk);
    core_rst = 0;
    @(negedge cfg_clk) cfg_rst = 0;
    wait_for("no settings after power-up", settings_valid, 1'b1);
    #(settle_time());
    copies.delete();
  endtask

  task automatic register_reset();
    @(negedge cfg_clk) cfg_rst = 1;
    repeat (reset_cycles) @(negedge cfg_clk);
    cfg_rst = 0;
  endtask

  task automatic core_reset();
    @(negedge core_clk) core_rst = 1;
    repeat (reset_cycles) @(negedge core_clk);
    core_rst = 0;
  endtask

  // one frame's figures, sampled at the next core edge
  task automatic frame_done(input logic [15:0] frame);
    stat_update = 1;
    stat_frame_count = frame;
    stat_zsad_p = {16'h5a00, frame};
    stat_zsad_b = {16'hb000, frame};
    @(negedge core_clk) stat_update = 0;
  endtask

  task automatic check_idle();
    #(settle_time());
    if (!handshakes_idle())
      fail("handshake not idle");
  endtask

  // Register reset while a commit is in flight. A second commit is held on the
  // port through the reset and carries the defaults.
  task automatic register_reset_commit(input int offset, input int phase);
    begin_trial("register reset across a commit", "register", offset, phase);
    power_up();
    write(8'h01, 32'h0201);
    write(8'h08, 0);
    write(8'h01, 32'h0302);
    set_phase(phase);
    request_commit();
    @(posedge dut.settings_req);
    repeat (offset) @(posedge cfg_clk);
    register_reset();
    wait_for("commit never acknowledged", cfg_ack, 1'b1);
    if (cfg_ack === 1 && (settings_valid !== 1 || {height_m1, width_m1} !== 16'h5ea7))
      fail($sformatf("commit lost, the core holds %h at the acknowledge instead of the defaults 5ea7",
                     {height_m1, width_m1}));
    cfg_req = 0;
    check_idle();
    if ({height_m1, width_m1} !== 16'h5ea7)
      fail($sformatf("the core holds %h after the commit of the defaults", {height_m1, width_m1}));
  endtask

  // core reset while a commit is in flight
  task automatic core_reset_commit(input int offset, input int phase);
    begin_trial("core reset across a commit", "core", offset, phase);
    power_up();
    write(8'h01, 32'h0201);
    write(8'h08, 0);
    write(8'h01, 32'h0302);
    set_phase(phase);
    request_commit();
    @(posedge dut.settings_req);
    repeat (offset) @(posedge core_clk);
    core_reset();
    wait_for("commit never acknowledged", cfg_ack, 1'b1);
    if (cfg_ack === 1 && {height_m1, width_m1} !== 16'h0302)
      fail($sformatf("commit lost, the core holds %h at the acknowledge instead of 0302",
                     {height_m1, width_m1}));
    cfg_req = 0;
    check_idle();
    if (settings_valid !== 1 || {height_m1, width_m1} !== 16'h0302)
      fail($sformatf("the core holds %h (valid %b) after the commit of 0302", {height_m1, width_m1}, settings_valid));
  endtask

  // register reset while frame 1 is copied across, then frame 2
  task automatic register_reset_statistics(input int offset, input int phase);
    begin_trial("register reset across a statistics copy", "register", offset, phase);
    power_up();
    set_phase(phase);
    @(negedge core_clk);
    frame_done(1);
    @(posedge dut.stat_req);
    repeat (offset) @(posedge cfg_clk);
    register_reset();
    #(settle_time());
    if (copies_of(1) != 1)
      fail($sformatf("frame 1 copied %0d times", copies_of(1)));
    @(negedge core_clk);
    frame_done(2);
    check_idle();
    if (copies_of(2) != 1 || dut.frame_count !== 16'd2)
      fail($sformatf("frame 2 copied %0d times, FRAME_COUNT %0d", copies_of(2), dut.frame_count));
  endtask

  // Core reset while frame 1 is copied across. Frame 2 completes
  // update_delay cycles after the release, and frame 1 may be dropped.
  task automatic core_reset_statistics(input int offset, input int phase);
    begin_trial("core reset across a statistics copy", "core", offset, phase);
    power_up();
    set_phase(phase);
    @(negedge core_clk);
    frame_done(1);
    @(posedge dut.stat_req);
    repeat (offset) @(posedge core_clk);
    core_reset();
    repeat (update_delay) @(negedge core_clk);
    frame_done(2);
    check_idle();
    if (copies_of(1) > 1)
      fail($sformatf("frame 1 copied %0d times", copies_of(1)));
    if (copies_of(2) != 1 || dut.frame_count !== 16'd2)
      fail($sformatf("frame 2 copied %0d times, FRAME_COUNT %0d", copies_of(2), dut.frame_count));
  endtask

  function automatic bit selected(input string name);
    for (int start = 0; start + name.len() <= cases.len(); start++)
      if (cases.substr(start, start + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  // The reset start is swept over one whole handshake in the resetting
  // domain's cycles, at each phase between the clocks.
  initial begin
    int register_span, core_span, failed;
    string clocks;
    void'($value$plusargs("cfg_period=%f", cfg_period));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("update_delay=%d", update_delay));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("cases=%s", cases));
    register_span = 8 + int'($ceil(8.0 * core_period / cfg_period));
    core_span = 8 + int'($ceil(8.0 * cfg_period / core_period));

    for (int offset = 0; offset < register_span; offset++)
      for (int phase = 0; phase < phases; phase++) begin
        if (selected("register_commit"))
          register_reset_commit(offset, phase);
        if (selected("register_statistics"))
          register_reset_statistics(offset, phase);
      end
    for (int offset = 0; offset < core_span; offset++)
      for (int phase = 0; phase < phases; phase++) begin
        if (selected("core_commit"))
          core_reset_commit(offset, phase);
        if (selected("core_statistics"))
          core_reset_statistics(offset, phase);
      end

    clocks = $sformatf("%0.2f ns against %0.2f ns, %0d-cycle resets", cfg_period, core_period, reset_cycles);
    failed = 0;
    foreach (order[index]) begin
      string name, run;
      name = order[index];
      run = {name, ", ", clocks};
      if (name == "core reset across a statistics copy")
        run = $sformatf("%s, update %0d cycles after the release", run, update_delay);
      if (failures[name] == 0) begin
        $display("ok   %s: %0d trials", run, trials[name]);
      end else begin
        $display("FAIL %s: %0d of %0d trials, first with the %s", run, failures[name], trials[name],
                 first_failure[name]);
        failed++;
      end
    end
    if (order.size() == 0)
      $display("ratio: FAIL, no case selected from '%s'", cases);
    else if (failed == 0)
      $display("ratio: PASS, %s", clocks);
    else
      $display("ratio: FAIL, %s", clocks);
    $finish;
  end

endmodule
