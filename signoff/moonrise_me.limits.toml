# Moonrise-ME limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 2

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each active SRAM macro
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clock drivers
[[timing.port]]
name = ["core_clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_L"

# functional interfaces
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["bits_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sustained throughput: cycles between macroblock results
[[goal]]
figure = "bench_mb_cycles"
max = 1920

# outline fixed at RTL freeze: core 138.672 x 207.900 um (1.5 tall to 1 wide
# at 48% starting utilization) inside a 2.16 um margin
[[goal]]
figure = "die_area_um2"
min = 30345
max = 30347
