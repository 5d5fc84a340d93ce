// Mode decision and result stream. Each admitted MB holds one of two result
// entries until its last beat has left, so admission stops while both are
// taken and a decision never waits. When a search ends we copy its bests,
// form the 8x8 and reference costs in two steps, and after the previous
// search decide between skip, previous, background and intra.
//
// The 8x8 cost never saturates: four partition costs of at most 15 bits each
// sum to less than 2^17.
module mode_decision (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // admission
  output logic        result_room,
  input  logic        ctx_push,
  input  logic [5:0]  ctx_qp,
  input  logic [6:0]  ctx_lambda,
  input  logic [7:0]  ctx_mb_x,
  input  logic [7:0]  ctx_mb_y,
  input  logic        ctx_frame_start,
  input  logic        ctx_refresh,
  input  logic        ctx_frame_end,
  input  logic [17:0] ctx_intra_cost,
  input  logic [7:0]  ctx_skip_mult,
  input  logic        pred_valid,
  input  logic [5:0]  pred_x,
  input  logic [4:0]  pred_y,
  // bests of a finished search
  input  logic        search_done,
  input  logic        search_previous,
  input  logic [16:0] best_cost,
  input  logic [10:0] best_vector,
  input  logic [15:0] best_sad,
  input  logic [59:0] part_cost,
  input  logic [43:0] part_vector,
  input  logic [15:0] zero_sad,
  input  logic [15:0] skip_sad,
  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data,
  // neighbour blocks for the predictor
  output logic        mb_decided,
  output logic [7:0]  mv_mb_x,
  output logic [10:0] mv_vector,
  // scene statistics
  output logic        stat_update,
  output logic [15:0] stat_frame_count,
  output logic [31:0] stat_zsad_p,
  output logic [31:0] stat_zsad_b
);

  localparam logic [1:0] MODE_PREVIOUS   = 2'd0;
  localparam logic [1:0] MODE_BACKGROUND = 2'd1;
  localparam logic [1:0] MODE_SKIP       = 2'd2;
  localparam logic [1:0] MODE_INTRA      = 2'd3;

  typedef struct packed {
    logic [5:0]  qp;
    logic [6:0]  lambda;
    logic [7:0]  mb_x;
    logic [7:0]  mb_y;
    logic        frame_start;
    logic        refresh;
    logic        frame_end;
    logic [17:0] intra_cost;
    logic [7:0]  skip_mult;
  } context_t;

  typedef struct packed {
    logic [1:0]  mode;
    logic        part8x8;
    logic [10:0] vector;
    logic [15:0] sad;
    logic [43:0] parts;
    logic [16:0] cost_prev;
    logic [16:0] cost_bg;
  } decision_t;

  typedef struct packed {
    logic [15:0] pair;
    logic [10:0] vector;
    logic [15:0] sad;
    logic [43:0] parts;
    logic [15:0] zero;
  } bests_t;

  // result entries
  logic [1:0] entry_used;
  logic [1:0] entry_decided;
  logic       push_entry;
  logic       decide_entry;
  logic       send_entry;
  context_t   entry_context  [2];
  logic [10:0] entry_pred    [2];
  decision_t  entry_decision [2];
  context_t   context_in;
  decision_t  decision_in;
  logic       decide;

  assign result_room = !(entry_used[0] && entry_used[1]);

  assign context_in = '{
    qp:          ctx_qp,
    lambda:      ctx_lambda,
    mb_x:        ctx_mb_x,
    mb_y:        ctx_mb_y,
    frame_start: ctx_frame_start,
    refresh:     ctx_refresh,
    frame_end:   ctx_frame_end,
    intra_cost:  ctx_intra_cost,
    skip_mult:   ctx_skip_mult
  };

  // Each entry's context, predicted vector and decision are written as
  // groups behind their own clock gates.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        context_write;
    logic        pred_write;
    logic        decision_write;
    logic        context_clk;
    logic        pred_clk;
    logic        decision_clk;
    context_t    context_q;
    logic [10:0] pred_q;
    decision_t   decision_q;

    assign context_write  = ctx_push && push_entry == 1'(entry);
    assign pred_write     = context_write || (pred_valid && push_entry != 1'(entry));
    assign decision_write = decide && decide_entry == 1'(entry);

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_write),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    clock_gate u_pred_gate (
      .clk         (clk),
      .enable      (pred_write),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (pred_clk)
    );

    clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (decision_write),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (decision_clk)
    );

    always_ff @(posedge context_clk) begin
      context_q <= context_in;
    end

    // zero at admission, then the predicted vector once it is known
    always_ff @(posedge pred_clk) begin
      pred_q <= {pred_y, pred_x} & {11{!context_write}};
    end

    always_ff @(posedge decision_clk) begin
      decision_q <= decision_in;
    end

    assign entry_context[entry]  = context_q;
    assign entry_pred[entry]     = pred_q;
    assign entry_decision[entry] = decision_q;
  end

  // bests of each search, 0 background and 1 previous
  bests_t      bests [2];
  logic [15:0] skip_value;

  for (genvar search = 0; search < 2; search++) begin : g_search
    logic   capture_clk;
    bests_t bests_q;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (search_done && search_previous == 1'(search)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      bests_q.pair   <= 16'(part_cost[44:30]) + 16'(part_cost[59:45]);
      bests_q.vector <= best_vector;
      bests_q.sad    <= best_sad;
      bests_q.parts  <= part_vector;
      bests_q.zero   <= zero_sad;
    end

    assign bests[search] = bests_q;

    if (search == 1) begin : g_skip
      always_ff @(posedge capture_clk) begin
        skip_value <= skip_sad;
      end
    end
  end

  // 8x8 cost and reference cost, in two steps after the capture
  logic [16:0] ref_cost    [2];
  logic [16:0] ref_sum     [2];
  logic        ref_part8x8 [2];
  logic        ref_which;
  logic [2:0]  ref_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_step <= '0;
    end else begin
      ref_step <= {ref_step[1:0], search_done};
    end
  end

  always_ff @(posedge clk) begin
    if (search_done) begin
      ref_which                 <= search_previous;
      ref_cost[search_previous] <= best_cost;
      ref_sum[search_previous]  <= 17'(part_cost[14:0]) + 17'(part_cost[29:15]);
    end
    if (ref_step[0]) begin
      ref_sum[ref_which] <= ref_sum[ref_which] + 17'(bests[ref_which].pair);
    end
    if (ref_step[1]) begin
      ref_part8x8[ref_which] <= ref_sum[ref_which] < ref_cost[ref_which];
      if (ref_sum[ref_which] < ref_cost[ref_which]) begin
        ref_cost[ref_which] <= ref_sum[ref_which];
      end
    end
  end

  // skip threshold of the MB being decided
  context_t    decide_context;
  logic [10:0] pred;
  logic [14:0] skip_threshold;

  assign decide_context = entry_context[decide_entry];
  assign pred           = entry_pred[decide_entry];

  always_ff @(posedge clk) begin
    skip_threshold <= 15'(decide_context.skip_mult) * 15'(decide_context.lambda);
  end

  // decision
  logic       skip;
  logic       previous_wins;
  logic       background_wins;
  logic [1:0] mode;

  assign decide = entry_used[decide_entry] && !entry_decided[decide_entry] &&
                  (decide_context.refresh || (ref_step[2] && ref_which));

  assign skip            = skip_value < 16'(skip_threshold);
  assign previous_wins   = ref_cost[1] <= ref_cost[0] && 18'(ref_cost[1]) <= decide_context.intra_cost;
  assign background_wins = 18'(ref_cost[0]) <= decide_context.intra_cost;

  always_comb begin
    if (decide_context.refresh) begin
      mode = MODE_INTRA;
    end else if (skip) begin
      mode = MODE_SKIP;
    end else if (previous_wins) begin
      mode = MODE_PREVIOUS;
    end else if (background_wins) begin
      mode = MODE_BACKGROUND;
    end else begin
      mode = MODE_INTRA;
    end
  end

  always_comb begin
    decision_in.mode      = mode;
    decision_in.cost_prev = ref_cost[1];
    decision_in.cost_bg   = ref_cost[0];
    case (mode)
      MODE_PREVIOUS: begin
        decision_in.part8x8 = ref_part8x8[1];
        decision_in.vector  = bests[1].vector;
        decision_in.sad     = bests[1].sad;
        decision_in.parts   = bests[1].parts;
      end
      MODE_BACKGROUND: begin
        decision_in.part8x8 = ref_part8x8[0];
        decision_in.vector  = bests[0].vector;
        decision_in.sad     = bests[0].sad;
        decision_in.parts   = bests[0].parts;
      end
      MODE_SKIP: begin
        decision_in.part8x8 = 1'b0;
        decision_in.vector  = pred;
        decision_in.sad     = skip_value;
        decision_in.parts   = {4{pred}};
      end
      default: begin
        decision_in.part8x8 = 1'b0;
        decision_in.vector  = '0;
        decision_in.sad     = '0;
        decision_in.parts   = '0;
      end
    endcase
  end

  // blocks left for the neighbours
  logic [10:0] left_block;
  logic [10:0] row_block;
  logic [10:0] left_block_q;

  always_comb begin
    case (mode)
      MODE_PREVIOUS: begin
        left_block = ref_part8x8[1] ? bests[1].parts[21:11] : bests[1].vector;
        row_block  = ref_part8x8[1] ? bests[1].parts[32:22] : bests[1].vector;
      end
      MODE_SKIP: begin
        left_block = pred;
        row_block  = pred;
      end
      default: begin
        left_block = '0;
        row_block  = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_decided <= 1'b0;
    end else begin
      mb_decided <= decide;
    end
  end

  // mv_vector carries the row block (partition 2) with mb_decided and the
  // left block (partition 1) in the next cycle. Two decisions in a row only
  // happen when the second MB is of a background-refresh frame, which needs
  // no prediction, so losing the first MB's left block is harmless.
  always_ff @(posedge clk) begin
    mv_mb_x <= decide_context.mb_x;
    if (decide) begin
      mv_vector    <= row_block;
      left_block_q <= left_block;
    end else begin
      mv_vector <= left_block_q;
    end
  end

  // scene statistics
  logic        stat_add;
  logic        stat_first;
  logic        stat_last;
  logic [15:0] stat_sad_p;
  logic [15:0] stat_sad_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_add         <= 1'b0;
      stat_update      <= 1'b0;
      stat_frame_count <= '0;
    end else begin
      stat_add    <= decide;
      stat_update <= stat_add && stat_last;
      if (stat_add && stat_last) begin
        stat_frame_count <= stat_frame_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stat_first <= decide_context.frame_start;
    stat_last  <= decide_context.frame_end;
    stat_sad_p <= decide_context.refresh ? 16'd0 : bests[1].zero;
    stat_sad_b <= decide_context.refresh ? 16'd0 : bests[0].zero;
  end

  // A frame holds at most 65,536 MBs of at most 65,280 each, so the sums
  // can't reach the 32-bit saturation value.
  logic stat_clk;

  clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (stat_add),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_zsad_p <= (stat_zsad_p & {32{!stat_first}}) + 32'(stat_sad_p);
    stat_zsad_b <= (stat_zsad_b & {32{!stat_first}}) + 32'(stat_sad_b);
  end

  // result beats
  context_t    send_context;
  decision_t   send_decision;
  logic [1:0]  beat;
  logic        load;
  logic [63:0] beat_data;
  logic [17:0] chosen_cost;
  logic [17:0] cost_prev;
  logic [17:0] cost_bg;

  function automatic logic [15:0] vector_field(input logic [10:0] vector);
    return {{3{vector[10]}}, vector[10:6], {2{vector[5]}}, vector[5:0]};
  endfunction

  assign send_context  = entry_context[send_entry];
  assign send_decision = entry_decision[send_entry];
  assign cost_prev     = send_context.refresh ? 18'h3ffff : 18'(send_decision.cost_prev);
  assign cost_bg       = send_context.refresh ? 18'h3ffff : 18'(send_decision.cost_bg);

  always_comb begin
    case (send_decision.mode)
      MODE_PREVIOUS:   chosen_cost = cost_prev;
      MODE_BACKGROUND: chosen_cost = cost_bg;
      MODE_SKIP:       chosen_cost = 18'(send_decision.sad);
      default:         chosen_cost = send_context.intra_cost;
    endcase
  end

  always_comb begin
    case (beat)
      2'd0: beat_data = {12'd0, send_context.lambda, chosen_cost, send_context.refresh,
                         send_context.frame_start, send_context.mb_y, send_context.mb_x,
                         send_context.qp, send_decision.part8x8, send_decision.mode};
      2'd1: beat_data = {16'd0, send_decision.sad, vector_field(entry_pred[send_entry]),
                         vector_field(send_decision.vector)};
      2'd2: beat_data = {vector_field(send_decision.parts[43:33]), vector_field(send_decision.parts[32:22]),
                         vector_field(send_decision.parts[21:11]), vector_field(send_decision.parts[10:0])};
      default: beat_data = {10'd0, send_context.intra_cost, cost_bg, cost_prev};
    endcase
  end

  // The output register reloads in the cycle in which the sink takes its
  // beat, which needs res_ready before the register. A registered copy of
  // res_ready would arrive one beat too late to avoid a duplicate.
  assign load = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid     <= 1'b0;
      res_last      <= 1'b0;
      beat          <= '0;
      entry_used    <= '0;
      entry_decided <= '0;
      push_entry    <= 1'b0;
      decide_entry  <= 1'b0;
      send_entry    <= 1'b0;
    end else begin
      if (ctx_push) begin
        entry_used[push_entry] <= 1'b1;
        push_entry             <= !push_entry;
      end
      if (decide) begin
        entry_decided[decide_entry] <= 1'b1;
        decide_entry                <= !decide_entry;
      end
      if (load) begin
        res_valid <= entry_decided[send_entry];
        res_last  <= beat == 2'd3;
        if (entry_decided[send_entry]) begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            entry_used[send_entry]    <= 1'b0;
            entry_decided[send_entry] <= 1'b0;
            send_entry                <= !send_entry;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= beat_data;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(ref_step[2] && ref_which) || (entry_used[decide_entry] && !entry_decided[decide_entry] && !decide_context.refresh));

endmodule
