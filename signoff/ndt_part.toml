# ============================================================================
# ndt_part.toml
# Sign-off configuration of the map partition
# ============================================================================

include = "signoff/ndt_part.limits.toml"
design  = "designs/ndt_part.json"

# Time-outs: patience multiplies every tool's time-out, 20 minutes for a
# final-netlist gate-level run. The longest run, test=stall,seed=7, simulates
# 202 us. Four final-netlist runs side by side ran at 594 to 682 ns/s in a
# gate-level run alone on the build machine (R21b: 296 to 341 s), and at
# 145 ns/s in a whole sign-off on another machine of the same kind (R21a:
# test=workload, 605 s for 88 us), where test=stall,seed=7 needs about 1393 s
# and timed out at 1200 s. Three sets its limit to 3600 s, 2.6 times the
# slower figure.
# make gatesim-times fails any run that takes more than half its limit.
patience = 3

[files]
synth = "build/ndt_part/synth/ndt_part.v"
def   = "build/ndt_part/final/ndt_part.def"
gds   = "build/ndt_part/final/ndt_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ndt_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndt_part.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: half the core period on every partition port
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4348]
output_ns = [0.0, 0.4348]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The bench runs the partition where it stands in the top, so the top's
# macros need their models here too
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, and inferred clock gates take test_mode as their test enable there; the functional mode holds scan_en and test_mode low"
