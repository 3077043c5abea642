# ============================================================================
# cts.tcl  Core clock trunk, clock trees and SRAM clock pins
# ============================================================================

source flow/settings.tcl
set stage_corners $late_corners
source flow/load.tcl
set_thread_count $layout_threads
source_hook cts

read_db $build_dir/placed.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net here and join
# the register tree once it stands.
set sram_clock_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "core_clk"} {
        error "[$inst getName] is clocked by [[$iterm getNet] getName]"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
}
puts "sram     [llength $sram_clock_pins] clock pins taken off core_clk"

# ============================================================================
# Trunk
# ============================================================================

# Buffers at equal steps from the clock pin on the east edge to the die
# centre, on the pin's row, each driving the next over M6 and M7.
set die     [[block] getDieArea]
set centre  [list [expr {[microns [$die xMax]] / 2}] [expr {[microns [$die yMax]] / 2}]]
set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
set pin_x   [microns [$pin_box xMin]]
set pin_y   [microns [$pin_box yMin]]
set step    [expr {($pin_x - [lindex $centre 0]) / $trunk_stops}]

# insert_buffer puts each new buffer between the net's driver and the net,
# so the buffer nearest the centre is inserted last.
set trunk_cells {}
for {set stop 0} {$stop < $trunk_stops} {incr stop} {
    set x [expr {$pin_x - 3.0 - $stop * $step}]
    if {$stop == $trunk_stops - 1} {
        set x [lindex $centre 0]
    }
    set root [[[block] findBTerm core_clk] getNet]
    foreach cell $trunk_cells {
        set root [[[block] findInst [get_full_name $cell]] findITerm Y]
        set root [$root getNet]
    }
    set cell [insert_buffer -buffer_cell $trunk_buffer -net [$root getName] \
        -location [list $x $pin_y] -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk_cells $cell
}

# The trunk's nets are laid on M6 and M7 at double width and spacing; the
# last buffer's net is the root of the tree.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach cell $trunk_cells {
    set inst [[block] findInst [get_full_name $cell]]
    set net  [[$inst findITerm A] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_layers [$net getName] $trunk_layers
    lassign [$inst getLocation] x y
    puts [format "trunk    %-20s at %7.2f %7.2f um from %s to %s" [$inst getName] [microns $x] [microns $y] \
        [$net getName] [[[$inst findITerm Y] getNet] getName]]
}
detailed_placement
foreach cell $trunk_cells {
    [[block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells

# ============================================================================
# Trees
# ============================================================================

# The hook bounds skew and slew in the tool's own terms
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$tree_limits
report_cts -out_file $build_dir/cts_tree.txt

# ============================================================================
# SRAMs on the register tree
# ============================================================================

# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven
# by the net that drives the nearest leaf reaching core_clk through buffers
# alone. The SRAM is then clocked as the ungated registers are, and its
# 25 fF clock pin slows no register's leaf.
proc ungated_core {net} {
    while 1 {
        if {[$net getName] eq "core_clk"} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

proc leaf_drivers {} {
    set found {}
    set seen [dict create]
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated_core $net]} {
            lappend found [$driver getInst]
        }
    }
    return $found
}

set leaves [leaf_drivers]
foreach iterm $sram_clock_pins {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent
    set cell [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$macro getName]/clk] \
        -location [list [microns $pin_x] [microns $pin_y]] -buffer_name sram_clock -net_name sram_clock]
    puts [format "sram     %-22s clock by %s from %s, beside leaf %s" [$macro getName] [get_full_name $cell] \
        [$parent getName] [$best getName]]
}

detailed_placement
check_placement -verbose

# ============================================================================
# Scan order by clock leaf
# ============================================================================

# Stitched by location before the tree, a chain changes leaf at every other
# flop, and nearly every hop onto a later leaf needs hold buffers. Each
# chain is now taken leaf by leaf: the flops of one leaf net follow each
# other in their stitched order, and the leaf groups follow the mean
# position of their flops in the chain. A leaf's flops on the outward and
# the return half of a chain form two groups, so the chain still runs out
# and back. The first and last flop stay, and the scan ports keep their nets.
proc read_chains {file} {
    set chains [dict create]
    set listing [open $file]
    foreach line [split [read $listing] \n] {
        if {[llength $line] == 0} {
            continue
        }
        if {[llength $line] != 3} {
            error "$file: unreadable line '$line'"
        }
        lassign $line number clock name
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "$file: no flop $name"
        }
        dict lappend chains $number [list $clock $inst]
    }
    close $listing
    return $chains
}

proc leaf_order {insts} {
    set count  [llength $insts]
    set middle [expr {$count / 2}]
    set groups [dict create]
    for {set index 1} {$index < $count - 1} {incr index} {
        set leaf [[[lindex $insts $index] findITerm CLK] getNet]
        dict lappend groups [list [$leaf getName] [expr {$index < $middle}]] $index
    }
    set ranked {}
    dict for {key indices} $groups {
        lappend ranked [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $indices]
    }
    set sequence [list 0]
    foreach entry [lsort -real -index 0 $ranked] {
        lappend sequence {*}[lindex $entry 1]
    }
    lappend sequence [expr {$count - 1}]
    return $sequence
}

# A buffer or inverter that drove a scan input alone is left without a load
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::removed_buffers
        set net $next
    }
}

proc leaf_changes {insts} {
    set changes 0
    foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr changes
        }
    }
    return $changes
}

set removed_buffers 0
set chains [read_chains $build_dir/scan_chains.txt]
set listing [open $build_dir/scan_order.txt w]
dict for {number members} $chains {
    set insts [lmap member $members { lindex $member 1 }]
    set before [leaf_changes $insts]
    set ordered [lmap index [leaf_order $insts] { lindex $insts $index }]
    set old_nets {}
    foreach previous [lrange $ordered 0 end-1] inst [lrange $ordered 1 end] {
        set si [$inst findITerm SI]
        set output [[$previous findITerm QN] getNet]
        if {[$si getNet] ne $output} {
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $output
        }
    }
    foreach net [lsort -unique $old_nets] {
        remove_unloaded $net
    }
    puts [format "scan     chain %2d  %5d flops, leaf changes %5d before, %4d after" \
        $number [llength $ordered] $before [leaf_changes $ordered]]
    foreach inst $ordered member $members {
        puts $listing "$number [lindex $member 0] [$inst getName]"
    }
}
close $listing
puts "scan     $removed_buffers buffers and inverters left without a load removed"

# ============================================================================
# Reports
# ============================================================================

# The port budgets are read again behind the tree in the next stage
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
