# Extraction of a routed database for the project's own checks.
#
# The extraction reaches the timer only through a SPEF: annotated directly, the clock nets
# of run r55's routed database kept their pin loads alone, and core_clk reached a lane
# array register at 3.69 ns at the slow corner where the SPEF gives 6.33 ns and sign-off
# 6.52 ns.
proc annotate_extraction {rules} {
    if {![file exists $rules]} {
        error "extraction rules $rules are missing"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
        [file rootname [file tail [info script]]]_[pid].spef]
    write_spef $spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    file delete $spef
}
