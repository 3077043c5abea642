# ============================================================================
# icu_layout.sdc  Layout additions to the functional constraints
# ============================================================================

# Layout leaves scan_en free, so that the shift paths get hold repair and
# the enable gets a buffer tree. Sign-off holds it by mode.
unset_case_analysis [get_ports scan_en]

set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]
set_input_delay {*}$core_outside -max 350 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0   [get_ports scan_en]
set_input_delay {*}$fab_outside  -max 600 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside  -min 0   -add_delay [get_ports scan_en]
