# ============================================================================
# icu_shift.sdc  Scan shift mode constraints of the ICU macro
# ============================================================================

# Times in ps, capacitances in fF

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks {core_clk fab_clk}]

# ============================================================================
# Variation
# ============================================================================

# cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% either
# way and their setup checks 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ============================================================================
# Mode
# ============================================================================

# Shift mode bypasses the reset synchronizers. scan_en stays a timed input
# so that the shift and capture edges of the enable are both checked.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Loads and drivers
# ============================================================================

# port groups
set west_inputs   [get_ports {force_in_valid force_in_data[*] pos_out_ready}]
set west_outputs  [get_ports {force_in_ready pos_out_valid pos_out_data[*]}]
set south_inputs  [get_ports {ring_in_valid ring_in_data[*] red_in_valid red_in_data[*]}]
set north_outputs [get_ports {ring_out_valid ring_out_data[*] red_out_valid red_out_data[*]}]
set ahb_inputs    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs   [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set reset_inputs  [get_ports {core_rst_n fab_rst_n net_rst_n}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fab_scan_in   [get_ports {scan_in[15]}]
set fab_scan_out  [get_ports {scan_out[15]}]

set_load 2 $north_outputs
set_load 4 [concat $west_outputs $ahb_outputs $core_scan_out $fab_scan_out]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $west_inputs $ahb_inputs $reset_inputs $core_scan_in $fab_scan_in]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fab_clk scan_en scan_mode}]

# ============================================================================
# Core clock ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# scan enable and chains
set_input_delay  {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay  {*}$core_outside -max 3000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

# functional ports at their functional budgets
set_input_delay  {*}$core_outside -max 530 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 530 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs
set_output_delay {*}$core_outside -max 410 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# Same shared-edge hold figure as in functional mode, since hold does not
# depend on the period: -30 ps from the neighbour's earliest launch.
set_input_delay  {*}$core_outside -max 410 $south_inputs
set_input_delay  {*}$core_outside -min -30 $south_inputs

# ============================================================================
# Fabric clock ports
# ============================================================================

set fab_outside [at_mean_arrival fab_clk]

# scan enable and chains
set_input_delay  {*}$fab_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fab_outside -min 0    -add_delay [get_ports scan_en]
set_input_delay  {*}$fab_outside -max 3000 $fab_scan_in
set_input_delay  {*}$fab_outside -min 0    $fab_scan_in
set_output_delay {*}$fab_outside -max 3000 $fab_scan_out
set_output_delay {*}$fab_outside -min 0    $fab_scan_out

# AHB-Lite and interrupt
set_input_delay  {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0    $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0    $ahb_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Clocks stay unrelated in shift mode, since no chain mixes them. The bound
# is the functional one, so that the same layout meets both modes.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# scan_en is timed on both clocks, with the tester's 3,000 ps after either
# edge. Its delay on one clock reaches the other clock's scan flops as a
# crossing, which the bound above alone would refuse, since the budget
# outside exceeds it. Every path from the enable keeps a bound of its own
# instead: the budget outside plus the crossing bound for the enable's tree
# inside, tighter than the shift period on its own clock.
set_max_delay 4176 -ignore_clock_latency -from [get_ports scan_en]

# The resets pass the bypassed synchronizers to every register. The tester
# holds them while it shifts: the clock at the port only starts their
# paths, the bound keeps their tree short, and hold has no meaning there.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n net_rst_n}]
set_input_delay -clock fab_clk  0 [get_ports fab_rst_n]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
