// Current MB queue. Up to four MBs wait in arrival order, each in a slot with
// its header fields in registers and its rows in two register files (left and
// right half of the row, address 16 x slot + row). The search reads one row a
// cycle from its MB's slot, and slots are freed in order. Rows of a
// background-refresh frame are dropped. After a core reset we drop beats up to
// a header with frame_start and leave the first such header of an ordinary
// frame on the port until the fetch stream has reached a frame start too. That
// header is then taken into the queue, or taken and dropped with its frame.
module mb_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_first,
  input  logic [127:0] pix_data,
  output logic         frame_held,
  output logic [3:0]   frame_number,
  input  logic         frame_go,
  input  logic         frame_skip,
  output logic         head_valid,
  output logic         head_complete,
  output logic         head_frame_start,
  output logic         head_refresh,
  output logic [17:0]  head_intra_cost,
  output logic [1:0]   head_slot,
  input  logic         admit,
  input  logic         release_slot,
  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [3:0]   read_row,
  output logic [127:0] cur_north,
  output logic [127:0] cur_south
);

  // pin registers
  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic         ready_q;

  always_ff @(posedge clk) begin
    in_first <= pix_first;
    in_data  <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      ready_q  <= pix_ready;
    end
  end

  // write side
  logic       dropping;
  logic       aligned;
  logic       discard;
  logic       frame_refresh;
  logic       expect_rows;
  logic [1:0] write_slot;
  logic [3:0] write_row;
  logic [3:0] slot_used;
  logic [3:0] slot_complete;
  logic [1:0] admit_slot;
  logic [1:0] free_slot;
  logic       header_refresh;
  logic       beat;
  logic       waiting_start;
  logic       header_beat;
  logic       header_write;
  logic       enter_refresh;
  logic       row_beat;

  assign beat        = in_valid && ready_q;
  assign header_beat = beat && in_first && (!dropping || in_data[18]) && !discard;
  assign row_beat    = beat && !in_first && !dropping && expect_rows;

  // An ordinary frame start waits on the port, so a core reset cannot lose
  // it. With ready low for two cycles the pin register shows the beat that
  // the port still offers. A refresh frame needs no fetch and goes on.
  assign waiting_start = !aligned && !discard && in_valid && !ready_q &&
                         in_first && in_data[18] && !in_data[19];

  assign frame_held   = waiting_start;
  assign frame_number = in_data[23:20];

  assign header_refresh = in_data[18] ? in_data[19] : frame_refresh;
  assign header_write   = header_beat;
  assign enter_refresh  = header_beat && header_refresh;

  // A skipped frame start is taken and dropped with the rest of its frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (frame_go) begin
        aligned <= 1'b1;
      end
      if (frame_skip) begin
        discard <= 1'b1;
      end else if (beat) begin
        discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping      <= 1'b1;
      frame_refresh <= 1'b0;
      expect_rows   <= 1'b0;
      write_slot    <= '0;
      write_row     <= '0;
      slot_used     <= '0;
      slot_complete <= '0;
      admit_slot    <= '0;
      free_slot     <= '0;
    end else begin
      if (frame_skip) begin
        dropping <= 1'b1;
      end
      if (header_beat) begin
        dropping                  <= 1'b0;
        frame_refresh             <= enter_refresh;
        slot_used[write_slot]     <= 1'b1;
        slot_complete[write_slot] <= enter_refresh;
        expect_rows               <= !enter_refresh;
        write_row                 <= '0;
        if (enter_refresh) begin
          write_slot <= write_slot + 2'd1;
        end
      end else if (row_beat) begin
        write_row <= write_row + 4'd1;
        if (write_row == 4'd15) begin
          slot_complete[write_slot] <= 1'b1;
          expect_rows               <= 1'b0;
          write_slot                <= write_slot + 2'd1;
        end
      end
      if (admit) begin
        admit_slot <= admit_slot + 2'd1;
      end
      if (release_slot) begin
        slot_used[free_slot]     <= 1'b0;
        slot_complete[free_slot] <= 1'b0;
        free_slot                <= free_slot + 2'd1;
      end
    end
  end

  // Ready is registered and two beats may already be on their way when it
  // falls, so it stays high only while the next two beats fit. Until the
  // streams are aligned it rises only for a beat that waits in the pin
  // register, after two cycles low, and never for a frame start that is to
  // wait, so a beat arrives at most every third cycle.
  logic       next_aligned;
  logic       next_discard;
  logic       next_expect_rows;
  logic [1:0] next_write_slot;
  logic [3:0] next_write_row;
  logic [3:0] next_free;
  logic       offered_start;

  assign next_aligned  = aligned || frame_go;
  assign next_discard  = discard || frame_skip;
  assign offered_start = in_first && in_data[18] && !in_data[19];

  always_comb begin
    next_expect_rows = expect_rows;
    next_write_slot  = write_slot;
    next_write_row   = write_row;
    next_free        = ~slot_used;
    if (release_slot) begin
      next_free[free_slot] = 1'b1;
    end
    if (header_beat) begin
      next_expect_rows      = !enter_refresh;
      next_write_row        = '0;
      next_free[write_slot] = 1'b0;
      if (enter_refresh) begin
        next_write_slot = write_slot + 2'd1;
      end
    end else if (row_beat) begin
      next_write_row = write_row + 4'd1;
      if (write_row == 4'd15) begin
        next_expect_rows = 1'b0;
        next_write_slot  = write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_ready <= 1'b0;
    end else if (!next_aligned) begin
      pix_ready <= !pix_ready && !ready_q && in_valid && next_free[next_write_slot] &&
                   (!offered_start || next_discard);
    end else if (next_expect_rows) begin
      pix_ready <= (next_write_row <= 4'd14) || next_free[next_write_slot + 2'd1];
    end else begin
      pix_ready <= next_free[next_write_slot];
    end
  end

  // header registers
  logic [17:0] slot_intra_cost  [4];
  logic        slot_frame_start [4];
  logic        slot_refresh     [4];

  logic queue_clk;
  logic [3:0] read_stage;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (header_write || read_valid || (|read_stage)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (header_write) begin
      slot_intra_cost[write_slot]  <= in_data[17:0];
      slot_frame_start[write_slot] <= in_data[18];
      slot_refresh[write_slot]     <= header_refresh;
    end
  end

  assign head_slot        = admit_slot;
  assign head_valid       = slot_used[admit_slot];
  assign head_complete    = slot_complete[admit_slot];
  assign head_intra_cost  = slot_intra_cost[admit_slot];
  assign head_frame_start = slot_frame_start[admit_slot];
  assign head_refresh     = slot_refresh[admit_slot];

  // row memories
  // The address is registered one cycle later than the reference address,
  // which brings the row to the broadcast registers in step with the
  // reference row without a separate alignment register.
  logic       read_enable;
  logic [5:0] read_address;
  logic [5:0] request_address;
  logic [63:0] left_data;
  logic [63:0] right_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage  <= '0;
      read_enable <= 1'b0;
    end else begin
      read_stage  <= {read_stage[2:0], read_valid};
      read_enable <= read_stage[0];
    end
  end

  always_ff @(posedge queue_clk) begin
    request_address <= {read_slot, read_row};
    read_address    <= request_address;
  end

  sram_1r1w_64x64 u_ram_left (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (left_data),
    .write_enable  (row_beat),
    .write_address ({write_slot, write_row}),
    .write_data    (in_data[63:0])
  );

  sram_1r1w_64x64 u_ram_right (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (right_data),
    .write_enable  (row_beat),
    .write_address ({write_slot, write_row}),
    .write_data    (in_data[127:64])
  );

  // output and broadcast registers
  logic [127:0] row_q;

  always_ff @(posedge queue_clk) begin
    row_q <= {right_data, left_data};
  end

  broadcast_reg #(
    .WIDTH (128)
  ) u_north (
    .clk (queue_clk),
    .d   (row_q),
    .q   (cur_north)
  );

  broadcast_reg #(
    .WIDTH (128)
  ) u_south (
    .clk (queue_clk),
    .d   (row_q),
    .q   (cur_south)
  );

  assert property (@(posedge clk) disable iff (rst)
    !(read_enable && row_beat && read_address == {write_slot, write_row}));

endmodule
