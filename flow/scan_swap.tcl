# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

source flow/load.tcl
load_stage grid

# DFFHQNxN becomes SDFHxN of the same Vt. The scan flop keeps the name,
# place and connections of D, CLK and QN, and SE joins scan_en. SI is
# parked on the flop's own QN, so that it is timed, until the chains are
# stitched by location.
set db        [ord::get_db]
set scan_en   [[block] findNet scan_en]
set swapped   0

foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    set name   [$inst getName]
    set nets   [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] $name.QN]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    if {$placed ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $placed
    }
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [[block] getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "scan     $swapped flops swapped, $left plain flops left"
if {$left} {
    error "$left flops have no scan twin"
}

save_stage scan_swap
