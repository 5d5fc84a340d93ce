// One reference window: eight banks of 64 words by 64 bits
module ref_window (
  input  logic         clk,
  input  logic [7:0]   write_enable,
  input  logic [5:0]   write_address_even,
  input  logic [5:0]   write_address_odd,
  input  logic [63:0]  write_data_even,
  input  logic [63:0]  write_data_odd,
  input  logic [7:0]   read_enable,
  input  logic [47:0]  read_address,
  output logic [511:0] read_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [5:0] write_address;

    assign write_address = (bank % 2 == 0) ? write_address_even : write_address_odd;

    sram_1r1w_64x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[6*bank +: 6]),
      .read_data     (read_data[64*bank +: 64]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    ((bank % 2 == 0) ? write_data_even : write_data_odd)
    );

    assert property (@(posedge clk)
      !(read_enable[bank] && write_enable[bank] && read_address[6*bank +: 6] == write_address));
  end

endmodule
