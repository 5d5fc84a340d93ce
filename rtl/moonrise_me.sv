// Moonrise-ME top level
module moonrise_me (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_first,
  input  logic [127:0] pix_data,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic         fetch_first,
  input  logic [3:0]   fetch_frame,
  input  logic [127:0] fetch_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         bits_valid,
  output logic         bits_ready,
  input  logic         bits_first,
  input  logic [31:0]  bits_count,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int COLUMNS = 16;
  localparam int COPY_BITS = 8 * (COLUMNS / 2 + 15);

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic cfg_rst;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (cfg_rst)
  );

  // registers and settings
  logic        settings_valid;
  logic [7:0]  set_width_m1;
  logic [7:0]  set_height_m1;
  logic [5:0]  set_qp_base;
  logic [5:0]  set_qp_min;
  logic [5:0]  set_qp_max;
  logic [4:0]  set_rc_shift;
  logic [3:0]  set_rc_lag;
  logic [31:0] set_budget_p;
  logic [31:0] set_budget_bg;
  logic [7:0]  set_skip_mult;
  logic        stat_update;
  logic [15:0] stat_frame_count;
  logic [31:0] stat_zsad_p;
  logic [31:0] stat_zsad_b;

  cfg_regs u_cfg (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .settings_valid   (settings_valid),
    .set_width_m1     (set_width_m1),
    .set_height_m1    (set_height_m1),
    .set_qp_base      (set_qp_base),
    .set_qp_min       (set_qp_min),
    .set_qp_max       (set_qp_max),
    .set_rc_shift     (set_rc_shift),
    .set_rc_lag       (set_rc_lag),
    .set_budget_p     (set_budget_p),
    .set_budget_bg    (set_budget_bg),
    .set_skip_mult    (set_skip_mult),
    .stat_update      (stat_update),
    .stat_frame_count (stat_frame_count),
    .stat_zsad_p      (stat_zsad_p),
    .stat_zsad_b      (stat_zsad_b)
  );

  // rate control
  logic       mb_request;
  logic       mb_frame_start;
  logic       mb_refresh;
  logic       qp_valid;
  logic [5:0] qp;
  logic [6:0] lambda;
  logic       mb_admit;

  rate_ctrl u_rate (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .bits_valid     (bits_valid),
    .bits_ready     (bits_ready),
    .bits_first     (bits_first),
    .bits_count     (bits_count),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .set_width_m1   (set_width_m1),
    .set_height_m1  (set_height_m1),
    .set_qp_base    (set_qp_base),
    .set_qp_min     (set_qp_min),
    .set_qp_max     (set_qp_max),
    .set_rc_shift   (set_rc_shift),
    .set_rc_lag     (set_rc_lag),
    .set_budget_p   (set_budget_p),
    .set_budget_bg  (set_budget_bg),
    .mb_request     (mb_request),
    .mb_frame_start (mb_frame_start),
    .mb_refresh     (mb_refresh),
    .qp_valid       (qp_valid),
    .qp             (qp),
    .lambda         (lambda),
    .mb_admit       (mb_admit)
  );

  // frame alignment after a core reset
  // Each stream leaves a frame start waiting on its port, the pixel stream
  // only that of an ordinary frame. Equal numbers let both go on, otherwise the stream 1 to 8 frames
  // behind drops its frame. At exactly 8 both would qualify, and we take the
  // pixel stream as the older one.
  logic       pix_frame_held;
  logic [3:0] pix_frame_number;
  logic       fetch_frame_held;
  logic [3:0] fetch_frame_number;
  logic [3:0] frame_distance;
  logic       frames_met;
  logic       frame_go;
  logic       pix_frame_skip;
  logic       fetch_frame_skip;

  assign frame_distance = fetch_frame_number - pix_frame_number;
  assign frames_met     = pix_frame_held && fetch_frame_held &&
                          !frame_go && !pix_frame_skip && !fetch_frame_skip;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_go         <= 1'b0;
      pix_frame_skip   <= 1'b0;
      fetch_frame_skip <= 1'b0;
    end else begin
      frame_go         <= frames_met && frame_distance == 4'd0;
      pix_frame_skip   <= frames_met && frame_distance != 4'd0 && frame_distance <= 4'd8;
      fetch_frame_skip <= frames_met && frame_distance > 4'd8;
    end
  end

  // reference windows
  logic [7:0]   frame_width_m1;
  logic [4:0]   limit_b;
  logic [4:0]   limit_p;
  logic [4:0]   stripes_b;
  logic [4:0]   stripes_p;
  logic [7:0]   write_enable_b;
  logic [7:0]   write_enable_p;
  logic [5:0]   write_address_even;
  logic [5:0]   write_address_odd;
  logic [63:0]  write_data_even;
  logic [63:0]  write_data_odd;
  logic [7:0]   read_enable_p;
  logic [7:0]   read_enable_b;
  logic [47:0]  read_address;
  logic [511:0] read_data_p;
  logic [511:0] read_data_b;

  window_loader u_loader (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_first        (fetch_first),
    .fetch_frame        (fetch_frame),
    .fetch_data         (fetch_data),
    .frame_held         (fetch_frame_held),
    .frame_number       (fetch_frame_number),
    .frame_go           (frame_go),
    .frame_skip         (fetch_frame_skip),
    .frame_width_m1     (frame_width_m1),
    .limit_b            (limit_b),
    .limit_p            (limit_p),
    .stripes_b          (stripes_b),
    .stripes_p          (stripes_p),
    .write_enable_b     (write_enable_b),
    .write_enable_p     (write_enable_p),
    .write_address_even (write_address_even),
    .write_address_odd  (write_address_odd),
    .write_data_even    (write_data_even),
    .write_data_odd     (write_data_odd)
  );

  ref_window u_win_p (
    .clk                (core_clk),
    .write_enable       (write_enable_p),
    .write_address_even (write_address_even),
    .write_address_odd  (write_address_odd),
    .write_data_even    (write_data_even),
    .write_data_odd     (write_data_odd),
    .read_enable        (read_enable_p),
    .read_address       (read_address),
    .read_data          (read_data_p)
  );

  ref_window u_win_b (
    .clk                (core_clk),
    .write_enable       (write_enable_b),
    .write_address_even (write_address_even),
    .write_address_odd  (write_address_odd),
    .write_data_even    (write_data_even),
    .write_data_odd     (write_data_odd),
    .read_enable        (read_enable_b),
    .read_address       (read_address),
    .read_data          (read_data_b)
  );

  // row reads
  logic                 req_valid;
  logic                 req_background;
  logic [5:0]           req_row;
  logic [5:0]           req_word;
  logic [3:0]           req_index;
  logic [1:0]           req_slot;
  logic                 row_valid;
  logic [3:0]           row_index;
  logic [COPY_BITS-1:0] ref_north;
  logic [COPY_BITS-1:0] ref_south;
  logic [127:0]         cur_north;
  logic [127:0]         cur_south;

  ref_reader #(
    .COLUMNS (COLUMNS)
  ) u_reader (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_background (req_background),
    .req_row        (req_row),
    .req_word       (req_word),
    .req_index      (req_index),
    .read_enable_p  (read_enable_p),
    .read_enable_b  (read_enable_b),
    .read_address   (read_address),
    .read_data_p    (read_data_p),
    .read_data_b    (read_data_b),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .ref_north      (ref_north),
    .ref_south      (ref_south)
  );

  // current MBs
  logic        head_valid;
  logic        head_complete;
  logic        head_frame_start;
  logic        head_refresh;
  logic [17:0] head_intra_cost;
  logic [1:0]  head_slot;
  logic        queue_admit;
  logic        queue_release;

  mb_queue u_queue (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_first        (pix_first),
    .pix_data         (pix_data),
    .frame_held       (pix_frame_held),
    .frame_number     (pix_frame_number),
    .frame_go         (frame_go),
    .frame_skip       (pix_frame_skip),
    .head_valid       (head_valid),
    .head_complete    (head_complete),
    .head_frame_start (head_frame_start),
    .head_refresh     (head_refresh),
    .head_intra_cost  (head_intra_cost),
    .head_slot        (head_slot),
    .admit            (queue_admit),
    .release_slot     (queue_release),
    .read_valid       (req_valid),
    .read_slot        (req_slot),
    .read_row         (req_index),
    .cur_north        (cur_north),
    .cur_south        (cur_south)
  );

  // search control
  logic        search_start;
  logic        search_previous;
  logic [6:0]  search_lambda;
  logic [5:0]  search_pred_x;
  logic [4:0]  search_pred_y;
  logic        pred_request;
  logic [7:0]  pred_mb_x;
  logic        pred_has_left;
  logic        pred_has_up;
  logic        pred_has_upright;
  logic        pred_wait;
  logic        pred_valid;
  logic [5:0]  pred_x;
  logic [4:0]  pred_y;
  logic        result_room;
  logic        ctx_push;
  logic [5:0]  ctx_qp;
  logic [6:0]  ctx_lambda;
  logic [7:0]  ctx_mb_x;
  logic [7:0]  ctx_mb_y;
  logic        ctx_frame_start;
  logic        ctx_refresh;
  logic        ctx_frame_end;
  logic [17:0] ctx_intra_cost;
  logic [7:0]  ctx_skip_mult;
  logic        mb_decided;

  search_ctrl u_ctrl (
    .clk              (core_clk),
    .rst              (core_rst),
    .settings_valid   (settings_valid),
    .set_width_m1     (set_width_m1),
    .set_height_m1    (set_height_m1),
    .set_skip_mult    (set_skip_mult),
    .head_valid       (head_valid),
    .head_complete    (head_complete),
    .head_frame_start (head_frame_start),
    .head_refresh     (head_refresh),
    .head_intra_cost  (head_intra_cost),
    .head_slot        (head_slot),
    .queue_admit      (queue_admit),
    .queue_release    (queue_release),
    .mb_request       (mb_request),
    .mb_frame_start   (mb_frame_start),
    .mb_refresh       (mb_refresh),
    .qp_valid         (qp_valid),
    .qp               (qp),
    .lambda           (lambda),
    .mb_admit         (mb_admit),
    .stripes_b        (stripes_b),
    .stripes_p        (stripes_p),
    .limit_b          (limit_b),
    .limit_p          (limit_p),
    .frame_width_m1   (frame_width_m1),
    .req_valid        (req_valid),
    .req_background   (req_background),
    .req_row          (req_row),
    .req_word         (req_word),
    .req_index        (req_index),
    .req_slot         (req_slot),
    .search_start     (search_start),
    .search_previous  (search_previous),
    .search_lambda    (search_lambda),
    .search_pred_x    (search_pred_x),
    .search_pred_y    (search_pred_y),
    .pred_request     (pred_request),
    .pred_mb_x        (pred_mb_x),
    .pred_has_left    (pred_has_left),
    .pred_has_up      (pred_has_up),
    .pred_has_upright (pred_has_upright),
    .pred_wait        (pred_wait),
    .pred_valid       (pred_valid),
    .pred_x           (pred_x),
    .pred_y           (pred_y),
    .result_room      (result_room),
    .ctx_push         (ctx_push),
    .ctx_qp           (ctx_qp),
    .ctx_lambda       (ctx_lambda),
    .ctx_mb_x         (ctx_mb_x),
    .ctx_mb_y         (ctx_mb_y),
    .ctx_frame_start  (ctx_frame_start),
    .ctx_refresh      (ctx_refresh),
    .ctx_frame_end    (ctx_frame_end),
    .ctx_intra_cost   (ctx_intra_cost),
    .ctx_skip_mult    (ctx_skip_mult),
    .mb_decided       (mb_decided)
  );

  // SAD columns
  logic        result_valid;
  logic [55:0] result_sad;

  sad_array #(
    .COLUMNS (COLUMNS)
  ) u_sad (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .ref_north    (ref_north),
    .ref_south    (ref_south),
    .cur_north    (cur_north),
    .cur_south    (cur_south),
    .result_valid (result_valid),
    .result_sad   (result_sad)
  );

  // best candidates
  logic        search_done;
  logic        done_previous;
  logic [16:0] best_cost;
  logic [10:0] best_vector;
  logic [15:0] best_sad;
  logic [59:0] part_cost;
  logic [43:0] part_vector;
  logic [15:0] zero_sad;
  logic [15:0] skip_sad;

  best_tracker u_tracker (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .search_previous (search_previous),
    .search_lambda   (search_lambda),
    .search_pred_x   (search_pred_x),
    .search_pred_y   (search_pred_y),
    .result_valid    (result_valid),
    .result_sad      (result_sad),
    .done            (search_done),
    .done_previous   (done_previous),
    .best_cost       (best_cost),
    .best_vector     (best_vector),
    .best_sad        (best_sad),
    .part_cost       (part_cost),
    .part_vector     (part_vector),
    .zero_sad        (zero_sad),
    .skip_sad        (skip_sad)
  );

  // predicted vector
  logic [7:0]  mv_mb_x;
  logic [10:0] mv_vector;

  mv_predictor u_mvpred (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .request      (pred_request),
    .request_mb_x (pred_mb_x),
    .has_left     (pred_has_left),
    .has_up       (pred_has_up),
    .has_upright  (pred_has_upright),
    .wait_older   (pred_wait),
    .write        (mb_decided),
    .write_mb_x   (mv_mb_x),
    .write_vector (mv_vector),
    .pred_valid   (pred_valid),
    .pred_x       (pred_x),
    .pred_y       (pred_y)
  );

  // mode decision and results
  mode_decision u_mode (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .result_room      (result_room),
    .ctx_push         (ctx_push),
    .ctx_qp           (ctx_qp),
    .ctx_lambda       (ctx_lambda),
    .ctx_mb_x         (ctx_mb_x),
    .ctx_mb_y         (ctx_mb_y),
    .ctx_frame_start  (ctx_frame_start),
    .ctx_refresh      (ctx_refresh),
    .ctx_frame_end    (ctx_frame_end),
    .ctx_intra_cost   (ctx_intra_cost),
    .ctx_skip_mult    (ctx_skip_mult),
    .pred_valid       (pred_valid),
    .pred_x           (pred_x),
    .pred_y           (pred_y),
    .search_done      (search_done),
    .search_previous  (done_previous),
    .best_cost        (best_cost),
    .best_vector      (best_vector),
    .best_sad         (best_sad),
    .part_cost        (part_cost),
    .part_vector      (part_vector),
    .zero_sad         (zero_sad),
    .skip_sad         (skip_sad),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_last         (res_last),
    .res_data         (res_data),
    .mb_decided       (mb_decided),
    .mv_mb_x          (mv_mb_x),
    .mv_vector        (mv_vector),
    .stat_update      (stat_update),
    .stat_frame_count (stat_frame_count),
    .stat_zsad_p      (stat_zsad_p),
    .stat_zsad_b      (stat_zsad_b)
  );

endmodule
