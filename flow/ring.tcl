# Edge-ring layout shared by the floorplan, macro, pin and check scripts.
# Sizes come from the masters in the database and the budget in floorplan_budget.tcl.

# Banks in chip order (u_cbuf/g_bank[0] to [7]) and the user-state memory, found by master.
proc ring_macros {block} {
    global sram_masters
    set banks {}
    set memories {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq [lindex $sram_masters 0]} {
            lappend banks $inst
        } elseif {$name eq [lindex $sram_masters 1]} {
            lappend memories $inst
        } elseif {[[$inst getMaster] isBlock]} {
            error "unexpected macro [$inst getName] ($name)"
        }
    }
    if {[llength $banks] != 8 || [llength $memories] != 1} {
        error "expected 8 chip-buffer banks and 1 user-state memory, found [llength $banks] and [llength $memories]"
    }
    set banks [lmap name [lsort -dictionary [lmap bank $banks {$bank getName}]] {$block findInst $name}]
    return [list $banks [lindex $memories 0]]
}

# Ring positions of the banks in chip order, clockwise from the north-west corner, so that
# consecutive banks are neighbours, then the memory. Each entry: role, orientation, the
# core edges the macro is flush with (n, s, w, e), and the inward direction in x and y in
# which the pin alignment may shift it.
set ring_roles {
    north-west   MY   {n w}  1 -1
    north        R0   {n}    1 -1
    north-east   R0   {n e} -1 -1
    east         R0   {e}   -1  1
    south-east   MX   {s e} -1  1
    south        MX   {s}    1  1
    south-west   R180 {s w}  1  1
    west         MY   {w}    1  1
    memory       MX   {}     1 -1
}

# Nominal lower-left corners (um) of every role for a core at x0 y0 of width W and height H.
proc ring_plan {x0 y0 W H bank_w bank_h memory_w memory_h gap drop row_height} {
    set top [expr {$y0 + $H}]
    set middle [expr {$y0 + round(($H - $bank_h) / 2 / $row_height) * $row_height}]
    return [dict create \
        north-west [list $x0 [expr {$top - $bank_h}]] \
        north [list [expr {$x0 + $bank_w + $gap}] [expr {$top - $bank_h}]] \
        memory [list [expr {$x0 + 2 * $bank_w + 2 * $gap}] [expr {$top - $drop - $memory_h}]] \
        north-east [list [expr {$x0 + $W - $bank_w}] [expr {$top - $bank_h}]] \
        east [list [expr {$x0 + $W - $bank_w}] $middle] \
        south-east [list [expr {$x0 + $W - $bank_w}] $y0] \
        south [list [expr {$x0 + $bank_w + $gap}] $y0] \
        south-west [list $x0 $y0] \
        west [list $x0 $middle]]
}

# Pin channels between adjacent macros, between the macros' keep-outs: north-west to
# north, north to memory and memory to north-east from the higher of the two bottoms to
# the core's north edge, and south-west to south from the core's south edge to the bank
# tops. Each: name and box in um.
proc ring_gaps {boxes x0 y0 W H halo_x} {
    set top [expr {$y0 + $H}]
    set gaps {}
    foreach {name west east} {nw-n north-west north n-memory north memory memory-ne memory north-east} {
        lassign [dict get $boxes $west] wx1 wy1 wx2 wy2
        lassign [dict get $boxes $east] ex1 ey1 ex2 ey2
        lappend gaps [list $name [list [expr {$wx2 + $halo_x}] [expr {max($wy1, $ey1)}] [expr {$ex1 - $halo_x}] $top]]
    }
    lassign [dict get $boxes south-west] wx1 wy1 wx2 wy2
    lassign [dict get $boxes south] ex1 ey1 ex2 ey2
    lappend gaps [list sw-s [list [expr {$wx2 + $halo_x}] $y0 [expr {$ex1 - $halo_x}] [expr {min($wy2, $ey2)}]]]
    return $gaps
}

# Area (um2) that the macros, their keep-outs clipped to the core, and the pin channels
# take from the core.
proc ring_blocked {boxes gaps x0 y0 W H halo_x halo_y} {
    set area 0.0
    dict for {role box} $boxes {
        lassign $box x1 y1 x2 y2
        set gx1 [expr {max($x1 - $halo_x, $x0)}]
        set gy1 [expr {max($y1 - $halo_y, $y0)}]
        set gx2 [expr {min($x2 + $halo_x, $x0 + $W)}]
        set gy2 [expr {min($y2 + $halo_y, $y0 + $H)}]
        set area [expr {$area + ($gx2 - $gx1) * ($gy2 - $gy1)}]
    }
    foreach gap $gaps {
        lassign [lindex $gap 1] x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return $area
}

# Boxes of the nominal plan, as role -> {x1 y1 x2 y2}.
proc ring_boxes {plan bank_w bank_h memory_w memory_h} {
    set boxes {}
    dict for {role corner} $plan {
        lassign $corner x y
        if {$role eq "memory"} {
            dict set boxes $role [list $x $y [expr {$x + $memory_w}] [expr {$y + $memory_h}]]
        } else {
            dict set boxes $role [list $x $y [expr {$x + $bank_w}] [expr {$y + $bank_h}]]
        }
    }
    return $boxes
}

# Role of a placed macro, as the macro stage recorded it.
proc ring_role {inst} {
    set found [odb::dbStringProperty_find $inst ring_role]
    if {$found eq "NULL"} {
        error "[$inst getName] carries no ring role"
    }
    return [odb::dbStringProperty_getValue $found]
}

# Placed macro of a ring role.
proc ring_find {block role} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [ring_role $inst] eq $role} {
            return $inst
        }
    }
    error "no macro holds the ring role $role"
}

# Depth (um) to which a macro edge at coordinate c reaches into the global router's tile
# that it cuts. The macro lies beyond c on the side given (1 above or right of c, -1 below
# or left of it). An edge on a tile boundary reaches 0 um in.
proc tile_cut {c side tile} {
    set offset [expr {$c - floor($c / $tile + 1e-9) * $tile}]
    set depth [expr {$side > 0 ? $tile - $offset : $offset}]
    return [expr {$depth >= $tile - 1e-6 ? 0.0 : $depth}]
}

# Position within one tile of a nominal one at which the worse of a macro's two edges
# (at p and p + size, both facing the logic) cuts its tile least; lowest and highest bound it.
proc tile_fit {nominal size tile lowest highest grid} {
    set best $nominal
    set best_cut [expr {max([tile_cut $nominal 1 $tile], [tile_cut [expr {$nominal + $size}] -1 $tile])}]
    for {set p [expr {$nominal - $tile / 2}]} {$p <= $nominal + $tile / 2} {set p [expr {$p + $grid}]} {
        set p [expr {round($p / $grid) * $grid}]
        if {$p < $lowest || $p > $highest} {
            continue
        }
        set cut [expr {max([tile_cut $p 1 $tile], [tile_cut [expr {$p + $size}] -1 $tile])}]
        if {$cut < $best_cut - 1e-6} {
            set best $p
            set best_cut $cut
        }
    }
    return $best
}

# Inner parts of the upper pockets beside the west and east banks, which the floorplan keeps
# free of global placement: from a strip at the core edge to the bank's keep-out, between
# the west or east bank's keep-out and a strip below the corner bank's keep-out. Each: name
# and box in um.
proc ring_pockets {boxes x0 W halo_x halo_y edge_strip slice_strip} {
    set pockets {}
    foreach {name side corner} {west west north-west east east north-east} {
        lassign [dict get $boxes $side] sx1 sy1 sx2 sy2
        lassign [dict get $boxes $corner] cx1 cy1 cx2 cy2
        set y1 [expr {$sy2 + $halo_y}]
        set y2 [expr {$cy1 - $halo_y - $slice_strip}]
        if {$name eq "west"} {
            set box [list [expr {$x0 + $edge_strip}] $y1 [expr {$sx2 + $halo_x}] $y2]
        } else {
            set box [list [expr {$sx1 - $halo_x}] $y1 [expr {$x0 + $W - $edge_strip}] $y2]
        }
        lappend pockets [list $name $box]
    }
    return $pockets
}

# boxes of the soft blockages around the turning corners, as name and box in um
proc ring_corners {boxes corners keepout} {
    set blocked {}
    foreach {role corner} $corners {
        lassign [dict get $boxes $role] x1 y1 x2 y2
        set cx [set [lindex $corner 0]]
        set cy [set [lindex $corner 1]]
        lappend blocked [list "corner $role $corner" [list [expr {$cx - $keepout}] [expr {$cy - $keepout}] \
            [expr {$cx + $keepout}] [expr {$cy + $keepout}]]]
    }
    return $blocked
}
