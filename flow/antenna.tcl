# Antenna repair on the detailed route: diodes where the routed wires break the antenna
# rules, an incremental detailed route of the nets they join, and the fill again. It reads
# routed.odb and writes antenna.odb, which the finish stage reads.
#
# The repair reads the routed wires, so it sees each metal's area as the router drew it,
# not as the global route planned it. The diodes need free sites beside the gates they
# protect, so the decaps and fills go first and come back after the route. The router
# keeps the wires it has and routes again only what the diodes changed and the places it
# still marks as violations. The SRAM input pins keep the gate area of the run-time LEF
# copies that sign-off reads (flow/tech/setup.py), which the global routing stage put
# into the database.
source flow/common.tcl
source flow/padding.tcl
source flow/fill.tcl
# the detailed route's thread count (flow/drt.tcl): the router's result depends on it
set_thread_count 12
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/routed.odb
set block [ord::get_db_block]

foreach name $sram_masters {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
            && ![$mterm hasDefaultAntennaModel]} {
            error "antenna: $name/[$mterm getName] has no antenna model, so the repair would not protect it"
        }
    }
}

set_routing_layers -signal met1-met4 -clock met3-met4

# the rule as the routed wires stand
set step [clock seconds]
set before [check_antennas -report_file $flow_dir/antenna_before.rpt]
puts "antenna: $before nets over the rule on the detailed route"
stage_time "antenna check" $step

# diodes
# A 30% ratio margin: the repair aims at 70% of each limit, so that metal which the
# database does not show (inside the SRAMs and cells) has room. One pass, since on routed
# wires the repair warns against more (GRT-0121); the rule is checked again after the route.
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
set step [clock seconds]
set_cell_padding
repair_antennas -iterations 1 -ratio_margin 30
set diodes [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "antenna: $diodes diodes inserted"
# The repair places most diodes itself, and some of them in a site that the padding keeps
# free (six on run r69's route, beside an and2_0 or a tie cell). The diodes are legalized
# once more with every other cell locked, so that the padding holds.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
stage_time "antenna repair" $step
check_placement -verbose

# incremental detailed route
# Rounds 0 to 2 of the router's schedule: the first routes the diodes' connections, the
# next two repair around them.
set rounds 2
set step [clock seconds]
detailed_route -output_drc $flow_dir/antenna_violations.rpt -droute_end_iter $rounds -verbose 1
stage_time "incremental detailed route" $step
puts "antenna: [detailed_route_num_drvs] violations after the incremental route"

# decap and fill
set step [clock seconds]
place_fill
stage_time "fill" $step

set after [check_antennas -report_file $flow_dir/antenna_after.rpt]
puts "antenna: $after nets over the rule after the repair, $before before, $diodes diodes"
write_db $flow_dir/antenna.odb
stage_time antenna $start
