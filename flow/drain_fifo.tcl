# Drain FIFO cells and region

# Collect the FIFO's entries and clock gates, then the logic around them:
# a cell whose loads are all members (the write decode), and a cell with
# most of its inputs driven by members (the read multiplexer). The launch
# select in front of the lanes takes one FIFO input of three, so it stays out.
proc drain_fifo_cells {block pattern} {
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            dict set members $inst 1
        }
    }

    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
            set inputs 0
            set member_inputs 0
            set loads 0
            set member_loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} {
                    incr inputs
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [dict exists $members [$driver getInst]]} {
                            incr member_inputs
                        }
                    }
                } elseif {[$iterm isOutputSignal]} {
                    if {[llength [$net getBTerms]]} {
                        incr loads
                    }
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        incr loads
                        if {[dict exists $members [$load getInst]]} {
                            incr member_loads
                        }
                    }
                }
            }
            if {($loads > 0 && $member_loads == $loads) || ($inputs > 0 && 2 * $member_inputs >= $inputs)} {
                dict set members $inst 1
                set changed 1
            }
        }
    }
    dict keys $members
}

# Return the FIFO region's boxes in database units: above the band, the east
# strip beside the upper banks and, where the strip is narrower than the
# given width, a block over the east bank, and the mirror image below the band
proc drain_fifo_boxes {block bank_master halo block_width} {
    set units [$block getDefUnits]
    set core [$block getCoreArea]
    set upper {}
    set lower {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        if {[$inst getOrient] eq "R0"} {
            lappend upper [$inst getBBox]
        } else {
            lappend lower [$inst getBBox]
        }
    }
    set halo [expr {round($halo * $units)}]
    set strip_x [expr {[tcl::mathfunc::max {*}[lmap box [concat $upper $lower] { $box xMax }]] + $halo}]
    set block_x [expr {[$core xMax] - round($block_width * $units)}]
    set band_top [tcl::mathfunc::min {*}[lmap box $upper { $box yMin }]]
    set bank_top [expr {[tcl::mathfunc::max {*}[lmap box $upper { $box yMax }]] + $halo}]
    set band_bottom [tcl::mathfunc::max {*}[lmap box $lower { $box yMax }]]
    set bank_bottom [expr {[tcl::mathfunc::min {*}[lmap box $lower { $box yMin }]] - $halo}]

    # Add a block over each east bank where the strip is narrower than the region
    set boxes {}
    foreach {strip block} [list [list $strip_x $band_top [$core xMax] [$core yMax]] \
                               [list $block_x $bank_top $strip_x [$core yMax]] \
                               [list $strip_x [$core yMin] [$core xMax] $band_bottom] \
                               [list $block_x [$core yMin] $strip_x $bank_bottom]] {
        lappend boxes $strip
        if {$block_x < $strip_x} {
            lappend boxes $block
        }
    }
    return $boxes
}
