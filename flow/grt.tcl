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
# It runs on placement parasitics ahead of the route. Repaired on global routes, every net
# it changed was routed again at once, and with overflow left each such route searched the
# congested edges for nets to move: no net was done in 30 minutes. Setup and hold repair
# are left to an ECO on the routed database, for the reasons given in cts.tcl.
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

# antennas
# Repaired on the global routes with a 30% ratio margin, so that one pass serves, and only
# when the route left no overflow: with overflow left, the incremental route of the nets
# that the diodes touch searched the congested edges and had not ended after 65 minutes
# (run r13). Without the repair the antennas stay for the routed check to count.
set congested [expr {[file exists $flow_dir/grt_congestion.rpt] && [file size $flow_dir/grt_congestion.rpt] > 0}]
if {$congested} {
    puts "grt: antennas not repaired, since the global route left overflow"
} else {
    set step [clock seconds]
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    stage_time "antenna repair" $step
}

# decap and fill
# Filled before detailed routing, so that no filler cell lands beside a finished wire.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
check_placement -verbose

# reports
# Setup only: with both corners loaded the fast corner takes axi_clk's latency and the SRAM
# derate from the slow corner, so a hold figure here would not be a measurement. Hold is
# repaired and reported at the fast corner alone (flow/hold.tcl, hold_timing_*.txt).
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
