// Register port on cfg_clk and the crossings that carry settings to the core
// and statistics back. A COMMIT copies the live registers into the snapshot and
// sends it to the core's staging registers by a four-phase level handshake, and
// the host sees the acknowledge only when the core has taken the set. After its
// own reset the core refuses transfers until a fence handshake shows that the
// register side has seen the reset end while idle, and then asks for the
// snapshot by a request level.
module cfg_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        settings_valid,
  output logic [7:0]  set_width_m1,
  output logic [7:0]  set_height_m1,
  output logic [5:0]  set_qp_base,
  output logic [5:0]  set_qp_min,
  output logic [5:0]  set_qp_max,
  output logic [4:0]  set_rc_shift,
  output logic [3:0]  set_rc_lag,
  output logic [31:0] set_budget_p,
  output logic [31:0] set_budget_bg,
  output logic [7:0]  set_skip_mult,

  input  logic        stat_update,
  input  logic [15:0] stat_frame_count,
  input  logic [31:0] stat_zsad_p,
  input  logic [31:0] stat_zsad_b
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_FRAME_SIZE  = 8'h01;
  localparam logic [7:0] ADDR_QP_CTRL     = 8'h02;
  localparam logic [7:0] ADDR_RC_LAG      = 8'h03;
  localparam logic [7:0] ADDR_BUDGET_P    = 8'h04;
  localparam logic [7:0] ADDR_BUDGET_BG   = 8'h05;
  localparam logic [7:0] ADDR_SKIP_MULT   = 8'h06;
  localparam logic [7:0] ADDR_COMMIT      = 8'h08;
  localparam logic [7:0] ADDR_STATUS      = 8'h09;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_ZSAD_P      = 8'h0B;
  localparam logic [7:0] ADDR_ZSAD_B      = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h4D4D4531;

  localparam logic [7:0]  DEFAULT_WIDTH_M1  = 8'd167;
  localparam logic [7:0]  DEFAULT_HEIGHT_M1 = 8'd94;
  localparam logic [5:0]  DEFAULT_QP_BASE   = 6'd28;
  localparam logic [5:0]  DEFAULT_QP_MIN    = 6'd10;
  localparam logic [5:0]  DEFAULT_QP_MAX    = 6'd51;
  localparam logic [4:0]  DEFAULT_RC_SHIFT  = 5'd10;
  localparam logic [3:0]  DEFAULT_RC_LAG    = 4'd4;
  localparam logic [31:0] DEFAULT_BUDGET_P  = 32'h0006_0000;
  localparam logic [31:0] DEFAULT_BUDGET_BG = 32'h0020_0000;
  localparam logic [7:0]  DEFAULT_SKIP_MULT = 8'd16;

  // cfg_clk domain

  // port input registers
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge cfg_clk) begin
    cfg_req_q <= cfg_req;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // access decode
  logic commit_wait;
  logic access;
  logic write_access;
  logic commit_write;

  assign access = cfg_req_q & !cfg_ack & !commit_wait;
  assign write_access = access & cfg_write_q;
  assign commit_write = write_access & (cfg_addr_q == ADDR_COMMIT);

  // live registers
  logic [7:0]  width_m1;
  logic [7:0]  height_m1;
  logic [5:0]  qp_base;
  logic [5:0]  qp_min;
  logic [5:0]  qp_max;
  logic [4:0]  rc_shift;
  logic [3:0]  rc_lag;
  logic [31:0] budget_p;
  logic [31:0] budget_bg;
  logic [7:0]  skip_mult;

  logic frame_size_clk;
  logic qp_ctrl_clk;
  logic rc_lag_clk;
  logic budget_p_clk;
  logic budget_bg_clk;
  logic skip_mult_clk;

  clock_gate u_gate_frame_size (
    .clk         (cfg_clk),
    .enable      (write_access && cfg_addr_q == ADDR_FRAME_SIZE),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    if (cfg_rst) begin
      width_m1 <= DEFAULT_WIDTH_M1;
      height_m1 <= DEFAULT_HEIGHT_M1;
    end else begin
      width_m1 <= cfg_wdata_q[7:0];
      height_m1 <= cfg_wdata_q[15:8];
    end
  end

  clock_gate u_gate_qp_ctrl (
    .clk         (cfg_clk),
    .enable      (write_access && cfg_addr_q == ADDR_QP_CTRL),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (qp_ctrl_clk)
  );

  always_ff @(posedge qp_ctrl_clk) begin
    if (cfg_rst) begin
      qp_base <= DEFAULT_QP_BASE;
      qp_min <= DEFAULT_QP_MIN;
      qp_max <= DEFAULT_QP_MAX;
      rc_shift <= DEFAULT_RC_SHIFT;
    end else begin
      qp_base <= cfg_wdata_q[5:0];
      qp_min <= cfg_wdata_q[13:8];
      qp_max <= cfg_wdata_q[21:16];
      rc_shift <= cfg_wdata_q[28:24];
    end
  end

  clock_gate u_gate_rc_lag (
    .clk         (cfg_clk),
    .enable      (write_access && cfg_addr_q == ADDR_RC_LAG),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (rc_lag_clk)
  );

  always_ff @(posedge rc_lag_clk) begin
    if (cfg_rst)
      rc_lag <= DEFAULT_RC_LAG;
    else
      rc_lag <= cfg_wdata_q[3:0];
  end

  clock_gate u_gate_budget_p (
    .clk         (cfg_clk),
    .enable      (write_access && cfg_addr_q == ADDR_BUDGET_P),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (budget_p_clk)
  );

  always_ff @(posedge budget_p_clk) begin
    if (cfg_rst)
      budget_p <= DEFAULT_BUDGET_P;
    else
      budget_p <= cfg_wdata_q;
  end

  clock_gate u_gate_budget_bg (
    .clk         (cfg_clk),
    .enable      (write_access && cfg_addr_q == ADDR_BUDGET_BG),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (budget_bg_clk)
  );

  always_ff @(posedge budget_bg_clk) begin
    if (cfg_rst)
      budget_bg <= DEFAULT_BUDGET_BG;
    else
      budget_bg <= cfg_wdata_q;
  end

  clock_gate u_gate_skip_mult (
    .clk         (cfg_clk),
    .enable      (write_access && cfg_addr_q == ADDR_SKIP_MULT),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (skip_mult_clk)
  );

  always_ff @(posedge skip_mult_clk) begin
    if (cfg_rst)
      skip_mult <= DEFAULT_SKIP_MULT;
    else
      skip_mult <= cfg_wdata_q[7:0];
  end

  // settings handshake, cfg side
  // The core answers a transfer with settings_ack when it takes the set and
  // with settings_refuse when it drops it after a core reset. A refused
  // commit is sent again, so the host sees the acknowledge only for a set
  // that the core holds.
  logic settings_req;
  logic settings_release;
  logic settings_taken;
  logic commit_sent;
  logic settings_ack_sync;
  logic settings_refuse_sync;
  logic snapshot_request_sync;
  logic core_reset_sync;
  logic settings_idle;
  logic settings_answered;
  logic commit_start;
  logic settings_start;
  logic settings_finish;
  logic commit_done;

  assign settings_answered = settings_ack_sync | settings_refuse_sync;
  assign settings_idle = !settings_req & !settings_release & !settings_answered;
  assign commit_start = settings_idle & commit_wait & !commit_sent;
  assign settings_start = commit_start | (settings_idle & snapshot_request_sync & !cfg_rst);
  assign settings_finish = settings_release & !settings_answered;
  assign commit_done = settings_finish & commit_sent & settings_taken;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      commit_wait <= 1'b0;
      commit_sent <= 1'b0;
    end else begin
      if (commit_write)
        commit_wait <= 1'b1;
      else if (commit_done)
        commit_wait <= 1'b0;

      if (commit_start)
        commit_sent <= 1'b1;
      else if (settings_finish)
        commit_sent <= 1'b0;
    end
  end

  // A transfer runs to its end through a register reset, because a request
  // cut short could reach the core late and its answer be taken for that of
  // the next transfer. Only with the core in reset as well, as at power-up,
  // is the handshake cleared.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst && core_reset_sync) begin
      settings_req <= 1'b0;
      settings_release <= 1'b0;
      settings_taken <= 1'b0;
    end else if (settings_start) begin
      settings_req <= 1'b1;
    end else if (settings_req && settings_answered) begin
      settings_req <= 1'b0;
      settings_release <= 1'b1;
      settings_taken <= settings_ack_sync;
    end else if (settings_finish) begin
      settings_release <= 1'b0;
    end
  end

  // fence, cfg side
  // The acknowledge rises only while no transfer is in flight and the core's
  // request is seen low, so no transfer that served a request from before
  // the core's reset is still to come.
  logic fence_sync;
  logic fence_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      fence_ack <= 1'b0;
    else if (!fence_sync)
      fence_ack <= 1'b0;
    else if (settings_idle && !snapshot_request_sync)
      fence_ack <= 1'b1;
  end

  // snapshot
  //
  // The snapshot has no reset and is loaded only as a transfer starts, so a
  // transfer that runs on through a register reset carries one whole set. The
  // first transfer after a register reset loads the defaults unless it is a
  // commit.
  logic        defaults_due;
  logic        snapshot_load;
  logic [7:0]  snapshot_width_m1;
  logic [7:0]  snapshot_height_m1;
  logic [5:0]  snapshot_qp_base;
  logic [5:0]  snapshot_qp_min;
  logic [5:0]  snapshot_qp_max;
  logic [4:0]  snapshot_rc_shift;
  logic [3:0]  snapshot_rc_lag;
  logic [31:0] snapshot_budget_p;
  logic [31:0] snapshot_budget_bg;
  logic [7:0]  snapshot_skip_mult;
  logic        snapshot_clk;

  assign snapshot_load = settings_start & (commit_start | defaults_due) & !cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      defaults_due <= 1'b1;
    else if (snapshot_load)
      defaults_due <= 1'b0;
  end

  // The reset stays out of this gate, so that the group keeps its contents
  // through a register reset.
  clock_gate u_gate_snapshot (
    .clk         (cfg_clk),
    .enable      (snapshot_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (commit_start) begin
      snapshot_width_m1 <= width_m1;
      snapshot_height_m1 <= height_m1;
      snapshot_qp_base <= qp_base;
      snapshot_qp_min <= qp_min;
      snapshot_qp_max <= qp_max;
      snapshot_rc_shift <= rc_shift;
      snapshot_rc_lag <= rc_lag;
      snapshot_budget_p <= budget_p;
      snapshot_budget_bg <= budget_bg;
      snapshot_skip_mult <= skip_mult;
    end else begin
      snapshot_width_m1 <= DEFAULT_WIDTH_M1;
      snapshot_height_m1 <= DEFAULT_HEIGHT_M1;
      snapshot_qp_base <= DEFAULT_QP_BASE;
      snapshot_qp_min <= DEFAULT_QP_MIN;
      snapshot_qp_max <= DEFAULT_QP_MAX;
      snapshot_rc_shift <= DEFAULT_RC_SHIFT;
      snapshot_rc_lag <= DEFAULT_RC_LAG;
      snapshot_budget_p <= DEFAULT_BUDGET_P;
      snapshot_budget_bg <= DEFAULT_BUDGET_BG;
      snapshot_skip_mult <= DEFAULT_SKIP_MULT;
    end
  end

  // statistics handshake, cfg side
  logic        stat_req_sync;
  logic        stat_ack;
  logic        stat_capture;
  logic [15:0] frame_count;
  logic [31:0] zsad_p;
  logic [31:0] zsad_b;
  logic        statistics_clk;
  logic [15:0] stat_hold_frame_count;
  logic [31:0] stat_hold_zsad_p;
  logic [31:0] stat_hold_zsad_b;

  assign stat_capture = stat_req_sync & !stat_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      stat_ack <= 1'b0;
    else
      stat_ack <= stat_req_sync;
  end

  clock_gate u_gate_statistics (
    .clk         (cfg_clk),
    .enable      (stat_capture),
    .reset       (cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    if (cfg_rst) begin
      frame_count <= 16'd0;
      zsad_p <= 32'd0;
      zsad_b <= 32'd0;
    end else begin
      frame_count <= stat_hold_frame_count;
      zsad_p <= stat_hold_zsad_p;
      zsad_b <= stat_hold_zsad_b;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr_q)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_FRAME_SIZE:  read_value = {16'd0, height_m1, width_m1};
      ADDR_QP_CTRL:     read_value = {3'd0, rc_shift, 2'd0, qp_max, 2'd0, qp_min, 2'd0, qp_base};
      ADDR_RC_LAG:      read_value = {28'd0, rc_lag};
      ADDR_BUDGET_P:    read_value = budget_p;
      ADDR_BUDGET_BG:   read_value = budget_bg;
      ADDR_SKIP_MULT:   read_value = {24'd0, skip_mult};
      ADDR_STATUS:      read_value = {31'd0, core_reset_sync};
      ADDR_FRAME_COUNT: read_value = {16'd0, frame_count};
      ADDR_ZSAD_P:      read_value = zsad_p;
      ADDR_ZSAD_B:      read_value = zsad_b;
      default:          read_value = 32'd0;
    endcase
  end

  // port response
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (cfg_ack && !cfg_req_q) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (access && !commit_write) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= read_value;
    end else if (commit_done) begin
      cfg_ack <= 1'b1;
    end
  end

  // synchronizers

  logic settings_ack;
  logic settings_refuse;
  logic settings_req_sync;
  logic fence;
  logic fence_ack_sync;
  logic snapshot_request;
  logic stat_req;
  logic stat_ack_sync;
  logic core_reset_level;

  sync_2ff u_sync_settings_req (
    .clk   (core_clk),
    .reset (core_rst),
    .d     (settings_req),
    .q     (settings_req_sync)
  );

  // The answers keep crossing through a register reset, for the transfer
  // that runs on.
  sync_2ff u_sync_settings_ack (
    .clk   (cfg_clk),
    .reset (1'b0),
    .d     (settings_ack),
    .q     (settings_ack_sync)
  );

  sync_2ff u_sync_settings_refuse (
    .clk   (cfg_clk),
    .reset (1'b0),
    .d     (settings_refuse),
    .q     (settings_refuse_sync)
  );

  sync_2ff u_sync_fence (
    .clk   (cfg_clk),
    .reset (cfg_rst),
    .d     (fence),
    .q     (fence_sync)
  );

  // The acknowledge keeps crossing through a core reset, so that the core
  // sees an acknowledge from before its reset and waits for it to fall.
  sync_2ff u_sync_fence_ack (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (fence_ack),
    .q     (fence_ack_sync)
  );

  sync_2ff u_sync_snapshot_request (
    .clk   (cfg_clk),
    .reset (cfg_rst),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  sync_2ff u_sync_stat_req (
    .clk   (cfg_clk),
    .reset (cfg_rst),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  sync_2ff u_sync_stat_ack (
    .clk   (core_clk),
    .reset (core_rst),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // STATUS must show the core's reset level in the first read after a register
  // reset, so this synchronizer keeps running through that reset.
  sync_2ff u_sync_core_reset (
    .clk   (cfg_clk),
    .reset (1'b0),
    .d     (core_reset_level),
    .q     (core_reset_sync)
  );

  // core_clk domain

  // core reset level for STATUS, from a flop so that no glitch crosses
  always_ff @(posedge core_clk) begin
    core_reset_level <= core_rst;
  end

  // settings handshake, core side
  // After a core reset the core refuses every transfer. It lowers the fence
  // until the acknowledge is seen low, raises it, and once the acknowledge is
  // high again it raises the request and takes the next transfer. That is the
  // newest commit or the snapshot sent for this request.
  logic settings_offered;
  logic snapshot_land;
  logic refusing;
  logic fence_done;

  assign fence_done = refusing & fence & fence_ack_sync;
  assign settings_offered = settings_req_sync & !settings_ack & !settings_refuse;
  assign snapshot_land = settings_offered & (!refusing | fence_done);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settings_ack <= 1'b0;
      settings_refuse <= 1'b0;
      settings_valid <= 1'b0;
      snapshot_request <= 1'b0;
      refusing <= 1'b1;
      fence <= 1'b0;
    end else begin
      if (!settings_req_sync) begin
        settings_ack <= 1'b0;
        settings_refuse <= 1'b0;
      end else if (snapshot_land) begin
        settings_ack <= 1'b1;
      end else if (settings_offered) begin
        settings_refuse <= 1'b1;
      end

      if (refusing && !fence && !fence_ack_sync)
        fence <= 1'b1;

      if (snapshot_land) begin
        refusing <= 1'b0;
        settings_valid <= 1'b1;
        snapshot_request <= 1'b0;
      end else if (fence_done) begin
        refusing <= 1'b0;
        snapshot_request <= 1'b1;
      end
    end
  end

  // staging registers
  logic [7:0]  staged_width_m1;
  logic [7:0]  staged_height_m1;
  logic [5:0]  staged_qp_base;
  logic [5:0]  staged_qp_min;
  logic [5:0]  staged_qp_max;
  logic [4:0]  staged_rc_shift;
  logic [3:0]  staged_rc_lag;
  logic [31:0] staged_budget_p;
  logic [31:0] staged_budget_bg;
  logic [7:0]  staged_skip_mult;
  logic        staged_clk;

  // The snapshot_* to staged_* and stat_hold_* to statistics paths carry no
  // synchronizer. Their sources hold still from request to acknowledge and are
  // sampled only after the synchronized request, and the constraints bound
  // these paths with set_max_delay.
  //
  // This gate and the stat_hold_* gate leave the reset out of the enable: the
  // groups have no reset, and loading them during a core reset would change
  // data that the other domain may be sampling.
  clock_gate u_gate_staged (
    .clk         (core_clk),
    .enable      (snapshot_land),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_width_m1 <= snapshot_width_m1;
    staged_height_m1 <= snapshot_height_m1;
    staged_qp_base <= snapshot_qp_base;
    staged_qp_min <= snapshot_qp_min;
    staged_qp_max <= snapshot_qp_max;
    staged_rc_shift <= snapshot_rc_shift;
    staged_rc_lag <= snapshot_rc_lag;
    staged_budget_p <= snapshot_budget_p;
    staged_budget_bg <= snapshot_budget_bg;
    staged_skip_mult <= snapshot_skip_mult;
  end

  assign set_width_m1 = staged_width_m1;
  assign set_height_m1 = staged_height_m1;
  assign set_qp_base = staged_qp_base;
  assign set_qp_min = staged_qp_min;
  assign set_qp_max = staged_qp_max;
  assign set_rc_shift = staged_rc_shift;
  assign set_rc_lag = staged_rc_lag;
  assign set_budget_p = staged_budget_p;
  assign set_budget_bg = staged_budget_bg;
  assign set_skip_mult = staged_skip_mult;

  // statistics, core side
  logic        stat_waiting;
  logic        stat_start;
  logic [15:0] stat_wait_frame_count;
  logic [31:0] stat_wait_zsad_p;
  logic [31:0] stat_wait_zsad_b;
  logic        stat_wait_clk;
  logic        stat_hold_clk;

  assign stat_start = stat_waiting & !stat_req & !stat_ack_sync;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stat_waiting <= 1'b0;
      stat_req <= 1'b0;
    end else begin
      if (stat_update)
        stat_waiting <= 1'b1;
      else if (stat_start)
        stat_waiting <= 1'b0;

      if (stat_start)
        stat_req <= 1'b1;
      else if (stat_ack_sync)
        stat_req <= 1'b0;
    end
  end

  // newest figures, waiting for the handshake
  clock_gate u_gate_stat_wait (
    .clk         (core_clk),
    .enable      (stat_update),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clk   (stat_wait_clk)
  );

  always_ff @(posedge stat_wait_clk) begin
    stat_wait_frame_count <= stat_frame_count;
    stat_wait_zsad_p <= stat_zsad_p;
    stat_wait_zsad_b <= stat_zsad_b;
  end

  // figures held for the cfg side
  clock_gate u_gate_stat_hold (
    .clk         (core_clk),
    .enable      (stat_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stat_hold_clk)
  );

  always_ff @(posedge stat_hold_clk) begin
    stat_hold_frame_count <= stat_wait_frame_count;
    stat_hold_zsad_p <= stat_wait_zsad_p;
    stat_hold_zsad_b <= stat_wait_zsad_b;
  end

endmodule
