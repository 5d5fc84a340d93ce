`timescale 1ns/1ps
module crossing_tb;
  logic cfg_clk = 0, core_clk = 0, cfg_rst = 1, core_rst = 1;
  real cfg_half = 5.0;
  always #(cfg_half) cfg_clk = !cfg_clk;
  always #0.5 core_clk = !core_clk;

  logic cfg_req = 0, cfg_write = 0, cfg_ack;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0, cfg_rdata;
  logic settings_valid;
  logic [7:0] w, h, sk; logic [5:0] qb, qn, qx; logic [4:0] rs; logic [3:0] rl; logic [31:0] bp, bb;
  int errors = 0;

  cfg_regs dut (.cfg_clk, .cfg_rst, .core_clk, .core_rst, .scan_en(1'b0),
    .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .settings_valid, .set_width_m1(w), .set_height_m1(h), .set_qp_base(qb), .set_qp_min(qn),
    .set_qp_max(qx), .set_rc_shift(rs), .set_rc_lag(rl), .set_budget_p(bp), .set_budget_bg(bb),
    .set_skip_mult(sk), .stat_update(1'b0), .stat_frame_count(16'd0), .stat_zsad_p(32'd0), .stat_zsad_b(32'd0));

  task automatic access(input logic wr, input logic [7:0] a, input logic [31:0] d);
    @(negedge cfg_clk); cfg_req = 1; cfg_write = wr; cfg_addr = a; cfg_wdata = d;
    while (!cfg_ack) @(negedge cfg_clk);
    cfg_req = 0;
    while (cfg_ack) @(negedge cfg_clk);
  endtask

  task automatic expect_staged(input logic [15:0] size, input logic [7:0] skip, input string what);
    if (settings_valid !== 1 || {h, w} !== size || sk !== skip) begin
      $display("FAIL %s: valid=%b size=%h skip=%h, expected size=%h skip=%h", what, settings_valid, {h, w}, sk, size, skip);
      errors++;
    end else $display("ok   %s", what);
  endtask

  initial begin
    // power-up, no commit
    repeat (3) @(posedge cfg_clk); cfg_rst <= 0;
    repeat (5) @(posedge core_clk); core_rst <= 0;
    repeat (10) @(posedge cfg_clk);
    expect_staged({8'd94, 8'd167}, 8'd16, "defaults after power-up");

    // commit, then register reset alone
    access(1, 8'h01, 32'h0203); access(1, 8'h06, 32'h33); access(1, 8'h08, 0);
    expect_staged(16'h0203, 8'h33, "commit");
    @(posedge cfg_clk); cfg_rst <= 1; repeat (4) @(posedge cfg_clk); cfg_rst <= 0;
    repeat (10) @(posedge cfg_clk);
    expect_staged(16'h0203, 8'h33, "register reset alone keeps the staged set");

    // core reset alone, no commit since the register reset
    @(posedge core_clk); core_rst <= 1; repeat (20) @(posedge core_clk); core_rst <= 0;
    repeat (10) @(posedge cfg_clk);
    expect_staged({8'd94, 8'd167}, 8'd16, "core reset after a register reset gets the defaults");

    // commit, then core reset alone
    access(1, 8'h01, 32'h0405); access(1, 8'h06, 32'h44); access(1, 8'h08, 0);
    @(posedge core_clk); core_rst <= 1; repeat (20) @(posedge core_clk); core_rst <= 0;
    repeat (10) @(posedge cfg_clk);
    expect_staged(16'h0405, 8'h44, "core reset after a commit gets the commit");

    // late copy
    // A register clock of 1.5 ns lets the register reset land after the request
    // has risen but before the core has copied the snapshot, which the 10 ns
    // clock of the design can't show in simulation.
    cfg_half = 0.75;
    repeat (4) @(posedge cfg_clk);
    access(1, 8'h01, 32'h0607); access(1, 8'h06, 32'h55);
    @(negedge cfg_clk); cfg_req = 1; cfg_write = 1; cfg_addr = 8'h08;
    @(posedge dut.settings_req);
    cfg_rst <= 1;
    cfg_req = 0;
    repeat (4) @(posedge cfg_clk); cfg_rst <= 0;
    repeat (20) @(posedge cfg_clk);
    expect_staged(16'h0607, 8'h55, "copy across a register reset takes the committed set");

    if (errors == 0) $display("crossing: PASS, settings handshake across each reset");
    else $display("crossing: FAIL, %0d of the settings checks", errors);
    $finish;
  end
endmodule
