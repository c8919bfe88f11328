source flow/common.tcl
set_thread_count 12
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/grt.odb

# detailed routing
set_routing_layers -signal met1-met4 -clock met3-met4
# The search-and-repair rounds run to the router's own limit of 64. The first three rounds
# change little on this design (163,399, 94,051 and 81,230 violations in run r42) and the
# fourth nearly halves them (45,637), so a route is not judged before its fourth round.
# The violations are written after every round, so that a stopped run can be read.
set repair_rounds 64
set step [clock seconds]
detailed_route -output_drc $flow_dir/drt_violations.rpt -drc_report_iter_step 1 \
    -droute_end_iter $repair_rounds -verbose 1
stage_time "detailed route" $step

# antennas
# They are checked and left to the ECO. A repair round here (repair_antennas, then
# detailed_route again) routed the whole block anew from its first round, 183,724
# violations, which is another hour (run r09).
set violations [detailed_route_num_drvs]
puts "drt: $violations violations after detailed routing"
check_antennas -report_file $flow_dir/drt_antennas.rpt

write_db $flow_dir/routed.odb
stage_time drt $start
