include = "signoff/demod.limits.toml"
design = "design.json"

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

[files]
synth = "build/flow/synth/demod.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into eight chains after global placement"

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
