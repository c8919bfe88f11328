source flow/common.tcl
source flow/floorplan_budget.tcl
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/pdn.odb
read_constraints func ss_100C_1v60
check_constraints

source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
restrict_cells
set_placement_padding -masters $tie_master -left 1 -right 1

# global placement
# Timing-driven, without the router's congestion model: with the layer adjustments of
# routing it inflates cells around the macros and packs the channels.
set step [clock seconds]
global_placement -timing_driven -density $place_density -skip_io
stage_time "global placement" $step

# pass-through stages
# Each stage's flops are moved in bit order to their edge of the upper channel, at the
# height of their own pins and two to a row. Detailed placement legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {stage prefix} {u_pt_stage0 pt_in u_pt_stage1 pt_out} {
    set moved 0
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {![string match $stage/* $name]} {
            continue
        }
        if {![regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
            error "$name carries no bit index"
        }
        set pin [lindex [[$block findBTerm "$prefix\[$bit\]"] getBPins] 0]
        set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
        set inst [sta::sta_to_db_inst $cell]
        set width [[$inst getMaster] getWidth]
        set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
        set x [expr {$prefix eq "pt_in" ? [$core xMin] + ($bit % 2) * $width : [$core xMax] - ($bit % 2 + 1) * $width}]
        $inst setLocation $x $y
        incr moved
    }
    puts "place: $moved flops of $stage moved to the $prefix edge"
}

# ports, ties and electrical repair
set step [clock seconds]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# buffer_ports leaves out inputs under case analysis; the test controls switch in shift mode.
foreach name {test_mode scan_en} {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] -buffer_name ${name}_input
}
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI
# Scan enable reaches all 17,171 scan flops. Its case value in the functional mode hides
# that load from repair, so the case is lifted while the net is buffered.
unset_case_analysis [get_ports scan_en]
repair_design -buffer_gain 4.0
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

write_db $flow_dir/placed.odb
stage_time place $start
