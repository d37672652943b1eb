# Clock path stages to the latest sink

source flow/settings.tcl
set sink_name $::env(CLOCK_PATH_SINK)

# Read the slow corner alone, with the clock check's extracted wires
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CLOCK_PATH_DB)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_PATH_SDC) {
    read_sdc $sdc
}
read_spef $::env(CLOCK_PATH_SPEF)

# Walk back from the sink's clock pin to the clock port
set pin [get_pins $sink_name]
set stages {}
while {1} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "no arrival at [get_full_name $pin]"
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        lappend stages [list [get_full_name $pin] "" $arrival]
        break
    }
    set cell [$driver getInst]
    lappend stages [list [get_full_name $pin] [[$cell getMaster] getName] $arrival]
    set inputs {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "cannot follow the clock through [$cell getName]"
    }
    set pin [get_pins "[$cell getName]/[[[lindex $inputs 0] getMTerm] getName]"]
}

# Print the stages from the port, with each one's delay
set previous 0.0
foreach stage [lreverse $stages] {
    lassign $stage name master arrival
    puts [format "stage %-70s %-22s %7.3f %7.3f" $name $master $arrival [expr {$arrival - $previous}]]
    set previous $arrival
}
