`timescale 1ns/1ps
module skew_tb;

  // run settings
  real cfg_period = 10.0;
  real core_period = 1.0;
  int shortest_reset = 80;
  int longest_reset = 600;
  int reset_step = 37;

  // clocks, the register clock off the core grid
  logic cfg_clk = 0, core_clk = 0, cfg_rst = 1, core_rst = 1;

  initial begin
    void'($value$plusargs("cfg_period=%f", cfg_period));
    void'($value$plusargs("core_period=%f", core_period));
    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      begin
        #0.37;
        forever #(cfg_period / 2.0) cfg_clk = !cfg_clk;
      end
    join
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

  cfg_regs dut (
    .cfg_clk, .cfg_rst, .core_clk, .core_rst, .scan_en(1'b0),
    .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .settings_valid, .set_width_m1(width_m1), .set_height_m1(height_m1),
    .set_qp_base(qp_base), .set_qp_min(qp_min), .set_qp_max(qp_max),
    .set_rc_shift(rc_shift), .set_rc_lag(rc_lag), .set_budget_p(budget_p),
    .set_budget_bg(budget_bg), .set_skip_mult(skip_mult),
    .stat_update(1'b0), .stat_frame_count(16'd0), .stat_zsad_p(32'd0), .stat_zsad_b(32'd0));

  // settings as the registers hold them: FRAME_SIZE, QP_CTRL, RC_LAG,
  // BUDGET_P, BUDGET_BG and SKIP_MULT
  typedef logic [31:0] register_set[6];

  localparam logic [7:0] SET_ADDRESSES[6] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
  localparam register_set OLD_SET = '{32'h0000_0102, 32'h0c28_1417, 32'h0000_0002,
                                      32'h0001_2345, 32'h0005_4321, 32'h0000_0021};
  localparam register_set NEW_SET = '{32'h0000_0203, 32'h092d_2d2d, 32'h0000_0006,
                                      32'h0007_0000, 32'h0030_0000, 32'h0000_0030};

  function automatic register_set staged_set();
    return '{{16'd0, height_m1, width_m1},
             {3'd0, rc_shift, 2'd0, qp_max, 2'd0, qp_min, 2'd0, qp_base},
             {28'd0, rc_lag}, budget_p, budget_bg, {24'd0, skip_mult}};
  endfunction

  function automatic string show(input register_set values);
    return $sformatf("%h %h %h %h %h %h", values[0], values[1], values[2], values[3], values[4], values[5]);
  endfunction

  // first set that the core takes after the release
  bit watching = 0;
  bit taken = 0;
  register_set first_set;

  always @(negedge core_clk)
    if (watching && !taken && !core_rst && settings_valid === 1) begin
      first_set = staged_set();
      taken = 1;
    end

  // COMMIT acknowledge after the release
  real released_at;
  real acknowledged_at;

  always @(posedge cfg_ack)
    acknowledged_at = $realtime;

  // results by late synchronizers
  string order[$];
  int trials[string];
  int failures[string];
  real longest_wait[string];
  string first_failure[string];
  string current;
  string where;
  bit trial_failed;

  function automatic void begin_trial(input string name, input int reset_cycles, input int commit_at);
    if (!trials.exists(name)) begin
      order.push_back(name);
      trials[name] = 0;
      failures[name] = 0;
      longest_wait[name] = 0.0;
    end
    trials[name]++;
    current = name;
    where = $sformatf("core reset of %0d cycles, COMMIT requested %0d register cycles into it",
                      reset_cycles, commit_at);
    trial_failed = 0;
  endfunction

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

  // The core refuses the COMMIT until its fence handshake completes. With
  // u_sync_fence_ack late the resent COMMIT reaches the core ahead of the
  // fence acknowledge and is refused again, so three transfers of four
  // crossings run after the release. Each crossing takes at most three cycles
  // of its receiving clock, and u_sync_settings_refuse late adds one to each
  // of the four refusal crossings. With a register cycle to start each resend
  // that is 24 T_cfg + 18 T_core, and we allow two register cycles more. A
  // fourth transfer would add at least five.
  //
  // The fence first needs the acknowledge from before the reset to fall, and
  // u_sync_fence_ack keeps running through the reset. Every reset here
  // outlasts that fall (acknowledge_fall_time), so the core sees the
  // acknowledge low at the release and only its rise is counted above.
  function automatic real commit_time();
    return 26.0 * cfg_period + 18.0 * core_period;
  endfunction

  // The fence falls on the reset's first core edge and crosses in at most
  // 4 T_cfg, fence_ack falls a register cycle later and crosses back in at
  // most 4 T_core, each crossing with its synchronizer late.
  function automatic real acknowledge_fall_time();
    return 5.0 * cfg_period + 5.0 * core_period;
  endfunction

  task automatic wait_for(input string what, ref logic signal, input logic level, input real limit);
    real start;
    start = $realtime;
    while (signal !== level) begin
      @(posedge cfg_clk);
      if ($realtime - start > limit) begin
        fail(what);
        return;
      end
    end
  endtask

  // port access
  task automatic write(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_req = 1; cfg_write = 1; cfg_addr = address; cfg_wdata = data;
    wait_for($sformatf("no acknowledge for the write to %h", address), cfg_ack, 1'b1, settle_time());
    cfg_req = 0;
    wait_for("acknowledge stuck high", cfg_ack, 1'b0, settle_time());
  endtask

  task automatic write_set(input register_set values);
    foreach (values[index])
      write(SET_ADDRESSES[index], values[index]);
  endtask

  // The late synchronizers are chosen while both domains are in reset.
  task automatic power_up(input int first_late, input int second_late);
    cfg_req = 0;
    @(negedge cfg_clk) cfg_rst = 1;
    @(negedge core_clk) core_rst = 1;
    repeat (2) @(negedge cfg_clk);
    sync_skew::make_late(first_late, second_late);
    repeat (4) @(negedge cfg_clk);
    core_rst = 0;
    @(negedge cfg_clk) cfg_rst = 0;
    wait_for("no settings after power-up", settings_valid, 1'b1, settle_time());
  endtask

  // The old set is committed and the new one written but not committed. A
  // COMMIT is then requested commit_at register cycles into a core reset and
  // reaches the register side before the release.
  task automatic trial(input string name, input int first_late, input int second_late,
                       input int reset_cycles, input int commit_at);
    begin_trial(name, reset_cycles, commit_at);
    power_up(first_late, second_late);
    write_set(OLD_SET);
    write(8'h08, 0);
    write_set(NEW_SET);
    #(settle_time());

    watching = 0;
    taken = 0;
    @(negedge core_clk) core_rst = 1;
    fork
      begin
        repeat (reset_cycles) @(negedge core_clk);
        core_rst = 0;
        released_at = $realtime;
        watching = 1;
      end
      begin
        repeat (commit_at) @(negedge cfg_clk);
        cfg_req = 1; cfg_write = 1; cfg_addr = 8'h08; cfg_wdata = 0;
        repeat (2) @(negedge cfg_clk);
        if (core_rst !== 1)
          fail("the COMMIT reached the register side after the release");
      end
    join

    wait_for("COMMIT never acknowledged", cfg_ack, 1'b1, commit_time());
    if (cfg_ack === 1 && acknowledged_at - released_at > longest_wait[current])
      longest_wait[current] = acknowledged_at - released_at;
    cfg_req = 0;
    wait_for("acknowledge stuck high", cfg_ack, 1'b0, settle_time());
    #(settle_time());
    if (!taken)
      fail("no settings taken after the release");
    else if (first_set != NEW_SET)
      fail($sformatf("first set after the release %s, committed %s", show(first_set), show(NEW_SET)));
    else if (staged_set() != NEW_SET)
      fail($sformatf("the core holds %s after the commit of %s", show(staged_set()), show(NEW_SET)));
    watching = 0;
  endtask

  // instance path below the testbench
  function automatic string instance_name(input int index);
    string path;
    path = sync_skew::names[index];
    for (int start = 0; start < path.len(); start++)
      if (path[start] == ".")
        return path.substr(start + 1, path.len() - 1);
    return path;
  endfunction

  // Every reset length runs with no synchronizer late, with each one late
  // alone, and with each two late together, which gives every pair either
  // order of resolution and each three-input decision its odd one out.
  initial begin
    int count, failed;
    int lengths[$];
    int choices[$][2];
    void'($value$plusargs("shortest_reset=%d", shortest_reset));
    void'($value$plusargs("longest_reset=%d", longest_reset));
    void'($value$plusargs("reset_step=%d", reset_step));
    @(negedge cfg_clk);
    count = sync_skew::names.size();
    if (count == 0 || count > $size(sync_skew::late)) begin
      $display("skew: FAIL, %0d synchronizers in the register block, the model takes 1 to %0d", count,
               $size(sync_skew::late));
      $finish;
    end

    if (shortest_reset * core_period < acknowledge_fall_time()) begin
      $display("skew: FAIL, a core reset of %0d cycles can end before the fence acknowledge falls (%0.1f ns)",
               shortest_reset, acknowledge_fall_time());
      $finish;
    end

    for (int cycles = shortest_reset; cycles < longest_reset; cycles += reset_step)
      lengths.push_back(cycles);
    lengths.push_back(longest_reset);
    choices.push_back('{-1, -1});
    for (int first = 0; first < count; first++)
      for (int second = first; second < count; second++)
        choices.push_back('{first, second});

    foreach (choices[choice]) begin
      int first, second;
      string label;
      first = choices[choice][0];
      second = choices[choice][1];
      if (first < 0)
        label = "no synchronizer late";
      else if (second == first)
        label = {instance_name(first), " late"};
      else
        label = {instance_name(first), " and ", instance_name(second), " late"};
      foreach (lengths[length]) begin
        int cycles, last_commit;
        cycles = lengths[length];
        last_commit = int'($floor(cycles * core_period / cfg_period)) - 3;
        trial(label, first, second, cycles, 1);
        trial(label, first, second, cycles, (last_commit + 1) / 2);
        trial(label, first, second, cycles, last_commit);
      end
    end

    failed = 0;
    foreach (order[index]) begin
      string name;
      name = order[index];
      if (failures[name] == 0) begin
        $display("ok   first set after a core reset, %s: %0d trials, COMMIT acknowledged %0.1f ns after the release at the latest",
                 name, trials[name], longest_wait[name]);
      end else begin
        $display("FAIL first set after a core reset, %s: %0d of %0d trials, first with the %s", name,
                 failures[name], trials[name], first_failure[name]);
        failed++;
      end
    end
    if (failed == 0)
      $display("skew: PASS, %0d synchronizers, core resets of %0d to %0d cycles, COMMIT acknowledged within %0.1f ns of the release",
               count, shortest_reset, longest_reset, commit_time());
    else
      $display("skew: FAIL, %0d of %0d choices of late synchronizers", failed, order.size());
    $finish;
  end

endmodule
