source flow/common.tcl
set_thread_count 12
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/grt.odb

# detailed routing
set step [clock seconds]
detailed_route -output_drc $flow_dir/drt_violations.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
stage_time "detailed route" $step

set violations [detailed_route_num_drvs]
puts "drt: $violations violations after detailed routing"
check_antennas -report_file $flow_dir/drt_antennas.rpt

# metal fill, by the installed platform's density rules
density_fill -rules [file join [file dirname $rc_tcl] fill.json]

# Sign-off extracts the database again, so it is written before any extraction.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
stage_time drt $start
