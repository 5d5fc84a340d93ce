// Background skip on the routed tie-break database: the threshold field with
// its snapshot, staged and per-frame copies, the compare at the background
// capture, the decision's mode and fields, and the result beat. Register
// values arrive as the flops' QN where the cells can take them so, and the
// regular parts are placed as cells.

module eco_patch (
  // configuration side
  input  logic        cfg_rst,
  input  logic [15:0] write_data_n,
  input  logic [15:0] threshold_n,
  input  logic [15:0] snapshot_n,
  input  logic        settings_req,
  input  logic        settings_release,
  input  logic        settings_ack_sync,
  input  logic        settings_refuse_sync,
  input  logic        commit_wait,
  input  logic        commit_sent,
  input  logic        request,
  input  logic        acknowledge,
  input  logic [7:0]  address,
  input  logic [15:0] read_data,
  output logic [15:0] threshold_next,
  output logic [15:0] snapshot_next,
  output logic [15:0] staged_next,
  output logic [15:0] read_data_next,

  // core side
  input  logic [15:0] staged_n,
  input  logic [15:0] frame_n,
  input  logic [1:0]  context_write,
  input  logic        context_frame_start,
  input  logic [15:0] zero_sad,
  input  logic        zero_below_n,
  input  logic        refresh,
  input  logic        skip,
  input  logic        search_decides,
  input  logic        search_decides_n,
  input  logic [1:0]  mode,
  input  logic [15:0] sad,
  input  logic [15:0] background_zero_n,
  input  logic [1:0]  bg_skip_q_n,
  input  logic        send_entry,
  input  logic [1:0]  beat,
  input  logic        result_valid,
  input  logic        result_ready,
  input  logic [1:0]  send_mode,
  input  logic [1:0]  send_mode_n,
  input  logic [3:0]  entry_mode,
  input  logic [3:0]  entry_mode_n,
  input  logic        result_flag,
  output logic [15:0] frame_next,
  output logic        zero_below_next,
  output logic [1:0]  bg_skip_next,
  output logic        search_decides_next,
  output logic        search_decides_n_next,
  output logic [1:0]  mode_next,
  output logic [15:0] sad_next,
  output logic [1:0]  cost_mode_next,
  output logic [1:0]  cost_mode_n_next,
  output logic [3:0]  entry_cost_mode_next,
  output logic [3:0]  entry_cost_mode_n_next,
  output logic        result_flag_next
);

  // field, snapshot and staged copy
  logic commit_start_n;
  logic read_skip_mult_n;
  logic [15:0] read_threshold;

  assign commit_start_n = !(!settings_req & !settings_release & !settings_ack_sync &
                            !settings_refuse_sync & commit_wait & !commit_sent);

  // A read of the skip multiplier's address returns the field in bits 31:16,
  // which read as zero before.
  assign read_skip_mult_n = !(!cfg_rst & request & !acknowledge & !commit_wait & address == 8'h06);

  for (genvar b = 0; b < 16; b++) begin : g_field
    NOR2x1_ASAP7_75t_L u_write (.A(cfg_rst), .B(write_data_n[b]), .Y(threshold_next[b]));
    NOR2x1_ASAP7_75t_L u_snapshot (.A(commit_start_n), .B(threshold_n[b]), .Y(snapshot_next[b]));
    INVx1_ASAP7_75t_L u_staged (.A(snapshot_n[b]), .Y(staged_next[b]));
    NOR2x1_ASAP7_75t_L u_read (.A(read_skip_mult_n), .B(threshold_n[b]), .Y(read_threshold[b]));
    OR2x2_ASAP7_75t_L u_read_data (.A(read_data[b]), .B(read_threshold[b]), .Y(read_data_next[b]));
  end

  // Per-frame threshold, and the compare at the background capture as a
  // borrow chain carried inverted: nb' = MAJ(zero, !threshold, nb), nb = 1.
  logic frame_load;
  logic frame_load_n;
  logic [15:0] no_borrow;

  // The load and its complement come from the same inputs side by side,
  // since an inverter behind the load put 54 ps more on the context write's
  // path into the copy.
  OA21x2_ASAP7_75t_L u_load (
    .A1(context_write[0]), .A2(context_write[1]), .B(context_frame_start), .Y(frame_load)
  );
  OAI21x1_ASAP7_75t_L u_load_n (
    .A1(context_write[0]), .A2(context_write[1]), .B(context_frame_start), .Y(frame_load_n)
  );
  OR2x2_ASAP7_75t_L u_first (.A(zero_sad[0]), .B(frame_n[0]), .Y(no_borrow[0]));
  for (genvar b = 0; b < 16; b++) begin : g_frame
    AOI22x1_ASAP7_75t_L u_frame (
      .A1(frame_load), .A2(staged_n[b]), .B1(frame_load_n), .B2(frame_n[b]), .Y(frame_next[b])
    );
    if (b > 0) begin : g_stage
      MAJx2_ASAP7_75t_L u_stage (.A(zero_sad[b]), .B(frame_n[b]), .C(no_borrow[b-1]), .Y(no_borrow[b]));
    end
  end
  INVx1_ASAP7_75t_L u_below (.A(no_borrow[15]), .Y(zero_below_next));

  // A background skip decides as intra for the fields and the neighbours, so
  // the term that lets a search's result through (no refresh, no skip) drops,
  // in each polarity that the start netlist computes it in.
  // The mode reads background and the SAD the background zero-vector SAD.
  logic bg_skip;
  logic bg_skip_n;
  logic [15:0] skip_sad;

  assign bg_skip = !refresh & !skip & !zero_below_n;
  assign bg_skip_n = !bg_skip;
  assign bg_skip_next = {2{bg_skip}};
  assign search_decides_next = search_decides & zero_below_n;
  assign search_decides_n_next = search_decides_n | !zero_below_n;
  assign mode_next = bg_skip ? 2'd1 : mode;
  for (genvar b = 0; b < 16; b++) begin : g_sad
    NOR2x1_ASAP7_75t_L u_zero (.A(bg_skip_n), .B(background_zero_n[b]), .Y(skip_sad[b]));
    OR2x2_ASAP7_75t_L u_sad (.A(sad[b]), .B(skip_sad[b]), .Y(sad_next[b]));
  end

  // result beat 0: the flag in bit 52, and the SAD as the cost. The cost
  // multiplexer takes a background skip's mode as a skip's (2'd2), whose
  // cost is the SAD; only its select lines change, the mode field stays.
  logic send_bg_skip;

  assign send_bg_skip = send_entry ? !bg_skip_q_n[1] : !bg_skip_q_n[0];
  assign cost_mode_next = {send_mode[1] | send_bg_skip, send_mode[0] & !send_bg_skip};
  assign cost_mode_n_next = {!send_mode_n[1] | send_bg_skip, !send_mode_n[0] & !send_bg_skip} ^ 2'b11;
  // the same on each entry's mode, where synthesis merged the entry select
  // into the cost multiplexer (entry_mode is {entry 1, entry 0})
  for (genvar e = 0; e < 2; e++) begin : g_entry_cost
    assign entry_cost_mode_next[2*e +: 2] = {entry_mode[2*e+1] | !bg_skip_q_n[e], entry_mode[2*e] & bg_skip_q_n[e]};
    assign entry_cost_mode_n_next[2*e +: 2] = ~{!entry_mode_n[2*e+1] | !bg_skip_q_n[e],
                                                !entry_mode_n[2*e] & bg_skip_q_n[e]};
  end
  assign result_flag_next = result_flag | ((!result_valid | result_ready) & beat == 2'd0 & send_bg_skip);

endmodule
