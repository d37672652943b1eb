# Clock tree loads behind macros

# Length of the shortest route between two points that runs upright only
# where no macro stands
proc detour_length {x1 y1 x2 y2} {
    global detour_macros detour_columns
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set best ""
    foreach x [concat [list $x1 $x2] $detour_columns] {
        set free 1
        foreach box $detour_macros {
            lassign $box xmin ymin xmax ymax
            if {$x > $xmin && $x < $xmax && $high > $ymin && $low < $ymax} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set length [expr {abs($x1 - $x) + ($high - $low) + abs($x - $x2)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

# Macro boxes, and the free columns just beside them
proc find_macros {block} {
    global detour_macros detour_columns
    set units [$block getDefUnits]
    set detour_macros {}
    set detour_columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend detour_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend detour_columns [expr {[$box xMin] - $units}] [expr {[$box xMax] + $units}]
    }
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tree_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst findITerm X] ne "NULL"}
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

# Move each tree load that lies beyond a macro from its driver to the
# tree buffer of the same source and level that the shortest route reaches.
# No vertical wire crosses a macro, so the router takes such a net round
# the macro's end, while the tree builder clusters by plain distance. Every
# sink keeps its number of stages.
proc reparent_clock_loads {block least_length} {
    set units [expr {double([$block getDefUnits])}]
    set least [expr {$least_length * $units}]

    find_macros $block

    # Source and level of every tree buffer that drives a clock net
    set level [dict create]
    set source [dict create]
    set buffers {}
    foreach inst [$block getInsts] {
        if {![is_tree_buffer $inst]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        lappend buffers $inst
    }
    foreach inst $buffers {
        set chain {}
        set here $inst
        while {1} {
            set name [$here getName]
            if {[dict exists $level $name]} {
                set depth [dict get $level $name]
                set root [dict get $source $name]
                break
            }
            lappend chain $here
            set input [[$here findITerm A] getNet]
            set driver [expr {$input eq "NULL" ? "" : [clock_driver $input]}]
            if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
                set depth 0
                set root [expr {$driver eq "" ? [expr {$input eq "NULL" ? "none" : [$input getName]}] : [[$driver getInst] getName]}]
                break
            }
            set here [$driver getInst]
        }
        foreach member [lreverse $chain] {
            incr depth
            dict set level [$member getName] $depth
            dict set source [$member getName] $root
        }
    }

    # Group the buffers by source and level, with their loads
    set groups [dict create]
    set fanout [dict create]
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        if {[$inst isDoNotTouch] || [$net isDoNotTouch]} continue
        dict lappend groups "[dict get $source [$inst getName]] [dict get $level [$inst getName]]" $inst
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        dict set fanout [$inst getName] $loads
    }

    # Move each far load behind a macro to the buffer of its group that the
    # shortest route reaches, where that route is under half as long
    set moved 0
    dict for {key members} $groups {
        if {[llength $members] < 2} continue
        foreach inst $members {
            set net [[$inst findITerm X] getNet]
            lassign [pin_place [$inst findITerm X]] x y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] isDoNotTouch]} continue
                lassign [pin_place $iterm] load_x load_y
                set length [detour_length $x $y $load_x $load_y]
                if {$length < $least || $length < 1.3 * (abs($x - $load_x) + abs($y - $load_y))} continue
                if {[dict get $fanout [$inst getName]] < 2} continue
                set best ""
                set best_length $length
                foreach other $members {
                    if {$other eq $inst || [dict get $fanout [$other getName]] >= 8} continue
                    lassign [pin_place [$other findITerm X]] other_x other_y
                    set other_length [detour_length $other_x $other_y $load_x $load_y]
                    if {$other_length < $best_length} {
                        set best $other
                        set best_length $other_length
                    }
                }
                if {$best eq "" || $best_length > 0.5 * $length} continue
                $iterm disconnect
                $iterm connect [[$best findITerm X] getNet]
                dict incr fanout [$inst getName] -1
                dict incr fanout [$best getName]
                puts [format "cts: %s/%s moved from %s to %s, route %.0f to %.0f um" [[$iterm getInst] getName] \
                          [[$iterm getMTerm] getName] [$inst getName] [$best getName] \
                          [expr {$length / $units}] [expr {$best_length / $units}]]
                incr moved
            }
        }
    }
    puts "cts: $moved clock tree loads moved to a buffer on their side of the macros"
    return $moved
}

# Give a tree buffer whose loads lie far off on both sides a copy beside it
# on the same input, and move the loads of one side to the copy, or those
# far off where others lie near. Each wire then carries part of the load
# over the same length, and every load keeps its number of stages.
proc split_clock_nets {block least_length} {
    set units [expr {double([$block getDefUnits])}]
    set least [expr {$least_length * $units}]
    find_macros $block
    set split 0
    set drivers {}
    foreach inst [$block getInsts] {
        if {![is_tree_buffer $inst]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
        lappend drivers $inst
    }
    foreach inst $drivers {
        set net [[$inst findITerm X] getNet]
        lassign [pin_place [$inst findITerm X]] x y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_place $iterm] load_x load_y
            lappend loads [list $iterm $load_x $load_y [detour_length $x $y $load_x $load_y]]
        }
        if {[llength $loads] < 2} continue

        # Split across the axis that leaves the shorter farthest route
        set best ""
        foreach axis {1 2} {
            set centre [expr {$axis == 1 ? $x : $y}]
            set low {}
            set high {}
            foreach load $loads {
                if {[lindex $load $axis] < $centre} {
                    lappend low $load
                } else {
                    lappend high $load
                }
            }
            if {![llength $low] || ![llength $high]} continue
            set low_far [tcl::mathfunc::max {*}[lmap load $low { lindex $load 3 }]]
            set high_far [tcl::mathfunc::max {*}[lmap load $high { lindex $load 3 }]]
            if {max($low_far, $high_far) < $least || min($low_far, $high_far) < 0.5 * $least} continue
            if {$best eq "" || min($low_far, $high_far) > [lindex $best 0]} {
                set best [list [expr {min($low_far, $high_far)}] [expr {$low_far < $high_far ? $low : $high}]]
            }
        }

        # Else give the far loads a copy of their own, where some lie near
        if {$best eq ""} {
            set far [lmap load $loads { expr {[lindex $load 3] >= 0.5 * $least ? $load : [continue]} }]
            set far_length [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 3 }]]
            if {$far_length >= $least && [llength $far] < [llength $loads]} {
                set best [list $far_length $far]
            }
        }
        if {$best eq ""} continue

        set name clock_split_$split
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        lassign [$inst getLocation] inst_x inst_y
        $copy setLocation $inst_x $inst_y
        $copy setOrient [$inst getOrient]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set copy_net [odb::dbNet_create $block clock_split_net_$split]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        foreach load [lindex $best 1] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        if {[$inst isDoNotTouch]} {
            $copy setDoNotTouch 1
        }
        puts [format "cts: %s split, %d of %d loads to %s, farthest routes %.0f um" [$inst getName] \
                  [llength [lindex $best 1]] [llength $loads] $name [expr {[lindex $best 0] / $units}]]
        incr split
    }
    puts "cts: $split clock tree nets split"
    return $split
}

