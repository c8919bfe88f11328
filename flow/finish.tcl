source flow/common.tcl
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/routed.odb

# metal fill, by the installed platform's density rules
density_fill -rules [file join [file dirname $rc_tcl] fill.json]

# Sign-off extracts the database again, so it is written before any extraction.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
stage_time finish $start
