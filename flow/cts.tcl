source flow/common.tcl
source flow/corners.tcl
set_thread_count 8
set start [clock seconds]

read_repair_libraries
read_db $flow_dir/stitched.odb
read_constraints func ss_100C_1v60
source $rc_tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the macros on a tree of their own with its own insertion
# delay. Their clock pins are taken off core_clk here and joined after the tree to the
# leaf net of the nearest ungated register, which is a register of the macro's own slice.
set srams {}
foreach inst [$block getInsts] {
    if {![string match "sky130_sram_*" [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "core_clk"} {
            $iterm disconnect
            lappend srams $iterm
        }
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off core_clk"

# clock tree
# axi_clk is taken out while the tree is built, so that the builder traces core_clk through
# the axi_clk gate as through every other clock gate and balances the register file with
# the rest. With the generated clock in place it took the gate for a leaf, put 25 delay
# buffers ahead of it and clocked the register file 6.6 ns after core_clk. The constraints
# are read again below.
# The clock nets get no non-default rule. The global router gives up such a rule one
# congested net at a time and starts its overflow rounds again after each, which did not
# finish in 20 minutes on this design's 2,445 clock nets.
set step [clock seconds]
delete_generated_clock [get_clocks axi_clk]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none
stage_time "clock tree" $step

# leaf nets whose registers are clocked by core_clk through buffers alone
proc ungated {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__clk(buf|inv)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match "*__sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [ungated $net]
    }
}

foreach iterm $srams {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match "*__sdf*" [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {![dict get $leaves [$net getName]]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] found fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    set net [[$best findITerm CLK] getNet]
    $iterm connect $net
    puts [format "cts: %s/%s on %s beside %s, %.0f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# constraints again, with propagated clocks
set ::clock_tree_built 1
read_constraints func ss_100C_1v60
restrict_cells

# clock nets and legalisation
# No timing repair runs here. The tree leaves 1.6 ns between the earliest and the latest
# registers of core_clk, setup repair spent over 15 minutes in its first pass without a
# result, and hold repair found 3,827 violating endpoints and inserted about 7,300 buffers
# into the register file and despreader channels, after which legalisation failed on 721
# cells. Both wait for a tree with less skew.
set step [clock seconds]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
detailed_placement
check_placement -verbose
stage_time "clock nets" $step

# reports
estimate_parasitics -placement
set report $flow_dir/cts_timing.txt
report_clock_skew > $report
report_clock_latency >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec grep -E "^(wns|tns|worst)" $report]

write_db $flow_dir/cts.odb
stage_time cts $start
