# ============================================================================
# fxu_slice.toml
# Sign-off configuration of the bank slice partition
# ============================================================================

include = "signoff/fxu_slice.limits.toml"
design = "designs/fxu_slice.json"

[files]
synth = "build/fxu_slice/1_synth.v"
odb   = "build/fxu_slice/6_final.odb"
gds   = "build/fxu_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fxu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxu_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "lane_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "ret_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "flit_*"
modes     = ["func"]
input_ns  = [0.0, 0.230]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "lvl_*"
modes     = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.230]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan and the chains are stitched after placement; the scan ports stand in the RTL with their outputs tied low"
