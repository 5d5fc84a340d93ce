// Rate controller. Each waiting MB gets its QP and lambda from the deviation
// S - E of its frame, where S sums the frame's used bit counts from the one
// marked bits_first and E grows by the per-MB target T at each admission past
// the lag. T comes from a serial multiplier and divider started at the
// frame's first admission. Counts are taken into a queue as they arrive and
// leave it no faster than the lag rule allows. The QP arithmetic is a
// free-running pipeline whose result is marked valid once its inputs have
// held still for the pipeline's depth.
module rate_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic        bits_first,
  input  logic [31:0] bits_count,

  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        res_last,

  input  logic [7:0]  set_width_m1,
  input  logic [7:0]  set_height_m1,
  input  logic [5:0]  set_qp_base,
  input  logic [5:0]  set_qp_min,
  input  logic [5:0]  set_qp_max,
  input  logic [4:0]  set_rc_shift,
  input  logic [3:0]  set_rc_lag,
  input  logic [31:0] set_budget_p,
  input  logic [31:0] set_budget_bg,

  input  logic        mb_request,
  input  logic        mb_frame_start,
  input  logic        mb_refresh,
  output logic        qp_valid,
  output logic [5:0]  qp,
  output logic [6:0]  lambda,
  input  logic        mb_admit
);

  localparam logic [23:0] COUNT_MAX = 24'hFF_FFFF;

  // cycles from a change of the inputs to a settled QP
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  // lambda = max(1, floor(sqrt(0.85 * 2^((QP - 12) / 3)) + 0.5)), 7 bits for
  // each QP from 51 down to 0
  localparam logic [52 * 7 - 1:0] LAMBDA_TABLE = {
    7'd83, 7'd74, 7'd66, 7'd59,  // 51 to 48
    7'd53, 7'd47, 7'd42, 7'd37, 7'd33, 7'd30, 7'd26, 7'd23,  // 47 to 40
    7'd21, 7'd19, 7'd17, 7'd15, 7'd13, 7'd12, 7'd10, 7'd9,  // 39 to 32
    7'd8, 7'd7, 7'd7, 7'd6, 7'd5, 7'd5, 7'd4, 7'd4,  // 31 to 24
    7'd3, 7'd3, 7'd3, 7'd2, 7'd2, 7'd2, 7'd2, 7'd1,  // 23 to 16
    7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1,  // 15 to 8
    7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1, 7'd1   // 7 to 0
  };

  // bit-count pin registers
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_count;
  logic        in_taken;

  always_ff @(posedge clk) begin
    in_valid <= bits_valid;
    in_first <= bits_first;
    in_count <= bits_count;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_taken <= 1'b0;
    else
      in_taken <= bits_ready;
  end

  // first result after a core reset
  // The coder sends a count only after the MB's result, so every count taken
  // up to the cycle in which the first result's last beat leaves is dropped.
  // res_ready gets its own pin register and res_valid and res_last are
  // delayed to match.
  logic result_end;
  logic result_taken;
  logic result_left;
  logic result_pending;

  always_ff @(posedge clk) begin
    result_end <= res_valid & res_last;
    result_taken <= res_ready;
  end

  assign result_left = result_end & result_taken;

  always_ff @(posedge clk) begin
    if (rst)
      result_pending <= 1'b1;
    else if (result_left)
      result_pending <= 1'b0;
  end

  // count queue
  // A count is taken whenever there is room and is marked late if it was
  // taken after the first result since the reset had left. Rate control
  // needs at most L counts ahead of the waiting MB, so 16 entries let every
  // count that a coder sends after its MB's result in.
  localparam int QUEUE_DEPTH = 16;

  logic        queue_write;
  logic        queue_take;
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [4:0]  queue_used;
  logic        queue_room;
  logic        queue_valid;
  logic [25:0] queue_entry [QUEUE_DEPTH];
  logic [25:0] head_entry;
  logic        head_first;
  logic        head_late;

  assign queue_write = in_valid & in_taken;
  assign queue_used = queue_tail - queue_head;
  assign queue_room = !queue_used[4];
  assign queue_valid = queue_used != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
    end else begin
      if (queue_write)
        queue_tail <= queue_tail + 5'd1;
      if (queue_take)
        queue_head <= queue_head + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write)
      queue_entry[queue_tail[3:0]] <= {in_first, !result_pending,
                                       (|in_count[31:24]) ? COUNT_MAX : in_count[23:0]};
  end

  assign head_entry = queue_entry[queue_head[3:0]];
  assign head_first = head_entry[25];
  assign head_late = head_entry[24];

  // count in use
  logic        count_valid;
  logic        count_first;
  logic        count_late;
  logic [23:0] count_clamped;

  always_ff @(posedge clk) begin
    if (rst)
      count_valid <= 1'b0;
    else
      count_valid <= queue_take;
  end

  always_ff @(posedge clk) begin
    count_first <= head_first;
    count_late <= head_late;
    count_clamped <= head_entry[23:0];
  end

  // count bookkeeping
  logic        drop_mode;
  logic        count_accept;
  logic        count_start;
  logic [7:0]  frames_ahead;
  logic        ahead_zero;
  logic        ahead_one;
  logic        ahead_many;
  logic        count_of_frame;
  logic        admit_first;
  logic        admit_next;

  // After a core reset the counts are dropped until the first one marked
  // bits_first that was taken after the first result had left.
  assign count_accept = count_valid & (!drop_mode | (count_first & count_late));
  assign count_start = count_accept & count_first;
  assign admit_first = mb_admit & mb_frame_start;
  assign admit_next = mb_admit & !mb_frame_start;

  // frames_ahead counts the admission frames started minus the feedback frames
  // started, so the feedback is in the admission frame at 0 and in an older
  // frame above 0. Only frames shorter than the lag let admission run ahead,
  // and 8 bits allow a coder 255 such frames behind.
  assign ahead_zero = frames_ahead == 8'd0;
  assign ahead_one = frames_ahead == 8'd1;
  assign ahead_many = |frames_ahead[7:1];
  assign count_of_frame = count_accept & (count_first ? ahead_one : ahead_zero);

  always_ff @(posedge clk) begin
    if (rst)
      drop_mode <= 1'b1;
    else if (count_start)
      drop_mode <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      frames_ahead <= 8'd0;
    else if (admit_first && !count_start)
      frames_ahead <= frames_ahead + 8'd1;
    else if (count_start && !admit_first)
      frames_ahead <= frames_ahead - 8'd1;
  end

  // admission position
  logic [16:0] admitted;
  logic [16:0] lead;

  always_ff @(posedge clk) begin
    if (rst)
      admitted <= 17'd0;
    else if (admit_first)
      admitted <= 17'd1;
    else if (admit_next)
      admitted <= admitted + 17'd1;
  end

  // lead = MBs admitted minus counts accepted, both of the admission frame. An
  // MB past the lag waits for its own count, so no admission meets such a count.
  always_ff @(posedge clk) begin
    if (rst)
      lead <= 17'd0;
    else if (admit_first)
      lead <= 17'd1;
    else if (admit_next)
      lead <= lead + 17'd1;
    else if (count_of_frame)
      lead <= lead - 17'd1;
  end

  // frame settings
  logic [3:0] frame_lag;
  logic [5:0] frame_qp_base;
  logic [5:0] frame_qp_min;
  logic [5:0] frame_qp_max;
  logic [4:0] frame_rc_shift;
  logic       frame_clk;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (admit_first),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_lag <= (set_rc_lag < 4'd2) ? 4'd2 : set_rc_lag;
    frame_qp_base <= set_qp_base;
    frame_qp_min <= set_qp_min;
    frame_qp_max <= set_qp_max;
    frame_rc_shift <= set_rc_shift;
  end

  // target sequencer: W x H by shift and add in 9 steps, then budget / (W x H)
  // in 32 restoring steps
  logic        multiplying;
  logic        dividing;
  logic [5:0]  step;
  logic        total_known;
  logic        target_known;
  logic        division_step;
  logic        target_load;

  assign division_step = dividing & !step[5];
  assign target_load = dividing & step[5] & !admit_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplying <= 1'b0;
      dividing <= 1'b0;
      step <= 6'd0;
      total_known <= 1'b0;
      target_known <= 1'b0;
    end else if (admit_first) begin
      multiplying <= 1'b1;
      dividing <= 1'b0;
      step <= 6'd0;
      total_known <= 1'b0;
      target_known <= 1'b0;
    end else if (multiplying) begin
      if (step == 6'd8) begin
        multiplying <= 1'b0;
        dividing <= 1'b1;
        step <= 6'd0;
        total_known <= 1'b1;
      end else begin
        step <= step + 6'd1;
      end
    end else if (division_step) begin
      step <= step + 6'd1;
    end else if (target_load) begin
      dividing <= 1'b0;
      target_known <= 1'b1;
    end
  end

  // multiplier and divider datapath
  logic [16:0] multiplicand;
  logic [8:0]  multiplier;
  logic [16:0] mb_total;
  logic [16:0] remainder;
  logic [31:0] quotient;
  logic [17:0] remainder_shifted;
  logic [18:0] remainder_trial;
  logic        divider_clk;

  assign remainder_shifted = {remainder, quotient[31]};
  assign remainder_trial = {1'b0, remainder_shifted} - {2'b00, mb_total};

  clock_gate u_gate_divider (
    .clk         (clk),
    .enable      (admit_first | multiplying | division_step),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (admit_first) begin
      multiplicand <= {8'd0, set_width_m1} + 17'd1;
      multiplier <= {1'b0, set_height_m1} + 9'd1;
      mb_total <= 17'd0;
      remainder <= 17'd0;
      quotient <= mb_refresh ? set_budget_bg : set_budget_p;
    end else if (multiplying) begin
      multiplicand <= {multiplicand[15:0], 1'b0};
      multiplier <= {1'b0, multiplier[8:1]};
      if (multiplier[0])
        mb_total <= mb_total + multiplicand;
    end else if (remainder_trial[18]) begin
      remainder <= remainder_shifted[16:0];
      quotient <= {quotient[30:0], 1'b0};
    end else begin
      remainder <= remainder_trial[16:0];
      quotient <= {quotient[30:0], 1'b1};
    end
  end

  // T, clamped to 24 bits
  logic [23:0] target_next;
  logic [23:0] target;

  assign target_next = (|quotient[31:24]) ? COUNT_MAX : quotient[23:0];

  always_ff @(posedge clk) begin
    if (target_load)
      target <= target_next;
  end

  // S: sum of the feedback frame's accepted counts
  logic [39:0] sum;
  logic        sum_clk;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (count_accept),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst)
      sum <= 40'd0;
    else if (count_first)
      sum <= {16'd0, count_clamped};
    else
      sum <= sum + {16'd0, count_clamped};
  end

  // E: the target of the counts that the waiting MB sees. It starts at T for
  // MB L, which cannot be admitted before T is known.
  logic        below_lag;
  logic        expected_step;
  logic [39:0] expected;
  logic        expected_clk;

  assign below_lag = (admitted[16:4] == 13'd0) & (admitted[3:0] < frame_lag);
  assign expected_step = admit_next & !below_lag;

  clock_gate u_gate_expected (
    .clk         (clk),
    .enable      (target_load | expected_step),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    if (rst)
      expected <= 40'd0;
    else if (target_load)
      expected <= {16'd0, target_next};
    else
      expected <= expected + {16'd0, target};
  end

  // count use
  // A count leaves the queue only once the lag rule lets it in, and the next
  // one waits until its update of the state has landed.
  logic lead_reached;
  logic all_admitted;
  logic count_older;
  logic count_current;
  logic head_dropped;
  logic take_allowed;

  assign lead_reached = (lead[16:4] != 13'd0) | (lead[3:0] >= frame_lag);
  assign all_admitted = total_known & (admitted == mb_total);
  assign count_older = head_first ? ahead_many : !ahead_zero;
  assign count_current = head_first ? ahead_one : ahead_zero;
  assign head_dropped = drop_mode & !(head_first & head_late);

  assign take_allowed = head_dropped | count_older | (count_current & (lead_reached | all_admitted));
  assign queue_take = queue_valid & take_allowed & !count_valid;

  // ready only for a count already waiting in the pin register
  always_ff @(posedge clk) begin
    if (rst)
      bits_ready <= 1'b0;
    else
      bits_ready <= queue_room & in_valid & !in_taken & !bits_ready;
  end

  // QP pipeline inputs
  logic first;
  logic deviation_zero;
  logic counts_arrived;
  logic qp_allowed;

  assign first = mb_frame_start;
  assign deviation_zero = first | below_lag;
  assign counts_arrived = target_known & ahead_zero & !lead_reached;
  assign qp_allowed = mb_request & (deviation_zero | counts_arrived);

  // stage 0: deviation and operands
  logic signed [40:0] deviation;
  logic [4:0]         shift_amount;
  logic [5:0]         base;
  logic [5:0]         floor_qp;
  logic [5:0]         ceiling_qp;

  always_ff @(posedge clk) begin
    deviation <= deviation_zero ? 41'sd0 : $signed({1'b0, sum} - {1'b0, expected});
    shift_amount <= first ? set_rc_shift : frame_rc_shift;
    base <= first ? set_qp_base : frame_qp_base;
    floor_qp <= first ? set_qp_min : frame_qp_min;
    ceiling_qp <= first ? set_qp_max : frame_qp_max;
  end

  // stage 1: arithmetic shift
  logic signed [40:0] shifted;

  always_ff @(posedge clk) begin
    shifted <= deviation >>> shift_amount;
  end

  // stage 2: dq clamped to -63..63, QP ceiling capped at 51
  logic              too_high;
  logic              too_low;
  logic signed [6:0] dq;
  logic [5:0]        cap;

  assign too_high = !shifted[40] & (|shifted[39:6]);
  assign too_low = shifted[40] & (!(&shifted[39:6]) | (shifted[5:0] == 6'd0));

  always_ff @(posedge clk) begin
    if (too_high)
      dq <= 7'sd63;
    else if (too_low)
      dq <= -7'sd63;
    else
      dq <= shifted[6:0];
    cap <= (ceiling_qp > 6'd51) ? 6'd51 : ceiling_qp;
  end

  // stage 3: base + dq
  logic signed [7:0] qp_sum;

  always_ff @(posedge clk) begin
    qp_sum <= $signed({2'b00, base}) + 8'(dq);
  end

  // stage 4: lower bound
  logic [6:0] qp_floored;

  always_ff @(posedge clk) begin
    if (qp_sum[7] || qp_sum[6:0] < {1'b0, floor_qp})
      qp_floored <= {1'b0, floor_qp};
    else
      qp_floored <= qp_sum[6:0];
  end

  // stage 5: upper bound
  logic [5:0] qp_capped;

  always_ff @(posedge clk) begin
    if (qp_floored > {1'b0, cap})
      qp_capped <= cap;
    else
      qp_capped <= qp_floored[5:0];
  end

  // stage 6: outputs
  always_ff @(posedge clk) begin
    qp <= qp_capped;
    lambda <= LAMBDA_TABLE[qp_capped * 7 +: 7];
  end

  // settle tracking
  logic       first_seen;
  logic       settings_moved;
  logic       input_change;
  logic [2:0] settle;
  logic       qp_ready;

  // A snapshot can land while a first MB waits. The comparison stops its
  // admission in that very cycle, and the settle count then restarts.
  assign settings_moved = first & ({set_qp_base, set_qp_min, set_qp_max} != {base, floor_qp, ceiling_qp});
  assign input_change = mb_admit | count_valid | target_load | !mb_request | (first != first_seen) | settings_moved;

  always_ff @(posedge clk) begin
    first_seen <= first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 3'd0;
      qp_ready <= 1'b0;
    end else begin
      if (input_change)
        settle <= 3'd0;
      else if (settle != 3'd7)
        settle <= settle + 3'd1;
      qp_ready <= !input_change & (settle >= SETTLE_CYCLES) & qp_allowed;
    end
  end

  assign qp_valid = qp_ready & !settings_moved;

endmodule
