# Floorplan and scan check

source flow/settings.tcl

# Targets of the specification, and the release's own utilization target
# and halo from its settings
set target_utilization [expr {100.0 * $core_utilization}]
set density_limit 65.0
set halo $macro_halo
set chain_count 8
set top_signal_limit Metal5
set reserved_layer TopMetal2
set core_clock_least_gap 100.0

# Read the views and the design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set failures {}

# Apply a bad input's change to the design, for the check's own test
if {[info exists ::env(FLOORPLAN_CASE)]} {
    puts "check: applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

proc miss {text} {
    global failures
    lappend failures $text
    puts "MISS  $text"
}

proc pass {text} {
    puts "PASS  $text"
}

proc microns {box} {
    global units
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

set die [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set middle [expr {($core_bottom + $core_top) / 2.0}]
set centre_x [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
set core_height [expr {$core_top - $core_bottom}]
set core_width [expr {$core_right - $core_left}]

# Sort the instances into macros and cells
# Sort the instances into macros, cells and spare cells. The rules judge
# the logic, so the spares count only in the second utilization figure.
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells [list $inst {*}[microns [$inst getBBox]]]
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "check: %d cells, %d macros in a core of %.1f x %.1f um" [llength $cells] [llength $macros] $core_width $core_height]

# Check the utilization against the floorplan target
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    miss [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]
} else {
    pass [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]
}
if {$spare_count} {
    puts [format "INFO  utilization %.1f%% with %d spare cells of %.0f um2" \
              [expr {100.0 * ($cell_area + $macro_area + $spare_area) / ($core_width * $core_height)}] \
              $spare_count $spare_area]
}

# Measure the cell density of a region, over the row area that it leaves
# free. A region is a list of boxes that do not overlap.
proc density {boxes} {
    global block units cells
    set rows 0.0
    set used 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach row [$block getRows] {
            lassign [microns [$row getBBox]] rx1 ry1 rx2 ry2
            set width [expr {min($x2, $rx2) - max($x1, $rx1)}]
            set height [expr {min($y2, $ry2) - max($y1, $ry1)}]
            if {$width > 0 && $height > 0} {
                set rows [expr {$rows + $width * $height}]
            }
        }
        foreach entry $cells {
            lassign $entry inst cx1 cy1 cx2 cy2
            set width [expr {min($x2, $cx2) - max($x1, $cx1)}]
            set height [expr {min($y2, $cy2) - max($y1, $cy1)}]
            if {$width > 0 && $height > 0} {
                set used [expr {$used + $width * $height}]
            }
        }
    }
    expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}
}

proc check_density {name x1 y1 x2 y2} {
    check_region_density $name [list [list $x1 $y1 $x2 $y2]]
}

# A routed layout carries the tree's and repair's buffers, which the
# density rules of global placement do not count, so on a routed DEF they
# are measured and printed but not judged.
set routed_layout [expr {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)}]
if {$routed_layout} {
    puts "check: routed layout, the placement density rules are reported and not judged"
}

proc check_region_density {name boxes} {
    global density_limit routed_layout
    set value [density $boxes]
    if {$routed_layout} {
        puts [format "INFO  %s density %.1f%%, a placement rule not judged here" $name $value]
    } elseif {$value >= $density_limit} {
        miss [format "%s density %.1f%%, limit %.0f%%" $name $value $density_limit]
    } else {
        pass [format "%s density %.1f%%" $name $value]
    }
}

# Find the macros by role
set roles {}
foreach inst $macros {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {$master eq $shadow_master} {
        foreach {role pattern} $shadow_roles {
            if {[regexp $pattern $name -> channel]} {
                dict set roles "$role$channel" $inst
                break
            }
        }
    } elseif {$master eq $bank_master && [regexp $bank_pattern $name -> bank]} {
        dict set roles "bank$bank" $inst
    }
}

# Check that every macro faces the compare channel, the centre band or the packer band
set expected {
    value_low0 R0 value_high0 MX tag0 R0
    value_low1 MX value_high1 R0 tag1 MX
    bank0 R0 bank1 R0 bank2 MX bank3 MX
}
foreach {role orientation} $expected {
    if {![dict exists $roles $role]} {
        miss "no macro found for $role"
        continue
    }
    set inst [dict get $roles $role]
    if {[$inst getOrient] ne $orientation} {
        miss "macro orientation of $role ([plain_name $inst]) is [$inst getOrient], expected $orientation"
    } else {
        pass "macro orientation of $role is $orientation"
    }
}
foreach role {value_low0 value_high0 tag0 value_low1 value_high1 tag1} {
    if {![dict exists $roles $role]} continue
    lassign [microns [[dict get $roles $role] getBBox]] x1 y1 x2 y2
    set upper [expr {[string index $role end] eq "0"}]
    if {($y1 >= $middle) != $upper || $x1 - $core_left > 80.0} {
        miss "macro $role lies outside its place in the west column"
    }
}
foreach role {bank0 bank1 bank2 bank3} {
    if {![dict exists $roles $role]} continue
    lassign [microns [[dict get $roles $role] getBBox]] x1 y1 x2 y2
    if {($y1 >= $middle) != ($role in {bank0 bank1})} {
        miss "macro $role lies on the wrong side of the packer band"
    }
}

# Check the channels between facing pin edges and the east strip
if {[dict size $roles] == 10} {
    foreach channel {0 1} {
        lassign [microns [[dict get $roles value_low$channel] getBBox]] x1 low_y1 x2 low_y2
        lassign [microns [[dict get $roles value_high$channel] getBBox]] - high_y1 - high_y2
        check_density "compare channel $channel" $x1 [expr {min($low_y2, $high_y2)}] $x2 [expr {max($low_y1, $high_y1)}]
    }
    lassign [microns [[dict get $roles tag0] getBBox]] x1 upper_y x2 -
    set lower_y [lindex [microns [[dict get $roles tag1] getBBox]] 3]
    check_density "centre band" $x1 $lower_y $x2 $upper_y
    lassign [microns [[dict get $roles bank0] getBBox]] band_x1 band_y2 - -
    lassign [microns [[dict get $roles bank3] getBBox]] - - band_x2 band_y1
    check_density "packer band" $band_x1 $band_y1 $band_x2 $band_y2
    set strip_x [expr {$band_x2 + $halo}]
    check_density "east strip beside the band" $strip_x $band_y1 $core_right $band_y2

    # Check the drain FIFO's region and that its entries reach into it. Global
    # placement is not legal yet, so a cell across the region's edge counts.
    source flow/drain_fifo.tcl
    set fifo_boxes [lmap box [drain_fifo_boxes $block $bank_master $halo $fifo_block_width] {
        lmap value $box { expr {$value / $units} }
    }]
    check_region_density "drain FIFO region" $fifo_boxes
    set entries 0
    set outside 0
    foreach entry $cells {
        lassign $entry inst cx1 cy1 cx2 cy2
        if {![string match $drain_fifo_pattern [plain_name $inst]]} continue
        incr entries
        set inside 0
        foreach box $fifo_boxes {
            lassign $box x1 y1 x2 y2
            if {$cx2 > $x1 && $cx1 < $x2 && $cy2 > $y1 && $cy1 < $y2} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    if {$entries == 0} {
        miss "no drain FIFO cells found"
    } elseif {$routed_layout} {
        puts "INFO  $outside of $entries drain FIFO entries and gates lie outside its region, a placement rule not judged here"
    } elseif {$outside} {
        miss "$outside of $entries drain FIFO entries and gates lie outside its region"
    } else {
        pass "$entries drain FIFO entries and gates lie in its region"
    }
}

# Check that no cell centre lies in a halo on an edge without pins
set in_halo 0
foreach inst $macros {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    set halos [list [list [expr {$x1 - $halo}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $halo}] $y2]]
    if {[$inst getOrient] eq "R0"} {
        lappend halos [list [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    } else {
        lappend halos [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y1]
    }
    foreach entry $cells {
        lassign $entry cell cx1 cy1 cx2 cy2
        set cx [expr {($cx1 + $cx2) / 2.0}]
        set cy [expr {($cy1 + $cy2) / 2.0}]
        foreach box $halos {
            lassign $box hx1 hy1 hx2 hy2
            if {$cx > $hx1 && $cx < $hx2 && $cy > $hy1 && $cy < $hy2} {
                incr in_halo
                break
            }
        }
    }
}
if {$in_halo} {
    miss "$in_halo cells lie in macro halos"
} else {
    pass "macro halos are free of cells"
}

# Check the side and place of each port
proc edge_of {bterm} {
    global die
    lassign $die dx1 dy1 dx2 dy2
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return [list none 0 0]
    }
    lassign [microns [lindex [[lindex $pins 0] getBoxes] 0]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set edge none
    if {$x1 <= $dx1 + 0.01} { set edge west }
    if {$x2 >= $dx2 - 0.01} { set edge east }
    if {$y1 <= $dy1 + 0.01} { set edge south }
    if {$y2 >= $dy2 - 0.01} { set edge north }
    list $edge $x $y
}

set pin_rules {
    ev0_ready   west  centre
    ev1_ready   west  centre
    irq         west  centre
    ev0_*       west  upper
    ev1_*       west  lower
    clk_core    north centre
    rst_core_n  north centre
    clk_dbg     north channel
    rst_dbg_n   north channel
    reg_*       north channel
    clk_trc     east  centre
    rst_trc_n   east  centre
    trc_clk0    east  upper
    trc_d0*     east  upper
    trc_clk1    east  lower
    trc_d1*     east  lower
    test_mode   south any
    scan_*      south any
}
set channel_x ""
if {[dict exists $roles bank0] && [dict exists $roles bank1]} {
    set channel_x [expr {([lindex [microns [[dict get $roles bank0] getBBox]] 2]
                          + [lindex [microns [[dict get $roles bank1] getBBox]] 0]) / 2.0}]
}
set misplaced {}
set core_clock_east ""
set register_west ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern side place} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $side $place]
            break
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name (no rule)"
        continue
    }
    lassign $rule side place
    lassign [edge_of $bterm] edge x y
    set along [expr {$side in {west east} ? $y - $middle : $x - $centre_x}]
    set span [expr {$side in {west east} ? $core_height : $core_width}]
    switch $place {
        upper  { set good [expr {$along > 0}] }
        lower  { set good [expr {$along < 0}] }
        east   { set good [expr {$along > 0}] }
        centre { set good [expr {abs($along) < 0.1 * $span}] }
        channel {
            set good [expr {$channel_x ne "" && abs($x - $channel_x) <= $register_pin_span / 2.0 + 1.0}]
            set register_west [expr {$register_west eq "" ? $x : min($register_west, $x)}]
        }
        default { set good 1 }
    }
    if {$edge ne $side || !$good} {
        lappend misplaced "$name ($edge)"
    }
    if {$name in {clk_core rst_core_n}} {
        set core_clock_east [expr {$core_clock_east eq "" ? $x : max($core_clock_east, $x)}]
    }
}
if {[llength $misplaced]} {
    miss "[llength $misplaced] ports off their side: [lrange $misplaced 0 7]"
} else {
    pass "every port on its side"
}

# Check the north edge's order: the core clock pins, then the register port
if {$core_clock_east eq "" || $register_west eq ""} {
    miss "no core clock or register port pins on the north edge"
} elseif {$register_west - $core_clock_east < $core_clock_least_gap} {
    miss [format "core clock pins %.1f um west of the register port, less than %.0f um" \
              [expr {$register_west - $core_clock_east}] $core_clock_least_gap]
} else {
    pass [format "core clock pins %.1f um west of the register port" [expr {$register_west - $core_clock_east}]]
}

# Trace the scan chains from scan_in through SCD and Q to scan_out, across
# the buffers, inverters and delay cells that placement and repair put on the way
proc reachable {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
if {![dict size $scan_flops]} {
    miss "no scan flops"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set nets [reachable [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while 1 {
        set next ""
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "" || [dict get $scan_flops [$next getName]]} break
        dict set scan_flops [$next getName] 1
        incr length
        set last $next
        set output [[$next findITerm Q] getNet]
        if {$output eq "NULL"} break
        set nets [reachable $output]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$length == 0 || $out_net ni $nets} {
        miss "scan chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\]"
    } elseif {[string match $synchronizer_first_stage [$last getName]]} {
        miss "scan chain $chain ends on a synchronizer's first stage"
    } else {
        pass "scan chain $chain has $length flops"
    }
}
set unchained 0
dict for {name used} $scan_flops {
    if {!$used} {
        incr unchained
    }
}
if {$unchained} {
    miss "$unchained scan flops are on no chain"
}

# Check the routing layers of the settings and of the design
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}
set top_setting [lindex [split $signal_layers -] end]
if {[lsearch $layer_order $top_setting] > [lsearch $layer_order $top_signal_limit]} {
    miss "signal layers of the flow reach $top_setting, above $top_signal_limit"
} else {
    pass "signal layers of the flow end at $top_setting"
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $reserved_layer} {
                incr high_shapes
            }
        }
    }
}
set top_index [lsearch $layer_order $top_signal_limit]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index && [$bterm getSigType] ni {POWER GROUND}} {
                incr high_shapes
            }
        }
    }
}
if {$high_shapes} {
    miss "$high_shapes signal pins above $top_signal_limit or supply shapes on $reserved_layer"
} else {
    pass "signal pins end at $top_signal_limit and nothing lies on $reserved_layer"
}

if {[llength $failures]} {
    puts "check: [llength $failures] misses"
    exit 1
}
puts "check: floorplan and scan targets met"
