# Setup is repaired at the slow corner and hold at both. One session holds both corners;
# the SRAM derates are the slow corner's, which only lengthens their late delays and
# checks at the fast corner.
proc read_repair_libraries {} {
    global cell_lib sram_libs
    define_corners slow fast
    foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        read_liberty -corner $corner $cell_lib($name)
        foreach lib $sram_libs {
            read_liberty -corner $corner $lib
        }
    }
}
