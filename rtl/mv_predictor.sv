// Predicted vector. Each decided MB leaves the vector of its bottom-left 8x8
// block in a 256-word memory at address mb_x and that of its top-right block
// in the left register, and the prediction is the component-wise median of
// left, upper and upper-right, with neighbours outside the frame as (0, 0).
// The reads wait until every older MB has written its blocks, so that in a
// frame one MB wide the MB below sees them.
module mv_predictor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic [7:0]  request_mb_x,
  input  logic        has_left,
  input  logic        has_up,
  input  logic        has_upright,
  input  logic        wait_older,
  input  logic        write,
  input  logic [7:0]  write_mb_x,
  input  logic [10:0] write_vector,
  output logic        pred_valid,
  output logic [5:0]  pred_x,
  output logic [4:0]  pred_y
);

  logic predictor_clk;
  logic pending;
  logic median_step;
  logic left_write;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (request || write || left_write || pending || median_step || pred_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (predictor_clk)
  );

  // request
  logic [7:0] mb_x;
  logic       use_left;
  logic       use_up;
  logic       use_upright;
  logic       read_up;
  logic       read_upright;

  assign read_up = pending && !read_upright && !wait_older && !write;

  always_ff @(posedge predictor_clk) begin
    if (rst) begin
      pending      <= 1'b0;
      read_upright <= 1'b0;
      median_step  <= 1'b0;
      pred_valid   <= 1'b0;
      left_write   <= 1'b0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end else if (read_upright) begin
        pending <= 1'b0;
      end
      read_upright <= read_up;
      median_step  <= read_upright;
      pred_valid   <= median_step;
      left_write   <= write;
    end
  end

  always_ff @(posedge predictor_clk) begin
    if (request) begin
      mb_x        <= request_mb_x;
      use_left    <= has_left;
      use_up      <= has_up;
      use_upright <= has_upright;
    end
  end

  // row memory
  logic [31:0] read_data;

  sram_1p_256x32 u_ram (
    .clk          (clk),
    .enable       (write || (read_up && use_up) || (read_upright && use_upright)),
    .write_enable (write),
    .address      (write ? write_mb_x : read_upright ? mb_x + 8'd1 : mb_x),
    .write_data   ({21'd0, write_vector}),
    .read_data    (read_data)
  );

  // left neighbour
  //
  // write_vector carries the left block one cycle after the row block. The
  // left register is read no earlier than two cycles after a write, because
  // read_up waits for the write to end, so the late load is never missed.
  logic [10:0] left_vector;

  always_ff @(posedge predictor_clk) begin
    if (left_write) begin
      left_vector <= write_vector;
    end
  end

  // median: max(min(a, b), min(max(a, b), c))
  logic [10:0] vector_a;
  logic [10:0] vector_b;
  logic [10:0] vector_c;
  logic [5:0]  low_x;
  logic [5:0]  high_x;
  logic [4:0]  low_y;
  logic [4:0]  high_y;
  logic [5:0]  clip_x;
  logic [4:0]  clip_y;

  assign vector_a = use_left ? left_vector : 11'd0;
  assign vector_b = use_up ? read_data[10:0] : 11'd0;
  assign vector_c = use_upright ? read_data[10:0] : 11'd0;

  always_ff @(posedge predictor_clk) begin
    if (read_upright) begin
      low_x  <= ($signed(vector_a[5:0]) < $signed(vector_b[5:0])) ? vector_a[5:0] : vector_b[5:0];
      high_x <= ($signed(vector_a[5:0]) < $signed(vector_b[5:0])) ? vector_b[5:0] : vector_a[5:0];
      low_y  <= ($signed(vector_a[10:6]) < $signed(vector_b[10:6])) ? vector_a[10:6] : vector_b[10:6];
      high_y <= ($signed(vector_a[10:6]) < $signed(vector_b[10:6])) ? vector_b[10:6] : vector_a[10:6];
    end
  end

  assign clip_x = ($signed(vector_c[5:0]) < $signed(high_x)) ? vector_c[5:0] : high_x;
  assign clip_y = ($signed(vector_c[10:6]) < $signed(high_y)) ? vector_c[10:6] : high_y;

  always_ff @(posedge predictor_clk) begin
    if (median_step) begin
      pred_x <= ($signed(clip_x) < $signed(low_x)) ? low_x : clip_x;
      pred_y <= ($signed(clip_y) < $signed(low_y)) ? low_y : clip_y;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(write && read_upright));
  assert property (@(posedge clk) disable iff (rst) !(left_write && read_upright));

endmodule
