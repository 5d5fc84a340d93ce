`timescale 1ns/1ps
// Four-state reset check: no control output of moonrise_me is unknown after a reset
module xcheck_tb;

  localparam real CfgPeriod = 10.0;
  localparam int ReleaseCycles = 4;
  localparam int IdleCycles = 400;
  localparam int AckLimit = 40;
  localparam int ReportLimit = 10;
  localparam logic [7:0] LastAddress = 8'h0C;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 core_clk = !core_clk;

  // the register clock starts off the core grid, as the two are asynchronous
  initial begin
    #0.37;
    forever #(CfgPeriod / 2.0) cfg_clk = !cfg_clk;
  end

  // design under test
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic pix_valid = 1'b0, pix_first = 1'b0;
  logic [127:0] pix_data = '0;
  logic fetch_valid = 1'b0, fetch_first = 1'b0;
  logic [127:0] fetch_data = '0;
  logic res_ready = 1'b1;
  logic bits_valid = 1'b0, bits_first = 1'b0;
  logic [31:0] bits_count = '0;
  logic cfg_req = 1'b0, cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  logic pix_ready, fetch_ready, bits_ready;
  logic res_valid, res_last;
  logic [63:0] res_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  moonrise_me dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_first   (pix_first),
    .pix_data    (pix_data),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_first (fetch_first),
    .fetch_frame (4'd0),
    .fetch_data  (fetch_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .bits_valid  (bits_valid),
    .bits_ready  (bits_ready),
    .bits_first  (bits_first),
    .bits_count  (bits_count),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // cycle counts and check windows
  int core_cycle = 0;
  int cfg_cycle = 0;
  int core_checked = 0;
  int cfg_checked = 0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  string phase = "power-up";

  always @(posedge core_clk) core_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // unknown reports
  int unknowns = 0;
  string first_unknown = "";

  task automatic report(input string name, input string domain, input int cycle);
    string line;
    line = $sformatf("%s unknown at %s cycle %0d (%s)", name, domain, cycle, phase);
    if (unknowns == 0)
      first_unknown = line;
    if (unknowns < ReportLimit)
      $display("xcheck: %s", line);
    unknowns++;
  endtask

  // samples on the falling edges
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(pix_ready))                report("pix_ready", "core", core_cycle);
      if ($isunknown(fetch_ready))              report("fetch_ready", "core", core_cycle);
      if ($isunknown(bits_ready))               report("bits_ready", "core", core_cycle);
      if ($isunknown(res_valid))                report("res_valid", "core", core_cycle);
      if ($isunknown(res_last))                 report("res_last", "core", core_cycle);
      if ($isunknown(scan_out))                 report("scan_out", "core", core_cycle);
      if (res_valid && $isunknown(res_data))    report("res_data", "core", core_cycle);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_checked++;
      if ($isunknown(cfg_ack))                  report("cfg_ack", "cfg", cfg_cycle);
      if (cfg_ack && $isunknown(cfg_rdata))
        report($sformatf("cfg_rdata of register %h", cfg_addr), "cfg", cfg_cycle);
    end
  end

  // stimulus tasks
  int acks_missed = 0;

  task automatic release_core;
    core_rst_n = 1'b1;
    repeat (ReleaseCycles) @(posedge core_clk);
    core_checking = 1'b1;
  endtask

  task automatic release_cfg;
    cfg_rst_n = 1'b1;
    repeat (ReleaseCycles) @(posedge cfg_clk);
    cfg_checking = 1'b1;
  endtask

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    while (cfg_ack !== level && waited < AckLimit) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== level)
      acks_missed++;
  endtask

  // A read of every register shows whether the live and statistics registers
  // behind their clock gates took the register reset.
  task automatic read_all;
    for (int address = 0; address <= LastAddress; address++) begin
      @(negedge cfg_clk);
      cfg_addr = 8'(address);
      cfg_write = 1'b0;
      cfg_req = 1'b1;
      wait_ack(1'b1);
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      wait_ack(1'b0);
    end
  endtask

  task automatic idle_and_read;
    fork
      repeat (IdleCycles) @(posedge core_clk);
      read_all();
    join
  endtask

  // sequence
  initial begin
    // power-up, both resets with both clocks running
    #(5 * CfgPeriod);
    fork
      release_core();
      release_cfg();
    join
    idle_and_read();

    // core reset alone
    phase = "after core reset";
    @(negedge core_clk);
    core_checking = 1'b0;
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    release_core();
    idle_and_read();

    // register reset alone
    phase = "after register reset";
    @(negedge cfg_clk);
    cfg_checking = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (5) @(negedge cfg_clk);
    release_cfg();
    idle_and_read();

    if (unknowns == 0 && acks_missed == 0)
      $display("xcheck: PASS, outputs known in %0d core and %0d cfg cycles after power-up, core reset and register reset",
               core_checked, cfg_checked);
    else if (unknowns == 0)
      $display("xcheck: FAIL, %0d register accesses without acknowledge", acks_missed);
    else
      $display("xcheck: FAIL, %0d unknown samples, first %s", unknowns, first_unknown);
    $finish;
  end

  initial begin
    #100us;
    $display("xcheck: FAIL, time-out in the bench");
    $finish;
  end

endmodule
