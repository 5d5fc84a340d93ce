// Best candidate tracker. Registered stages ahead of the compare work out each
// candidate's vector, its bits against the predictor, the vector cost and the
// five costs (16x16 and four 8x8), and five compare loops keep the lowest of
// each, first for an MB's background search and then for its previous search.
// The bests are shown for one cycle when a search ends.
//
// A cost never reaches the 18-bit saturation value. The largest 16x16 SAD is
// 65,280 and the largest vector cost 2 x 127 x 15, so a 16x16 cost fits 17 bits
// and a partition cost 15 bits, and the loops compare at those widths.
module best_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // searches in issue order
  input  logic        search_start,
  input  logic        search_previous,
  input  logic [6:0]  search_lambda,
  input  logic [5:0]  search_pred_x,
  input  logic [4:0]  search_pred_y,
  // candidates
  input  logic        result_valid,
  input  logic [55:0] result_sad,
  // bests of a finished search
  output logic        done,
  output logic        done_previous,
  output logic [16:0] best_cost,
  output logic [10:0] best_vector,
  output logic [15:0] best_sad,
  output logic [59:0] part_cost,
  output logic [43:0] part_vector,
  output logic [15:0] zero_sad,
  output logic [15:0] skip_sad
);

  logic tracker_clk;
  logic t1_valid;
  logic t2_valid;
  logic t3_valid;
  logic t4_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (search_start || result_valid || t1_valid || t2_valid || t3_valid || t4_valid || done),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // searches waiting for their candidates
  logic       queue_previous [2];
  logic [6:0] queue_lambda   [2];
  logic [5:0] queue_pred_x   [2];
  logic [4:0] queue_pred_y   [2];
  logic       queue_write;
  logic       queue_read;
  logic       search_end;

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (search_start) begin
        queue_write <= !queue_write;
      end
      if (search_end) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (search_start) begin
      queue_previous[queue_write] <= search_previous;
      queue_lambda[queue_write]   <= search_lambda;
      queue_pred_x[queue_write]   <= search_pred_x;
      queue_pred_y[queue_write]   <= search_pred_y;
    end
  end

  // candidate order
  logic       previous;
  logic [3:0] column;
  logic [4:0] pass;
  logic [1:0] group;
  logic       first;

  assign previous   = queue_previous[queue_read];
  assign first      = pass == 5'd0 && group == 2'd0 && column == 4'd0;
  assign search_end = result_valid && column == 4'd15 &&
                      (previous ? (pass == 5'd31 && group == 2'd2) : pass == 5'd7);

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      column <= '0;
      pass   <= '0;
      group  <= '0;
    end else if (result_valid) begin
      column <= column + 4'd1;
      if (search_end) begin
        pass  <= '0;
        group <= '0;
      end else if (column == 4'd15) begin
        if (previous && group != 2'd2) begin
          group <= group + 2'd1;
        end else begin
          group <= '0;
          pass  <= pass + 5'd1;
        end
      end
    end
  end

  // candidate vector and its distance to the predictor
  logic [5:0] vector_x;
  logic [4:0] vector_y;
  logic [6:0] distance_x;
  logic [5:0] distance_y;

  assign vector_x   = previous ? 6'(column) + {group, 4'b0000} - 6'd24 : 6'(column) - 6'd8;
  assign vector_y   = previous ? pass - 5'd16 : pass - 5'd4;
  assign distance_x = {vector_x[5], vector_x} - {queue_pred_x[queue_read][5], queue_pred_x[queue_read]};
  assign distance_y = {vector_y[4], vector_y} - {queue_pred_y[queue_read][4], queue_pred_y[queue_read]};

  // stage 1
  logic        t1_first;
  logic        t1_last;
  logic        t1_previous;
  logic [6:0]  t1_lambda;
  logic [10:0] t1_vector;
  logic [6:0]  t1_distance_x;
  logic [5:0]  t1_distance_y;
  logic        t1_zero;
  logic [55:0] t1_sad;

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= result_valid;
    end
  end

  always_ff @(posedge tracker_clk) begin
    t1_first      <= first;
    t1_last       <= search_end;
    t1_previous   <= previous;
    t1_lambda     <= queue_lambda[queue_read];
    t1_vector     <= {vector_y, vector_x};
    t1_distance_x <= distance_x;
    t1_distance_y <= distance_y;
    t1_zero       <= vector_x == 6'd0 && vector_y == 5'd0;
    t1_sad        <= result_sad;
  end

  // bits of a vector difference: 2 x (length(|dx|) + length(|dy|) + 1),
  // where length is the bit length of the magnitude
  function automatic logic [2:0] bit_length(input logic [5:0] magnitude);
    logic [2:0] length;
    length = 3'd0;
    for (int b = 0; b < 6; b++) begin
      if (magnitude[b]) begin
        length = 3'(b + 1);
      end
    end
    return length;
  endfunction

  logic [5:0] magnitude_x;
  logic [4:0] magnitude_y;
  logic [15:0] t1_sad16;

  assign magnitude_x = t1_distance_x[6] ? 6'(-t1_distance_x) : t1_distance_x[5:0];
  assign magnitude_y = t1_distance_y[5] ? 5'(-t1_distance_y) : t1_distance_y[4:0];
  assign t1_sad16    = 16'(t1_sad[13:0]) + 16'(t1_sad[27:14]) + 16'(t1_sad[41:28]) + 16'(t1_sad[55:42]);

  // stage 2
  logic        t2_first;
  logic        t2_last;
  logic        t2_previous;
  logic [6:0]  t2_lambda;
  logic [10:0] t2_vector;
  logic [3:0]  t2_length;
  logic        t2_zero;
  logic        t2_predicted;
  logic [55:0] t2_sad;
  logic [15:0] t2_sad16;

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge tracker_clk) begin
    t2_first     <= t1_first;
    t2_last      <= t1_last;
    t2_previous  <= t1_previous;
    t2_lambda    <= t1_lambda;
    t2_vector    <= t1_vector;
    t2_length    <= 4'(bit_length(magnitude_x)) + 4'(bit_length({1'b0, magnitude_y})) + 4'd1;
    t2_zero      <= t1_zero;
    t2_predicted <= t1_distance_x == 7'd0 && t1_distance_y == 6'd0;
    t2_sad       <= t1_sad;
    t2_sad16     <= t1_sad16;
  end

  // zero vector and skip SADs
  always_ff @(posedge tracker_clk) begin
    if (t2_valid && t2_zero) begin
      zero_sad <= t2_sad16;
    end
    if (t2_valid && t2_previous && t2_predicted) begin
      skip_sad <= t2_sad16;
    end
  end

  // stage 3
  logic        t3_first;
  logic        t3_last;
  logic        t3_previous;
  logic [10:0] t3_vector;
  logic [11:0] t3_vector_cost;
  logic [55:0] t3_sad;
  logic [15:0] t3_sad16;

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge tracker_clk) begin
    t3_first       <= t2_first;
    t3_last        <= t2_last;
    t3_previous    <= t2_previous;
    t3_vector      <= t2_vector;
    t3_vector_cost <= {11'(t2_lambda) * 11'(t2_length), 1'b0};
    t3_sad         <= t2_sad;
    t3_sad16       <= t2_sad16;
  end

  // stage 4
  logic        t4_first;
  logic        t4_last;
  logic        t4_previous;
  logic [10:0] t4_vector;
  logic [16:0] t4_cost;
  logic [15:0] t4_sad16;
  logic [14:0] t4_part_cost [4];

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge tracker_clk) begin
    t4_first    <= t3_first;
    t4_last     <= t3_last;
    t4_previous <= t3_previous;
    t4_vector   <= t3_vector;
    t4_cost     <= 17'(t3_sad16) + 17'(t3_vector_cost);
    t4_sad16    <= t3_sad16;
    for (int k = 0; k < 4; k++) begin
      t4_part_cost[k] <= 15'(t3_sad[14*k +: 14]) + 15'(t3_vector_cost);
    end
  end

  // compare loops
  // Nothing else may sit between the best registers and their update: the
  // compare is a subtraction whose borrow is strict less-than.
  logic [17:0] cost_difference;
  logic [15:0] part_difference [4];

  assign cost_difference = {1'b0, t4_cost} - {1'b0, best_cost};

  always_ff @(posedge tracker_clk) begin
    if (t4_valid && (t4_first || cost_difference[17])) begin
      best_cost   <= t4_cost;
      best_vector <= t4_vector;
      best_sad    <= t4_sad16;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_part
    assign part_difference[k] = {1'b0, t4_part_cost[k]} - {1'b0, part_cost[15*k +: 15]};

    always_ff @(posedge tracker_clk) begin
      if (t4_valid && (t4_first || part_difference[k][15])) begin
        part_cost[15*k +: 15]   <= t4_part_cost[k];
        part_vector[11*k +: 11] <= t4_vector;
      end
    end
  end

  // search end
  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= t4_valid && t4_last;
    end
  end

  always_ff @(posedge tracker_clk) begin
    done_previous <= t4_previous;
  end

endmodule
