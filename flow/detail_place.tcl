# ============================================================================
# detail_place.tcl  Port buffers, repair and legal placement
# ============================================================================

source flow/load.tcl
load_stage scan_stitch
source_hook detail_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Repair
# ============================================================================

# Every switching port gets a buffer at its pin
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/placed_$net.rpt
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/placed_paths.txt

# Density by slices of the core from west to east: cell area over the row
# area that the macros leave, the band plan's measure of local density
set core   [[block] getCoreArea]
set slices 12
set step   [expr {double([$core dx]) / $slices}]
set cells  [lrepeat $slices 0.0]
set room   [lrepeat $slices 0.0]
foreach row [[block] getRows] {
    set box [$row getBBox]
    for {set slice 0} {$slice < $slices} {incr slice} {
        set low  [expr {max([$box xMin], [$core xMin] + $slice * $step)}]
        set high [expr {min([$box xMax], [$core xMin] + ($slice + 1) * $step)}]
        if {$high > $low} {
            lset room $slice [expr {[lindex $room $slice] + ($high - $low) * double([$box dy])}]
        }
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set slice [expr {min($slices - 1, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $step))}]
    lset cells $slice [expr {[lindex $cells $slice] + double([$box dx]) * [$box dy]}]
}
set profile [open $build_dir/placed_density.txt w]
for {set slice 0} {$slice < $slices} {incr slice} {
    puts $profile [format "%7.1f to %7.1f um  %5.1f%%" \
        [microns [expr {[$core xMin] + $slice * $step}]] [microns [expr {[$core xMin] + ($slice + 1) * $step}]] \
        [expr {100 * [lindex $cells $slice] / max(1.0, [lindex $room $slice])}]]
}
close $profile

# Worst setup slack and failing ends by unit, for the owners of the RTL
report_checks -path_delay max -group_path_count 1000000 -format end > $build_dir/placed_ends.txt
set worst [dict create]
set failing [dict create]
set ends [open $build_dir/placed_ends.txt]
foreach line [split [read $ends] "\n"] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line end-1]]} {
        continue
    }
    set slack [lindex $line end-1]
    set unit [lindex [split [lindex $line 0] "./"] 0]
    if {[lindex $line 1] eq "(output)"} {
        set unit ports
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}
close $ends
set table [open $build_dir/placed_units.txt w]
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $table [format "%-24s %9.1f ps %6d failing ends" $unit $slack $count]
}
close $table

save_stage placed
