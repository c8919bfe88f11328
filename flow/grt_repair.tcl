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
# hold, antenna, fill); REPAIR_IN the database read, REPAIR_OUT the one written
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

    # antennas
    # Repaired on the global routes with a 30% ratio margin, so that one pass serves. The SRAM
    # input pins must carry the gate area of the run-time LEF copies that sign-off reads,
    # which the global routing stage gave them and the database keeps.
    if {"antenna" in $repairs} {
        set step [clock seconds]
        source build/tech/antenna.tcl
        foreach name $sram_masters {
            foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
                    && ![$mterm hasDefaultAntennaModel]} {
                    error "repair: $name/[$mterm getName] has no antenna model, so antenna repair would not protect it"
                }
            }
        }
        set cells_before [llength [$block getInsts]]
        repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
        check_placement -verbose
        puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] antenna diodes inserted"
        stage_time "antenna repair" $step
    }

    # decap and fill
    # The and2_0 keeps one free site on its left through every legalization (flow/padding.tcl),
    # but the filler placement then covered that site with a decap_12 wherever it joined a
    # wider gap: all ten npc.2 markers of run r55's sign-off lie between an and2_0 and a
    # decap_12 that abuts its left edge. A decap that abuts an and2_0's left edge is therefore
    # replaced by a fill_1 at that edge, which carries no npc shape, and decaps and fills
    # over the rest of its width.
    if {"fill" in $repairs} {
        filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set decap_at [dict create]
        foreach inst [$block getInsts] {
            if {[string match "sky130_fd_sc_hd__decap_*" [[$inst getMaster] getName]]} {
                set box [$inst getBBox]
                dict set decap_at "[$box xMax],[$box yMin]" $inst
            }
        }
        set pieces {12 8 6 4 3 2 1}
        set replaced 0
        set created 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} {
                continue
            }
            set box [$inst getBBox]
            set key "[$box xMin],[$box yMin]"
            if {![dict exists $decap_at $key]} {
                continue
            }
            set decap [dict get $decap_at $key]
            dict unset decap_at $key
            set decap_box [$decap getBBox]
            set x [$decap_box xMin]
            set y [$decap_box yMin]
            set orient [$decap getOrient]
            set sites [expr {([$decap_box xMax] - $x) / $site_width - 1}]
            odb::dbInst_destroy $decap
            incr replaced
            set parts {}
            foreach piece $pieces {
                while {$sites >= $piece} {
                    lappend parts $piece
                    set sites [expr {$sites - $piece}]
                }
            }
            lappend parts 1
            foreach piece $parts {
                set name [dict get {12 decap_12 8 decap_8 6 decap_6 4 decap_4 3 decap_3 2 fill_2 1 fill_1} $piece]
                set part [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$name] "npc_fill_$created"]
                $part setOrient $orient
                $part setLocation $x $y
                $part setPlacementStatus PLACED
                set x [expr {$x + $piece * $site_width}]
                incr created
            }
        }
        puts "repair: $replaced decaps at an and2_0's left edge replaced by $created fills"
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
            error "repair: $floating supply pins left unconnected"
        }
        check_placement -verbose
    }
    write_db $::env(REPAIR_OUT)
    exit
}

# the sessions
# Setup and the electrical limits at the slow corner first; then the antenna diodes and
# jumpers; then hold at each corner, the fast corner first, in the functional mode and then
# in shift; a last antenna round for the hold buffers' nets, and the fill. With the antenna
# repair after hold, its diodes and jumpers on run r61's global routes took hold back to
# -0.079 ns at the fast corner (90 endpoints) and -0.046 ns at the typical one; with it
# ahead of hold every mode and corner ended at +0.050 ns or more (run r63). The antenna
# rounds slow the detailed route: on run r61's global routes it stood at 178,996 and
# 75,866 violations after rounds 0 and 3, against 123,801 and 38,174 on the same global
# routes repaired without them (runs r61 and r65).
set db $flow_dir/grt.odb
set session 0
foreach repair {
    {func ss_100C_1v60 design setup}
    {func ss_100C_1v60 antenna}
    {func ff_n40C_1v95 hold}
    {func tt_025C_1v80 hold}
    {func ss_100C_1v60 hold}
    {shift ff_n40C_1v95 hold}
    {shift tt_025C_1v80 hold}
    {shift ss_100C_1v60 hold}
    {func ss_100C_1v60 antenna}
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
