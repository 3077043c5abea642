# ============================================================================
# port_buffers.tcl  Buffer behind every signal port of the macro
# ============================================================================

# Environment: LAYOUT_DB (layout database) or NETLIST (Verilog, with
# PLATFORM_DIR for the cell views), REPORT_FILE

# Stands in at the pair, whose sign-off sees each copy as its view: every
# pin of the copy that a pair port meets must reach a buffer or inverter of
# the copy first, or be tied.

source flow/settings.tcl

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
    set source $::env(LAYOUT_DB)
} else {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_verilog $::env(NETLIST)
    link_design icu
    set source $::env(NETLIST)
}
set block [[[ord::get_db] getChip] getBlock]

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

set buffered 0
set tied     0
set unread   0
set bare     {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend bare "[$bterm getName] (no net)"
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            lappend cells [[$iterm getInst] getMaster]
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            lappend cells [[$iterm getInst] getMaster]
        }
    }
    if {[llength $cells] == 0 && [$bterm getIoType] eq "INPUT"} {
        incr unread
    } elseif {[llength $cells] == 1 && [string match TIE* [[lindex $cells 0] getName]]} {
        incr tied
    } elseif {[llength $cells] && [llength [lmap cell $cells { if {[is_buffer $cell]} continue; set cell }]] == 0} {
        incr buffered
    } else {
        lappend bare "[$bterm getName] ([join [lsort -unique [lmap cell $cells { $cell getName }]] {, }])"
    }
}

set report [open $::env(REPORT_FILE) w]
set lines [list "port buffers of $source" \
    [format "%6d ports reach a buffer or inverter first" $buffered] \
    [format "%6d output ports are tied" $tied] \
    [format "%6d input ports are read by nothing" $unread] \
    [format "%6d ports meet other logic first" [llength $bare]]]
foreach entry [lrange $bare 0 19] {
    lappend lines "    $entry"
}
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {[llength $bare]} {
    puts "port_buffers: FAIL  [llength $bare] ports of $source meet logic with no buffer between"
    exit 1
}
puts "port_buffers: PASS  $buffered ports buffered, $tied tied, $unread unread, in $source"
