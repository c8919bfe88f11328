# Fault database for the floorplan check: one bank turned away from the orientation of its
# ring role, in place (same lower-left corner). By default the north-west bank is turned
# by 90 degrees; ROLE and ORIENT choose another bank and orientation, ROTATED_DB the output.
source flow/common.tcl
source flow/ring.tcl

set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "north-west"}]
set orient [expr {[info exists ::env(ORIENT)] ? $::env(ORIENT) : "R90"}]
set output [expr {[info exists ::env(ROTATED_DB)] ? $::env(ROTATED_DB) : "$flow_dir/rotated.odb"}]
read_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/placed.odb"}]
set block [ord::get_db_block]
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $sram_masters 0] && [ring_role $inst] eq $role} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        set turned [$inst getName]
        puts "turned $turned ($role) to $orient"
    }
}
if {$turned eq ""} {
    error "no bank carries the ring role $role"
}
write_db $output
