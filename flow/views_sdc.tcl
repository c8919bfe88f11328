source flow/common.tcl
set start [clock seconds]

# One mode a session, named by MODE, because OpenSTA cannot remove constraints once read.
# The clock arrivals that place the port budgets come from the slow corner's parasitics.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

read_libraries ss_100C_1v60
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_spef $views/roslyn_eq_ss_100C_1v60.spef
read_constraints $mode ss_100C_1v60
write_sdc -no_timestamp $views/roslyn_eq_$mode.sdc
stage_time "views $mode sdc" $start
