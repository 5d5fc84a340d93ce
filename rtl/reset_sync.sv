// Reset synchronizer with two cycles of extra hold after release
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic released;
  logic [1:0] hold;

  // synchronizer and hold stages
  always_ff @(posedge clk) begin
    meta <= reset_n_in;
    released <= meta;
    hold <= {hold[0], released};
  end

  // Assertion follows the second stage directly, release waits for the hold
  // stages as well. In test mode the pin drives the reset for scan control.
  assign reset = test_mode ? !reset_n_in : !(released & hold[0] & hold[1]);

endmodule
