# Placement checks

set failures {}

# Check every endpoint in the functional mode. A port that carries a
# forwarded clock is that clock's source, not an endpoint.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
tee -variable endpoint_report -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $endpoint_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $clock_sources} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Check that the macros are fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Check that every supply pin is on a supply net
set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unsupplied
        }
    }
}
if {$unsupplied} {
    lappend failures "$unsupplied supply pins are not on a supply net"
}
# Check that the grid itself reaches every macro and rail; the cells join it only once legalized
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    error "placement checks failed:\n  [join $failures "\n  "]"
}
puts "checks: endpoints constrained, [llength $macros] macros legal, supplies connected"
