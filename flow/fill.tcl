# Decap and fill, placed by the repair stage on the global routes (flow/grt_repair.tcl)
# and again by the antenna stage after the diodes (flow/antenna.tcl).
#
# The and2_0 keeps one free site on its left through every legalization (flow/padding.tcl),
# but the filler placement then covered that site with a decap_12 wherever it joined a
# wider gap: all ten npc.2 markers of run r55's sign-off lie between an and2_0 and a
# decap_12 that abuts its left edge. A decap that abuts an and2_0's left edge is therefore
# replaced by a fill_1 at that edge, which carries no npc shape, and decaps and fills
# over the rest of its width.
proc place_fill {} {
    set block [ord::get_db_block]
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
    puts "fill: $replaced decaps at an and2_0's left edge replaced by $created fills"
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
        error "fill: $floating supply pins left unconnected"
    }
    check_placement -verbose
}
