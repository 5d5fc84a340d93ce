// Broadcast register for one half of the SAD array. Each half gets its own
// instance, so that synthesis keeps the copies apart and each copy drives
// only the columns of its half.
module broadcast_reg #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
