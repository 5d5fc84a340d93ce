// Search control. We admit the MB at the head of the queue when its rows, the
// settings, its QP and room for its result are there, and give it its position
// and first stripe. Then we issue the row reads of its background search (8
// passes) and previous search (96 passes), one row a cycle, each search
// waiting for its window's stripes and the previous one also for the
// predicted vector. An MB of a background-refresh frame goes straight to mode
// decision.
module search_ctrl (
  input  logic        clk,
  input  logic        rst,
  // staged settings
  input  logic        settings_valid,
  input  logic [7:0]  set_width_m1,
  input  logic [7:0]  set_height_m1,
  input  logic [7:0]  set_skip_mult,
  // queue head
  input  logic        head_valid,
  input  logic        head_complete,
  input  logic        head_frame_start,
  input  logic        head_refresh,
  input  logic [17:0] head_intra_cost,
  input  logic [1:0]  head_slot,
  output logic        queue_admit,
  output logic        queue_release,
  // rate control
  output logic        mb_request,
  output logic        mb_frame_start,
  output logic        mb_refresh,
  input  logic        qp_valid,
  input  logic [5:0]  qp,
  input  logic [6:0]  lambda,
  output logic        mb_admit,
  // windows
  input  logic [4:0]  stripes_b,
  input  logic [4:0]  stripes_p,
  output logic [4:0]  limit_b,
  output logic [4:0]  limit_p,
  output logic [7:0]  frame_width_m1,
  // row reads
  output logic        req_valid,
  output logic        req_background,
  output logic [5:0]  req_row,
  output logic [5:0]  req_word,
  output logic [3:0]  req_index,
  output logic [1:0]  req_slot,
  // searches for the best tracker
  output logic        search_start,
  output logic        search_previous,
  output logic [6:0]  search_lambda,
  output logic [5:0]  search_pred_x,
  output logic [4:0]  search_pred_y,
  // predictor
  output logic        pred_request,
  output logic [7:0]  pred_mb_x,
  output logic        pred_has_left,
  output logic        pred_has_up,
  output logic        pred_has_upright,
  output logic        pred_wait,
  input  logic        pred_valid,
  input  logic [5:0]  pred_x,
  input  logic [4:0]  pred_y,
  // mode decision
  input  logic        result_room,
  output logic        ctx_push,
  output logic [5:0]  ctx_qp,
  output logic [6:0]  ctx_lambda,
  output logic [7:0]  ctx_mb_x,
  output logic [7:0]  ctx_mb_y,
  output logic        ctx_frame_start,
  output logic        ctx_refresh,
  output logic        ctx_frame_end,
  output logic [17:0] ctx_intra_cost,
  output logic [7:0]  ctx_skip_mult,
  input  logic        mb_decided
);

  typedef enum logic [2:0] {
    IDLE,
    BG_WAIT,
    BG,
    PREV_WAIT,
    PREV
  } state_t;

  state_t state;

  // admission
  // Everything but the QP is registered first, which keeps the queue's slot
  // select out of the admission path. Both flags fall for a cycle after each
  // admission, so that they never stand for the MB that has just gone.
  logic admit;
  logic admit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_request  <= 1'b0;
      admit_ready <= 1'b0;
    end else begin
      mb_request  <= head_valid && settings_valid && !admit;
      admit_ready <= head_valid && head_complete && settings_valid && result_room && !admit;
    end
  end

  assign mb_frame_start = head_frame_start;
  assign mb_refresh     = head_refresh;
  assign admit          = state == IDLE && admit_ready && qp_valid;
  assign mb_admit       = admit;
  assign queue_admit    = admit;

  // frame settings and MB position
  logic [7:0] frame_height_m1;
  logic [7:0] frame_skip_mult;
  logic [7:0] mb_x;
  logic [7:0] mb_y;
  logic [7:0] width_m1;
  logic [7:0] height_m1;
  logic [7:0] new_x;
  logic [7:0] new_y;
  logic       row_last;

  assign width_m1  = head_frame_start ? set_width_m1 : frame_width_m1;
  assign height_m1 = head_frame_start ? set_height_m1 : frame_height_m1;
  assign new_x     = (head_frame_start || mb_x == frame_width_m1) ? 8'd0 : mb_x + 8'd1;
  assign new_y     = head_frame_start ? 8'd0 : (mb_x == frame_width_m1) ? mb_y + 8'd1 : mb_y;
  assign row_last  = new_x == width_m1;

  always_ff @(posedge clk) begin
    if (admit) begin
      mb_x <= new_x;
      mb_y <= new_y;
    end
    if (admit && head_frame_start) begin
      frame_width_m1  <= set_width_m1;
      frame_height_m1 <= set_height_m1;
      frame_skip_mult <= set_skip_mult;
    end
  end

  // context for mode decision
  assign ctx_push        = admit;
  assign ctx_qp          = qp;
  assign ctx_lambda      = lambda;
  assign ctx_mb_x        = new_x;
  assign ctx_mb_y        = new_y;
  assign ctx_frame_start = head_frame_start;
  assign ctx_refresh     = head_refresh;
  assign ctx_frame_end   = row_last && new_y == height_m1;
  assign ctx_intra_cost  = head_intra_cost;
  assign ctx_skip_mult   = head_frame_start ? set_skip_mult : frame_skip_mult;

  // predictor request
  assign pred_request     = admit && !head_refresh;
  assign pred_mb_x        = new_x;
  assign pred_has_left    = new_x != 8'd0;
  assign pred_has_up      = new_y != 8'd0;
  assign pred_has_upright = new_y != 8'd0 && !row_last;

  logic [1:0] undecided;

  always_ff @(posedge clk) begin
    if (rst) begin
      undecided <= '0;
    end else begin
      undecided <= undecided + 2'(admit) - 2'(mb_decided);
    end
  end

  assign pred_wait = undecided >= 2'd2;

  // MB in search
  logic [4:0] t0;
  logic [4:0] next_t0;
  logic [1:0] slot;
  logic [6:0] mb_lambda;
  logic [5:0] mb_pred_x;
  logic [4:0] mb_pred_y;
  logic       pred_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_t0    <= '0;
      pred_ready <= 1'b0;
    end else begin
      if (admit && !head_refresh) begin
        if (row_last) begin
          next_t0 <= (next_t0 >= 5'd16) ? next_t0 - 5'd16 : next_t0 + 5'd4;
        end else begin
          next_t0 <= (next_t0 == 5'd19) ? 5'd0 : next_t0 + 5'd1;
        end
      end
      if (admit) begin
        pred_ready <= 1'b0;
      end else if (pred_valid) begin
        pred_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      t0        <= next_t0;
      slot      <= head_slot;
      mb_lambda <= lambda;
    end
    if (pred_valid) begin
      mb_pred_x <= pred_x;
      mb_pred_y <= pred_y;
    end
  end

  // stripes t0 to t0 + 3 complete
  function automatic logic stripes_ready(input logic [4:0] stripes, input logic [4:0] first);
    logic [4:0] distance;
    distance = (stripes >= first) ? stripes - first : stripes + 5'd20 - first;
    return distance >= 5'd4;
  endfunction

  logic ready_b;
  logic ready_p;

  assign ready_b = stripes_ready(stripes_b, t0);
  assign ready_p = stripes_ready(stripes_p, t0);

  // An MB holds the limit of a window from admission until its last read of
  // that window, and the next MB's first stripe stands in while none does.
  assign limit_b = (state == BG_WAIT || state == BG) ? t0 : next_t0;
  assign limit_p = (state != IDLE) ? t0 : next_t0;

  // pass sequencing
  logic [4:0] pass;
  logic [1:0] group;
  logic [3:0] index;
  logic       searching;
  logic       last_background;
  logic       last_previous;

  assign searching       = state == BG || state == PREV;
  assign last_background = state == BG && pass == 5'd7 && index == 4'd15;
  assign last_previous   = state == PREV && pass == 5'd31 && group == 2'd2 && index == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass  <= '0;
      group <= '0;
      index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (admit && !head_refresh) begin
            state <= BG_WAIT;
          end
        end
        BG_WAIT: begin
          if (ready_b) begin
            state <= BG;
          end
        end
        PREV_WAIT: begin
          if (ready_p && pred_ready) begin
            state <= PREV;
          end
        end
        default: begin
          index <= index + 4'd1;
          if (index == 4'd15) begin
            if (state == PREV && group != 2'd2) begin
              group <= group + 2'd1;
            end else begin
              group <= '0;
              pass  <= pass + 5'd1;
            end
          end
          if (last_background) begin
            state <= PREV_WAIT;
            pass  <= '0;
          end
          if (last_previous) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign queue_release = (admit && head_refresh) || last_previous;

  // row requests
  logic [5:0] word;

  assign word = 6'({t0, 1'b0}) + ((state == BG) ? 6'd2 : {3'b000, group, 1'b0});

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid    <= 1'b0;
      search_start <= 1'b0;
    end else begin
      req_valid    <= searching;
      search_start <= (state == BG_WAIT && ready_b) || (state == PREV_WAIT && ready_p && pred_ready);
    end
  end

  always_ff @(posedge clk) begin
    req_background  <= state == BG;
    req_row         <= ((state == BG) ? 6'd12 : 6'd0) + 6'(pass) + 6'(index);
    req_word        <= (word >= 6'd40) ? word - 6'd40 : word;
    req_index       <= index;
    req_slot        <= slot;
    search_previous <= state == PREV_WAIT;
    search_lambda   <= mb_lambda;
    search_pred_x   <= (state == PREV_WAIT) ? mb_pred_x : 6'd0;
    search_pred_y   <= (state == PREV_WAIT) ? mb_pred_y : 5'd0;
  end

endmodule
