# Spare cell coverage check

source flow/settings.tcl
source flow/drain_fifo.tcl

# Reach of the specification, cell centre to cluster centre
set reach 250.0

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(SPARE_CHECK_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set failures {}

# Trace a flop's clock back to its port, through buffers, inverters and gates
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

# Apply a bad input's change to the design, for the check's own test
if {[info exists ::env(SPARE_CHECK_CASE)] && $::env(SPARE_CHECK_CASE) ne ""} {
    puts "check: applying $::env(SPARE_CHECK_CASE)"
    source $::env(SPARE_CHECK_CASE)
}

proc miss {text} {
    global failures
    lappend failures $text
    puts "MISS  $text"
}

proc centre {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Group the spares into clusters by name, and collect the other cells,
# fill aside
set clusters {}
set types {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
        dict incr types [$master getName]
    } else {
        lappend cells $inst
    }
}
if {![dict size $clusters]} {
    miss "no spare cells"
}
puts [format "check: %d clusters, %d spare cells, %d other cells" [dict size $clusters] \
          [tcl::mathop::+ 0 {*}[dict values $types]] [llength $cells]]
dict for {master count} $types {
    puts "INFO  $count $master"
}

# Take each cluster's centre as the mean of its cells' centres
set centres {}
dict for {cluster members} $clusters {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / [llength $members]}]
        set y [expr {$y + $cy / [llength $members]}]
    }
    dict set centres $cluster [list $x $y]
}

# Name the region of a point from the macros, the packer band and the drain FIFO region
set shadow_boxes {}
set upper_banks {}
set lower_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $units} }]
    if {$master eq $shadow_master} {
        lappend shadow_boxes $microns
    } elseif {$master eq $bank_master} {
        if {[$inst getOrient] eq "R0"} {
            lappend upper_banks $microns
        } else {
            lappend lower_banks $microns
        }
    }
}
set fifo_boxes [lmap box [drain_fifo_boxes $block $bank_master $macro_halo $fifo_block_width] {
    lmap value $box { expr {$value / $units} }
}]
set column_x1 [tcl::mathfunc::min {*}[lmap box $shadow_boxes { lindex $box 0 }]]
set column_x2 [tcl::mathfunc::max {*}[lmap box $shadow_boxes { lindex $box 2 }]]
set banks_x1 [tcl::mathfunc::min {*}[lmap box [concat $upper_banks $lower_banks] { lindex $box 0 }]]
set banks_x2 [tcl::mathfunc::max {*}[lmap box [concat $upper_banks $lower_banks] { lindex $box 2 }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $lower_banks { lindex $box 3 }]]
set band_y2 [tcl::mathfunc::min {*}[lmap box $upper_banks { lindex $box 1 }]]
set banks_y1 [tcl::mathfunc::min {*}[lmap box $lower_banks { lindex $box 1 }]]
set banks_y2 [tcl::mathfunc::max {*}[lmap box $upper_banks { lindex $box 3 }]]

proc region {x y} {
    global fifo_boxes column_x1 column_x2 banks_x1 banks_x2 band_y1 band_y2 banks_y1 banks_y2 shadow_boxes
    foreach box $fifo_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return "drain FIFO region"
        }
    }
    if {$x < $column_x1} {
        return "west margin"
    }
    if {$x <= $column_x2 + 20.0} {
        set below [lmap box $shadow_boxes { expr {[lindex $box 3] <= $y ? [lindex $box 3] : [continue]} }]
        set above [lmap box $shadow_boxes { expr {[lindex $box 1] >= $y ? [lindex $box 1] : [continue]} }]
        if {[llength $below] && [llength $above] && [tcl::mathfunc::min {*}$above] - [tcl::mathfunc::max {*}$below] > 100.0} {
            return "centre band"
        }
        return "channels between shadow macros"
    }
    if {$y >= $band_y1 && $y <= $band_y2} {
        return "packer band"
    }
    if {$x > $banks_x2} {
        return "east strip"
    }
    if {$y > $banks_y2} {
        return "rows north of the banks"
    }
    if {$y < $banks_y1} {
        return "rows south of the banks"
    }
    if {$x > $banks_x1} {
        return "channel between banks"
    }
    return "rows west of the banks"
}

set regions {}
dict for {cluster point} $centres {
    dict incr regions [region {*}$point]
}
dict for {name count} $regions {
    puts "INFO  $count clusters in the $name"
}

# Report, for each clock, the register farthest from a spare flop of that clock
set spare_flops {}
set domain_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set port [clock_port $inst]
    if {[string match spare_* [$inst getName]]} {
        dict lappend spare_flops $port [centre $inst]
    } else {
        dict lappend domain_registers $port [centre $inst]
    }
}
foreach clock [dict keys $spare_domain_reach] {
    if {![dict exists $domain_registers $clock]} {
        miss "$clock: no register traced to its port, so its reach cannot be judged"
    }
}
if {[dict size $spare_domain_reach] && [dict exists $domain_registers none]} {
    miss "[llength [dict get $domain_registers none]] registers whose clock is not traced to a port"
}
dict for {port points} $domain_registers {
    set flops [expr {[dict exists $spare_flops $port] ? [dict get $spare_flops $port] : {}}]
    set farthest 0.0
    foreach point $points {
        lassign $point x y
        set nearest 1e9
        foreach flop $flops {
            lassign $flop fx fy
            set nearest [expr {min($nearest, abs($fx - $x) + abs($fy - $y))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    set text [format "%s: %d registers, %d spare flops, farthest register %s from a spare flop of its clock" \
                  $port [llength $points] [llength $flops] \
                  [expr {[llength $flops] ? [format "%.1f um" $farthest] : "with none"}]]
    if {![dict exists $spare_domain_reach $port]} {
        puts "INFO  $text"
    } elseif {![llength $flops] || $farthest > $reach} {
        miss [format "%s, over %.0f um" $text $reach]
    } else {
        puts "PASS  $text"
    }
}

# Find the farthest cell from its nearest cluster
set far 0
set worst {0.0 none}
foreach inst $cells {
    lassign [centre $inst] x y
    set nearest 1e9
    dict for {cluster point} $centres {
        lassign $point cx cy
        set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $reach} {
        incr far
        if {$far <= 5} {
            puts [format "far: %s at %.1f %.1f um, %.1f um from a cluster (%s)" [$inst getName] $x $y $nearest \
                      [region $x $y]]
        }
    }
    if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest [$inst getName]]
    }
}
if {$far} {
    miss [format "%d cells farther than %.0f um from every spare cluster, worst %.1f um at %s" $far $reach {*}$worst]
} else {
    puts [format "PASS  every cell within %.0f um of a spare cluster, farthest %.1f um at %s" $reach {*}$worst]
}

if {[llength $failures]} {
    puts "check: [llength $failures] misses"
    exit 1
}
puts "check: spare cells cover the core"
