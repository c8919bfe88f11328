source flow/common.tcl
source flow/padding.tcl
source flow/corners.tcl
set_thread_count 3
set start [clock seconds]

read_repair_libraries
read_db $flow_dir/stitched.odb
set_cell_padding
read_constraints func ss_100C_1v60
source flow/layer_rc.tcl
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
# gates clustered within 250 um, because left alone the builder allowed clusters 1.37 mm
# across on the gates' own tree, and their long leaf wires were then cut by repair buffers
# no non-default rule, because repair after the tree stops on it (ODB-0445), and because
# the global router gives such a rule up one congested net at a time and starts its
# overflow rounds again after each, which did not finish in 20 minutes here
set step [clock seconds]
delete_generated_clock [get_clocks axi_clk]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -macro_clustering_size 4 -macro_clustering_max_diameter 250 \
    -apply_ndr none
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

# builder's delay buffers
# the builder pads gated branches with clkbuf_16 chains from its own delay estimate. it put
# up to ten on a branch, and the despreader's decision stores arrived 0.6 ns after the
# latest free register. the chains are taken out and the branches balanced below.
set removed 0
foreach inst [$block getInsts] {
    if {![string match "*delaybuf_*" [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "cts: $removed delay buffers of the builder removed"

# long clock nets
# at 400 um this put 74 general buffers into 39 nets inside the tree, 0.3 to 0.4 ns each,
# and spread the free registers over 1.4 ns. above 1.5 mm it buffers the two root wires
# from the clock pins and two long branches of the gate and ant_clk trees.
set step [clock seconds]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 1500
detailed_placement
stage_time "clock nets" $step

# branch balancing
# each pass measures the arrival at every register and SRAM clock pin and puts a chain of
# clock buffers ahead of each subtree or pin that arrives early, as high in the tree as a
# whole subtree allows. core_clk and axi_clk are balanced together, ant_clk alone.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc measure_branches {clocks} {
    global late children sinks earliest
    set late [dict create]
    set children [dict create]
    set sinks [dict create]
    set earliest 1e9
    foreach name $clocks {
        foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
            set value [get_property $pin arrival_max_rise]
            if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
                continue
            }
            set arrival [expr {1000.0 * $value}]
            set earliest [expr {min($earliest, $arrival)}]
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            dict lappend sinks [$net getName] [list $iterm $arrival]
            while {$net ne "NULL"} {
                set key [$net getName]
                if {[dict exists $late $key] && [dict get $late $key] >= $arrival} {
                    break
                }
                dict set late $key $arrival
                set driver [clock_driver $net]
                if {[llength [$net getBTerms]] || $driver eq ""} {
                    break
                }
                set input [[$driver getInst] findITerm A]
                if {$input eq "NULL"} {
                    set input [[$driver getInst] findITerm CLK]
                }
                if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                    break
                }
                set parent [[$input getNet] getName]
                if {![dict exists $children $parent] || $key ni [dict get $children $parent]} {
                    dict lappend children $parent $key
                }
                set net [$input getNet]
            }
        }
    }
}

# the chain is driven from the net and takes over the given loads. its clkbuf_1 stages take
# 0.15 to 0.28 ns each at the slow corner. the last stage drives the old wire, up to half a
# millimetre, so it copies the net's clock buffer, or is clkbuf_16 behind a gate or a
# general buffer.
proc delay_loads {net loads stages} {
    global block delay_index
    set driver [[clock_driver $net] getInst]
    set last [$driver getMaster]
    if {![string match "sky130_fd_sc_hd__clkbuf_*" [$last getName]]} {
        set last [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    }
    set first [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
    set box [$driver getBBox]
    set current $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst [odb::dbInst_create $block [expr {$stage == $stages ? $last : $first}] "clock_delay_$delay_index"]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clock_delay_net_$delay_index"]
        $output setSigType CLOCK
        [$inst findITerm A] connect $current
        [$inst findITerm X] connect $output
        set current $output
        incr delay_index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $current
    }
}

# stages for a delay, rounded down on the first pass so that no branch overshoots, and on
# later passes added where 0.7 of a stage is needed
proc stages_for {need} {
    global stage_delay pass
    if {$pass == 1} {
        return [expr {max(0, int($need / $stage_delay))}]
    }
    return [expr {max(0, int($need / $stage_delay + 0.3))}]
}

proc balance {name added} {
    global late children sinks target block inserted stage_delay
    set net [$block findNet $name]
    set need [expr {$target - [dict get $late $name] - $added}]
    set stages [stages_for $need]
    if {$stages > 0 && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        delay_loads $net $loads $stages
        incr inserted $stages
        set added [expr {$added + $stages * $stage_delay}]
    }
    # pins on this net that arrive earlier than the subtrees beside them
    if {[dict exists $sinks $name]} {
        set groups [dict create]
        foreach entry [dict get $sinks $name] {
            lassign $entry iterm arrival
            set count [stages_for [expr {$target - $arrival - $added}]]
            if {$count > 0} {
                dict lappend groups $count $iterm
            }
        }
        dict for {count loads} $groups {
            delay_loads [[lindex $loads 0] getNet] $loads $count
            incr inserted $count
        }
    }
    if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
            balance $child $added
        }
    }
}

# target at the latest arrival before the first pass
set step [clock seconds]
set delay_index 0
set stage_delay 220.0
foreach {group port} {{core_clk axi_clk} core_clk {ant_clk} ant_clk} {
    set root [[[$block findBTerm $port] getNet] getName]
    set target ""
    for {set pass 1} {$pass <= 5} {incr pass} {
        estimate_parasitics -placement
        measure_branches $group
        if {$target eq ""} {
            set target [dict get $late $root]
        }
        if {$pass == 5} {
            puts [format "cts: %s balanced, sinks from %.0f to %.0f ps" [join $group /] $earliest [dict get $late $root]]
            break
        }
        set inserted 0
        balance $root 0.0
        puts [format "cts: %s pass %d, sinks from %.0f to %.0f ps, %d buffers added" \
            [join $group /] $pass $earliest [dict get $late $root] $inserted]
        if {!$inserted} {
            break
        }
        detailed_placement
    }
}
stage_time "branch balancing" $step

# clock cells held in place while the repairs are legalised. moved aside by hold buffers,
# they clocked the pass-through flops 0.2 ns late.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [clock_driver $net]
    if {$driver ne "" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
        [$driver getInst] setPlacementStatus FIRM
        lappend clock_cells [$driver getInst]
    }
}
puts "cts: [llength $clock_cells] clock cells held in place"

# electrical repair
# the scan chains are stitched after placement, and their wires on register outputs leave
# about 1,000 pins over the slew limit (1.5 ns, 0.75 ns at the SRAM address and mask pins),
# some at 10 ns
set step [clock seconds]
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
detailed_placement
stage_time "electrical repair" $step

# setup repair
# the margin leaves 0.25 ns for routing. with buffering, repair strung 26 buf_1 in a row
# into the divider's remainder path (5 ns), so it sizes, swaps and clones only. the passes
# are bounded to keep the stage within 25 minutes at 3 threads.
set step [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.25 -skip_last_gasp -skip_buffering -max_passes 50
stage_time "setup repair" $step

# Hold is repaired in the next stage, in a session of the fast corner alone (flow/hold.tcl):
# with both corners in one session the fast corner took axi_clk's latency up to its gate
# from the slow corner and the SRAM derate of the slow corner, and repair inserted 2,817
# hold buffers (run r21) where the fast corner alone then read no functional hold miss.
detailed_placement
check_placement -verbose
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}

# reports
estimate_parasitics -placement
set report $flow_dir/cts_timing.txt
report_clock_skew > $report
report_clock_latency >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
# Setup only: hold is repaired and reported by the next stage at the fast corner alone,
# since in this session of both corners a hold figure carries the slow corner's axi_clk
# latency and SRAM derate.
set setup_violators 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} {
        incr setup_violators
    }
}
set file [open $report a]
puts $file "setup violators $setup_violators"
close $file
puts [exec grep -E "^(wns|tns|worst|setup violators)" $report]

write_db $flow_dir/tree.odb
stage_time cts $start
