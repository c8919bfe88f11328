source flow/common.tcl
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/antenna.odb

# metal fill, by the installed platform's density rules on met1 to met4 only, because
# met5 belongs to the chip outside the power grid
set fill_rules $flow_dir/fill_met1_met4.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["met5"]
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} [file join [file dirname $rc_tcl] fill.json] $fill_rules
density_fill -rules $fill_rules

# Sign-off extracts the database again, so it is written before any extraction.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
stage_time finish $start
