include = "signoff/moonrise_me.limits.toml"
design = "eco/background_skip/design.json"

# simulation models of the kit's SRAM macros
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# databases of the ECO step (background skip on the tie-break step), from the base run RUN (make signoff passes -D run=RUN)
[vars]
run = "final"

[files]
synth = "build/flow/results/asap7/moonrise_me/$run-eco/1_2_yosys.v"   # the patched RTL, synthesized
odb = "build/flow/results/asap7/moonrise_me/$run-eco/6_final.odb"
gds = "build/flow/results/asap7/moonrise_me/$run-eco/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after the floorplan, and the chains are stitched in the layout"

# resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg/settings_req", "u_cfg/settings_ack", "u_cfg/snapshot_request", "u_cfg/stat_req", "u_cfg/stat_ack", "u_cfg/core_reset_level", "u_cfg/settings_refuse", "u_cfg/fence", "u_cfg/fence_ack"]
reason = "four-phase handshake levels, the fence after a core reset and the core reset level, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg/snapshot_*"]
reason = "the snapshot holds still from request to acknowledge, and the staging gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg/stat_hold_*"]
reason = "the held figures stay still from request to acknowledge, and the statistics gate opens on the synchronized request"

# outline, fixed at RTL freeze (core 138.672 x 207.900 um, 2.16 um margin)
[[goal]]
figure = "die_width_um"
min = 142.99
max = 143.0

[[goal]]
figure = "die_height_um"
min = 212.21
max = 212.23

# The step starts from the routed database before it. Macros and the power
# grid are held by scripts/check_frozen.tcl.
[frozen]
start = "build/flow/results/asap7/moonrise_me/$run-tiebreak/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_cfg/bg_skip_threshold*", "u_cfg/snapshot_bg_skip_threshold*", "u_cfg/set_bg_skip_threshold*", "u_mode/frame_bg_skip_threshold*", "u_mode/zero_below_threshold*", "u_mode/g_entry*bg_skip_q*"]
reason = "the threshold field, its snapshot, staging and frame copies and the per-MB skip bit are new registers on clock leaves that already exist"

# the change's own budget
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 500
