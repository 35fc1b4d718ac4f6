# ============================================================================
# ndt_top.toml
# Sign-off configuration of the top level
# ============================================================================

include        = "signoff/ndt_top.limits.toml"
design         = "design.json"
related_clocks = [["clk_core", "clk_reg"]]

# Views of the hardened partition, as its own build writes them
[vars]
part_views = "build/ndt_part/abstract"

[files]
synth = "build/ndt_top/synth/ndt_top.v"
def   = "build/ndt_top/final/ndt_top.def"
gds   = "build/ndt_top/final/ndt_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ndt_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ndt_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's groups
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["clk_reg_en"]
input_ns = [0.0, 0.300]

# The SoC holds scan_in static and leaves scan_out unread in the functional
# mode, so the scan ports keep only a token outside delay there
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[timing.port]]
name      = ["pt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["rec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.435]
output_ns = [0.0, 0.435]
load_ff   = 10.0

[[timing.port]]
name      = ["csr_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 0.780]
output_ns = [0.0, 0.780]

[[timing.port]]
name      = ["scan_*", "test_mode", "rst_core_n", "rst_reg_n"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pins and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the resets directly under scan control"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "ndt_part"
lef   = "$part_views/ndt_part.lef"
gds   = "build/ndt_part/final/ndt_part.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, and inferred clock gates take test_mode as their test enable there; the functional mode holds scan_en and test_mode low"
