# ============================================================================
# icu_pair_eco4.toml  Sign-off of two abutted ICUs of release 1.4
# ============================================================================

# The pair built on the views and patched RTL of the result load ECO
include = "signoff/icu_pair.limits.toml"
design  = "$build/eco4/icu_pair.json"
patience = 3

# The build folder; a scratch build is judged with -D build=FOLDER
[vars]
build = "build"

# The port budgets count from the copies' mean register arrival in the
# views; the early run, before the copies exist, counts them from the ports
port_clocks = "views"

[files]
synth = "$build/icu_pair_eco4/synth.v"
def   = "$build/icu_pair_eco4/final.def"
gds   = "$build/icu_pair_eco4/pair_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/icu_pair_func.sdc"]
vars = { VIEWS_DIR = "$build/icu_eco4/views", PORT_CLOCKS = "$port_clocks" }

[[mode]]
name = "shift"
sdc  = ["constraints/icu_pair_shift.sdc"]
vars = { VIEWS_DIR = "$build/icu_eco4/views", PORT_CLOCKS = "$port_clocks" }

# ============================================================================
# Clocks
# ============================================================================

# The node's registers, as seen at the pair's ports: the real clocks' period
# and uncertainty in each mode
[[timing.clock]]
name           = "core_clk_node"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "fab_clk_node"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "core_clk_node"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "fab_clk_node"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ============================================================================
# Ports
# ============================================================================

# Drivers and loads of the specification, as at a single copy
[[timing.port]]
name   = "c0_ring_in_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "c0_red_in_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "c1_ring_out_*"
load_ff = 2

[[timing.port]]
name    = "c1_red_out_*"
load_ff = 2

# Scan ports in functional mode: 600 ps for chain 15 on fab_clk, 350 ps for
# the chains on core_clk
[[timing.port]]
name      = "c*_scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = "c*_scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "c*_scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "c*_scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.35]

# Shift mode: 3.0 ns at the scan ports and scan_en, the functional budgets
# at the west, north, south and AHB-Lite ports
[[timing.port]]
name      = "c*_scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "c*_scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "c*_scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "c*_force_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "c*_pos_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "c*_ring_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "c*_red_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "c*_ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "c*_irq"
modes     = ["shift"]
output_ns = [0.0, 1.0]

# The remaining ports in shift mode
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

# The hardened ICU after the ECO; its views come from the ECO's layout, and
# its level is judged by the ECO's own sign-off run
[[macro]]
name   = "icu"
report = "build/signoff/icu_eco4/report.json"
lef  = "$build/icu_eco4/views/icu.lef"
gds  = "$build/icu_eco4/final.gds"
lib  = { slow = "$build/icu_eco4/views/icu_SS.lib", typical = "$build/icu_eco4/views/icu_TT.lib", fast = "$build/icu_eco4/views/icu_FF.lib" }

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
hold   = { c0_scan_en = 0, c1_scan_en = 0 }
ports  = ["c*_scan_in*", "c*_scan_out*"]
stage  = "layout"
reason = "each copy's scan flops are swapped in and stitched by location in the ICU flow; the RTL ties scan_out low"

# ============================================================================
# Crossings
# ============================================================================

# The synchronizers lie inside the copies, where this level sees no
# flip-flop; the copy's own sign-off checks them as reset crossings.
[[crossing]]
scheme = "other"
from   = ["c*_core_rst_n", "c*_fab_rst_n", "c*_net_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized into every clock that uses it by two plain flops inside each copy, which the copy's own sign-off checks as reset crossings"

[[crossing]]
scheme = "other"
from   = ["c0_scan_en", "c1_scan_en"]
modes  = ["shift"]
reason = "scan_en is bounded to both clocks' scan flops by its own maximum delay of 4,176 ps; the tester holds it for several shift cycles around each capture"

[[crossing]]
scheme = "other"
from   = ["c*_core_rst_n", "c*_fab_rst_n", "c*_net_rst_n"]
modes  = ["shift"]
reason = "shift mode bypasses the reset synchronizers; the tester holds the resets while it shifts"

# ============================================================================
# Power
# ============================================================================

# Each copy draws the power of the ECO's own run (40.359 mW at TT with the
# workload, the recorded run of runs/signoff.csv).
# The pair counts a copy's power from that run only once it has passed, so
# the figure is given here.
[power]
macro_mw.icu = 40.359
