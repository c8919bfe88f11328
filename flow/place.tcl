source flow/common.tcl
source flow/padding.tcl
source flow/floorplan_budget.tcl
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/gplaced.odb
read_constraints func ss_100C_1v60
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
restrict_cells
set_cell_padding

# electrical repair
# Scan enable reaches all 17,171 scan flops. Its case value in the functional mode hides
# that load from repair, so the case is lifted while the net is buffered. Gain buffering
# of the high-fanout nets runs first and without parasitics: after an estimate on a
# database that was read in, -buffer_gain stops with EST-0104, and repair_design without
# it had not buffered scan enable after 20 minutes. The second pass repairs slew and
# capacitance on the estimated wires.
set step [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -buffer_gain 4.0
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
stage_time "electrical repair" $step

# setup repair
# Aimed at zero slack with the uncertainty and derates of the SDC in place, which is the
# margin left for the clock tree and routing.
set step [clock seconds]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement

# repair_timing strings single-fanout rebuffer cells into chains of weak buffers on a few
# nets (30 in a row on the divider's count in run r02), which legalisation then stretches
# by several nanoseconds; remove the chains and repair again by sizing, swaps and cloning
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*rebuffer*" [$inst getName]]} {
        continue
    }
    set sinks [[[$inst getFirstOutput] getNet] getITerms]
    foreach iterm $sinks {
        set other [$iterm getInst]
        if {[llength $sinks] == 2 && $other ne $inst && [string match "*rebuffer*" [$other getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering
detailed_placement
check_placement -verbose
stage_time "timing repair" $step

# reports at ss_100C_1v60
estimate_parasitics -placement
set report $flow_dir/place_timing.txt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set file [open $report a]
puts $file "\nworst endpoints (slack ns, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%8.3f  %s  ->  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
puts [exec head -n 3 $report]

# The constraint check comes last: a timing update from it on the database as read
# stops the later parasitics estimates with EST-0104. The global placement stage checks
# the same constraints before any repair.
check_constraints

write_db $flow_dir/placed.odb
stage_time place $start
