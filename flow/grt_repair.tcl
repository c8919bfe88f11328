# Repair on the global routes, before the detailed route: the electrical limits and setup
# at the slow corner and hold at each corner in both modes. It reads grt.odb and writes
# repaired.odb, which the detailed route reads.
#
# The clock tree and hold stages time the design on placement parasitics. On the global
# routes of run r55 hold read -0.35, -0.28 and -0.21 ns at the slow, typical and fast
# corners where the hold stage had left +0.15, +0.09 and +0.05 ns, and sign-off on the
# routed database found -0.21, -0.13 and -0.13 ns with the same worst endpoints (the scan
# inputs of lane 0's dump registers and the despreader's chip history); the slew and
# capacitance misses at the slow corner were 1,625 and 297 on the global routes and
# 1,453 and 286 at sign-off. The global routes thus show what the placement estimate does
# not, and each repair that lands here costs no second detailed route. Repair on the
# global routes is incremental: only the nets that a session changed are routed again.
#
# Each session times one mode at one corner, as sign-off does: with two corners in one
# session a divided clock and the SRAM derates took the slow corner's values at the fast
# corner too (see flow/hold.tcl).
source flow/common.tcl
source flow/padding.tcl
source flow/fill.tcl
set start [clock seconds]

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

proc set_adjustments {} {
    # the global routing stage's layer adjustments (flow/grt.tcl)
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.6
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
}

proc figures {label} {
    puts [format "repair %s %s %s: setup wns %.3f ns, tns %.1f ns, %d endpoints; hold wns %.3f ns, tns %.1f ns, %d endpoints; %d slew and %d capacitance violations" \
        $::mode $::corner $label \
        [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
        [sta::endpoint_violation_count max] \
        [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}] \
        [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Cells that were there before a repair are locked while the new and resized ones are
# legalized. A buffer that the electrical repair puts on a route over a macro lands far
# from any row, beyond the legalizer's default reach of 500 sites and 100 rows (two wire
# buffers in the trial on run r55's global routes), so the reach is widened.
proc legalise_new {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_cell_padding
    detailed_placement -max_displacement {1500 500}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc cell_masters {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# one session: REPAIR_SESSION names the mode, the corner and the repairs (design, setup,
# hold, fill); REPAIR_IN the database read, REPAIR_OUT the one written
if {[info exists ::env(REPAIR_SESSION)]} {
    set repairs [lassign $::env(REPAIR_SESSION) mode corner]
    set_thread_count 4
    read_libraries $corner
    read_db $::env(REPAIR_IN)
    set ::clock_tree_built 1
    read_constraints $mode $corner
    restrict_cells
    source flow/layer_rc.tcl
    set_adjustments
    set block [ord::get_db_block]

    remove_fillers
    estimate_parasitics -global_routing
    figures before
    if {![llength $repairs]} {
        exit
    }
    set before [cell_masters]
    set step [clock seconds]
    global_route -start_incremental -allow_congestion -congestion_iterations 8
    if {"design" in $repairs} {
        repair_design
    }
    if {"setup" in $repairs} {
        repair_timing -setup -skip_last_gasp -max_passes 10
    }
    if {"hold" in $repairs} {
        # As in the hold stage, scan enable is left free in the functional mode, so that the
        # scan hops are repaired under the functional clocks too; sign-off holds it by case
        # analysis. The margin is the hold stage's.
        if {$mode eq "func"} {
            unset_case_analysis [get_ports scan_en]
        }
        unset_dont_use [get_lib_cells $hold_only_cells]
        repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
        set_dont_use [get_lib_cells $hold_only_cells]
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
    legalise_new $before
    global_route -end_incremental -allow_congestion -congestion_iterations 8
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "repair $mode $corner: $added cells added, $resized resized"
    estimate_parasitics -global_routing
    figures after
    stage_time "repair $mode $corner" $step

    # decap and fill (flow/fill.tcl)
    if {"fill" in $repairs} {
        place_fill
    }
    write_db $::env(REPAIR_OUT)
    exit
}

# the sessions
# Setup and the electrical limits at the slow corner first; then hold at each corner, the
# fast corner first, in the functional mode and then in shift; then the fill. Antennas are
# repaired after the detailed route, on its wires (flow/antenna.tcl). Antenna rounds here,
# on the global routes, cost the detailed route far more than they saved: with them
# (4,799 diodes and 1,156 jumpers) it stood at 195,403 and 80,157 violations after rounds
# 0 and 4, against 125,510 and 38,765 on the same global routes without them (runs r68 and
# r67), and at that pace its nine rounds would have taken well over five hours.
set db $flow_dir/grt.odb
set session 0
foreach repair {
    {func ss_100C_1v60 design setup}
    {func ff_n40C_1v95 hold}
    {func tt_025C_1v80 hold}
    {func ss_100C_1v60 hold}
    {shift ff_n40C_1v95 hold}
    {shift tt_025C_1v80 hold}
    {shift ss_100C_1v60 hold}
    {func ss_100C_1v60 fill}
} {
    set said $flow_dir/grt_repair_[incr session]_[join [lrange $repair 0 1] _].log
    set out $flow_dir/grt_repair_$session.odb
    if {[catch {exec env REPAIR_SESSION=$repair REPAIR_IN=$db REPAIR_OUT=$out openroad -no_init -exit [info script] > $said 2>@1}]} {
        puts [exec tail -n 20 $said]
        error "repair: session [lrange $repair 0 1] failed, see $said"
    }
    puts [exec grep -E "^(repair|time:) " $said]
    if {$db ne "$flow_dir/grt.odb"} {
        file delete $db
    }
    set db $out
}
file rename -force $db $flow_dir/repaired.odb

# figures of every mode and corner on the repaired global routes, six sessions side by side
set report $flow_dir/grt_repair_timing.txt
set checks {}
foreach mode {func shift} {
    foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        lappend checks [list $mode $corner]
    }
}
set script {}
foreach check $checks {
    lassign $check mode corner
    append script "REPAIR_SESSION='$check' REPAIR_IN='$flow_dir/repaired.odb' openroad -no_init -exit '[info script]'" \
        " > '$flow_dir/grt_repair_check_${mode}_$corner.log' 2>&1 &\n"
}
append script "wait\n"
exec bash -c $script
set lines {}
foreach check $checks {
    lassign $check mode corner
    set said $flow_dir/grt_repair_check_${mode}_$corner.log
    if {[catch {exec grep -E "^repair \\S+ \\S+ before:" $said} line]} {
        puts [exec tail -n 20 $said]
        error "repair: the check of $mode at $corner gave no figures, see $said"
    }
    lappend lines $line
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [read_text $report]
stage_time grt_repair $start
