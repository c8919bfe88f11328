# Timing of the placed design at the slow corner for the run records: the
# 20 worst setup endpoints of each clock, the worst path in full, and the
# slack of the bank read path from the macros' falling-edge data.
source flow/common.tcl
read_libraries ss_100C_1v60
read_db $flow_dir/placed.odb
read_constraints func ss_100C_1v60
source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

set report $flow_dir/placed_paths.txt
report_wns > $report
report_tns >> $report
foreach clock {core_clk axi_clk ant_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}
report_checks -path_delay max -path_group core_clk -fields {fanout capacitance slew} -digits 3 >> $report

# bank read data, launched on the falling edge inside each macro
report_checks -path_delay max -through [get_pins -hierarchical */u_macro/dout0*] -group_path_count 3 -format end >> $report
