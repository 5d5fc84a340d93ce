// One Moonrise-ME on its own, for reading back the hand-off LEF and Liberty
module views_top (
  core_clk, core_rst_n, cfg_clk, cfg_rst_n, pix_valid, pix_ready, pix_first,
  pix_data, fetch_valid, fetch_ready, fetch_first, fetch_frame, fetch_data,
  res_valid, res_ready, res_last, res_data, bits_valid, bits_ready,
  bits_first, bits_count, cfg_req, cfg_ack, cfg_write, cfg_addr, cfg_wdata,
  cfg_rdata, scan_en, test_mode, scan_in, scan_out);

  input  core_clk;
  input  core_rst_n;
  input  cfg_clk;
  input  cfg_rst_n;
  input  pix_valid;
  output pix_ready;
  input  pix_first;
  input  [127:0] pix_data;
  input  fetch_valid;
  output fetch_ready;
  input  fetch_first;
  input  [3:0] fetch_frame;
  input  [127:0] fetch_data;
  output res_valid;
  input  res_ready;
  output res_last;
  output [63:0] res_data;
  input  bits_valid;
  output bits_ready;
  input  bits_first;
  input  [31:0] bits_count;
  input  cfg_req;
  output cfg_ack;
  input  cfg_write;
  input  [7:0] cfg_addr;
  input  [31:0] cfg_wdata;
  output [31:0] cfg_rdata;
  input  scan_en;
  input  test_mode;
  input  [7:0] scan_in;
  output [7:0] scan_out;

  moonrise_me u_me (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_first(pix_first),
    .pix_data(pix_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_first(fetch_first),
    .fetch_frame(fetch_frame),
    .fetch_data(fetch_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .bits_valid(bits_valid),
    .bits_ready(bits_ready),
    .bits_first(bits_first),
    .bits_count(bits_count),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
