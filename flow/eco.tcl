# ECO on the routed database: electrical, setup and hold repair on extracted parasitics,
# antenna diodes, and an incremental route of the nets that changed. It reads routed.odb
# and writes eco.odb, which the finish stage fills.
source flow/common.tcl
source flow/padding.tcl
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
# The slow corner is repaired on the kit's maximum RC, the fast corner on its minimum and
# the typical corner on its nominal, the rules that sign-off extracts those corners with.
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
    set_thread_count 7
    read_db $flow_dir/eco_unrouted.odb
    set block [ord::get_db_block]
    set_routing_layers -signal met1-met4 -clock met3-met4
    set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 8}]
    set step [clock seconds]
    detailed_route -output_drc $flow_dir/eco_violations.rpt -droute_end_iter $iterations -verbose 1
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
# incremental global route with the routing stage's adjustments
proc start_incremental_route {} {
    set_global_routing_layer_adjustment met1 0.6
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    global_route -start_incremental -allow_congestion -congestion_iterations 8
}

# one repair session: one mode at one corner
# ECO_REPAIR names the mode, the corner and what to repair there (design, setup, hold), and
# ECO_IN the database to start from; the session writes eco_repair.odb, or only prints the
# figures where it names no repair. Each corner is judged alone, as sign-off judges it:
# with two corners in one session a divided clock and the SRAM derates took the slow
# corner's values at the fast corner too, and hold repair saw misses of up to -2.76 ns
# where sign-off finds -0.29 ns.
if {[info exists ::env(ECO_REPAIR)]} {
    set repairs [lassign $::env(ECO_REPAIR) mode corner]
    set_thread_count 6
    read_libraries $corner
    read_db $in_db
    set ::clock_tree_built 1
    read_constraints $mode $corner
    restrict_cells
    # the flow's layer values, for the wires that repair estimates
    source flow/layer_rc.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    set spef $flow_dir/eco_[dict get {slow max typical nom fast min} $::env(SIGNOFF_ROLE)].spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set block [ord::get_db_block]

    # figures as sign-off reads them
    proc worst_endpoint {side} {
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
            return none
        }
        return [get_full_name [get_property $path endpoint]]
    }
    proc figures {label} {
        puts [format "eco %s %s %s: setup wns %.3f ns, tns %.1f ns, %d endpoints (worst %s); hold wns %.3f ns, tns %.1f ns, %d endpoints (worst %s); %d slew and %d capacitance violations" \
            $::mode $::corner $label \
            [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
            [sta::endpoint_violation_count max] [worst_endpoint max] \
            [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}] \
            [sta::endpoint_violation_count min] [worst_endpoint min] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    }
    figures before
    if {![llength $repairs]} {
        exit
    }

    # Repair buffers its own changes' estimates (EST-0027) but judges the paths on the
    # extracted parasitics of everything else. Setup is repaired with no margin: these are the
    # last paths. Hold uses the delay cells, which are kept for it alone.
    set step [clock seconds]
    remove_fillers
    set before [snapshot]
    start_incremental_route
    if {"design" in $repairs} {
        repair_design
    }
    if {"setup" in $repairs} {
        repair_timing -setup -skip_last_gasp -max_passes 10
    }
    if {"hold" in $repairs} {
        # As in the hold stage, scan enable is left free in the functional mode, so that the
        # scan hops are repaired under the functional clocks too.
        if {$mode eq "func"} {
            unset_case_analysis [get_ports scan_en]
        }
        unset_dont_use [get_lib_cells $hold_only_cells]
        repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
        set_dont_use [get_lib_cells $hold_only_cells]
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
    legalise_new $before
    remove_changed_wires $before
    global_route -end_incremental -allow_congestion -congestion_iterations 8

    # cells added and resized
    set cells [lindex $before 0]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
        } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "eco $mode $corner: $added cells added, $resized resized"
    figures after
    stage_time "repair $mode $corner" $step
    write_db $flow_dir/eco_repair.odb
    exit
}

# ECO_RESUME=1 starts again from the repaired database, before the route.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
if {$resume} {
    read_db $flow_dir/eco_unrouted.odb
    set block [ord::get_db_block]
    set summaries [split [read_text $flow_dir/eco_summary.txt] "\n"]
} else {
    foreach rc {max min nom} {
        set step [clock seconds]
        if {[catch {exec env ECO_EXTRACT=$rc openroad -no_init -exit [info script] > $flow_dir/eco_$rc.log 2>@1}]} {
            puts [exec tail -n 20 $flow_dir/eco_$rc.log]
            error "eco: extraction at $rc RC failed, see $flow_dir/eco_$rc.log"
        }
        stage_time "extraction $rc" $step
    }

    # repair, a session for each mode and corner
    # Setup and the electrical limits are repaired at the slow corner first, then hold at
    # each corner in turn, the fast corner first; the slow corner's setup is repaired once
    # more after the hold buffers. Every session reads the parasitics extracted from the
    # routed database: a net that an earlier session changed keeps its old figures, and a
    # net that it added has no wire.
    set summaries {}
    set db $in_db
    set session 0
    foreach repair {
        {func ss_100C_1v60 design setup}
        {func ff_n40C_1v95 hold}
        {func tt_025C_1v80 hold}
        {func ss_100C_1v60 hold setup}
        {shift ff_n40C_1v95 hold}
        {shift tt_025C_1v80 hold}
        {shift ss_100C_1v60 hold}
    } {
        set step [clock seconds]
        set said $flow_dir/eco_repair_[incr session]_[join [lrange $repair 0 1] _].log
        if {[catch {exec env ECO_REPAIR=$repair ECO_IN=$db openroad -no_init -exit [info script] > $said 2>@1}]} {
            puts [exec tail -n 20 $said]
            error "eco: repair [lrange $repair 0 1] failed, see $said"
        }
        puts [exec grep -E "^eco " $said]
        lappend summaries {*}[split [exec grep -E "^eco \\S+ \\S+ (before|after):" $said] "\n"]
        stage_time "repair [lrange $repair 0 1]" $step
        set db $flow_dir/eco_repair.odb
    }

    # antenna diodes on the routes as they stand
    set step [clock seconds]
    read_libraries ss_100C_1v60
    read_db $db
    set block [ord::get_db_block]
    set_routing_layers -signal met1-met4 -clock met3-met4
    set before [snapshot]
    start_incremental_route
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
