// The SAD columns of a pass. Column c compares the current row with reference
// pixels c to c + 15 of the aligned row, so the columns hold the candidates of
// a pass side by side. Row tags travel beside the column pipeline, and the
// partition sums leave through column 0's hold register, one candidate a cycle.
module sad_array #(
  parameter int COLUMNS = 16
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           row_valid,
  input  logic [3:0]                     row_index,
  input  logic [8*(COLUMNS/2+15)-1:0]    ref_north,
  input  logic [8*(COLUMNS/2+15)-1:0]    ref_south,
  input  logic [127:0]                   cur_north,
  input  logic [127:0]                   cur_south,
  output logic                           result_valid,
  output logic [55:0]                    result_sad
);

  localparam int HALF = COLUMNS / 2;

  // row tags: column inputs, differences, tree 1, then the accumulator enables
  logic [2:0] tag_valid;
  logic       tag_lower [3];
  logic       tag_first [4];
  logic       tag_last  [3];
  logic       acc_upper;
  logic       acc_lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      acc_upper <= 1'b0;
      acc_lower <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], row_valid};
      acc_upper <= tag_valid[2] && !tag_lower[2];
      acc_lower <= tag_valid[2] && tag_lower[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_lower[0] <= row_index[3];
    tag_first[0] <= row_index[2:0] == 3'd0;
    tag_last[0]  <= row_index == 4'd15;
    for (int stage = 1; stage < 3; stage++) begin
      tag_lower[stage] <= tag_lower[stage-1];
      tag_last[stage]  <= tag_last[stage-1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      tag_first[stage] <= tag_first[stage-1];
    end
  end

  // pass end and result shift
  // Load and shift are registered as a complementary pair for the hold
  // registers of every column.
  logic       hold_load;
  logic       hold_shift;
  logic       pass_end;
  logic [3:0] result_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end     <= 1'b0;
      hold_load    <= 1'b0;
      hold_shift   <= 1'b1;
      result_valid <= 1'b0;
      result_count <= '0;
    end else begin
      pass_end   <= tag_valid[2] && tag_last[2];
      hold_load  <= pass_end;
      hold_shift <= !pass_end;
      if (hold_load) begin
        result_valid <= 1'b1;
        result_count <= '0;
      end else if (result_valid) begin
        result_count <= result_count + 4'd1;
        if (result_count == 4'd15) begin
          result_valid <= 1'b0;
        end
      end
    end
  end

  // A pass must not end before the previous one has left the hold chain.
  assert property (@(posedge clk) disable iff (rst)
    !(hold_load && result_valid && result_count != 4'd15));

  logic column_enable;

  assign column_enable = row_valid || (|tag_valid) || hold_load || result_valid;

  // columns
  logic [55:0] hold_chain [COLUMNS+1];

  assign hold_chain[COLUMNS] = '0;
  assign result_sad          = hold_chain[0];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [127:0] ref_row;
    logic [127:0] cur_row;

    if (column < HALF) begin : g_north
      assign ref_row = ref_north[8*column +: 128];
      assign cur_row = cur_north;
    end else begin : g_south
      assign ref_row = ref_south[8*(column-HALF) +: 128];
      assign cur_row = cur_south;
    end

    sad_column u_column (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (column_enable),
      .ref_row    (ref_row),
      .cur_row    (cur_row),
      .acc_upper  (acc_upper),
      .acc_lower  (acc_lower),
      .acc_first  (tag_first[3]),
      .hold_load  (hold_load),
      .hold_shift (hold_shift),
      .hold_in    (hold_chain[column+1]),
      .hold_out   (hold_chain[column])
    );
  end

endmodule
