source /opt/signoff/sdc.tcl
source flow/tech/sram_derates.tcl

# corner, as sign-off and the flow name it
set corner slow
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {[info exists ::env($name)] && [info exists sram_corner_derate($::env($name))]} {
        set corner $::env($name)
        break
    }
}

# shift clocks
# The tester drives both clock ports at 20 MHz. In test mode the axi_clk gate passes every
# core_clk pulse, so the register file shifts on core_clk and no divided clock exists.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ant_clk -period 50.0 [get_ports ant_clk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# Test mode bypasses the reset synchronisers and opens the axi_clk gate.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high, so every scan flop takes the previous flop of its chain.
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The block-wide limit is the kit's own 1.5 ns at the slow corner. A design-wide 0.75 ns
# made placement insert about 8,400 slew buffers and left the repaired placement 0.44 ns
# further from timing closure (runs r21 and r23). The SRAM address and mask pins, whose
# 0.04 ns in the kit's views no cell meets, are held to 0.75 ns by the flow's own views
# instead, since a limit here reaches only ports, clocks and the whole design.
set_max_transition 1.5 [current_design]

set core [at_mean_arrival core_clk]
set ant [at_mean_arrival ant_clk]

# scan chains
# Chains 0 to 14 hold the core_clk flops (the register file's among them) and chain 15
# the ant_clk flops alone, so each chain's ports are timed against its own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 20.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 20.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ant -max 20.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ant -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ant -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ant -min 0.0 [get_ports {scan_out[15]}]

# antenna fifo crossing
# No chain holds flops of both clocks, so every path between core_clk and ant_clk ends on
# a flop's functional data pin, which the scan enable shuts off while the chains shift.
# These are the FIFO's synchroniser inputs and its data words, which keep the functional
# mode's form: a bound of one shift period that ignores clock latency, and no hold check.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks ant_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks core_clk] -to [get_clocks ant_clk]
set_false_path -hold -from [get_clocks ant_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ant_clk]

# functional ports
# While the chains shift, the tester holds the functional inputs still and does not strobe
# the functional outputs. Each is bounded by one shift period, so that it settles between
# shift edges, with no port budget and no clock relation.
set functional_inputs [get_ports {ant_valid ant_sos ant_data[*] tap_valid tap_first tap_data[*] sym_ready pt_in[*]
    axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set functional_outputs [get_ports {tap_ready sym_valid sym_data[*] pt_out[*] axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_phase}]
set_max_delay -ignore_clock_latency 50.0 -from $functional_inputs
set_max_delay -ignore_clock_latency 50.0 -to $functional_outputs

# resets
# The resets stay released while the chains shift. With the synchronisers bypassed they
# reach every register directly, so they are held to the tester's 20 ns input budget as an
# asynchronous bound that ignores clock latency, and hold is not checked.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_ant_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ant_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# srams
# The SRAMs have typical timing only: 10% each way, and at the slow and fast corners the
# kit's own cell delay ratio against typical. Late figures only grow and early figures
# only shrink, so the derate never helps. Results that rest on it are estimates.
set srams [get_lib_cells */sky130_sram_*]
set ratio $sram_corner_derate($corner)
set_timing_derate -cell_delay -late [expr {1.10 * max(1.0, $ratio)}] $srams
set_timing_derate -cell_delay -early [expr {0.90 * min(1.0, $ratio)}] $srams
set_timing_derate -cell_check -late [expr {1.10 * max(1.0, $ratio)}] $srams
set_timing_derate -cell_check -early [expr {1.10 * max(1.0, $ratio)}] $srams
