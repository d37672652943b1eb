# Routing demand of the passages

source flow/settings.tcl

set report_lines {}
set failures 0

proc say {text} {
    global report_lines
    lappend report_lines $text
    puts "demand: $text"
}

proc fail {kind text} {
    global failures
    incr failures
    puts "$kind  $text"
    say "$kind $text"
}

proc finish {} {
    global report_lines failures
    if {[info exists ::env(DEMAND_REPORT)] && $::env(DEMAND_REPORT) ne ""} {
        file mkdir [file dirname $::env(DEMAND_REPORT)]
        set channel [open $::env(DEMAND_REPORT) w]
        puts $channel [join $report_lines \n]
        close $channel
        puts "demand: report in $::env(DEMAND_REPORT)"
    }
    if {$failures} {
        puts "demand: $failures failures"
        exit 1
    }
    exit 0
}

# Read the routed layout
foreach name {DEMAND_DEF DEMAND_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR  $name is not set"
        exit 1
    }
}
set layout $::env(DEMAND_DEF)
if {![file readable $layout]} {
    puts "ERROR  $layout cannot be read"
    exit 1
}
puts "demand: reading $layout"
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDefUnits])}]
say "layout $layout, design [$block getName]"

proc microns {box} {
    global units
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top

# Find the banks and shadow macros by master, and each bank's number
set banks {}
set shadow_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp $bank_pattern [plain_name $inst] -> bank]} {
        dict set banks $bank [microns [$inst getBBox]]
    } elseif {$master eq $shadow_master} {
        lappend shadow_boxes [microns [$inst getBBox]]
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    fail MISS "found banks \{[lsort [dict keys $banks]]\} of $bank_master, expected 0 to 3"
    finish
}
if {![llength $shadow_boxes]} {
    fail MISS "found no shadow macros of $shadow_master"
    finish
}
dict for {bank box} $banks {
    say [format "bank %s at x %.2f-%.2f, y %.2f-%.2f um" $bank {*}[lmap i {0 2 1 3} { lindex $box $i }]]
}

# Read the routing layers and their tracks
set layer_names {}
foreach layer [split $signal_layers -] {
    lappend layer_names $layer
}
set first [lsearch -exact [lmap layer [$tech getLayers] { $layer getName }] [lindex $layer_names 0]]
set last [lsearch -exact [lmap layer [$tech getLayers] { $layer getName }] [lindex $layer_names end]]
set routing_layers {}
foreach layer [lrange [$tech getLayers] $first $last] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set tracks_x {}
set tracks_y {}
set directions {}
foreach name $routing_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail ERROR "layer $name is not in the technology"
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail ERROR "layer $name has no tracks"
        continue
    }
    dict set tracks_x $name [lmap x [$grid getGridX] { expr {$x / $units} }]
    dict set tracks_y $name [lmap y [$grid getGridY] { expr {$y / $units} }]
    dict set directions $name [$layer getDirection]
}
if {$failures} {
    finish
}
set vertical_layers {}
set horizontal_layers {}
foreach name $routing_layers {
    if {[dict get $directions $name] eq "VERTICAL"} {
        lappend vertical_layers $name
    } else {
        lappend horizontal_layers $name
    }
}
say "vertical layers $vertical_layers, horizontal layers $horizontal_layers"

proc count_between {values low high} {
    set count 0
    foreach value $values {
        if {$value >= $low && $value <= $high} {
            incr count
        }
    }
    return $count
}

# Measure the three passages of each bank row at its mid-height. The gap
# runs from the shadow macros beside the west bank to that bank, the
# channel between the two banks, and the strip from the east bank to the
# die edge, the core margin included.
set passages {}
foreach {row west east} {upper 0 1 lower 2 3} {
    lassign [dict get $banks $west] west_x1 west_y1 west_x2 west_y2
    lassign [dict get $banks $east] east_x1 east_y1 east_x2 east_y2
    set cut [expr {(min($west_y1, $east_y1) + max($west_y2, $east_y2)) / 2.0}]
    set column_edge ""
    foreach box $shadow_boxes {
        lassign $box x1 y1 x2 y2
        if {$y1 <= $cut && $y2 >= $cut && $x2 <= $west_x1} {
            set column_edge [expr {$column_edge eq "" ? $x2 : max($column_edge, $x2)}]
        }
    }
    if {$column_edge eq ""} {
        fail MISS [format "no shadow macro beside bank %s at y %.2f um" $west $cut]
        continue
    }
    dict set passages "gap $row" [list $column_edge $west_x1 $cut]
    dict set passages "channel $row" [list $west_x2 $east_x1 $cut]
    dict set passages "east strip $row" [list $east_x2 $die_right $cut]
}
dict for {name passage} $passages {
    lassign $passage x1 x2 cut
    if {$x2 - $x1 <= 0.0} {
        fail MISS [format "passage %s has no width (x %.2f-%.2f um)" $name $x1 $x2]
    }
}
if {$failures} {
    finish
}

# Collect every upright wire segment that crosses a cut line. The routes
# are read from the DEF text, because walking the database's wire paths
# from Tcl crashed the tool.
set cuts [lsort -unique -real [lmap {name passage} $passages { lindex $passage 2 }]]
set crossings {}
set routed_nets 0
set counted {}
set in_nets 0
set net ""
set def_file [open $layout r]
while {[gets $def_file line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            set net NULL
        }
        continue
    }
    if {$net eq "NULL" || ![regexp {(?:ROUTED|NEW) (\S+) \( (\d+) (\d+)(?: \d+)? \) \( \* (\d+)} $line -> layer x y1 y2]} {
        continue
    }
    if {![dict exists $counted $net]} {
        dict set counted $net 1
        incr routed_nets
    }
    set low [expr {min($y1, $y2) / $units}]
    set high [expr {max($y1, $y2) / $units}]
    foreach cut $cuts {
        if {$low < $cut && $high > $cut} {
            lappend crossings [list $net $layer [expr {$x / $units}] $cut]
        }
    }
}
close $def_file
say "$routed_nets signal nets with upright wires, [llength $crossings] segments cross the cut lines"
if {!$routed_nets} {
    fail MISS "the layout has no routed signal wires"
    finish
}

# Collect the supply shapes across the cut lines
set supply_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lassign [microns $box] x1 y1 x2 y2
            foreach cut $cuts {
                if {$y1 < $cut && $y2 > $cut} {
                    lappend supply_shapes [list [$layer getName] $x1 $x2 $cut]
                }
            }
        }
    }
}

# Sort a net by what it connects, through the buffers and inverters that
# repair put on it
proc end_points {net} {
    set nets [list $net]
    set ends {}
    for {set index 0} {$index < [llength $nets] && [llength $nets] < 64} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            lappend ends [list port [$bterm getName] ""]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND} && $other_net ni $nets} {
                        lappend nets $other_net
                    }
                }
            } else {
                lappend ends [list cell [plain_name $inst] [[$iterm getMTerm] getName] [[$iterm getMTerm] getSigType]]
            }
        }
    }
    return $ends
}

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    set ends [end_points $net]
    foreach end $ends {
        lassign $end kind name pin
        if {$kind eq "port" && [string match reg_* $name]} {
            return "register port"
        }
    }
    foreach end $ends {
        lassign $end kind name pin type
        if {($kind eq "port" && [string match clk* $name]) || $type eq "CLOCK" || $pin eq "CLK"} {
            return clock
        }
    }
    foreach end $ends {
        lassign $end kind name pin
        if {($kind eq "port" && [string match rst* $name]) || $pin in {RESET_B SET_B}} {
            return reset
        }
    }
    foreach end $ends {
        lassign $end kind name
        if {$kind eq "cell" && [string match u_drain.u_fifo* $name]} {
            return "drain FIFO"
        }
    }
    foreach end $ends {
        lassign $end kind name
        if {$kind eq "cell" && [string match spare_* $name]} {
            return spare
        }
    }
    set scan 0
    set other 0
    foreach end $ends {
        lassign $end kind name pin type
        if {($kind eq "port" && [regexp {^(scan_|test_mode)} $name]) || $pin in {SCD SCE}} {
            incr scan
        } elseif {$type ne "OUTPUT" && $pin ni {Q Q_N X Y}} {
            incr other
        }
    }
    if {$scan && !$other} {
        return scan
    }
    return other
}

set classes {"register port" clock reset "drain FIFO" spare scan other}

# Report each passage: width, tracks, supply shapes, wires and nets
set class_of {}
dict for {name passage} $passages {
    lassign $passage x1 x2 cut
    say [format "passage %s: x %.2f-%.2f um, width %.2f um, cut line at y %.2f um" $name $x1 $x2 [expr {$x2 - $x1}] $cut]
    set free_tracks {}
    foreach layer $vertical_layers {
        dict set free_tracks $layer [count_between [dict get $tracks_x $layer] $x1 $x2]
    }
    set text {}
    foreach layer $vertical_layers {
        lappend text "$layer [dict get $free_tracks $layer]"
    }
    say "  vertical tracks: [join $text {, }]"

    set supply {}
    foreach entry $supply_shapes {
        lassign $entry layer sx1 sx2 scut
        if {$scut != $cut || $sx2 <= $x1 || $sx1 >= $x2} continue
        dict incr supply $layer
        dict lappend supply_width $layer [expr {min($sx2, $x2) - max($sx1, $x1)}]
    }
    set text {}
    foreach layer $routing_layers {
        if {[dict exists $supply $layer]} {
            set width [tcl::mathop::+ {*}[dict get $supply_width $layer]]
            lappend text [format "%s %d (%.1f um)" $layer [dict get $supply $layer] $width]
        }
    }
    unset -nocomplain supply_width
    say "  supply shapes across the cut: [expr {[llength $text] ? [join $text {, }] : {none}}]"

    set segments {}
    set nets {}
    foreach entry $crossings {
        lassign $entry net layer x wire_cut
        if {$wire_cut != $cut || $x < $x1 || $x > $x2} continue
        dict incr segments $layer
        dict set nets $net 1
    }
    set text {}
    foreach layer $routing_layers {
        set used [expr {[dict exists $segments $layer] ? [dict get $segments $layer] : 0}]
        if {$layer in $vertical_layers} {
            set total [dict get $free_tracks $layer]
            lappend text [format "%s %d of %d (%.0f%%)" $layer $used $total [expr {$total ? 100.0 * $used / $total : 0.0}]]
        } elseif {$used} {
            lappend text [format "%s %d" $layer $used]
        }
    }
    say "  wires across the cut: [join $text {, }]"

    set counts [dict create {*}[concat {*}[lmap class $classes { list $class 0 }]]]
    foreach net [dict keys $nets] {
        if {![dict exists $class_of $net]} {
            dict set class_of $net [net_class $net]
        }
        dict incr counts [dict get $class_of $net]
    }
    set text {}
    dict for {class count} $counts {
        lappend text "$class $count"
    }
    say "  nets across the cut: [dict size $nets] ([join $text {, }])"
}

# Sum the placed cells by group, fill and tap cells left out
proc cell_group {name} {
    switch -regexp -- $name {
        {^u_drain\.u_fifo} { return "drain FIFO" }
        {^u_drain} { return "drain other" }
        {^u_packer} { return packer }
        {^u_ring} { return ring }
        {^u_registers} { return registers }
        {^u_channel} { return channels }
        {^spare_} { return spares }
        {^(clkbuf|clkload|u_ring_u_bank.*read_clock)} { return "clock tree" }
        {^(rebuffer|hold|load_slew|fanout|input|output|split|wire|max_length)[0-9]} { return "repair buffers" }
        {^_[0-9]+_$} { return "unnamed logic" }
    }
    return other
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {![string match CORE* [$master getType]]} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set name [plain_name $inst]
    lappend cells [list [cell_group $name] {*}[microns [$inst getBBox]]]
}
set rows {}
foreach row [$block getRows] {
    lappend rows [microns [$row getBBox]]
}

proc overlap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc report_region {name x1 y1 x2 y2 {by_group 0}} {
    global cells rows
    set row_area 0.0
    foreach row $rows {
        set row_area [expr {$row_area + [overlap $x1 $y1 $x2 $y2 {*}$row]}]
    }
    set cell_area 0.0
    set count 0
    set groups {}
    foreach cell $cells {
        set area [overlap $x1 $y1 $x2 $y2 {*}[lrange $cell 1 end]]
        if {$area <= 0.0} continue
        incr count
        set cell_area [expr {$cell_area + $area}]
        dict set groups [lindex $cell 0] [expr {([dict exists $groups [lindex $cell 0]] ? [dict get $groups [lindex $cell 0]] : 0.0) + $area}]
    }
    say [format "region %s: x %.2f-%.2f, y %.2f-%.2f um, %d cells, %.0f um2 of cells in %.0f um2 of rows, density %.1f%%" \
             $name $x1 $x2 $y1 $y2 $count $cell_area $row_area [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
    if {$by_group} {
        set text {}
        foreach {group area} [lsort -stride 2 -index 1 -real -decreasing $groups] {
            lappend text [format "%s %.0f" $group $area]
        }
        say "  cell area by group (um2): [join $text {, }]"
    }
}

# Report the packer band, the rows behind the banks and the east strip
lassign [dict get $banks 0] band_x1 band_y2
lassign [dict get $banks 1] - - band_x2 -
set band_y1 [expr {max([lindex [dict get $banks 2] 3], [lindex [dict get $banks 3] 3])}]
set band_height [expr {$band_y2 - $band_y1}]
set text {}
foreach layer $horizontal_layers {
    lappend text "$layer [count_between [dict get $tracks_y $layer] $band_y1 $band_y2]"
}
say [format "packer band height %.2f um, horizontal tracks: %s" $band_height [join $text {, }]]
report_region "packer band" $band_x1 $band_y1 $band_x2 $band_y2 1
set upper_top [expr {max([lindex [dict get $banks 0] 3], [lindex [dict get $banks 1] 3])}]
set lower_bottom [expr {min([lindex [dict get $banks 2] 1], [lindex [dict get $banks 3] 1])}]
report_region "rows above the upper banks" $band_x1 $upper_top $band_x2 $core_top 1
report_region "rows below the lower banks" $band_x1 $core_bottom $band_x2 $lower_bottom 1
report_region "east strip beside and above the upper banks" $band_x2 $band_y2 $core_right $core_top 1
report_region "east strip beside the band" $band_x2 $band_y1 $core_right $band_y2 1
report_region "east strip beside and below the lower banks" $band_x2 $core_bottom $core_right $band_y1 1
foreach {row bank} {upper 0 lower 2} {
    lassign [dict get $passages "channel $row"] x1 x2
    lassign [dict get $banks $bank] - y1 - y2
    report_region "channel $row" $x1 $y1 $x2 $y2
    lassign [dict get $passages "gap $row"] x1 x2
    report_region "gap $row" $x1 $y1 $x2 $y2
}

finish
