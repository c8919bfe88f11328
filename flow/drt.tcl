source flow/common.tcl
# A fixed thread count: the router's result depends on it. The round figures in runs/ up
# to run r65 were taken at 7 or 8 threads, from run r66 on at 12.
set_thread_count 12
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/repaired.odb

# detailed routing
set_routing_layers -signal met1-met4 -clock met3-met4
# The search-and-repair rounds stop after round 8. The route does not converge on this
# floorplan: run r44a fell from 152,984 violations after round 0 to 28,771 after round 4
# and then by 7% to 19% a round, to 17,704 after round 8, at 11 to 28 minutes a round
# on 8 threads; the router's own limit of 64 rounds would take about 15 hours, longer than
# a build can run. The remaining violations are a listed miss. The first three rounds
# change little (run r42) and the fourth nearly halves them, so a route is not judged
# before its fourth round. The violations are written after every round, so that a
# stopped run can be read.
set repair_rounds 8
set step [clock seconds]
detailed_route -output_drc $flow_dir/drt_violations.rpt -drc_report_iter_step 1 \
    -droute_end_iter $repair_rounds -verbose 1
stage_time "detailed route" $step

# antennas
# Checked here and repaired on these wires in the next stage (flow/antenna.tcl).
set violations [detailed_route_num_drvs]
puts "drt: $violations violations after detailed routing"
check_antennas -report_file $flow_dir/drt_antennas.rpt

write_db $flow_dir/routed.odb
stage_time drt $start
