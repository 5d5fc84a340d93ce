// Simulation model of the kit's fakeregfile_64x64, pins as in its LEF and Liberty
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // registered read, held between reads
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // The macro gives no defined data when one word is read and written on one
  // edge. The design ties rclk and wclk together, so wclk is high on that edge.
  // The check starts at the first edge with neither enable set, because before
  // the design's reset has acted its enables and addresses hold whatever the
  // flops powered up with, and any read then is discarded.
  logic armed = 1'b0;

  always @(posedge rclk) begin
    if (!ren_in && !wen_in)
      armed <= 1'b1;
  end

  always @(posedge rclk) begin
    assert (!(armed && ren_in && wen_in && wclk && raddr_in == waddr_in))
      else $error("fakeregfile_64x64: read and write of address %0d on one edge", raddr_in);
  end

endmodule
