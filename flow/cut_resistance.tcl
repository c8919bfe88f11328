# Cut resistance from the technology LEF, as sign-off sets it before its extraction.
# set_layer_rc -via writes into the database's cut layers (via3 and via4 come out ten and
# sixty times too low with the platform's values), and the extractor reads them from there.
proc set_cut_resistance {} {
    global tech_lef
    set tech [ord::get_db_tech]
    set file [open $tech_lef]
    set text [read $file]
    close $file
    set cut 0
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set cut 0
        } elseif {[regexp {^\s*(END|VIA|VIARULE)\s} $line]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $name] setResistance $ohms
        }
    }
}
