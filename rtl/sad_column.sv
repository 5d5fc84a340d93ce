// One SAD column. Each cycle it takes the current row and 16 reference pixels,
// sums the absolute differences of each half of the row in an adder tree and
// adds the sums into the 8x8 partition accumulators. At the end of a pass the
// four sums move into the hold register, which then shifts towards column 0,
// one column a cycle.
module sad_column (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] ref_row,
  input  logic [127:0] cur_row,
  input  logic         acc_upper,
  input  logic         acc_lower,
  input  logic         acc_first,
  input  logic         hold_load,
  input  logic         hold_shift,
  input  logic [55:0]  hold_in,
  output logic [55:0]  hold_out
);

  logic column_clk;
  logic upper_clk;
  logic lower_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (acc_upper),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (acc_lower),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  // column inputs
  logic [127:0] ref_q;
  logic [127:0] cur_q;

  always_ff @(posedge column_clk) begin
    ref_q <= ref_row;
    cur_q <= cur_row;
  end

  // absolute differences
  // With s = cur + ~ref and c its carry, |cur - ref| is s + 1 when c is set
  // and ~s otherwise. The stage keeps s XOR ~c and c, and the +1 enters the
  // adder tree as the carry bits, which saves an incrementer a pixel.
  logic [8:0]  sum [16];
  logic [7:0]  diff_q [16];
  logic [15:0] carry_q;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      sum[x] = {1'b0, cur_q[8*x +: 8]} + {1'b0, ~ref_q[8*x +: 8]};
    end
  end

  always_ff @(posedge column_clk) begin
    for (int x = 0; x < 16; x++) begin
      diff_q[x]  <= sum[x][7:0] ^ {8{~sum[x][8]}};
      carry_q[x] <= sum[x][8];
    end
  end

  // tree stage 1, four pixels a sum
  logic [9:0] quad_q [4];

  always_ff @(posedge column_clk) begin
    for (int k = 0; k < 4; k++) begin
      quad_q[k] <= 10'(diff_q[4*k]) + 10'(diff_q[4*k+1]) + 10'(diff_q[4*k+2]) + 10'(diff_q[4*k+3]) +
                   10'(carry_q[4*k]) + 10'(carry_q[4*k+1]) + 10'(carry_q[4*k+2]) + 10'(carry_q[4*k+3]);
    end
  end

  // tree stage 2, left and right half
  logic [10:0] half_q [2];

  always_ff @(posedge column_clk) begin
    half_q[0] <= 11'(quad_q[0]) + 11'(quad_q[1]);
    half_q[1] <= 11'(quad_q[2]) + 11'(quad_q[3]);
  end

  // partition accumulators, clocked only on the rows of their half
  logic [13:0] upper_q [2];
  logic [13:0] lower_q [2];

  always_ff @(posedge upper_clk) begin
    for (int side = 0; side < 2; side++) begin
      upper_q[side] <= (upper_q[side] & {14{!acc_first}}) + 14'(half_q[side]);
    end
  end

  always_ff @(posedge lower_clk) begin
    for (int side = 0; side < 2; side++) begin
      lower_q[side] <= (lower_q[side] & {14{!acc_first}}) + 14'(half_q[side]);
    end
  end

  // hold and shift
  // Load and shift come as two selects, so that each bit is one AND-OR.
  always_ff @(posedge column_clk) begin
    hold_out <= ({lower_q[1], lower_q[0], upper_q[1], upper_q[0]} & {56{hold_load}}) |
                (hold_in & {56{hold_shift}});
  end

endmodule
