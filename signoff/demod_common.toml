# The block's sign-off settings, which signoff/demod.toml and
# signoff/demod_steady.toml share. Each of the two adds its own power goal.
include = ["signoff/demod.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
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

# The flow's build folder; -D flow=FOLDER judges a layout built elsewhere
[vars]
flow = "build/flow"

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

# Faults that the project's own checks must catch. The outline setting
# moved while the layout keeps the frozen outline, and a memory turned away
# from its lane, must both fail the floorplan check.
[[fault]]
patch = "tests/faults/moved_outline.patch"
needs = ["build/flow/1_floorplan.def", "build/flow/3_place.def"]
command = "make check-floorplan-layout"
says = "the setting gives"

[[fault]]
name = "memory_turned_from_lane"
build = "sed -i -e '/^ *- u_cs0.u_macro /s/) N ;/) FS ;/' build/flow/3_place.def"
needs = ["build/flow/1_floorplan.def", "build/flow/3_place.def"]
command = "make check-floorplan-layout"
says = "u_cs0.u_macro is MX, planned R0"

# A spare cluster taken out of the placed layout leaves registers in the
# pocket above lane B beside u_pilot more than 150 um from a whole cluster,
# which the floorplan check must catch
[[fault]]
name = "spare_cluster_removed"
build = "sed -i -e '/^ *- spare_5_3_[a-z]*[0-9]* /d' -e 's/ ( spare_5_3_[a-z]*[0-9]* [A-Z_0-9]* )//g' build/flow/3_place.def"
needs = ["build/flow/1_floorplan.def", "build/flow/3_place.def"]
command = "make check-floorplan-layout"
says = "from the nearest whole spare cluster"

# A readout stage added without a change of the sequencer's readout delay, so
# every symbol leaves one cycle late. The RTL run of mode E shows it.
[[fault]]
name = "readout_stage"
patch = "tests/faults/readout_stage.patch"
command = "make check-latency-rtl LATENCY_RUNS=mode_e"
says = "symbol 0 left 6801 cycles after its sample, L_E is 6800"

# A control output left out of its reset, and a scan flop whose scan enable
# is cut in the routed layout, must fail the reset and scan shift checks.
[[fault]]
name = "car_valid_reset"
patch = "tests/faults/car_valid_reset.patch"
command = "make check-reset"
says = "RESET FAIL car_valid unknown"

[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py"
needs = ["build/flow/final.def"]
command = "make check-scan-routed"
says = "SCAN FAIL chain"

# channel_stats' operand b registers keep their last value while the unit is
# idle, so the estimator multiplier's OR bus mixes them into every other
# client's product (design review of release 3.0, row 3.0-1). Every mode run
# then misses the model from its first carrier, mode C soonest.
[[fault]]
name = "stats_operand_hold"
patch = "tests/faults/stats_operand_hold.patch"
command = "make sim RUN=mode_c"
says = "BENCH FAIL mode_c: first mismatch in tests/cases/mode_c at symbol 0 carrier 0"
