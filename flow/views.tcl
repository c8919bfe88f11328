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

# timing model
# The model is written without the driving cell of the ports, so that its input arcs
# start at the block's pins and the integrator's own driver is not counted twice.
set undriven $views/func_undriven_$corner.sdc
write_undriven_sdc func $undriven
read_constraints func $corner $undriven
file delete $undriven
write_timing_model -library_name roslyn_eq_$corner $views/roslyn_eq_$corner.lib

# views that do not depend on the corner, from the slow session
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/roslyn_eq.lef
    write_verilog $views/roslyn_eq.v
}
stage_time "views $corner" $start
