# Clock trees

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Leave the test inputs free, as in placement
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# Root the core tree at the die's centre, so the banks at both ends and the
# shadow column see about the same trunk
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}] \
                 [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]]
set core_root [insert_buffer -net clk_core -buffer_cell $clock_root_buffer -location $centre \
                   -buffer_name clock_core_root -net_name clock_core_trunk]
set_dont_touch $core_root
puts "cts: clk_core root [get_full_name $core_root] at $centre um"

# Bring each lane's divider and its clock inverter into the lane, beside
# its launch flops. Scan stitching puts the dividers at the head of chain 6,
# which draws them toward the scan pins on the south edge. They are held
# while the cells around them are legalized.
set lane_cells {}
foreach lane {0 1} {
    set inverter [$block findInst "u_drain.u_lane${lane}.u_clock_inverter.u_cell"]
    if {$inverter eq "NULL"} {
        error "lane $lane has no clock inverter"
    }
    set divider [[lindex [lmap iterm [[[$inverter findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getInst]
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_drain\\.u_lane${lane}\\.lane_data" [$inst getName]]} {
            lassign [$inst getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
            incr count
        }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set row [lindex [lsort -real -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] - 10 * $units} continue
        list [expr {abs([$box yMin] - $y)}] $row
    }]] 0 1]
    set site [$row getSpacing]
    set x [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site * $site}]
    set y [[$row getBBox] yMin]
    foreach inst [list $divider $inverter] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend lane_cells $divider $inverter

    # Bring along the repeaters that repair left on the divider's output
    set nets [list [[$divider findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set repeater [$iterm getInst]
            if {![$iterm isInputSignal] || [$repeater isDoNotTouch]
                || ![regexp {^sg13g2_(buf|inv)_} [[$repeater getMaster] getName]]} continue
            $repeater setLocation $x $y
            foreach output [$repeater getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "cts: lane $lane divider [$divider getName] moved to [expr {$x / $units}] [expr {$y / $units}] um"
}

# Legalize the others around them, then let them move again
detailed_placement
foreach inst $lane_cells {
    $inst setPlacementStatus PLACED
}

# Build one branch for each trace lane beside its pins: a lane buffer that
# drives two matched leaves, one for launch flops 0 to 3 and the divider's
# clock inverter, one for launch flops 4 to 7. A single leaf would drive
# nine pins, over the kit's fanout limit of eight.
proc lane_pins {lane pattern} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets clk_trc]] {
        if {[regexp "^u_drain\\.u_lane${lane}\\.$pattern" [string map {\\ ""} [get_full_name $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    set count [llength $pins]
    list [expr {$x / $count / $::units}] [expr {$y / $count / $::units}]
}

foreach lane {0 1} {
    set low [lane_pins $lane {(lane_data\[[0-3]\].*/CLK|u_clock_inverter\..*/A)$}]
    set high [lane_pins $lane {lane_data\[[4-7]\].*/CLK$}]
    if {[llength $low] != 5 || [llength $high] != 4} {
        error "lane $lane: found [llength $low] and [llength $high] leaf pins, not 5 and 4"
    }
    set place [pin_centre [concat $low $high]]
    set lane_buffer [insert_buffer -load_pins [concat $low $high] -buffer_cell $lane_clock_buffer \
                         -location $place -buffer_name lane${lane}_clock -net_name lane${lane}_clock]
    set low_leaf [insert_buffer -load_pins $low -buffer_cell $lane_clock_buffer \
                      -location [pin_centre $low] -buffer_name lane${lane}_clock_low -net_name lane${lane}_clock_low]
    set high_leaf [insert_buffer -load_pins $high -buffer_cell $lane_clock_buffer \
                       -location [pin_centre $high] -buffer_name lane${lane}_clock_high -net_name lane${lane}_clock_high]
    foreach buffer [list $lane_buffer $low_leaf $high_leaf] {
        set_dont_touch $buffer
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set_dont_touch [get_nets -of_objects $output]
    }
    puts "cts: lane $lane branch [get_full_name $lane_buffer] at $place um"
}
detailed_placement

# Build the trees
set_cts_config -sink_clustering_size $clock_cluster_size -apply_ndr none
clock_tree_synthesis -max_skew $clock_max_skew -no_timing
detailed_placement

# Time the tree: read the constraints again, so port budgets follow it
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# Keep repair off the trace port. With both corners in one session its
# generated clocks mix them, so the window is judged one corner at a time.
set_false_path -to [get_ports {trc_d0* trc_d1*}]

# Ask for more hold into the SRAM inputs, whose hold at slow reaches 1 ns
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]]} {
            lappend macro_clocks [sta::db_to_sta_pin $iterm]
        }
    }
}
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $macro_clocks

# Repair setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
write_verilog $out_dir/4_cts.v

report_design_area
