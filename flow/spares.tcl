# Spare cell clusters

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
if {$spare_pitch eq ""} {
    error "the settings ask for no spare cells"
}

# Collect the parts of the rows that no placement blockage covers, in microns
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                           [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# Keep clear of the cells held in place (the trace lanes) and of the east
# end of their rows, which the lanes' port buffers take in repair. The
# legalizer is kept out of those ends by blockages of the stage's own.
set lane_ends {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                           [expr {[[$block getCoreArea] xMax] / $units}] [expr {[$box yMax] / $units}]]
    lappend lane_ends [odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$block getCoreArea] xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [expr {[$box yMin] / $units}]
    set y2 [expr {[$box yMax] / $units}]
    set pieces [list [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]]
    foreach blocked $blockages {
        lassign $blocked bx1 by1 bx2 by2
        if {$by2 <= $y1 || $by1 >= $y2} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece x1 x2
            if {$bx1 > $x1} {
                lappend cut [list $x1 [expr {min($x2, $bx1)}]]
            }
            if {$bx2 < $x2} {
                lappend cut [list [expr {max($x1, $bx2)}] $x2]
            }
        }
        set pieces [lmap piece $cut { expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]} }]
    }
    foreach piece $pieces {
        lappend rows [list [lindex $piece 0] $y1 [lindex $piece 1] $y2 $row]
    }
}
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] \
             [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]] core_x1 core_y1 core_x2 core_y2
puts [format "spares: %d free row pieces, %d blockages and held cells, in a core of %.1f x %.1f um" \
          [llength $rows] [llength $blockages] [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]

# Return the point of the rows nearest to a point, with its distance
proc nearest_row_point {x y} {
    global rows
    set best {}
    foreach entry $rows {
        lassign $entry x1 y1 x2 y2
        set px [expr {min(max($x, $x1 + 12.0), $x2 - 12.0)}]
        set py [expr {min(max($y, $y1), $y2)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
        }
    }
    return $best
}

# Put a cluster at every other point of a square grid, as on the dark
# squares of a checkerboard. Each point then reaches one pitch in
# Manhattan distance, and together they cover the plane. A point beyond
# the core or in a macro moves to the nearest row.
set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set sites {}
for {set line -1} {$line <= $lines + 1} {incr line} {
    for {set column -1} {$column <= $columns + 1} {incr column} {
        if {($line + $column) % 2} continue
        set x [expr {$core_x1 + $spare_pitch / 2 + $column * $spare_pitch}]
        set y [expr {$core_y1 + $line * $spare_pitch}]
        set outside [expr {max($core_x1 - $x, 0, $x - $core_x2) + max($core_y1 - $y, 0, $y - $core_y2)}]
        if {$outside >= $spare_pitch} continue
        lassign [nearest_row_point [expr {min(max($x, $core_x1), $core_x2)}] \
                     [expr {min(max($y, $core_y1), $core_y2)}]] x y
        lappend sites [list $x $y]
    }
}
puts [format "spares: %d grid points at a pitch of %.0f um reach the core" [llength $sites] $spare_pitch]

# Sample every row along its middle, and add a cluster where a sample is
# farther than the reach from every cluster, worst first
set samples {}
foreach entry $rows {
    lassign $entry x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    for {set x $x1} {$x <= $x2} {set x [expr {$x + $spare_sample_step}]} {
        lappend samples [list $x $y]
    }
}
set distances {}
foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e9
    foreach site $sites {
        lassign $site x y
        set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
    }
    lappend distances $nearest
}
set grid_sites [llength $sites]
while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $spare_reach} break
    lassign [lindex $samples $worst_index] sx sy
    lassign [nearest_row_point $sx $sy] x y
    lappend sites [list $x $y]
    set distances [lmap sample $samples distance $distances {
        lassign $sample px py
        expr {min($distance, abs($x - $px) + abs($y - $py))}
    }]
}
puts [format "spares: %d clusters on the grid, %d added where rows were farther than %.0f um, %d samples" \
          $grid_sites [expr {[llength $sites] - $grid_sites}] $spare_reach [llength $samples]]

# Find each clock domain's registers, and its synchronized reset: the nets
# that carry the synchronizer's output to reset pins
set registers {}
foreach clock [dict keys $spare_resets] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            lappend registers [list $inst $clock]
        }
    }
}

proc reset_nets {synchronizer} {
    global block
    set start ""
    foreach inst [$block getInsts] {
        if {[string match "${synchronizer}.second_stage*" [string map {\\ ""} [$inst getName]]]} {
            set start [[$inst findITerm Q] getNet]
        }
    }
    if {$start eq ""} {
        error "no second stage of $synchronizer"
    }
    set nets [list $start]
    set resets {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                dict set resets $net 1
            }
            if {[[[$iterm getInst] getMaster] isSequential]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {![dict size $resets]} {
        error "$synchronizer reaches no reset pin"
    }
    return [dict keys $resets]
}

set domain_resets {}
dict for {clock synchronizer} $spare_resets {
    dict set domain_resets $clock [reset_nets $synchronizer]
    puts "spares: $clock reset from $synchronizer on [llength [dict get $domain_resets $clock]] nets"
}

# Return the nearest registers to a point
proc nearest_registers {x y count} {
    global registers units
    set ranked [lmap entry $registers {
        lassign $entry inst clock
        lassign [$inst getLocation] ix iy
        list $inst $clock [expr {abs($ix / $units - $x) + abs($iy / $units - $y)}]
    }]
    lrange [lsort -real -index 2 $ranked] 0 [expr {$count - 1}]
}

# Create a cell of a cluster at a place, in the orientation of its row
proc spare_cell {name master x y} {
    global block db units
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Take the clock of most registers around each cluster for its flops
set flop_clocks {}
foreach site $sites {
    set votes {}
    foreach entry [nearest_registers {*}$site $spare_domain_sample] {
        dict incr votes [lindex $entry 1]
    }
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    lappend flop_clocks [list $clock $clock]
}

# Where a clock has a set reach, give the second flop of the cluster
# nearest to its farthest register to that clock, until every register of
# the clock is within the reach or has a flop of it in its nearest cluster.
# Clocks take their flops in the settings' order, and a second flop that
# one clock has taken is never handed on to the next, so that no clock
# loses the reach it was given.
proc nearest_site {x y clock} {
    global sites flop_clocks
    set best ""
    set best_distance 1e9
    set index 0
    foreach site $sites clocks $flop_clocks {
        lassign $site site_x site_y
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$clock in $clocks && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# Return the nearest cluster that already has a flop of the clock or whose
# second flop no other clock has taken
proc free_site {x y clock} {
    global sites flop_clocks taken
    set ranked {}
    set index 0
    foreach site $sites {
        lassign $site site_x site_y
        lappend ranked [list $index [expr {abs($site_x - $x) + abs($site_y - $y)}]]
        incr index
    }
    foreach entry [lsort -real -index 1 $ranked] {
        set index [lindex $entry 0]
        if {$clock in [lindex $flop_clocks $index] || ![dict exists $taken $index]} {
            return $index
        }
    }
    return ""
}

set taken {}

# Give the second flop of every cluster whose first flop has another clock
# to the clock that the settings name, where they name one
if {$spare_second_flop_clock ne ""} {
    set moved 0
    set index 0
    foreach clocks $flop_clocks {
        if {[lindex $clocks 0] ne $spare_second_flop_clock} {
            lset flop_clocks $index 1 $spare_second_flop_clock
            dict set taken $index $spare_second_flop_clock
            incr moved
        }
        incr index
    }
    puts "spares: $moved clusters give their second flop to $spare_second_flop_clock"
}

dict for {clock reach} $spare_domain_reach {
    set points {}
    foreach entry $registers {
        lassign $entry inst register_clock
        if {$register_clock ne $clock} continue
        lassign [$inst getLocation] x y
        lappend points [list [expr {$x / $units}] [expr {$y / $units}]]
    }
    set moved 0
    set settled {}
    while 1 {
        set worst {0.0 0.0 0.0}
        foreach point $points {
            if {[dict exists $settled $point]} continue
            lassign [nearest_site {*}$point $clock] - distance
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance {*}$point]
            }
        }
        lassign $worst distance worst_x worst_y
        if {$distance <= $reach} break
        set best [free_site $worst_x $worst_y $clock]
        if {$best eq "" || $clock in [lindex $flop_clocks $best]} {
            dict set settled [list $worst_x $worst_y] 1
        } else {
            lset flop_clocks $best 1 $clock
            dict set taken $best $clock
            incr moved
        }
    }
    set farthest 0.0
    foreach point $points {
        set farthest [expr {max($farthest, [lindex [nearest_site {*}$point $clock] 1])}]
    }
    puts [format "spares: %d clusters give their second flop to %s, whose registers are at most %.1f um from one" \
              $moved $clock $farthest]
}

# Build each cluster: its cells in short runs over neighbouring rows,
# inputs on the cluster's own ties, flops on the local clock and reset
set row_height [expr {[[[lindex $rows 0 4] getBBox] dy] / $units}]
set counts {}
set cluster 0
foreach site $sites clocks $flop_clocks {
    lassign $site site_x site_y

    # Take the reset net of the nearest register of each flop's clock on its reset
    set reset_nets {}
    foreach clock [lsort -unique $clocks] {
        foreach entry [nearest_registers $site_x $site_y [llength $registers]] {
            lassign $entry inst register_clock
            if {$register_clock ne $clock} continue
            set net [[$inst findITerm RESET_B] getNet]
            if {$net ne "NULL" && $net in [dict get $domain_resets $clock]} {
                dict set reset_nets $clock $net
                break
            }
        }
        if {![dict exists $reset_nets $clock]} {
            error "cluster $cluster: no $clock register on its synchronized reset"
        }
    }

    # Lay the cells out in runs of about a third of the cluster, row by row
    set prefix "spare_${cluster}_"
    set run_width 0.0
    set row_offset 0
    set x $site_x
    set members {}
    foreach {name master tie} $spare_cluster {
        set width [expr {[[$db findMaster $master] getWidth] / $units}]
        if {$run_width + $width > $spare_run_width} {
            set row_offset [expr {$row_offset > 0 ? -$row_offset : 1 - $row_offset}]
            set run_width 0.0
            set x $site_x
        }
        set inst [spare_cell $prefix$name $master $x [expr {$site_y + $row_offset * $row_height}]]
        lappend members [list $inst $tie]
        set x [expr {$x + $width}]
        set run_width [expr {$run_width + $width}]
        dict incr counts $master
    }

    # Tie every free input, a few loads to each tie cell
    set ties {low {} high {}}
    foreach entry $members {
        lassign $entry inst tie
        if {$tie eq "none"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set flop_clock [lindex $clocks [expr {[$inst getName] eq "${prefix}flop_1"}]]
            if {$pin eq "CLK"} {
                $iterm connect [$block findNet $flop_clock]
            } elseif {$pin eq "RESET_B"} {
                $iterm connect [dict get $reset_nets $flop_clock]
            } else {
                dict lappend ties $tie $iterm
            }
        }
    }
    foreach {level master output} [list low $spare_tie_low L_LO high $spare_tie_high L_HI] {
        set pins [dict get $ties $level]
        set tie_count [expr {int(ceil([llength $pins] / double($spare_tie_fanout)))}]
        for {set index 0} {$index < $tie_count} {incr index} {
            set tie_inst [spare_cell ${prefix}tie_${level}_$index $master $x \
                              [expr {$site_y + $row_offset * $row_height}]]
            set x [expr {$x + [[$tie_inst getMaster] getWidth] / $units}]
            set tie_net [odb::dbNet_create $block ${prefix}${level}_$index]
            [$tie_inst findITerm $output] connect $tie_net
            foreach iterm [lrange $pins [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $tie_net
            }
            $tie_net setDoNotTouch 1
            $tie_inst setDoNotTouch 1
            dict incr counts $master
        }
    }

    # Keep repair off every spare but the flops, which the tree must take
    foreach entry $members {
        set inst [lindex $entry 0]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "spares: cluster %d at %.1f %.1f um, %s flops, reset on %s" $cluster $site_x $site_y \
              [join [lsort -unique $clocks] " and "] [join [lmap net [dict values $reset_nets] { $net getName }] " and "]]
    incr cluster
}
global_connect

# Legalize the clusters among the placed cells, then hold the fixed spares
# there, so that later legalization and repair move none of them
detailed_placement
foreach blockage $lane_ends {
    odb::dbBlockage_destroy $blockage
}
check_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setPlacementStatus FIRM
    }
}

# Report the spares and the utilization with and without them
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
dict for {master count} $counts {
    puts "spares: $count $master"
}
puts [format "spares: %d clusters, %d cells, %.0f um2 of %.0f um2 of standard cells (%.1f%%)" $cluster \
          [tcl::mathop::+ {*}[dict values $counts]] $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

write_db $out_dir/3_spares.odb
write_def $out_dir/3_spares.def
write_verilog $out_dir/3_spares.v
