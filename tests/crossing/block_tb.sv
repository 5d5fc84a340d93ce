`timescale 1ns/1ps
module block_tb;

  // run settings
  real cfg_period = 10.0;
  real core_period = 1.0;
  int reset_low = 1;

  // clocks, the register clock off the core grid
  logic core_clk = 0, cfg_clk = 0;

  initial begin
    void'($value$plusargs("cfg_period=%f", cfg_period));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("reset_low=%d", reset_low));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join
  end

  // device
  logic core_rst_n = 0, cfg_rst_n = 0;
  logic pix_valid = 0, pix_first = 0;
  logic [127:0] pix_data = 0;
  logic fetch_valid = 0, fetch_first = 0;
  logic [3:0] fetch_frame = 0;
  logic [127:0] fetch_data = 0;
  logic res_ready = 1;
  logic bits_valid = 0, bits_first = 1;
  logic [31:0] bits_count = 100;
  logic cfg_req = 0, cfg_write = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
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
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out);

  // pixel and fetch streams
  logic [128:0] pixel_beats[$];
  logic [132:0] fetch_beats[$];

  always @(posedge core_clk) begin
    if (pix_valid && pix_ready)
      void'(pixel_beats.pop_front());
    if (fetch_valid && fetch_ready)
      void'(fetch_beats.pop_front());
  end

  always @(negedge core_clk) begin
    pix_valid = pixel_beats.size() > 0;
    if (pix_valid)
      {pix_first, pix_data} = pixel_beats[0];
    fetch_valid = fetch_beats.size() > 0;
    if (fetch_valid)
      {fetch_first, fetch_frame, fetch_data} = fetch_beats[0];
  end

  // Frames are one MB. An ordinary frame needs its eight stripes.
  int frame_number = 0;

  task automatic send_frame(input bit refresh);
    frame_number = (frame_number + 1) % 16;
    pixel_beats.push_back({1'b1, 104'd0, 4'(frame_number), refresh, 1'b1, 18'd100});
    repeat (16)
      pixel_beats.push_back({1'b0, 128'd0});
    if (!refresh)
      for (int beat = 0; beat < 8 * 48; beat++)
        fetch_beats.push_back({beat == 0, 4'(frame_number), 128'd0});
  endtask

  // coder, one count for each result
  int counts_due = 0;

  always @(posedge core_clk) begin
    if (res_valid && res_ready && res_last)
      counts_due++;
    if (bits_valid && bits_ready)
      counts_due--;
  end

  always @(negedge core_clk)
    bits_valid = counts_due > 0;

  // register port
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge cfg_clk);
    cfg_req = 1; cfg_write = write; cfg_addr = address; cfg_wdata = data;
    while (!cfg_ack)
      @(negedge cfg_clk);
    read_data = cfg_rdata;
    cfg_req = 0;
    while (cfg_ack)
      @(negedge cfg_clk);
  endtask

  // copies of the first frame after a reset, and the update's delay
  int first_frame_copies = 0;
  int since_release = -1;
  int update_delay = -1;
  int least_delay = 1 << 30;

  always @(posedge cfg_clk)
    if (!dut.u_cfg.cfg_rst && dut.u_cfg.stat_capture && dut.u_cfg.stat_hold_frame_count == 1)
      first_frame_copies++;

  always @(posedge core_clk) begin
    if (dut.u_cfg.core_rst) begin
      since_release = 0;
    end else if (since_release >= 0) begin
      if (dut.u_cfg.stat_update) begin
        update_delay = since_release;
        if (update_delay < least_delay)
          least_delay = update_delay;
        since_release = -1;
      end else begin
        since_release++;
      end
    end
  end

  task automatic wait_for_copy_request(input int frame_count);
    @(posedge core_clk iff (dut.u_cfg.stat_req && dut.u_cfg.stat_hold_frame_count == frame_count));
  endtask

  // One trial. Frames O (ordinary) and A (refresh) follow a clean core reset.
  // A commit is written while O's figures cross, so that its request is still
  // up when the core leaves the short reset, which lands reset_at cycles after
  // A's copy request. A refresh frame offered from inside that reset is then
  // the first frame after it, and must end in FRAME_COUNT, copied once.
  int trials = 0, failures = 0;
  string first_failure = "";

  task automatic trial(input int commit_at, input int reset_at);
    logic [31:0] frame_count;
    @(negedge core_clk) core_rst_n = 0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1;
    repeat (10) @(negedge cfg_clk);
    send_frame(0);
    send_frame(1);
    wait_for_copy_request(1);
    fork
      begin
        repeat (commit_at) @(negedge core_clk);
        access(1, 8'h08, 0, frame_count);
      end
      begin
        wait_for_copy_request(2);
        repeat (reset_at) @(negedge core_clk);
        core_rst_n = 0;
        repeat (reset_low) @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        wait_for_copy_request(2);
        repeat (reset_at) @(negedge core_clk);
        @(posedge dut.u_cfg.core_rst);
        @(posedge core_clk);
        send_frame(1);
        first_frame_copies = 0;
      end
    join
    repeat (60) @(negedge cfg_clk);
    access(0, 8'h0A, 0, frame_count);
    trials++;
    if (frame_count != 1 || first_frame_copies != 1) begin
      if (failures == 0)
        first_failure = $sformatf("reset %0d core cycles after the copy request, commit %0d cycles: FRAME_COUNT %0d, first frame after the reset copied %0d times, its update %0d cycles after the release",
                                  reset_at, commit_at, frame_count, first_frame_copies, update_delay);
      failures++;
    end
    pixel_beats.delete();
    fetch_beats.delete();
  endtask

  initial begin
    logic [31:0] unused;
    string cycles, what;
    int commit_step = 12;
    void'($value$plusargs("commit_step=%d", commit_step));
    repeat (20) @(negedge core_clk);
    cfg_rst_n = 1;
    core_rst_n = 1;
    repeat (10) @(negedge cfg_clk);
    access(1, 8'h01, 32'h0000, unused);
    access(1, 8'h08, 0, unused);

    for (int commit_at = 6; commit_at <= 30; commit_at += commit_step)
      for (int reset_at = 0; reset_at <= 16; reset_at++)
        trial(commit_at, reset_at);

    cycles = reset_low == 1 ? "core cycle" : "core cycles";
    what = $sformatf("block, core_rst_n low for %0d %s, %0.2f ns against %0.2f ns", reset_low, cycles,
                     cfg_period, core_period);
    if (failures == 0) begin
      $display("ok   %s: %0d trials, first update %0d core cycles after a release at the earliest",
               what, trials, least_delay);
      $display("block: PASS");
    end else begin
      $display("FAIL %s: %0d of %0d trials, first with the %s, first update %0d core cycles after a release at the earliest",
               what, failures, trials, first_failure, least_delay);
      $display("block: FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL block: no result after 5 ms");
    $display("block: FAIL");
    $finish;
  end

endmodule
