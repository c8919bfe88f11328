source flow/common.tcl
set start [clock seconds]

# One corner a session, named by CORNER, because a timing model written with several
# corners loaded takes the slow corner's clock-to-output at the fast one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set rc_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
file mkdir $views

read_libraries $corner
read_db $flow_dir/final.odb
set ::clock_tree_built 1

# parasitics from the kit's extraction rules for the corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
write_spef $views/roslyn_eq_$corner.spef
read_spef $views/roslyn_eq_$corner.spef

# views' SDC
# A copy of the functional SDC with flow/views_constraints.tcl after it. The copy leaves
# out the driving cell, so that input arcs start at the block's pins, and axi_clk, so that
# core_clk reaches the register interface through its gate and its ports get arcs.
# It leaves out the port loads too: write_timing_model sets them aside but keeps the
# net reductions that the SDC's clock arrival search made with them, and its output
# tables then counted each load twice. The interface's port budgets count from core_clk's
# reference register instead; the model sets port delays aside, so no arc rests on them.
set channel [open constraints/func.sdc]
set lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
set channel [open flow/views_constraints.tcl]
set additions [read $channel]
close $channel
foreach {pattern count replacement} {
    {^\s*set_driving_cell\s} 1 {}
    {^\s*set_load\s} 1 {}
    {^\s*create_generated_clock\s+-name\s+axi_clk\s} 1 {}
    {^\s*set_clock_uncertainty\s.*\[get_clocks axi_clk\]\s*$} 2 {}
    {^\s*set axi \[at_mean_arrival axi_clk\]\s*$} 1 {set axi $core}
} {
    set found [lsearch -all -regexp $lines $pattern]
    if {[llength $found] != $count} {
        error "constraints/func.sdc: [llength $found] lines match '$pattern', expected $count"
    }
    foreach index $found {
        lset lines $index $replacement
    }
}
set views_sdc $views/views_func_$corner.sdc
set channel [open $views_sdc w]
puts $channel [join $lines "\n"]
puts $channel $additions
close $channel
read_constraints func $corner $views_sdc
write_timing_model -library_name roslyn_eq_$corner $views/roslyn_eq_$corner.lib

# views that do not depend on the corner, from the slow session
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/roslyn_eq.lef
    write_verilog $views/roslyn_eq.v
}
stage_time "views $corner" $start
