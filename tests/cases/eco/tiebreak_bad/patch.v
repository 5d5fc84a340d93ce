// Tie-break patch with the tie dropped from the third partition loop, for
// the ECO build's own check, which must reject it. It is the step's patch
// (eco/tiebreak/patch.v) with that one assignment changed.

module eco_patch #(
  parameter int LOW0 = 3,
  parameter int LOW1 = 3,
  parameter int LOW2 = 3,
  parameter int LOW3 = 3,
  parameter int LOW4 = 3
) (
  input  logic [6:0]      distance_x,
  input  logic [5:0]      distance_y,
  input  logic [6:0]      t2_distance_n,
  input  logic [6:0]      t3_distance_n,
  input  logic [6:0]      t4_distance_n,
  input  logic [6:0]      best_distance_n,
  input  logic [27:0]     part_distance_n,
  input  logic [4:0]      update,
  input  logic [4:0]      borrow,
  input  logic [LOW0-1:0] candidate0,
  input  logic [LOW0-1:0] best0,
  input  logic [LOW1-1:0] candidate1,
  input  logic [LOW1-1:0] best1,
  input  logic [LOW2-1:0] candidate2,
  input  logic [LOW2-1:0] best2,
  input  logic [LOW3-1:0] candidate3,
  input  logic [LOW3-1:0] best3,
  input  logic [LOW4-1:0] candidate4,
  input  logic [LOW4-1:0] best4,
  output logic [6:0]      t2_distance_next,
  output logic [6:0]      t3_distance_next,
  output logic [6:0]      t4_distance_next,
  output logic [6:0]      best_distance_next,
  output logic [27:0]     part_distance_next,
  output logic [4:0]      borrow_with_tie
);

  // distance to the predictor
  logic [5:0] magnitude_x;
  logic [4:0] magnitude_y;

  assign magnitude_x = distance_x[6] ? 6'(-distance_x) : distance_x[5:0];
  assign magnitude_y = distance_y[5] ? 5'(-distance_y) : distance_y[4:0];
  assign t2_distance_next = 7'(magnitude_x) + 7'(magnitude_y);

  // pipeline, and the candidate's distance in true polarity
  logic [6:0] t4_distance;

  for (genvar b = 0; b < 7; b++) begin : g_bit
    INVx1_ASAP7_75t_L u_t3 (.A(t2_distance_n[b]), .Y(t3_distance_next[b]));
    INVx1_ASAP7_75t_L u_t4 (.A(t3_distance_n[b]), .Y(t4_distance_next[b]));
    INVx3_ASAP7_75t_L u_true (.A(t4_distance_n[b]), .Y(t4_distance[b]));
  end

  // Each best keeps its distance: Y = !(update & !t4 | !update & !best).
  // The loop's update enable gets one load more, an inverter pair.
  logic [34:0] kept_n;
  logic [34:0] candidate_n;
  logic [34:0] next_distance;
  logic [4:0]  select;
  logic [4:0]  select_n;

  for (genvar k = 0; k < 5; k++) begin : g_select
    INVx2_ASAP7_75t_L u_select_n (.A(update[k]), .Y(select_n[k]));
    INVx2_ASAP7_75t_L u_select (.A(select_n[k]), .Y(select[k]));
  end
  assign kept_n = {part_distance_n, best_distance_n};
  assign candidate_n = {5{t4_distance_n}};
  for (genvar b = 0; b < 35; b++) begin : g_keep
    AOI22x1_ASAP7_75t_L u_keep (
      .A1(select[b / 7]), .A2(candidate_n[b]), .B1(select_n[b / 7]), .B2(kept_n[b]), .Y(next_distance[b])
    );
  end
  assign best_distance_next = next_distance[6:0];
  assign part_distance_next = next_distance[34:7];

  // Nearer: the borrow of t4 - kept, carried inverted so that every stage
  // takes the kept distance's QN: nb' = MAJ(t4, !kept, nb), nb = 1 at bit 0.
  logic [4:0] farther_or_equal;

  for (genvar k = 0; k < 5; k++) begin : g_nearer
    logic [6:0] no_borrow;
    OR2x2_ASAP7_75t_L u_first (.A(t4_distance[0]), .B(kept_n[7*k]), .Y(no_borrow[0]));
    for (genvar b = 1; b < 7; b++) begin : g_stage
      MAJx2_ASAP7_75t_L u_stage (.A(t4_distance[b]), .B(kept_n[7*k+b]), .C(no_borrow[b-1]), .Y(no_borrow[b]));
    end
    assign farther_or_equal[k] = no_borrow[6];
  end

  // A tie in the low cost bits passes the distance compare's borrow up the
  // loop's subtraction, so the loop's own carry chain decides the rest. The
  // borrow enters two gates after the compare, to keep the loop short.
  logic [4:0] low_differ;
  logic [4:0] tie_borrow;

  assign low_differ[0] = |(candidate0 ^ best0);
  assign low_differ[1] = |(candidate1 ^ best1);
  assign low_differ[2] = |(candidate2 ^ best2);
  assign low_differ[3] = 1'b1;
  assign low_differ[4] = |(candidate4 ^ best4);
  for (genvar k = 0; k < 5; k++) begin : g_tie
    NOR2x1_ASAP7_75t_L u_tie (.A(low_differ[k]), .B(farther_or_equal[k]), .Y(tie_borrow[k]));
    OR2x2_ASAP7_75t_L u_borrow (.A(borrow[k]), .B(tie_borrow[k]), .Y(borrow_with_tie[k]));
  end

endmodule
