# Cut resistance for the flow's extraction. The platform's RC setting gives each via a tiny resistance
# (it serves the placement estimate), and the database keeps what it set, so the extraction read long
# nets through many vias far faster than the sign-off, which takes the technology LEF's resistance of
# each cut (Via1 to Via4 20 ohm). In run 81 a test_mode net of 1,300 um read 0.548 ns here and 0.909 ns
# at the sign-off, 2,394 ohm of wire against 960. Before each extraction every cut layer takes the
# value that the technology LEF gives it.
proc set_cut_resistance {} {
    set lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set set 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)$} $line - name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL"} {
                error "cut resistance: no layer $layer in the database"
            }
            $tech_layer setResistance $ohms
            incr set
        } elseif {[regexp {^END\s+(\S+)$} $line - name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    if {$set == 0} {
        error "cut resistance: no cut layer with a resistance in $lef"
    }
    puts "cut resistance: $set cut layers from the technology LEF"
}
