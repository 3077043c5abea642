# ============================================================================
# icu_eco4.toml  Sign-off of the ICU macro after the result load ECO
# ============================================================================

# Release 1.4: the routed release 1.3 macro with the ECO of flow/eco4.tcl,
# judged against the patched RTL and bench and the same locked limits
include = "signoff/icu.limits.toml"
design  = "$build/eco4/icu.json"
patience = 3

# The build folder; a scratch build is judged with -D build=FOLDER
[vars]
build = "build"

# The patched RTL's netlist is the reference that the ECO is proved against
[files]
synth = "$build/icu_eco4/synth.v"
def   = "$build/icu_eco4/final.def"
gds   = "$build/icu_eco4/final.gds"

# ============================================================================
# What the ECO keeps
# ============================================================================

# The start is the routed release 1.3 macro. The ECO moves one input pin
# from one net to another and adds, removes, moves or resizes no cell.
[frozen]
start  = "$build/icu_eco3/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Bounds of the change, derived in the ECO's record before its run: no
# cell, and the two nets whose pins change, with four neighbours a net for
# the wires that the router moves
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10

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

# Scan ports in functional mode: 600 ps for chain 15 on fab_clk, 350 ps for
# the chains on core_clk
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.35]

# Shift mode: 3.0 ns at the scan ports and scan_en, the functional budgets
# at the west, north, south and AHB-Lite ports
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = "force_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "pos_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "red_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "irq"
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
# Registers that synthesis joined
# ============================================================================

# The control registers of some of the frame's multiply-accumulate units
# equal those of their neighbours from reset on, and synthesis keeps one of
# each set. The equivalence check proves the synthesized netlist equal to
# the RTL register by register; the RTL comparison here cannot follow the
# joins.
[[retimed]]
registers = ["u_settle_unit.u_frame.g_projection[7].u_mac.first_q",
             "u_settle_unit.u_frame.g_projection[8].u_mac.first_q",
             "u_settle_unit.u_frame.g_y[0].u_mac.first_q",
             "u_settle_unit.u_frame.g_y[0].u_mac.negate_q",
             "u_settle_unit.u_frame.g_y[0].u_mac.select_q",
             "u_settle_unit.u_frame.g_y[1].u_mac.first_q",
             "u_settle_unit.u_frame.g_y[1].u_mac.negate_q",
             "u_settle_unit.u_frame.g_y[1].u_mac.select_q",
             "u_settle_unit.u_frame.g_y[1].lane_phase"]
reason    = "equal control registers of the SETTLE frame's multiply-accumulate units, joined by synthesis and proved by the equivalence check"

# ============================================================================
# Unused port bits
# ============================================================================

# The stream words carry their fields in the low bits; the rest is zero out
# and ignored in, and the bus takes word accesses only.
[[allow]]
what   = "constant_output"
names  = ["pos_out_data[110]", "pos_out_data[111]", "pos_out_data[112]", "pos_out_data[113]", "pos_out_data[114]", "pos_out_data[115]", "pos_out_data[116]", "pos_out_data[117]", "pos_out_data[118]", "pos_out_data[119]", "pos_out_data[120]", "pos_out_data[121]", "pos_out_data[122]", "pos_out_data[123]", "pos_out_data[124]", "pos_out_data[125]", "pos_out_data[126]", "pos_out_data[127]"]
reason = "bits 127 to 110 of a position word are zero by the specification's format (x, y, z, atom index, step parity, type)"

[[allow]]
what   = "unread_input"
names  = ["force_in_data[106]", "force_in_data[107]", "force_in_data[108]", "force_in_data[109]", "force_in_data[110]", "force_in_data[111]", "force_in_data[112]", "force_in_data[113]", "force_in_data[114]", "force_in_data[115]", "force_in_data[116]", "force_in_data[117]", "force_in_data[118]", "force_in_data[119]", "force_in_data[120]", "force_in_data[121]", "force_in_data[122]", "force_in_data[123]", "force_in_data[124]", "force_in_data[125]", "force_in_data[126]", "force_in_data[127]"]
reason = "bits 127 to 106 of a force word are zero by the specification's format (fx, fy, fz, atom index, step parity) and not read"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the register block takes word accesses only, so the byte address bits are unused, and HTRANS[1] alone tells a transfer from IDLE or BUSY"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_path.request", "u_command_path.acknowledge", "u_result_path.request", "u_result_path.acknowledge"]
reason = "toggle request and acknowledge of the two ordered handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_result_path.hold_data"]
reason = "status and results, loaded only while no request is outstanding and held until their acknowledge; the register block takes them behind the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_command_path.hold_data"]
reason = "commands, loaded only while no request is outstanding and held until their acknowledge; the core decodes the held word only while the synchronized request is new, so it has been stable for at least a core cycle when first used and stays so until the acknowledge returns"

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
