# Release 2.0.1: the statistics interrupt and revision 3, made in metal
# alone on the routed database of release 2.0 with its spare cells. Limits,
# feed points, modes and crossings are 2.0's; the design is the patched copy
# of the RTL and testbench under build/eco2/src (make eco2-source).
include = ["signoff/demod.limits.toml", "signoff/feed_points.toml"]
design = "build/eco2/src/design.json"
# At about 75,000 cells and eight memories the decks and extraction need
# longer than the tools' own time-outs
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The eight memories: five 512x64 (u_ring0, u_ring1, u_cs0 to u_cs2), one
# 256x64 (u_pilot) and two 512x32 (u_twiddle, u_taps)
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The change's build folder and the start database of release 2.0
[vars]
flow = "build/eco2"
start = "build/flow"

[files]
synth = "$flow/synth/demod.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into eight chains after global placement"

# Crossings between reg_clk and core_clk, as the specification's Register
# port section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_flag", "u_reg_port.acknowledge_flag", "u_reg_file.interrupt_request"]
reason = "request, acknowledge and interrupt flags, each through a sync_2ff of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.held", "u_reg_reset.held"]
reason = "the released state of each domain's reset, through a sync_2ff of the other clock, used there as a synchronous clear and a request hold-off"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_write_data", "u_reg_file.access_read_data"]
reason = "holding registers, stable for two cycles of the receiving clock before the synchronized flag that selects them is seen"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from reg_clk to core_clk"

# South pins in functional mode, which the specification's port table
# leaves to the project: scan pins keep a 2 ns budget so that no endpoint
# is unconstrained, and clocks, resets and test pins are driven like the rest.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "reg_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# Release 2.0's final layout, of which only wires and vias may change: the
# same cells in the same places, fill included, the same ports, pins and
# outline and the same clock trees
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# Goals of a metal-only change: no cell added, removed, moved or resized,
# and at most twice the rerouted nets that the specification estimates
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
