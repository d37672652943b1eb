# Floorplan

source flow/settings.tcl
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
source flow/setup.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]

# Sum the cell area, with every flop counted as its scan twin
set scan_twin [dict create {*}$scan_pairs]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height 3.78
set site_width 0.48

# Take the outline of a reference layout where one is given, so that a
# grade of the block drops into the same place on the chip. Otherwise size
# the core for the target utilization.
set reference_file [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : ""}]
if {$reference_file ne ""} {
    source $reference_file
    lassign $reference_die die_left die_bottom die_right die_top
    set die_width [expr {$die_right - $die_left}]
    lassign $reference_core core_left core_bottom core_right core_top
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    puts [format "floorplan: outline of %s, core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
              $reference_file [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
              $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    initialize_floorplan -site CoreSite -die_area $reference_die -core_area $reference_core
} else {
    # Size a core for the target utilization inside a die of the set aspect ratio
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set margin $core_margin
    set core_height [expr {(-2.0 * ($die_aspect - 1.0) * $margin
                            + sqrt(pow(2.0 * ($die_aspect - 1.0) * $margin, 2) + 4.0 * $die_aspect * $core_target))
                           / (2.0 * $die_aspect)}]
    set core_width [expr {$core_target / $core_height}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
              $cell_area $macro_area $core_width $core_height $die_width $die_height]

    initialize_floorplan -site CoreSite \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

# Align routing tracks with the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set middle [expr {($core_bottom + $core_top) / 2.0}]

# Find the macros by master and name
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

set shadow_macros {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $shadow_master} {
        set role ""
        foreach {name pattern} $shadow_roles {
            if {[regexp $pattern [plain_name $inst] -> channel]} {
                set role $name
                break
            }
        }
        if {$role eq "" || [dict exists $shadow_macros $channel $role]} {
            error "shadow macro [plain_name $inst] matches no role or repeats one"
        }
        dict set shadow_macros $channel $role $inst
    } elseif {$master eq $bank_master} {
        if {![regexp $bank_pattern [plain_name $inst] -> bank] || [dict exists $banks $bank]} {
            error "log bank [plain_name $inst] has no bank number or repeats one"
        }
        dict set banks $bank $inst
    }
}
if {[lsort [dict keys $shadow_macros]] ne {0 1} || [dict size $banks] != 4} {
    error "expected two channels of shadow macros and four log banks"
}

# Snap a macro corner to the site and row grid
proc place_on_grid {inst x y orientation} {
    global core_left core_bottom site_width row_height
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set shadow_lib [[ord::get_db] findMaster $shadow_master]
set shadow_width [expr {[$shadow_lib getWidth] / double($units)}]
set shadow_height [expr {[$shadow_lib getHeight] / double($units)}]
set bank_lib [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank_lib getWidth] / double($units)}]
set bank_height [expr {[$bank_lib getHeight] / double($units)}]

# Stack channel 0 down from the top edge. The value macros face each other
# across the compare channel and the tag macro faces the centre band.
set column_x [expr {$core_left + $column_margin}]
set low_y [expr {$core_top - $macro_halo - $shadow_height}]
set high_y [expr {$low_y - $compare_channel - $shadow_height}]
set tag_y [expr {$high_y - 2 * $macro_halo - $shadow_height}]
if {$tag_y - $middle < $least_centre_band} {
    error [format "centre band of %.0f um per channel is below %.0f um" [expr {$tag_y - $middle}] $least_centre_band]
}
set shadow_rows [list value_low $low_y R0 value_high $high_y MX tag $tag_y R0]

# Mirror channel 1 below the middle of the core
foreach {role y orientation} $shadow_rows {
    place_on_grid [dict get $shadow_macros 0 $role] $column_x $y $orientation
    set mirrored [expr {2 * $middle - $y - $shadow_height}]
    set flipped [expr {$orientation eq "R0" ? "MX" : "R0"}]
    place_on_grid [dict get $shadow_macros 1 $role] $column_x $mirrored $flipped
}

# Line the packer band with the banks, 0 and 1 above facing down, 2 and 3 below facing up
set column_gap [expr {$column_bank_gap eq "" ? 2 * $macro_halo : $column_bank_gap}]
set west_bank_x [expr {$column_x + $shadow_width + $column_gap}]
set east_bank_x [expr {$west_bank_x + $bank_width + $bank_channel}]
set upper_bank_y [expr {$middle + $packer_band / 2.0}]
set lower_bank_y [expr {$middle - $packer_band / 2.0 - $bank_height}]
place_on_grid [dict get $banks 0] $west_bank_x $upper_bank_y R0
place_on_grid [dict get $banks 1] $east_bank_x $upper_bank_y R0
place_on_grid [dict get $banks 2] $west_bank_x $lower_bank_y MX
place_on_grid [dict get $banks 3] $east_bank_x $lower_bank_y MX
set east_strip [expr {$core_right - ($east_bank_x + $bank_width + $macro_halo)}]
if {$east_strip < $least_east_strip} {
    error [format "east strip of %.0f um is below %.0f um" $east_strip $least_east_strip]
}
puts [format "floorplan: centre band %.0f um, east strip %.0f um" [expr {2 * ($tag_y - $middle)}] $east_strip]

# Put every macro on the reference layout's origin and orientation
if {$reference_file ne ""} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![dict exists $reference_macros $name]} {
            error "macro [plain_name $inst] is not in the reference layout"
        }
        lassign [dict get $reference_macros $name] orientation x y
        set box [$inst getBBox]
        set before [list [$inst getOrient] [$box xMin] [$box yMin]]
        $inst setOrient $orientation
        $inst setOrigin [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {$before ne [list [$inst getOrient] [$box xMin] [$box yMin]]} {
            incr moved
        }
        dict unset reference_macros $name
    }
    if {[dict size $reference_macros]} {
        error "reference macros missing from the netlist: [dict keys $reference_macros]"
    }
    puts "floorplan: macros on the reference origins, $moved differ from the computed placement"
}

# Size the drain FIFO's region, the east strip above and below the band and
# a block over each east bank, for its cells with scan flops
source flow/drain_fifo.tcl
set fifo_area 0.0
set fifo_cells [drain_fifo_cells $block $drain_fifo_pattern]
foreach inst $fifo_cells {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set fifo_area [expr {$fifo_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set fifo_region 0.0
foreach box [drain_fifo_boxes $block $bank_master $macro_halo $fifo_block_width] {
    lassign $box x1 y1 x2 y2
    set fifo_region [expr {$fifo_region + double($x2 - $x1) * ($y2 - $y1) / $units / $units}]
}
set fifo_density [expr {$fifo_area / $fifo_region}]
puts [format "floorplan: drain FIFO %d cells, %.0f um2 in %.0f um2, density %.1f%%" \
          [llength $fifo_cells] $fifo_area $fifo_region [expr {100.0 * $fifo_density}]]
if {$fifo_density > $fifo_target_density} {
    error [format "drain FIFO density %.1f%% is above %.0f%%" [expr {100.0 * $fifo_density}] [expr {100.0 * $fifo_target_density}]]
}

# Remove the rows under the macros, beside their edges without pins and
# within a row gap of each long edge. A bank's NWell reaches 0.23 um past
# its outline, and a row whose NWell faces it must leave 1.8 um of PWell
# (NW.b1), which a row 1.44 um away broke.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_row_gap

# Block a halo on each edge of a macro without pins
proc add_blockage {x1 y1 x2 y2} {
    global block units core_left core_bottom core_right core_top
    set x1 [expr {max($x1, $core_left)}]
    set y1 [expr {max($y1, $core_bottom)}]
    set x2 [expr {min($x2, $core_right)}]
    set y2 [expr {min($y2, $core_top)}]
    if {$x2 > $x1 && $y2 > $y1} {
        odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
            [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($units)}]
    set y1 [expr {[$box yMin] / double($units)}]
    set x2 [expr {[$box xMax] / double($units)}]
    set y2 [expr {[$box yMax] / double($units)}]
    add_blockage [expr {$x1 - $macro_halo}] $y1 $x1 $y2
    add_blockage $x2 $y1 [expr {$x2 + $macro_halo}] $y2
    if {[$inst getOrient] eq "R0"} {
        add_blockage [expr {$x1 - $macro_halo}] $y2 [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
    } else {
        add_blockage [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] $y1
    }
}

# Read a macro's box in microns
proc macro_box {inst} {
    global units
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }
}

# Place the pins by the data flow
set die_mid_x [expr {$die_width / 2.0}]
set value_top [lindex [macro_box [dict get $shadow_macros 0 value_low]] 3]
set value_bottom [lindex [macro_box [dict get $shadow_macros 0 value_high]] 1]
set capture_top [lindex [macro_box [dict get $shadow_macros 0 tag]] 3]

proc pin_region {edge from to pins} {
    set_io_pin_constraint -pin_names $pins -region [format "%s:%.2f-%.2f" $edge $from $to]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Copy every pin's layer and shape from the reference layout
proc place_reference_pins {block pins} {
    global units
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "port $name is not in the reference layout"
        }
        lassign [dict get $pins $name] layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
            [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
        $bpin setPlacementStatus PLACED
        dict unset pins $name
        incr copied
    }
    if {[dict size $pins]} {
        error "reference pins missing from the netlist: [dict keys $pins]"
    }
    puts "floorplan: $copied pins copied from the reference layout"
}

if {$reference_file ne ""} {
    place_reference_pins $block $reference_pins
} else {
    # Place each channel's value field beside its value macros and the other fields beside the capture logic
    foreach channel {0 1} {
        set sign [expr {$channel == 0 ? 1 : -1}]
        set value_from [expr {$middle + $sign * ($value_bottom - $middle)}]
        set value_to [expr {$middle + $sign * ($value_top - $middle)}]
        set capture_from [expr {$middle + $sign * 20.0}]
        set capture_to [expr {$middle + $sign * ($capture_top - $middle)}]
        pin_region left [expr {min($value_from, $value_to)}] [expr {max($value_from, $value_to)}] \
            [ports_matching [list "ev${channel}_value*"]]
        pin_region left [expr {min($capture_from, $capture_to)}] [expr {max($capture_from, $capture_to)}] \
            [ports_matching [list "ev${channel}_valid" "ev${channel}_type*" "ev${channel}_addr*" "ev${channel}_icount*"]]
    }
    pin_region left [expr {$middle - 15.0}] [expr {$middle + 15.0}] {ev0_ready ev1_ready irq}

    # Place the register port over the channel between the upper banks,
    # through which its wires reach the band, and the core clock at the north
    # centre or the set gap west of the register port. On a die wide enough
    # that its centre falls over that channel, the gap keeps the two apart.
    set channel_x [expr {$east_bank_x - $bank_channel / 2.0}]
    set register_west [expr {$channel_x - $register_pin_span / 2.0}]
    set core_clock_x $die_mid_x
    if {$core_clock_pin_gap ne ""} {
        set core_clock_x [expr {$register_west - $core_clock_pin_gap - 10.0}]
    }
    pin_region top [expr {$core_clock_x - 10.0}] [expr {$core_clock_x + 10.0}] {clk_core rst_core_n}
    pin_region top $register_west [expr {$channel_x + $register_pin_span / 2.0}] \
        [ports_matching {clk_dbg rst_dbg_n reg_*}]

    # Keep each trace lane's pins together with its clock in the middle
    set lane_width [expr {9 * $lane_pin_pitch}]
    foreach lane {0 1} {
        set sign [expr {$lane == 0 ? 1 : -1}]
        set centre [expr {$middle + $sign * $lane_spacing}]
        set pins [concat [lmap bit {0 1 2 3} { set _ "trc_d${lane}\[$bit\]" }] trc_clk$lane \
                         [lmap bit {4 5 6 7} { set _ "trc_d${lane}\[$bit\]" }]]
        set_io_pin_constraint -pin_names $pins -group -order \
            -region [format "right:%.2f-%.2f" [expr {$centre - $lane_width}] [expr {$centre + $lane_width}]]
    }
    pin_region right [expr {$middle - 10.0}] [expr {$middle + 10.0}] {clk_trc rst_trc_n}

    # Place the test ports on the south edge
    pin_region bottom [expr {$die_mid_x - 100.0}] [expr {$die_mid_x + 100.0}] \
        [ports_matching {test_mode scan_en scan_in* scan_out*}]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Power grid
source flow/pdn.tcl

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
report_design_area
