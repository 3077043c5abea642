# ============================================================================
# icu_pair_func.sdc  Functional mode constraints of two abutted ICUs
# ============================================================================

# Times in ps, capacitances in fF. Copy c0 lies south, c1 north; the shared
# edge joins c0's north pins to c1's south pins inside the pair.

# ============================================================================
# Clocks
# ============================================================================

# One clock name on both copies' ports, as the node drives them
create_clock -name core_clk -period 1176 [get_ports {c0_core_clk c1_core_clk}]
create_clock -name fab_clk  -period 2000 [get_ports {c0_fab_clk c1_fab_clk}]

# Neighbouring copies may see core_clk up to 25 ps apart, either way. The
# range reaches each copy's port on its own, so the shared edge is timed
# with the skew both ways.
set_clock_latency -source -early 0  [get_clocks core_clk]
set_clock_latency -source -late  25 [get_clocks core_clk]

# The node's tree delivers each clock to a copy's port ahead of the node's
# own registers by the copy's mean register arrival, so that the copy's
# registers line up with the node's. The port budgets therefore count from
# virtual clocks that arrive that much after the clock ports, as the ICU's
# views stage measures it at each corner. Before the layout they count from
# the ports, as a copy's own budgets do (PORT_CLOCKS = ports).
if {$::env(PORT_CLOCKS) eq "views"} {
    if {[info exists ::env(SIGNOFF_CORNER)]} {
        set corner $::env(SIGNOFF_CORNER)
    } else {
        set corner $::env(CORNER)
    }
    source $::env(VIEWS_DIR)/icu_${corner}_arrival.tcl
} elseif {$::env(PORT_CLOCKS) eq "ports"} {
    set copy_arrival(core_clk) 0.0
    set copy_arrival(fab_clk)  0.0
} else {
    error "PORT_CLOCKS is $::env(PORT_CLOCKS), not views or ports"
}
create_clock -name core_clk_node -period 1176
create_clock -name fab_clk_node  -period 2000
set_clock_latency -source $copy_arrival(core_clk) [get_clocks core_clk_node]
set_clock_latency -source $copy_arrival(fab_clk)  [get_clocks fab_clk_node]

set_clock_uncertainty -setup 35 [get_clocks {core_clk core_clk_node}]
set_clock_uncertainty -setup 60 [get_clocks {fab_clk fab_clk_node}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk fab_clk core_clk_node fab_clk_node}]

# ============================================================================
# Variation
# ============================================================================

# cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds both copies' scan controls low
set_case_analysis 0 [get_ports {c0_scan_mode c1_scan_mode}]
set_case_analysis 0 [get_ports {c0_scan_en c1_scan_en}]

# Bits 127 to 110 of a position word are tied low inside each copy, whose
# view gives those pins no arc, so they are stated as the constants they are
set zero_bits {}
foreach copy {u_c0 u_c1} {
    for {set bit 110} {$bit < 128} {incr bit} {
        lappend zero_bits "$copy/pos_out_data\[$bit\]"
    }
}
set_case_analysis 0 [get_pins $zero_bits]

# ============================================================================
# Loads and drivers
# ============================================================================

# port groups
set west_inputs   [get_ports {c*_force_in_valid c*_force_in_data[*] c*_pos_out_ready}]
set west_outputs  [get_ports {c*_force_in_ready c*_pos_out_valid c*_pos_out_data[*]}]
set south_inputs  [get_ports {c0_ring_in_valid c0_ring_in_data[*] c0_red_in_valid c0_red_in_data[*]}]
set north_outputs [get_ports {c1_ring_out_valid c1_ring_out_data[*] c1_red_out_valid c1_red_out_data[*]}]
set ahb_inputs    [get_ports {c*_ahb_hsel c*_ahb_haddr[*] c*_ahb_htrans[*] c*_ahb_hwrite c*_ahb_hsize[*] c*_ahb_hwdata[*] c*_ahb_hready}]
set ahb_outputs   [get_ports {c*_ahb_hreadyout c*_ahb_hrdata[*] c*_ahb_hresp c*_irq}]
set reset_inputs  [get_ports {c*_core_rst_n c*_fab_rst_n c*_net_rst_n}]
set core_scan_in  {}
set core_scan_out {}
set fab_scan_in   {}
set fab_scan_out  {}
foreach copy {c0 c1} {
    for {set chain 0} {$chain < 16} {incr chain} {
        if {$chain < 15} {
            lappend core_scan_in  "${copy}_scan_in\[$chain\]"
            lappend core_scan_out "${copy}_scan_out\[$chain\]"
        } else {
            lappend fab_scan_in   "${copy}_scan_in\[$chain\]"
            lappend fab_scan_out  "${copy}_scan_out\[$chain\]"
        }
    }
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fab_scan_in   [get_ports $fab_scan_in]
set fab_scan_out  [get_ports $fab_scan_out]

set_load 2 $north_outputs
set_load 4 [concat $west_outputs $ahb_outputs $core_scan_out $fab_scan_out]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $west_inputs $ahb_inputs $reset_inputs $core_scan_in $fab_scan_in]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {c*_core_clk c*_fab_clk c*_scan_en c*_scan_mode}]

# ============================================================================
# Core clock ports
# ============================================================================

set core_outside [list -clock core_clk_node]

# west edge streams
set_input_delay  {*}$core_outside -max 530 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 530 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# South pins of c0, as derived for a single copy
set_input_delay  {*}$core_outside -max 410 $south_inputs
set_input_delay  {*}$core_outside -min -30 $south_inputs

# north edge of c1
set_output_delay {*}$core_outside -max 410 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# core scan chains
set_input_delay  {*}$core_outside -max 350 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 350 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ============================================================================
# Fabric clock ports
# ============================================================================

set fab_outside [list -clock fab_clk_node]

# AHB-Lite and interrupt
set_input_delay  {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0    $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0    $ahb_outputs

# fabric scan chains
set_input_delay  {*}$fab_outside -max 600 $fab_scan_in
set_input_delay  {*}$fab_outside -min 0   $fab_scan_in
set_output_delay {*}$fab_outside -max 600 $fab_scan_out
set_output_delay {*}$fab_outside -min 0   $fab_scan_out

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Handshake data is held stable until the two-flop synchronizer of the
# other clock has passed its request, so one core period bounds the skew
# between data and request. Hold is meaningless between unrelated clocks.
set core_clocks [get_clocks {core_clk core_clk_node}]
set fab_clocks  [get_clocks {fab_clk fab_clk_node}]
set_max_delay 1176 -ignore_clock_latency -from $core_clocks -to $fab_clocks
set_max_delay 1176 -ignore_clock_latency -from $fab_clocks -to $core_clocks
set_false_path -hold -from $core_clocks -to $fab_clocks
set_false_path -hold -from $fab_clocks -to $core_clocks

# The resets are asynchronous and enter reset synchronizers only, which
# sample both edges as data. The clock at the port only starts their
# paths, the bound replaces the period, and hold has no meaning there.
set_input_delay -clock core_clk 0 [get_ports {c*_core_rst_n c*_net_rst_n}]
set_input_delay -clock fab_clk  0 [get_ports {c*_fab_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
