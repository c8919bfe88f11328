source flow/common.tcl
source flow/padding.tcl
source flow/corners.tcl
source build/tech/antenna.tcl
set_thread_count 8
set start [clock seconds]

read_repair_libraries
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints func ss_100C_1v60
source flow/layer_rc.tcl
restrict_cells

# SRAM input pins get the gate area of the run-time LEF copies that sign-off reads, so
# that antenna repair protects them
set block [ord::get_db_block]
set protected 0
foreach name $sram_masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            if {![$mterm hasDefaultAntennaModel]} {
                $mterm createDefaultAntennaModel
            }
            [$mterm getDefaultAntennaModel] addGateAreaEntry $sram_gate_area
            incr protected
        }
    }
}
puts "grt: $protected SRAM input pins given a gate area of $sram_gate_area um2"

# electrical repair of the clock tree stage's changes
# It runs on placement parasitics ahead of the route. The electrical limits, setup and
# hold are repaired once more on the global routes in the next stage (flow/grt_repair.tcl),
# in an incremental route that routes only the nets that a repair changed.
set step [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement
repair_design
set_cell_padding
detailed_placement
stage_time "electrical repair" $step

# global routing
# Signals stay on met1 to met4, clocks on met3 and met4. The lower layers lose more of
# their capacity to pin access. Met1 keeps only 40% of its tracks: at 70% the detailed
# router could not build the met1 wiring planned between the cells' pins, and met1 shorts
# stalled near 75,000; at 40% the global route reports more overflow (19,406 tracks
# against 708) but the detailed route stands at 81,230 violations after three rounds
# against 110,040 (runs r41 and r39, the same tree database).
# The router is stopped after a fixed number of rip-up rounds and keeps what overflow is
# left, because on this design it does not reach zero (run r08). The detailed router then
# works out the rest, and the overflow is reported.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_cell_padding
set congestion_rounds 8
file delete -force $flow_dir/grt_congestion.rpt
set step [clock seconds]
global_route -congestion_report_file $flow_dir/grt_congestion.rpt -verbose \
    -allow_congestion -congestion_iterations $congestion_rounds
stage_time "global route" $step

# the floorplan placed the macro edges by the router's tiles, so they must be the same
set planned [odb::dbDoubleProperty_find $block floorplan_tile]
if {$planned eq "NULL"} {
    error "the floorplan records no routing tile"
}
set columns [[$block getGCellGrid] getGridX]
set used [expr {double([lindex $columns 1] - [lindex $columns 0]) / [$block getDbUnitsPerMicron]}]
if {abs($used - [odb::dbDoubleProperty_getValue $planned]) > 1e-3} {
    error "the global router's tiles are $used um, the floorplan's [odb::dbDoubleProperty_getValue $planned] um"
}
puts "grt: routing tiles of $used um, as the floorplan planned"

# The repair on the global routes and the decap and fill follow in the next stage
# (flow/grt_repair.tcl), which leaves the antennas unrepaired (see there).

# reports
# Setup only: with both corners loaded the fast corner takes axi_clk's latency and the SRAM
# derate from the slow corner, so a hold figure here would not be a measurement. Hold is
# repaired at the fast corner alone on placement parasitics (flow/hold.tcl), then at each
# corner on the global routes (flow/grt_repair.tcl, grt_repair_timing.txt).
estimate_parasitics -global_routing
set report $flow_dir/grt_timing.txt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec grep -E "^(wns|tns|worst)" $report]

write_db $flow_dir/grt.odb
write_guides $flow_dir/grt.guide
stage_time grt $start
