source flow/common.tcl
set_thread_count 12
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/grt.odb

# detailed routing
set_routing_layers -signal met1-met4 -clock met3-met4
# The search-and-repair rounds are capped, so that a route which stops converging ends
# with its violations reported rather than running for hours.
set repair_rounds 8
set step [clock seconds]
detailed_route -output_drc $flow_dir/drt_violations.rpt \
    -droute_end_iter $repair_rounds -verbose 1
stage_time "detailed route" $step

puts "drt: [detailed_route_num_drvs] violations after detailed routing"

# antennas
# Diodes need room, so the fillers come out first and go back afterwards. The SRAM input
# pins carry the gate area that the global routing stage gave them.
set step [clock seconds]
remove_fillers
if {[repair_antennas -ratio_margin 30]} {
    detailed_route -output_drc $flow_dir/drt_violations.rpt \
        -droute_end_iter $repair_rounds -verbose 1
}
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
stage_time "antenna repair" $step

set violations [detailed_route_num_drvs]
puts "drt: $violations violations after detailed routing"
check_antennas -report_file $flow_dir/drt_antennas.rpt

write_db $flow_dir/routed.odb
stage_time drt $start
