# ECO on the routed database: electrical, setup and hold repair on extracted parasitics,
# antenna diodes, and an incremental route of the nets that changed. It reads routed.odb
# and writes eco.odb, which the finish stage fills.
source flow/common.tcl
source flow/padding.tcl
source flow/corners.tcl
source flow/cut_resistance.tcl
set start [clock seconds]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set in_db [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$flow_dir/routed.odb"}]

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# Wires that pass over a new, resized or moved cell can leave its pins without an
# access point, and the router then stops (DRT-1231, run r10 ECO trials: a resized
# flop's reset pin, new buffers' outputs). Every net whose global route crosses such a
# cell, 1 um around it, loses its wire too. Boxes are binned by 50 um for the search.
proc remove_wires_over {boxes what} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set margin $unit
    set bin [expr {50 * $unit}]
    set bins [dict create]
    foreach box $boxes {
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $area x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                dict lappend bins "$i,$j" $area
            }
        }
    }
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        foreach guide [$net getGuides] {
            set g [$guide getBox]
            set gx0 [$g xMin]
            set gy0 [$g yMin]
            set gx1 [$g xMax]
            set gy1 [$g yMax]
            for {set i [expr {$gx0 / $bin}]} {$i <= $gx1 / $bin && !$hit} {incr i} {
                for {set j [expr {$gy0 / $bin}]} {$j <= $gy1 / $bin && !$hit} {incr j} {
                    if {![dict exists $bins "$i,$j"]} {
                        continue
                    }
                    foreach area [dict get $bins "$i,$j"] {
                        lassign $area x0 y0 x1 y1
                        if {$gx1 >= $x0 && $gx0 <= $x1 && $gy1 >= $y0 && $gy0 <= $y1} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: $removed more wires removed over $what"
}

# parasitics, one extraction a session
# The slow corner is repaired on the kit's maximum RC and the fast corner on its minimum,
# the rules that sign-off extracts those corners with.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $in_db
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$::env(ECO_EXTRACT).calibre
    write_spef $flow_dir/eco_$::env(ECO_EXTRACT).spef
    exit
}
# one routing session on the repaired database: the route, decap and fill, and eco.odb
if {[info exists ::env(ECO_ROUTE)]} {
    set_thread_count 8
    read_db $flow_dir/eco_unrouted.odb
    set block [ord::get_db_block]
    set_routing_layers -signal met1-met4 -clock met3-met4
    set step [clock seconds]
    detailed_route -output_drc $flow_dir/eco_violations.rpt -droute_end_iter 8 -verbose 1
    stage_time "detailed route" $step
    puts "eco: [detailed_route_num_drvs] violations after detailed routing"
    check_antennas -report_file $flow_dir/eco_antennas.rpt
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    # the supply rules that the grid stage stored in the database
    global_connect
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating} {
        error "eco: $floating supply pins left unconnected"
    }
    check_placement -verbose
    write_db $flow_dir/eco.odb
    exit
}

# ECO_RESUME=1 starts again from the repaired database, before the route.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
if {$resume} {
    read_db $flow_dir/eco_unrouted.odb
    set block [ord::get_db_block]
    set summaries [split [read_text $flow_dir/eco_summary.txt] "\n"]
} else {
    foreach rc {max min} {
        set step [clock seconds]
        if {[catch {exec env ECO_EXTRACT=$rc openroad -no_init -exit [info script] > $flow_dir/eco_$rc.log 2>@1}]} {
            puts [exec tail -n 20 $flow_dir/eco_$rc.log]
            error "eco: extraction at $rc RC failed, see $flow_dir/eco_$rc.log"
        }
        stage_time "extraction $rc" $step
    }

    set_thread_count 6
    read_repair_libraries
    read_db $in_db
    set ::clock_tree_built 1
    read_constraints func ss_100C_1v60
    restrict_cells
    # the flow's layer values, for the wires that repair estimates
    source flow/layer_rc.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    foreach {corner rc} {slow max fast min} {
        set spef $flow_dir/eco_$rc.spef
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
    set block [ord::get_db_block]

    # Hold into axi_clk is left out of the figures and the repair: with both corners in one
    # session the fast corner takes axi_clk's latency up to its gate from the slow corner, and
    # hold into the register file reads about 2.7 ns short where each corner alone meets it
    # (cts.tcl). Sign-off times each corner alone.
    set_false_path -hold -to [get_clocks axi_clk]

    proc timing_summary {label} {
        set summary [format "eco %s: setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns" $label \
            [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
            [expr {1e9 * [sta::worst_slack_cmd min]}]]
        puts $summary
        return $summary
    }
    proc slew_summary {label} {
        puts [format "eco %s: %d slew and %d capacitance violations" $label \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    }
    set summaries [list [timing_summary "before"]]
    slew_summary before

    # the cells and connections before an edit
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        return [lsort $pins]
    }
    proc snapshot {} {
        set block [ord::get_db_block]
        set cells [dict create]
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        set nets [dict create]
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                dict set nets [$net getName] [net_pins $net]
            }
        }
        return [list $cells $nets]
    }
    # Wires of every net whose pins changed or whose cells moved are removed, so that the
    # incremental route takes them up again.
    proc remove_changed_wires {before} {
        lassign $before cells nets
        set block [ord::get_db_block]
        set changed [dict create]
        set boxes {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
                lappend boxes [$inst getBBox]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set changed [$net getName] 1
                    }
                }
            }
        }
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set name [$net getName]
            if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
                dict set changed $name 1
            }
        }
        set removed 0
        foreach name [dict keys $changed] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        puts "eco: [dict size $changed] nets changed, $removed wires removed"
        remove_wires_over $boxes "[llength $boxes] new, resized or moved cells"
    }
    # Cells that were there before are locked while new and resized cells are legalised, so
    # that only those move.
    proc legalise_new {before} {
        set cells [lindex $before 0]
        set block [ord::get_db_block]
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] in {PLACED}} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set_cell_padding
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
    }

    # round 1: electrical, setup and hold repair
    # Repair buffers its own changes' estimates (EST-0027) but judges the paths on the
    # extracted parasitics of everything else. Setup is repaired with no margin: these are the
    # last paths. Hold uses the delay cells, which are kept for it alone.
    set step [clock seconds]
    remove_fillers
    set before [snapshot]
    # the routing stage's layers and adjustments
    set_global_routing_layer_adjustment met1 0.6
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    global_route -start_incremental -allow_congestion -congestion_iterations 8
    repair_design
    slew_summary "after electrical repair"
    repair_timing -setup -skip_last_gasp -max_passes 10
    unset_dont_use [get_lib_cells $hold_only_cells]
    repair_timing -hold -hold_margin 0.02 -allow_setup_violations -max_buffer_percent 5
    set_dont_use [get_lib_cells $hold_only_cells]
    legalise_new $before
    remove_changed_wires $before
    global_route -end_incremental -allow_congestion -congestion_iterations 8
    lappend summaries [timing_summary "after repair, before routing"]
    stage_time "repair" $step

    # round 2: antenna diodes on the routes as they stand
    set step [clock seconds]
    set before [snapshot]
    global_route -start_incremental -allow_congestion -congestion_iterations 8
    set old [$block getInsts]
    repair_antennas -ratio_margin 10 -iterations 1
    legalise_new $before
    remove_changed_wires $before
    global_route -end_incremental -allow_congestion -congestion_iterations 8
    puts "eco: [expr {[llength [$block getInsts]] - [llength $old]}] diodes inserted"
    stage_time "antenna repair" $step
    write_db $flow_dir/eco_unrouted.odb
    set file [open $flow_dir/eco_summary.txt w]
    puts $file [join $summaries "\n"]
    close $file
}

# routing of the changed nets
# The router can stop on a pin that it finds no access point for (DRT-1231), next to cells
# that the ECO placed (run r10 ECO trial), and a second route in the same session then
# starts from a broken state (436,839 violations in its first round). Each route therefore
# runs in a session of its own. After each of the first four such stops the wires of every
# net whose global route passes over a named cell are removed, the named pin's own net
# among them; after a fifth every signal wire is removed, and the route starts again. Those nets keep their pins and global routes, so need no global route.
proc clear_around {pins} {
    set block [ord::get_db_block]
    set boxes {}
    foreach pin $pins {
        if {![regexp {^(.*)/([^/]+)$} $pin -> name term] || [set inst [$block findInst $name]] eq "NULL"} {
            error "eco: the router names pin $pin, which is not in the database"
        }
        lappend boxes [$inst getBBox]
    }
    remove_wires_over $boxes "[llength $pins] pins without access point"
}
proc clear_all {} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: all $removed signal wires removed; the route starts from the global routes"
}
set step [clock seconds]
for {set try 1} {1} {incr try} {
    set said $flow_dir/eco_route_$try.log
    if {![catch {exec env ECO_ROUTE=1 openroad -no_init -exit [info script] > $said 2>@1}]} {
        break
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read_text $said]]
    if {$try == 6 || ![llength $pins]} {
        puts [exec tail -n 20 $said]
        error "eco: detailed routing stopped on try $try, see $said"
    }
    if {$try < 5} {
        clear_around [lsort -unique [lmap {line pin} $pins {set pin}]]
    } else {
        clear_all
    }
    write_db $flow_dir/eco_unrouted.odb
}
stage_time "eco route" $step
puts [exec grep -E "^eco:" $said]

set file [open $flow_dir/eco_summary.txt w]
puts $file [join $summaries "\n"]
puts $file [exec grep -E "^eco:" $said]
close $file
stage_time eco $start
