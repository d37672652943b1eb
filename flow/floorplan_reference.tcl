# Floorplan of a reference layout

source flow/settings.tcl
set start_db $::env(FLOW_START)
set out_file $::env(FLOORPLAN_REFERENCE)

read_db $start_db
set block [ord::get_db_block]
set units [$block getDefUnits]

proc microns {values} {
    global units
    lmap value $values { format %.3f [expr {$value / double($units)}] }
}

proc box_microns {box} {
    microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the die and core boxes
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]

# Read each macro's origin and orientation
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    dict set macros [$inst getName] [list [$inst getOrient] {*}[microns [list $x $y]] {*}[box_microns [$inst getBBox]]]
}

# Read each signal pin's layer and shape. The power grid draws the supply pins.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
        }
    }
    if {[llength $shapes] != 1} {
        error "pin [$bterm getName] has [llength $shapes] shapes, where one is expected"
    }
    dict set pins [$bterm getName] [lindex $shapes 0]
}

# Write the figures as Tcl settings
set channel [open $out_file w]
puts $channel "# Floorplan of $start_db, written by flow/floorplan_reference.tcl"
puts $channel [list set reference_die $die]
puts $channel [list set reference_core $core]
puts $channel "set reference_macros {"
dict for {name figures} $macros {
    puts $channel "    [list $name $figures]"
}
puts $channel "}"
puts $channel "set reference_pins {"
dict for {name figures} $pins {
    puts $channel "    [list $name $figures]"
}
puts $channel "}"
close $channel
puts "reference: die $die, core $core, [dict size $macros] macros, [dict size $pins] pins from $start_db"
