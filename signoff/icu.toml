# ============================================================================
# icu.toml  Sign-off configuration of the ICU macro
# ============================================================================

include = "signoff/icu.limits.toml"
design  = "designs/icu.json"
patience = 3

[files]
synth = "build/icu/synth.v"
def   = "build/icu/final.def"
gds   = "build/icu/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/icu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icu_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# Drivers and loads of the specification: a south pin is driven by the
# neighbour's edge register, a north pin loads the neighbour's, and the
# streams, bus and scan ports see a stronger driver and a longer wire.
[[timing.port]]
name   = "ring_in_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "red_in_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "ring_out_*"
load_ff = 2

[[timing.port]]
name    = "red_out_*"
load_ff = 2

# Scan ports in functional mode: 30% of the period of their chain's clock
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.35]

# Shift mode keeps the functional budgets at the functional ports and gives
# the scan ports and scan_en 30% of the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement; the RTL ties scan_out low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n", "net_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized into every clock that uses it by two plain flops"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n", "net_rst_n"]
modes  = ["shift"]
reason = "shift mode bypasses the reset synchronizers; the tester holds the resets while it shifts"
