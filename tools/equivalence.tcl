# ============================================================================
# equivalence.tcl  eqcheck of a layout netlist against the RTL
# ============================================================================

# tclsh script. Environment: PLATFORM_DIR, DESIGN, OUT_DIR (with synth.v and
# the synthesis stages), RTL_LIST, NETLIST.
#
# Two proofs chain the layout netlist to the RTL: the synthesized netlist
# against the RTL, guided by the stages of its own synthesis, and the
# layout netlist against the synthesized one, register by register, since
# layout only sizes, buffers and swaps flops for their scan twins. eqcheck
# refuses linked paths and inputs in its own folder, so each job runs in a
# real folder with its inputs one level down.

source flow/settings.tcl

set design  $::env(DESIGN)
set out_dir [exec realpath $::env(OUT_DIR)]
set work    $out_dir/equivalence
file delete -force $work
file mkdir $work

set libs [concat [cell_libs SS] $macro_libs]
set lib_list "\[[join [lmap file $libs { string cat ' $file ' }] {, }]\]"
set sources [split [string trim [exec cat $::env(RTL_LIST)]] "\n"]

# Writes a job file and runs it; a verdict other than equivalent fails
proc prove {name lines} {
    set folder $::work/$name
    set job [open $folder/job.yaml w]
    puts $job "verilog_design1_top: '$::design'"
    puts $job "verilog_design2_top: '$::design'"
    puts $job "liberty_files: $::lib_list"
    puts $job "clock: \['core_clk', 'fab_clk'\]"
    puts $job "control_rule: off"
    puts $job "report_json: report.json"
    puts $job "log_file: eqcheck.log"
    puts $job "threads: $::threads"
    foreach line $lines {
        puts $job $line
    }
    close $job
    set status [catch {exec sh -c "cd $folder && eqcheck --config job.yaml > run.log 2>&1"} message]
    puts "$name: [exec tail -1 $folder/eqcheck.log]"
    if {$status} {
        puts [exec tail -15 $folder/run.log]
        puts "equivalence check $name failed"
        exit 1
    }
}

# ============================================================================
# Synthesis against the RTL
# ============================================================================

file mkdir $work/rtl/reference $work/rtl/netlist
set lib_words {}
foreach file $libs {
    lappend lib_words --lib $file
}
exec gatesyn ref --top $design {*}$lib_words -o $work/rtl/reference/reference.v \
    --findings $work/rtl/reference/findings.txt {*}$sources >& $work/rtl/reference.log
file copy $out_dir/synth.v $work/rtl/netlist/synth.v
file copy $out_dir/stages $work/rtl/stages

# An x of the RTL, as a read past the end of an array, may take any value
set findings [exec cat $work/rtl/reference/findings.txt]
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {[regexp -line "^$kind\\s" $findings]} {
        set golden_x dont_care
    }
}

prove rtl [list \
    "input_paths:" \
    "  - \['reference/reference.v', 'reference/reference.v.boxes'\]" \
    "  - \['netlist/synth.v', 'reference/reference.v.boxes'\]" \
    "mode: replace" \
    "reset: {core_rst_n: 0, fab_rst_n: 0, net_rst_n: 0}" \
    "reset_cycles: 4" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "hints: \['stages'\]" \
    "budget_wall_s: 1500"]

# ============================================================================
# Layout against synthesis
# ============================================================================

file mkdir $work/layout/golden $work/layout/candidate
file copy $out_dir/synth.v $work/layout/golden/synth.v
file copy $::env(NETLIST) $work/layout/candidate/layout.v

# Scan flops act as their plain twins while scan_en is low
prove layout [list \
    "input_paths:" \
    "  - \['golden/synth.v'\]" \
    "  - \['candidate/layout.v'\]" \
    "registers: paired" \
    "constants: {scan_en: 0}" \
    "budget_wall_s: 600"]
