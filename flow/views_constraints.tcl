# register interface on core_clk
# The timing model's SDC has no axi_clk: core_clk runs through the gate to the interface
# registers, and their ports get arcs against the core_clk pin with the gate's delay.
set axi_domain [get_cells -of_objects [get_fanout -flat -endpoints_only \
    -from [get_pins -of_objects $axi_gate -filter "lib_pin_name == GCLK"]]]
if {[llength $axi_domain] == 0} {
    error "nothing behind the axi_clk gate"
}

# The gate passes every other core_clk pulse, so a path between two axi_clk edges has two
# core_clk cycles for setup and its hold check at the launch edge, as axi_clk gives it.
set_multicycle_path -setup 2 -from $axi_inputs -to $axi_domain
set_multicycle_path -hold 1 -from $axi_inputs -to $axi_domain
set_multicycle_path -setup 2 -from $axi_domain -to $axi_domain
set_multicycle_path -hold 1 -from $axi_domain -to $axi_domain
set_multicycle_path -setup 2 -from $axi_domain -to $axi_outputs
set_multicycle_path -hold 1 -from $axi_domain -to $axi_outputs
