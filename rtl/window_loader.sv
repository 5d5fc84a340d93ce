// Reference window loader. The window of a stripe follows from its place in
// the fetch order and its index from the window's global stripe counter, and
// each beat goes as two words into two banks by the bank map. A stripe is
// taken only while its slot is free (index at most the window's limit + 4),
// and each window reports how many of its stripes are complete. After a core
// reset the first beat with fetch_first waits on the port until the pixel
// stream has reached a frame start too.
module window_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic         fetch_first,
  input  logic [3:0]   fetch_frame,
  input  logic [127:0] fetch_data,
  output logic         frame_held,
  output logic [3:0]   frame_number,
  input  logic         frame_go,
  input  logic         frame_skip,
  input  logic [7:0]   frame_width_m1,
  input  logic [4:0]   limit_b,
  input  logic [4:0]   limit_p,
  output logic [4:0]   stripes_b,
  output logic [4:0]   stripes_p,
  output logic [7:0]   write_enable_b,
  output logic [7:0]   write_enable_p,
  output logic [5:0]   write_address_even,
  output logic [5:0]   write_address_odd,
  output logic [63:0]  write_data_even,
  output logic [63:0]  write_data_odd
);

  // order of the stripes in a frame
  typedef enum logic [2:0] {
    DROP,        // after a core reset or a skipped frame, until fetch_first
    START_B,     // stripe 0 of row 0
    START_P,
    TRIPLE_B,    // stripes 1 to 3 at a row start
    TRIPLE_P,
    PAIR_B,      // first prefetch pair of a row
    PAIR_P,
    NEXT_B       // B of the next pair, or the first B of the next row start
  } order_t;

  // pin registers
  logic         in_valid;
  logic         in_first;
  logic [3:0]   in_frame;
  logic [127:0] in_data;
  logic         ready_q;

  always_ff @(posedge clk) begin
    in_first <= fetch_first;
    in_frame <= fetch_frame;
    in_data  <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      in_valid <= fetch_valid;
      ready_q  <= fetch_ready;
    end
  end

  order_t     order;
  logic [1:0] triple_count;
  logic [7:0] pair_index;
  logic [5:0] row;
  logic       beat;
  logic       keep;

  // frame start waiting after a core reset
  // The beat stays on the port, so a core reset cannot lose it. With ready
  // low for two cycles the pin register shows the beat that the port still
  // offers. A matched frame start is then taken as stripe 0 row 0, and a
  // skipped one is taken and dropped with the rest of its frame.
  logic pass;
  logic discard;
  logic next_pass;
  logic next_discard;

  assign beat = in_valid && ready_q;
  assign keep = beat && (order != DROP || (in_first && pass));

  assign frame_held   = order == DROP && !pass && !discard && in_valid && !ready_q && in_first;
  assign frame_number = in_frame;
  assign next_pass    = pass || frame_go;
  assign next_discard = discard || frame_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass    <= 1'b0;
      discard <= 1'b0;
    end else if (beat) begin
      pass    <= 1'b0;
      discard <= 1'b0;
    end else begin
      pass    <= next_pass;
      discard <= next_discard;
    end
  end

  // NEXT_B is resolved by the frame width only once its stripe is in
  // progress. By then the first MB of the frame has finished its background
  // search, so the width in force is that of the frame.
  logic row_end;

  assign row_end = pair_index == frame_width_m1;

  // stripe of the beat
  order_t beat_order;
  logic   beat_background;
  logic [5:0] beat_row;

  always_comb begin
    beat_order = in_first ? START_B : order;
    beat_row   = in_first ? 6'd0 : row;
  end

  assign beat_background = beat_order == START_B || beat_order == TRIPLE_B ||
                           beat_order == PAIR_B || beat_order == NEXT_B;

  // successor of a finished stripe
  order_t     next_order;
  logic [1:0] next_triple_count;
  logic [7:0] next_pair_index;

  always_comb begin
    next_triple_count = triple_count;
    next_pair_index   = pair_index;
    case (beat_order)
      START_P: begin
        next_order        = TRIPLE_B;
        next_triple_count = 2'd0;
      end
      TRIPLE_B: begin
        next_order        = (triple_count == 2'd2) ? TRIPLE_P : TRIPLE_B;
        next_triple_count = (triple_count == 2'd2) ? 2'd0 : triple_count + 2'd1;
      end
      TRIPLE_P: begin
        next_order        = (triple_count == 2'd2) ? PAIR_B : TRIPLE_P;
        next_triple_count = (triple_count == 2'd2) ? 2'd0 : triple_count + 2'd1;
        next_pair_index   = '0;
      end
      PAIR_B: begin
        next_order = PAIR_P;
      end
      PAIR_P: begin
        next_order = NEXT_B;
      end
      NEXT_B: begin
        if (row_end) begin
          next_order        = TRIPLE_B;
          next_triple_count = 2'd1;
        end else begin
          next_order      = PAIR_P;
          next_pair_index = pair_index + 8'd1;
        end
      end
      default: begin
        next_order = START_P;
      end
    endcase
  end

  // state after the beat
  logic [4:0] beat_stripe;
  logic       stripe_done;
  order_t     fill_order;
  logic [1:0] fill_triple_count;
  logic [7:0] fill_pair_index;
  logic [5:0] fill_row;
  logic [4:0] fill_stripes_b;
  logic [4:0] fill_stripes_p;

  function automatic logic [4:0] stripe_after(input logic [4:0] stripe);
    return (stripe == 5'd19) ? 5'd0 : stripe + 5'd1;
  endfunction

  assign beat_stripe = beat_background ? stripes_b : stripes_p;
  assign stripe_done = beat_row == 6'd47;

  always_comb begin
    fill_order        = order;
    fill_triple_count = triple_count;
    fill_pair_index   = pair_index;
    fill_row          = row;
    fill_stripes_b    = stripes_b;
    fill_stripes_p    = stripes_p;
    if (keep && stripe_done) begin
      fill_order        = next_order;
      fill_triple_count = next_triple_count;
      fill_pair_index   = next_pair_index;
      fill_row          = '0;
      if (beat_background) begin
        fill_stripes_b = stripe_after(stripes_b);
      end else begin
        fill_stripes_p = stripe_after(stripes_p);
      end
    end else if (keep) begin
      fill_order = beat_order;
      fill_row   = beat_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order        <= DROP;
      triple_count <= '0;
      pair_index   <= '0;
      row          <= '0;
      stripes_b    <= '0;
      stripes_p    <= '0;
    end else if (frame_skip) begin
      order <= DROP;
      row   <= '0;
    end else begin
      order        <= fill_order;
      triple_count <= fill_triple_count;
      pair_index   <= fill_pair_index;
      row          <= fill_row;
      stripes_b    <= fill_stripes_b;
      stripes_p    <= fill_stripes_p;
    end
  end

  // Ready is registered and two beats may already be on their way when it
  // falls, so it stays high only while the stripe in progress is free and,
  // on its last row, the stripe after it as well. While dropping it rises only
  // for a beat that waits in the pin register, after two cycles low, and
  // never for a frame start that is to wait.
  function automatic logic stripe_free(input logic [4:0] stripe, input logic [4:0] limit);
    logic [4:0] distance;
    distance = (stripe >= limit) ? stripe - limit : stripe + 5'd20 - limit;
    return distance <= 5'd4;
  endfunction

  logic fill_background;
  logic fill_free;
  logic follow_free;
  logic free_b_now;
  logic free_b_after;
  logic free_p_now;
  logic free_p_after;

  assign free_b_now   = stripe_free(fill_stripes_b, limit_b);
  assign free_b_after = stripe_free(stripe_after(fill_stripes_b), limit_b);
  assign free_p_now   = stripe_free(fill_stripes_p, limit_p);
  assign free_p_after = stripe_free(stripe_after(fill_stripes_p), limit_p);

  assign fill_background = fill_order == START_B || fill_order == TRIPLE_B ||
                           fill_order == PAIR_B || fill_order == NEXT_B;
  assign fill_free       = fill_background ? free_b_now : free_p_now;

  always_comb begin
    case (fill_order)
      START_P, PAIR_P: follow_free = free_b_now;
      TRIPLE_B:        follow_free = (fill_triple_count == 2'd2) ? free_p_now : free_b_after;
      TRIPLE_P:        follow_free = (fill_triple_count == 2'd2) ? free_b_now : free_p_after;
      NEXT_B:          follow_free = row_end ? free_b_after : free_p_now;
      default:         follow_free = free_p_now;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ready <= 1'b0;
    end else if (fill_order == DROP) begin
      fetch_ready <= !fetch_ready && !ready_q && in_valid && (!in_first || next_pass || next_discard);
    end else begin
      fetch_ready <= fill_free && (fill_row <= 6'd46 || follow_free);
    end
  end

  // bank map
  // Word w = 2t + h of row r goes to bank (w + r) mod 8 at address
  // 6 x ((w - bank) mod 10) + r / 8. The two words of a beat land in
  // neighbouring banks, one even and one odd.
  logic [2:0] bank_first;
  logic [6:0] base;
  logic [3:0] slot_first;
  logic [3:0] slot_second;
  logic [5:0] address_first;
  logic [5:0] address_second;

  assign bank_first = 3'({beat_stripe, 1'b0}) + beat_row[2:0];
  assign base       = 7'({beat_stripe, 1'b0}) + 7'd10 - 7'(bank_first);

  always_comb begin
    if (base >= 7'd40) begin
      slot_first = 4'(base - 7'd40);
    end else if (base >= 7'd30) begin
      slot_first = 4'(base - 7'd30);
    end else if (base >= 7'd20) begin
      slot_first = 4'(base - 7'd20);
    end else if (base >= 7'd10) begin
      slot_first = 4'(base - 7'd10);
    end else begin
      slot_first = 4'(base);
    end
  end

  assign slot_second    = (bank_first != 3'd7) ? slot_first
                        : (slot_first >= 4'd2) ? slot_first - 4'd2 : slot_first + 4'd8;
  assign address_first  = {slot_first, 2'b00} + {1'b0, slot_first, 1'b0} + {3'b000, beat_row[5:3]};
  assign address_second = {slot_second, 2'b00} + {1'b0, slot_second, 1'b0} + {3'b000, beat_row[5:3]};

  // write registers
  logic [7:0] bank_pair;

  assign bank_pair = 8'(9'd3 << bank_first) | {7'd0, bank_first == 3'd7};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_b <= '0;
      write_enable_p <= '0;
    end else begin
      write_enable_b <= (keep && beat_background) ? bank_pair : 8'd0;
      write_enable_p <= (keep && !beat_background) ? bank_pair : 8'd0;
    end
  end

  logic loader_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (keep),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  always_ff @(posedge loader_clk) begin
    if (beat_row[0]) begin
      write_address_odd  <= address_first;
      write_address_even <= address_second;
      write_data_odd     <= in_data[63:0];
      write_data_even    <= in_data[127:64];
    end else begin
      write_address_even <= address_first;
      write_address_odd  <= address_second;
      write_data_even    <= in_data[63:0];
      write_data_odd     <= in_data[127:64];
    end
  end

endmodule
