// Reference row reads, one row a cycle. The four words of a pass row sit in
// four different banks, so we enable only those, register the chosen window's
// bank outputs, rotate them by bank index into the aligned row and copy the
// row into one broadcast register for each half of the array.
//
// At 16 columns every pass starts on a word boundary, so there is no byte
// shifter. COLUMNS values other than 16 are not implemented.
module ref_reader #(
  parameter int COLUMNS = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        req_valid,
  input  logic                        req_background,
  input  logic [5:0]                  req_row,
  input  logic [5:0]                  req_word,
  input  logic [3:0]                  req_index,
  output logic [7:0]                  read_enable_p,
  output logic [7:0]                  read_enable_b,
  output logic [47:0]                 read_address,
  input  logic [511:0]                read_data_p,
  input  logic [511:0]                read_data_b,
  output logic                        row_valid,
  output logic [3:0]                  row_index,
  output logic [8*(COLUMNS/2+15)-1:0] ref_north,
  output logic [8*(COLUMNS/2+15)-1:0] ref_south
);

  localparam int ROW_PIXELS  = COLUMNS + 15;
  localparam int COPY_PIXELS = COLUMNS / 2 + 15;

  // request tags: address, bank outputs, banks registered, aligned, broadcast
  logic [4:0] tag_valid;
  logic [2:0] tag_rotation [2];
  logic [3:0] tag_index [5];

  logic reader_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (req_valid || (|tag_valid[3:0])),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  // bank addresses
  // Word w0 + j of row r sits in bank (w0 + j + r) mod 8 at address
  // 6 x ((w0 + j - bank) mod 10) + r / 8. With rot = (w0 + r) mod 8, the
  // difference w0 + j - bank is w0 - rot for banks at or above rot and
  // w0 - rot + 8 below it.
  logic [2:0] rotation;
  logic [6:0] base;
  logic [3:0] slot_low;
  logic [3:0] slot_high;
  logic [5:0] address_low;
  logic [5:0] address_high;

  assign rotation = req_word[2:0] + req_row[2:0];
  assign base     = 7'(req_word) + 7'd10 - 7'(rotation);

  always_comb begin
    if (base >= 7'd40) begin
      slot_low = 4'(base - 7'd40);
    end else if (base >= 7'd30) begin
      slot_low = 4'(base - 7'd30);
    end else if (base >= 7'd20) begin
      slot_low = 4'(base - 7'd20);
    end else if (base >= 7'd10) begin
      slot_low = 4'(base - 7'd10);
    end else begin
      slot_low = 4'(base);
    end
  end

  assign slot_high    = (slot_low >= 4'd2) ? slot_low - 4'd2 : slot_low + 4'd8;
  assign address_low  = {slot_low, 2'b00} + {1'b0, slot_low, 1'b0} + {3'b000, req_row[5:3]};
  assign address_high = {slot_high, 2'b00} + {1'b0, slot_high, 1'b0} + {3'b000, req_row[5:3]};

  logic [7:0] bank_needed;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_needed[bank] = 3'(bank - 32'(rotation)) < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_p <= '0;
      read_enable_b <= '0;
    end else begin
      read_enable_p <= (req_valid && !req_background) ? bank_needed : 8'd0;
      read_enable_b <= (req_valid && req_background) ? bank_needed : 8'd0;
    end
  end

  always_ff @(posedge reader_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      read_address[6*bank +: 6] <= (3'(bank) < rotation) ? address_high : address_low;
    end
  end

  // tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], req_valid};
    end
  end

  always_ff @(posedge reader_clk) begin
    tag_rotation[0] <= rotation;
    tag_rotation[1] <= tag_rotation[0];
    tag_index[0]    <= req_index;
    for (int stage = 1; stage < 5; stage++) begin
      tag_index[stage] <= tag_index[stage-1];
    end
  end

  // window select into the bank registers
  // The selects are the read enables of the cycle before, one pair a bank,
  // so that each bit of the 512 is a single AND-OR.
  logic [7:0]   select_p;
  logic [7:0]   select_b;
  logic [511:0] bank_q;

  always_ff @(posedge reader_clk) begin
    select_p <= read_enable_p;
    select_b <= read_enable_b;
  end

  always_ff @(posedge reader_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_q[64*bank +: 64] <= (read_data_p[64*bank +: 64] & {64{select_p[bank]}}) |
                               (read_data_b[64*bank +: 64] & {64{select_b[bank]}});
    end
  end

  // rotate into the aligned row
  // Word j of the row is bank (rot + j) mod 8. The rotation is done in steps
  // of 4, 2 and 1 banks, each keeping only the words still needed, and each
  // step's select is registered with its complement.
  localparam int ROW_BITS = 8 * ROW_PIXELS;

  logic [2:0]            rotate_by;
  logic [2:0]            rotate_not;
  logic [1023:0]         bank_twice;
  logic [ROW_BITS+191:0] rotate_4;
  logic [ROW_BITS+63:0]  rotate_2;
  logic [ROW_BITS-1:0]   rotate_1;
  logic [ROW_BITS-1:0]   aligned_q;

  always_ff @(posedge reader_clk) begin
    rotate_by  <= tag_rotation[1];
    rotate_not <= ~tag_rotation[1];
  end

  assign bank_twice = {bank_q, bank_q};
  assign rotate_4   = (bank_twice[256 +: ROW_BITS+192] & {(ROW_BITS+192){rotate_by[2]}}) |
                      (bank_q[0 +: ROW_BITS+192] & {(ROW_BITS+192){rotate_not[2]}});
  assign rotate_2   = (rotate_4[128 +: ROW_BITS+64] & {(ROW_BITS+64){rotate_by[1]}}) |
                      (rotate_4[0 +: ROW_BITS+64] & {(ROW_BITS+64){rotate_not[1]}});
  assign rotate_1   = (rotate_2[64 +: ROW_BITS] & {ROW_BITS{rotate_by[0]}}) |
                      (rotate_2[0 +: ROW_BITS] & {ROW_BITS{rotate_not[0]}});

  always_ff @(posedge reader_clk) begin
    aligned_q <= rotate_1;
  end

  // broadcast copies
  broadcast_reg #(
    .WIDTH (8*COPY_PIXELS)
  ) u_north (
    .clk (reader_clk),
    .d   (aligned_q[0 +: 8*COPY_PIXELS]),
    .q   (ref_north)
  );

  broadcast_reg #(
    .WIDTH (8*COPY_PIXELS)
  ) u_south (
    .clk (reader_clk),
    .d   (aligned_q[8*(COLUMNS/2) +: 8*COPY_PIXELS]),
    .q   (ref_south)
  );

  assign row_valid = tag_valid[4];
  assign row_index = tag_index[4];

endmodule
