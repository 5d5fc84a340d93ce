# Netlist of a layout database for the scan shift check, without physical-only cells
read_db $::env(SCAN_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
