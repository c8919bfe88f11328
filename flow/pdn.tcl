source flow/common.tcl
set start [clock seconds]

read_db $flow_dir/pins.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cell grid
# met1 rails, met4 straps upright and met5 straps across, which are the block's supply
# pins. Met5 runs over the banks as well.
# Every met4 strap takes a via stack down to each rail it crosses, and each stack blocks
# met2 and met3 tracks and the pin access of the cells under it. At twice the kit's usual
# pitch of 27.14 um the global router found 9.6% more met2 capacity and its overflow fell
# from 1,081 to 452 tracks (run r31's tree database). At eight times that pitch, 217.12 um,
# the global route after the same placement overflowed by 11,617 tracks against 17,329 at
# 54.28 um and 13,398 at 108.56 um (runs r60, r55 and r58). A rail then carries its current
# at most 109 um to a strap; the static drop was 0.057% of the rail at 54.28 um (run r55)
# against the specification's 3%, and every rail segment between macros still meets a
# strap (check_power_grid below).
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 217.12 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# srams
# Their vccd1 and vssd1 rings are upright met4; the met5 straps above them connect down.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# every supply pin on its net, every net reaching the pins
set loose {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first: [lrange $loose 0 4]"
}
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $flow_dir/pdn.odb
stage_time pdn $start
