# Placement padding, set in every stage that places or legalizes cells.
#
# The kit's npc.2 rule (nitride poly cut spacing) breaks where some cells abut certain
# neighbours. The tie cell keeps one site free on each side. The two-input AND gate and2_0
# keeps one site free on its left: all 14 npc.2 markers of the full sign-off of run r44a's
# routed database (run r50) lie at the left edge of an and2_0, beside six different cells.
# A free site is filled with fill_1, which carries no npc shape.
proc set_cell_padding {} {
    global tie_master
    set_placement_padding -masters $tie_master -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}
