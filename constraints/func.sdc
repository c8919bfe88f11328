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

# core_clk
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ant_clk
create_clock -name ant_clk -period 16.276 [get_ports ant_clk]
set_clock_uncertainty -setup 0.488 [get_clocks ant_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ant_clk]

# axi_clk
# The register clock is core_clk through the clock gate of roslyn_axi_clock, whose enable
# toggles every cycle. It is declared on the gate's output, so its registers are timed
# synchronously against core_clk at half the rate.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *axi_clock*]
if {[llength $axi_gate] != 1} {
    error "expected one clock gate in roslyn_axi_clock, found [llength $axi_gate]"
}
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "lib_pin_name == GCLK"]
set_clock_uncertainty -setup 0.75 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# Test logic is held off: reset synchronisers in use, axi_clk gate enabled by its toggle.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
set axi [at_mean_arrival axi_clk]

# antenna samples
set antenna_inputs [get_ports {ant_valid ant_sos ant_data[*]}]
set_input_delay {*}$ant -max 7.3 $antenna_inputs
set_input_delay {*}$ant -min 0.0 $antenna_inputs

# channel taps
set tap_inputs [get_ports {tap_valid tap_first tap_data[*]}]
set_input_delay {*}$core -max 5.0 $tap_inputs
set_input_delay {*}$core -min 0.0 $tap_inputs
set_output_delay {*}$core -max 5.0 [get_ports tap_ready]
set_output_delay {*}$core -min 0.0 [get_ports tap_ready]

# soft symbols
set_input_delay {*}$core -max 6.25 [get_ports sym_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core -max 6.25 $symbol_outputs
set_output_delay {*}$core -min 0.0 $symbol_outputs

# pass-through bus
set_input_delay {*}$core -max 6.5 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 6.5 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out[*]}]

# register interface
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
# The master samples axi_phase on core_clk to find the rising edge of axi_clk, so the
# port is timed on core_clk, with the budget of the interface it belongs to.
set_output_delay {*}$core -max 10.0 [get_ports axi_phase]
set_output_delay {*}$core -min 0.0 [get_ports axi_phase]

# scan ports
# In functional mode scan_in is not driven and scan_out, which follows the last flop of its
# chain, is not observed. Both are bounded by one core_clk period, with no port budget and
# no clock relation.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 12.5 -to [get_ports {scan_out[*]}]

# resets
# rst_core_n and rst_ant_n are asynchronous. Their assertion must reach every register of
# its domain within one period of that domain's clock; release is timed from the reset
# synchronisers. The bound ignores clock latency and hold is not checked.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 16.276 -from [get_ports rst_ant_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ant_n}]

# antenna fifo crossing
# ant_clk and core_clk are asynchronous. The FIFO's Gray pointers, its data words and the
# reset of each domain cross between them through two-flop synchronisers. Every bit of a
# Gray pointer must arrive within one period of the faster clock (12.5 ns), so that a
# synchroniser never sees two pointer steps at once; data words are read two or more core
# cycles after their pointer step, so the same bound covers them.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks ant_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks core_clk] -to [get_clocks ant_clk]
set_false_path -hold -from [get_clocks ant_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ant_clk]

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
