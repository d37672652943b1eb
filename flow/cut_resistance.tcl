# Cut layer resistance for extraction
#
# Extraction reads each via's resistance from the database's cut layers.
# The platform's RC settings give Via1 to Via4 2 ohms a cut and the top vias
# a tenth of the technology LEF's values, while the technology LEF gives
# Via1 to Via4 20 ohms, and sign-off extracts with the LEF's values. A clock
# gate's wire through many vias then reads faster to the flow than to
# sign-off, and so does a hold path behind it.
#
# with_lef_cut_resistance runs a script with every cut layer's resistance
# taken from the technology LEF, then puts the earlier values back, so
# that only the extraction sees them.

proc lef_cut_resistance {lef} {
    set values [dict create]
    set layer ""
    set type ""
    set input [open $lef]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> found]} {
            set type $found
        } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $input
    if {[dict size $values] == 0} {
        error "cut resistance: no cut layer with a RESISTANCE in $lef"
    }
    return $values
}

proc with_lef_cut_resistance {lef script} {
    set tech [ord::get_db_tech]
    set saved [dict create]
    dict for {name ohms} [lef_cut_resistance $lef] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "cut resistance: layer $name of $lef is not in the database"
        }
        dict set saved $name [$layer getResistance]
        $layer setResistance $ohms
    }
    puts "extraction: [dict size $saved] cut layers at the technology LEF's resistance ([join [dict keys $saved] {, }])"
    set status [catch {uplevel 1 $script} result options]
    dict for {name ohms} $saved {
        [$tech findLayer $name] setResistance $ohms
    }
    return -options $options $result
}
