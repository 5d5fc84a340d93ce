`timescale 1ns/1ps
// Scan shift through every chain of the stitched moonrise_me netlist
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Depth = 16384;
  localparam int MinOverlap = 64;
  localparam real Period = 10.0;

  // Each chain's length and inversion come from the netlist trace as plusargs
  // (+length0=403 +invert0=1 ...). A length of -1 marks a chain the trace
  // could not follow, which is then only searched for.
  int length [Chains];
  int invert [Chains];
  int cycles;

  initial begin
    cycles = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) length[k] = -1;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) invert[k] = 0;
      cycles = length[k] > cycles ? length[k] : cycles;
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2 * cycles + 256;
    if (cycles > Depth) begin
      $display("scan_shift: error %0d cycles exceed the bench's depth of %0d", cycles, Depth);
      $finish;
    end
  end

  // clocks
  // Both run at the shift rate. The register clock starts off the core's
  // edges, as the two are asynchronous.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(Period / 2.0) core_clk = !core_clk;

  initial begin
    #(Period / 4.0);
    forever #(Period / 2.0) cfg_clk = !cfg_clk;
  end

  // shift mode
  // The resets are released, as the shift mode leaves them free and the
  // scan path does not depend on them.
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  moonrise_me dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .pix_valid   (1'b0),
    .pix_ready   (),
    .pix_first   (1'b0),
    .pix_data    (128'd0),
    .fetch_valid (1'b0),
    .fetch_ready (),
    .fetch_first (1'b0),
    .fetch_frame (4'd0),
    .fetch_data  (128'd0),
    .res_valid   (),
    .res_ready   (1'b1),
    .res_last    (),
    .res_data    (),
    .bits_valid  (1'b0),
    .bits_ready  (),
    .bits_first  (1'b0),
    .bits_count  (32'd0),
    .cfg_req     (1'b0),
    .cfg_ack     (),
    .cfg_write   (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // one pseudo-random stream per chain
  // Inputs change and outputs are sampled on the falling edge, so scan_out at
  // cycle t + L must equal scan_in at cycle t, inverted if L plus the
  // inverters on the path is odd.
  bit in_bits [Chains][Depth];
  bit out_bits [Chains][Depth];
  int count [Chains];

  for (genvar k = 0; k < Chains; k++) begin : g_chain
    logic [31:0] lfsr = 32'h1234_5679 * (k + 1);
    logic scan_bit = 1'b0;
    wire clock = k == 0 ? cfg_clk : core_clk;

    assign scan_in[k] = scan_bit;

    initial count[k] = 0;

    always @(negedge clock) begin
      if (count[k] < cycles) begin
        out_bits[k][count[k]] = scan_out[k];
        in_bits[k][count[k]] = lfsr[0];
        scan_bit = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        count[k]++;
      end
    end
  end

  function automatic bit follows(int k, int lag, int inverted);
    for (int t = 0; t + lag < cycles; t++)
      if (out_bits[k][t + lag] != (in_bits[k][t] ^ inverted[0])) return 1'b0;
    return 1'b1;
  endfunction

  // results
  // A chain that fails is searched for the delay and inversion it does show,
  // with at least MinOverlap bits compared.
  initial begin
    #1;
    for (int k = 0; k < Chains; k++) wait (count[k] >= cycles);
    #(Period);
    $display("scan_shift: cycles %0d", cycles);
    for (int k = 0; k < Chains; k++) begin
      int found_lag;
      int found_invert;

      if (length[k] >= 0 && length[k] + MinOverlap <= cycles && follows(k, length[k], invert[k])) begin
        $display("scan_shift: chain %0d pass lag %0d invert %0d", k, length[k], invert[k]);
        continue;
      end

      found_lag = -1;
      found_invert = 0;
      for (int lag = 0; lag + MinOverlap <= cycles && found_lag < 0; lag++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (found_lag < 0 && follows(k, lag, inverted)) begin
            found_lag = lag;
            found_invert = inverted;
          end
      $display("scan_shift: chain %0d fail lag %0d invert %0d", k, found_lag, found_invert);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
