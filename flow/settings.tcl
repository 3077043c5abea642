# ============================================================================
# settings.tcl  Flow settings of the ICU macro by stage
# ============================================================================

# ============================================================================
# Kit
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cell layouts for the GDS merge
set cell_gds [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# SRAM macros by master, with their memories
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set macro_lefs   [lmap master $sram_masters { string cat $lef_dir/$master.lef }]
set macro_libs   [lmap master $sram_masters { string cat $lib_dir/$master.lib }]

# Liberty of the standard cells, by corner
proc cell_libs {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_master  TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Run
# ============================================================================

set threads 4

# Stages from the clock tree on run on more threads
set layout_threads 8

# ============================================================================
# Synthesis
# ============================================================================

# Plain flops only: DFFHQx4 has no scan twin, scan flops come by swap after
# the floorplan, and no register has an asynchronous control.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
set synth_effort high

# ============================================================================
# Floorplan
# ============================================================================

# Outline twice as wide as tall, sized for 53% of cell and macro area over
# the core. The row count is even, so that both edges carry VSS rails, which
# stand two rows in from the edge to keep their vias whole.
set utilization  0.53
set aspect       2.0
set side_margin  1.08
set edge_margin  0.54

# Bands from west to east. Each logic band is sized for its units' cell
# area at the band density; the east-centre band takes the rest.
set band_density  0.55
set band_units {
    west       {u_stream_ctrl u_integrator}
    east_edge  {u_reg_block u_command_path u_result_path}
}
set band_least_width 16.2

# Memory spine: two back-to-back pairs of standing SRAMs, their pins facing
# the west band, the shared channel and the east-centre band.
set spine_pairs {
    {u_p0 u_v0}
    {u_p1 u_v1}
}
set spine_channel 18.36

# The SRAMs of a pair stand apart by four sites, so that their obstructions
# on M1 to M4 keep the 0.072 um spacing of wide metal.
set spine_pair_gap 0.216

# Constraint memories at the east side of the east-centre band, pins west
set constraint_memories {u_topo u_bpar}
set constraint_memory_gap 2.16

set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25

# ============================================================================
# Pins
# ============================================================================

set edge_pin_layer  M4
set edge_pin_length 0.4

# West edge: the force stream in the south half, positions in the north half
set west_pins_south {force_in_valid force_in_ready force_in_data[*]}
set west_pins_north {pos_out_valid pos_out_ready pos_out_data[*]}

# East edge, south to north; the core clock sits at the middle
set east_pins_south {net_rst_n scan_mode scan_en scan_in[*] scan_out[*]}
set east_pins_middle {core_clk core_rst_n fab_clk fab_rst_n}
set east_pins_north {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}

# North and south pins share x offsets and layers, bit for bit. The ring
# crosses the first spine pair, the chain the second.
set ring_pins  {{ring_in_valid ring_out_valid} {ring_in_data ring_out_data 256}}
set chain_pins {{red_in_valid red_out_valid} {red_in_data red_out_data 64}}
set edge_layers     {M5 M7}
set edge_pin_step   0.192

# ============================================================================
# Power grid
# ============================================================================

# Straps: layer, width, spacing between VDD and VSS, pitch, offset
set straps {
    {M5 0.120 0.072  5.40 0.300}
    {M6 0.288 0.096  5.40 0.513}
    {M7 0.544 0.544 10.80 1.000}
    {M8 1.600 1.600 21.60 2.000}
    {M9 1.600 1.600 21.60 2.000}
}
set strap_clearance 0.1

# SRAMs whose few M4 supply bars need M5 straps denser than the core's over
# them: a fifth of the core pitch, and none nearer the pin edge than this
set dense_sram_masters  {fakeram7_64x28}
set dense_sram_divisor  5
set dense_pin_clearance 0.5

# Via cut pitches where the default arrays break the spacing rules
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# ============================================================================
# Placement
# ============================================================================

set place_density 0.60
set place_seed    1
set setup_margin  0
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# ============================================================================
# Scan
# ============================================================================

# Chains by clock; scan_in and scan_out of the fabric chain carry fab_clk
# in the constraints. Synchronizer first stages are found from these
# asynchronous inputs and from registers of the other clock.
set scan_chains         16
set fab_scan_chains     {15}
set asynchronous_inputs {core_rst_n fab_rst_n net_rst_n}

# ============================================================================
# Timing corners
# ============================================================================

# Stages behind the tree repair setup at the slow corner and hold at both
set kit_corners  {slow SS typical TT fast FF}
set late_corners {slow fast}

# ============================================================================
# Clock tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5
# and above, whose wires have about 19.
set clock_wire_layer M5

# LVT buffers only, so that the insertion stays inside the bound. The slew
# aim is the slow corner's; sign-off's limit of 60 ps holds at typical.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L
set clock_max_skew 50
set clock_max_slew 65

# Leaf buffer of each SRAM clock pin
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Trunk of core_clk from the east edge to the die centre: buffers at equal
# steps, routed on M6 and M7 at double width and spacing
set trunk_buffer  BUFx16f_ASAP7_75t_L
set trunk_stops   1
set trunk_layers  {M6 M7}

# Bounds that scripts/clock_report.tcl holds the tree to, in ps
set insertion_bound 350
set skew_bound      80
set edge_match      10

# ============================================================================
# Repair behind the tree
# ============================================================================

# Flat timing of two copies read hold inside a block some 5 ps worse than
# the block alone, so hold keeps 10 ps in hand.
set hold_margin 10

# ============================================================================
# Routing
# ============================================================================

# Signals on M2 to M7 with M1 for pin access, clocks on M4 to M7; M8 and M9
# carry only the supply straps. Each layer's global capacity keeps a share
# for the detailed router's own detours, less on the upper layers. Over the
# SRAMs, which block M1 to M4, M6 is the only horizontal layer, and the
# SRAM pins sit on M4: a flat 25% left both short at the SRAM edges.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.0 M7 0.10}

# Detailed routing starts only from a global route without overflow and
# with setup missed by no more than this, in ps
set route_setup_reach -15

# Wall time after which the detailed route stops with what it has, in s
set route_time_limit 5400

# ============================================================================
# Finish
# ============================================================================

# Fillers and decaps of each Vt, since a gap takes the implant of its row
set filler_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
