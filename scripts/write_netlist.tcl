# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout database
# ============================================================================

# Environment: PLATFORM_DIR, LAYOUT_DB, NETLIST_FILE

source flow/settings.tcl

if {[string match *.def $::env(LAYOUT_DB)]} {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_def $::env(LAYOUT_DB)
} else {
    read_db $::env(LAYOUT_DB)
}

# Physical cells carry no logic and have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(FILLER|DECAP)} $name]} {
            lappend physical $name
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: [llength $physical] physical masters left out, wrote $::env(NETLIST_FILE)"
