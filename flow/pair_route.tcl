# ============================================================================
# pair_route.tcl  Top nets of the pair, final database and parasitics
# ============================================================================

source flow/load.tcl
source_hook pair_route

read_db $build_dir/pair_floorplan.odb
read_liberty $::env(COPY_LIB)
source $platform_dir/setRC.tcl

# ============================================================================
# Routing
# ============================================================================

# Every top net joins pins that touch: a port on its copy's pin, or a north
# pin of the south copy on the south pin of the north copy. The router only
# has to confirm each join within the pin shapes.
set_routing_layers -signal [join $signal_layers -]
global_route -guide_file $build_dir/pair_route.guide
detailed_route -output_drc $build_dir/pair_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

# ============================================================================
# Shared edge
# ============================================================================

# Each net of the shared edge joins a north pin of the south copy to the
# south pin of the north copy that it touches, and the router adds no wire.
# A wire on the pins' own layer from one pin's centre to the other's lies
# on metal that the copies already carry, and gives extraction the net.
proc pin_layer {iterm} {
    set layers [lsort -unique [lmap box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] { [$box getTechLayer] getName }]]
    if {[llength $layers] != 1} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has shapes on [llength $layers] layers"
    }
    return [[[ord::get_db] getTech] findLayer [lindex $layers 0]]
}

set edge_nets 0
foreach net [[block] getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 2} {
        continue
    }
    set pins [lsort -index 0 [lmap iterm $iterms { list [[$iterm getInst] getName] $iterm }]]
    if {[lmap pin $pins { lindex $pin 0 }] ne {u_c0 u_c1}} {
        continue
    }
    lassign [lmap pin $pins { lindex $pin 1 }] south north
    set layer [pin_layer $south]
    if {[[pin_layer $north] getName] ne [$layer getName]} {
        error "[$net getName] joins pins on two layers"
    }
    set low  [$south getBBox]
    set high [$north getBBox]
    if {[$low yMax] != [$high yMin] || [$low xMin] != [$high xMin] || [$low xMax] != [$high xMax]} {
        error "[$net getName]: the pins of the shared edge do not touch face to face"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set x [expr {([$low xMin] + [$low xMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {([$low yMin] + [$low yMax]) / 2}]
    $encoder addPoint $x [expr {([$high yMin] + [$high yMax]) / 2}]
    $encoder end
    incr edge_nets
}
puts "edge     $edge_nets nets of the shared edge drawn over their pins"

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pair_$net.rpt
}
drt::check_drc -output_file $build_dir/pair_final_drc.rpt

save_stage pair_routed
save_stage final
write_verilog $build_dir/final.v

# Views for the GDS merge: the copies' own layout replaces their abstract
set listing [open $build_dir/gds_inputs.txt w]
foreach file [list $tech_lef $::env(COPY_LEF)] {
    puts $listing "lef $file"
}
puts $listing "gds $::env(COPY_GDS)"
close $listing

# ============================================================================
# Timing on the copies' views
# ============================================================================

# The constraints come before the parasitics file, whose loads they would
# otherwise overrule
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_sdc constraints/icu_pair_func.sdc
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $build_dir/pair_route_setup.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/pair_route_hold.txt
