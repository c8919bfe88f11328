source flow/common.tcl
source flow/padding.tcl
set start [clock seconds]

# Hold repair in a session of the fast corner alone.
# With both corners loaded, the fast corner took axi_clk's latency up to its gate from
# the slow corner and the SRAMs' slow-corner derate, because the SRAM views and the
# constraints were read once; the tree stage then repaired hold misses of up to -2.7 ns
# that sign-off, one corner at a time, does not have. Here the constraints are read for
# ff_n40C_1v95, so the SRAM derate and every clock latency are the fast corner's.
# The stage runs twice: the functional mode on the tree stage's database, then the shift
# mode, whose clocks pass the clock gates in test mode, on the result.
set mode $::env(HOLD_MODE)
set input [dict get {func tree shift hold_func} $mode]
set output [dict get {func hold_func shift cts} $mode]
read_libraries ff_n40C_1v95
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
read_constraints $mode ff_n40C_1v95
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
restrict_cells
set_cell_padding
set block [ord::get_db_block]

# In the functional mode scan enable is left free, so that the scan hops are repaired under
# the functional clocks too; sign-off holds it by case analysis in each mode.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

proc hold_figures {label} {
    set violators 0
    set worst 1e9
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            if {$slack < 0} {
                incr violators
            }
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    puts [format "hold: %s %s, worst hold slack %.3f ns, %d endpoints below zero" $::mode $label $worst $violators]
}

# clock cells are held in place while the hold buffers are legalised
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
            [$iterm getInst] setPlacementStatus FIRM
            lappend clock_cells [$iterm getInst]
        }
    }
}
puts "hold: [llength $clock_cells] clock cells held in place"

set step [clock seconds]
estimate_parasitics -placement
hold_figures "before repair"
set cells_before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_only_cells]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
set_dont_use [get_lib_cells $hold_only_cells]
detailed_placement
check_placement -verbose
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}
puts "hold: $mode [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"
stage_time "hold repair" $step

estimate_parasitics -placement
hold_figures "after repair"
set report $flow_dir/hold_timing_$mode.txt
report_worst_slack -min -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts [exec grep -E "^worst" $report]

write_db $flow_dir/$output.odb
stage_time "hold $mode" $start
