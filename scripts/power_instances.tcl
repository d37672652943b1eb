# Power of each instance from simulated activity

# Inputs come from the environment, so that one script serves every window
foreach name {POWER_NETLIST POWER_TOP POWER_LEFS POWER_LIBS POWER_SDC POWER_SPEF POWER_ACTIVITY POWER_SCOPE POWER_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power: $name is not set"
        exit 1
    }
}
foreach file [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) {*}$::env(POWER_LEFS) {*}$::env(POWER_LIBS) {*}$::env(POWER_SDC)] {
    if {![file readable $file]} {
        puts "power: cannot read $file"
        exit 1
    }
}

# Read the cell views, the typical libraries and the routed netlist
foreach view $::env(POWER_LEFS) {
    read_lef $view
}
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# Constrain as the functional mode, with the clock trees built
set ::clock_tree_built 1
foreach constraints $::env(POWER_SDC) {
    read_sdc $constraints
}

# Read parasitics with the divider that the file declares
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Read net activity from the simulator's SAIF. The simulator lists the nets of
# the netlist, not the pins of its cells, which read_saif expects, so each
# net's toggle count and high time are given here to every pin on it.
puts "power: activity $::env(POWER_ACTIVITY) under $::env(POWER_SCOPE)"
set saif [open $::env(POWER_ACTIVITY)]
set scope [split $::env(POWER_SCOPE) /]
set path {}
set duration 0
set line_number 0
array set activity {}
while {[gets $saif line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\(([^ ]+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net low high unknown toggles]} {
        if {$path eq $scope} {
            set activity([string map {\\ {}} $net]) [list $toggles $high]
        }
    } elseif {[regexp {^\(INSTANCE ([^ ]+)$} $line -> instance]} {
        lappend path $instance
    } elseif {$line eq ")"} {
        if {[llength $path] > 0} {
            set path [lrange $path 0 end-1]
        }
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(ps|ns)\)$} $line -> scale unit]} {
        set tick [expr {$scale * ($unit eq "ps" ? 1e-12 : 1e-9)}]
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|NET)\M} $line]} {
    } else {
        puts "power: $::env(POWER_ACTIVITY):$line_number: cannot read '$line'"
        exit 1
    }
}
close $saif
if {$duration == 0 || ![info exists tick] || [array size activity] == 0} {
    puts "power: $::env(POWER_ACTIVITY) has no duration, time scale or nets under $::env(POWER_SCOPE)"
    exit 1
}
set seconds [expr {$duration * $tick}]
puts [format "power: %d nets over %.3f us" [array size activity] [expr {$seconds * 1e6}]]

# Give every pin its net's activity
set unmatched 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} {
        incr unmatched
        continue
    }
    lassign $activity($name) toggles high
    set density [expr {$toggles / $seconds}]
    set duty [expr {$high * $tick / $seconds}]
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
    }
    foreach port [get_ports -quiet -of_objects $net] {
        sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
    }
}
if {$unmatched > 0} {
    puts "power: $unmatched nets of the netlist have no activity in $::env(POWER_ACTIVITY)"
    exit 1
}

# Count the pins by where their activity came from
set missing [open $::env(POWER_TABLE).unannotated w]
array set origins {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        if {$origin ni {user vcd saif}} {
            puts $missing [get_full_name $pin]
        }
    }
}
close $missing
set annotated 0
set counted 0
foreach origin [array names origins] {
    puts "power: $origins($origin) pins with activity from $origin"
    incr counted $origins($origin)
    if {$origin in {user vcd saif}} {
        incr annotated $origins($origin)
    }
}
puts [format "power: %.2f %% of %d pins annotated" [expr {100.0 * $annotated / max(1, $counted)}] $counted]

# Write the activity of macro inputs, whose Liberty splits their energy by enable state
set pins [open $::env(POWER_TABLE).macro_pins w]
puts $pins "instance\tpin\tdensity\tduty"
set blocks {}
foreach placed [[ord::get_db_block] getInsts] {
    if {[[$placed getMaster] isBlock]} {
        dict set blocks [string map {\\ {}} [$placed getName]] 1
    }
}
foreach instance [sta::network_leaf_instances] {
    if {![dict exists $blocks [string map {\\ {}} [get_full_name $instance]]]} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] ne "input"} continue
        lassign [get_property $pin activity] density duty
        puts $pins [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $pin lib_pin_name] $density $duty] \t]
    }
}
close $pins

# Write one row an instance, in watts
set table [open $::env(POWER_TABLE).part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set total 0.0
foreach instance [sta::network_leaf_instances] {
    set power [sta::instance_power $instance $scene]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
}
close $table
file rename -force $::env(POWER_TABLE).part $::env(POWER_TABLE)
puts [format "power: %.4f mW in %s" [expr {$total * 1e3}] $::env(POWER_TABLE)]
report_power
