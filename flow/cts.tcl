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

# Buffer each clock input beside its port, where the settings name a cell.
# The port's driver then sees a short wire, and the tree starts behind the
# buffer, whose output net keeps the clock's name.
set clock_input_nets {clk_core clk_core clk_trc clk_trc clk_dbg clk_dbg}
set port_buffers {}
if {$clock_port_buffer ne ""} {
    set core [$block getCoreArea]
    foreach port {clk_core clk_trc clk_dbg} {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / $units}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / $units}]
        set buffer [insert_buffer -net $port -buffer_cell $clock_port_buffer -location [list $x $y] \
                        -buffer_name ${port}_port_buffer -net_name ${port}_port]
        lappend port_buffers $buffer
        dict set clock_input_nets $port [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
        puts "cts: $port buffered beside its port at $x $y um"
    }
}

# Root the core tree at the die's centre, so the banks at both ends and the
# shadow column see about the same trunk, or where the settings ask, at the
# south mouth of the channel between banks 0 and 1, which the trunk from
# the north pins passes anyway
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}] \
                 [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]]
if {$clock_root_place eq "channel"} {
    set upper_banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_pattern [$inst getName] -> bank]
            && $bank in {0 1}} {
            dict set upper_banks $bank [$inst getBBox]
        }
    }
    if {[dict size $upper_banks] != 2} {
        error "banks 0 and 1 not found for the clock root"
    }
    set centre [list [expr {([[dict get $upper_banks 0] xMax] + [[dict get $upper_banks 1] xMin]) / 2.0 / $units}] \
                     [expr {[[dict get $upper_banks 0] yMin] / $units - $read_register_depth}]]
}
set core_root [insert_buffer -net [dict get $clock_input_nets clk_core] -buffer_cell $clock_root_buffer -location $centre \
                   -buffer_name clock_core_root -net_name clock_core_trunk]
set_dont_touch $core_root
puts "cts: clk_core root [get_full_name $core_root] at $centre um"

# Give the debug clock a root buffer. Its tree is small enough that the
# builder hangs every leaf on the port, one more than the fanout limit.
set debug_root [insert_buffer -net [dict get $clock_input_nets clk_dbg] -buffer_cell $debug_clock_buffer \
                    -buffer_name clock_debug_root -net_name clock_debug_trunk]
set_dont_touch $debug_root

# Keep the port buffers from repair, once the roots hang behind them
foreach buffer $port_buffers {
    set_dont_touch $buffer
}

# Build one branch for each trace lane beside its pins: a lane buffer that
# drives three leaves, one for launch flops 0 to 3, one for 4 to 7 and one
# for the divider's clock inverter. The divider's leaf drives one pin, so it
# is faster than the data leaves by about the inverter's delay, which
# centres the data on the lane clock at both corners. A single leaf would
# drive nine pins, over the kit's fanout limit of eight.
proc lane_pins {lane pattern} {
    global clock_input_nets
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [dict get $clock_input_nets clk_trc]]] {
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

# Sort the cells of some pins from south to north
proc cells_by_height {pins} {
    set cells [lmap pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        list $inst [lindex [$inst getLocation] 1]
    }]
    lmap entry [lsort -integer -index 1 $cells] { lindex $entry 0 }
}

foreach lane {0 1} {
    set low [lane_pins $lane {lane_data\[[0-3]\].*/CLK$}]
    set high [lane_pins $lane {lane_data\[[4-7]\].*/CLK$}]
    set inverter_pin [lane_pins $lane {u_clock_inverter\..*/A$}]
    if {[llength $low] != 4 || [llength $high] != 4 || [llength $inverter_pin] != 1} {
        error "lane $lane: found [llength $low], [llength $high] and [llength $inverter_pin] leaf pins, not 4, 4 and 1"
    }
    set low_flops [cells_by_height $low]
    set high_flops [cells_by_height $high]
    set inverter [cells_by_height $inverter_pin]
    set lane_insts [concat $low_flops $high_flops $inverter]
    foreach inst $lane_insts {
        $inst setDoNotTouch 0
    }
    set place [pin_centre [concat $low $high $inverter_pin]]
    set lane_buffer [insert_buffer -load_pins [concat $low $high $inverter_pin] -buffer_cell $lane_clock_buffer \
                         -location $place -buffer_name lane${lane}_clock -net_name lane${lane}_clock]
    set low_leaf [insert_buffer -load_pins $low -buffer_cell $lane_clock_buffer \
                      -location [pin_centre $low] -buffer_name lane${lane}_clock_low -net_name lane${lane}_clock_low]
    set high_leaf [insert_buffer -load_pins $high -buffer_cell $lane_clock_buffer \
                       -location [pin_centre $high] -buffer_name lane${lane}_clock_high -net_name lane${lane}_clock_high]
    set divider_leaf [insert_buffer -load_pins $inverter_pin -buffer_cell $lane_clock_buffer \
                          -location [pin_centre $inverter_pin] -buffer_name lane${lane}_clock_divider \
                          -net_name lane${lane}_clock_divider]

    # Hold the branch in the lane's pattern: the divider's leaf and then the
    # lane buffer west of the clock inverter, each data leaf west of the
    # flop two rows from the centre
    set branch {}
    foreach buffer [list $divider_leaf $lane_buffer $low_leaf $high_leaf] {
        lappend branch [sta::sta_to_db_inst $buffer]
    }
    lassign $branch divider_inst lane_inst low_inst high_inst
    set anchors [list $divider_inst $inverter $lane_inst $divider_inst \
                     $low_inst [lindex $low_flops end-1] $high_inst [lindex $high_flops 1]]
    foreach {inst anchor} $anchors {
        lassign [$anchor getLocation] x y
        $inst setOrient [$anchor getOrient]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    foreach inst $lane_insts {
        $inst setDoNotTouch 1
    }
    puts "cts: lane $lane branch [get_full_name $lane_buffer] at $place um"
}
detailed_placement

# Aim the trees' edges under the clock-path slew limit, where the settings
# ask. The constraints are read again once the trees stand.
if {$clock_tree_slew_aim ne ""} {
    set_max_transition $clock_tree_slew_aim -clock_path [all_clocks]
}

# Build the trees, by the layout tool's own hook where the flow has one
set_cts_config -sink_clustering_size $clock_cluster_size -apply_ndr $clock_tree_ndr
if {$clock_tree_buffers ne ""} {
    set_cts_config -buf_list $clock_tree_buffers
}
if {[info exists ::env(FLOW_CLOCK_TREE_HOOK)]} {
    source $::env(FLOW_CLOCK_TREE_HOOK)
} else {
    clock_tree_synthesis
}
detailed_placement

# Move the tree buffers that the settings place. The tree builder can put a
# buffer in a channel between macros whose wire the router then carries
# round the macro column.
foreach place $clock_tree_places {
    lassign $place name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no tree buffer $name to place"
    }
    set units [$block getDefUnits]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    puts "cts: $name placed at ($x, $y) um"
}
if {[llength $clock_tree_places]} {
    detailed_placement
}

# Move tree loads that a macro parts from their driver, where the settings
# give a least route length
source flow/clock_detours.tcl
if {$clock_detour_length ne ""} {
    reparent_clock_loads $block $clock_detour_length
}

# Split the tree nets whose loads lie far off on both sides of the driver,
# where the settings give a least route length
if {$clock_split_length ne ""} {
    split_clock_nets $block $clock_split_length
    detailed_placement
}

# Drive each log bank's clock pin from a stronger leaf, where the settings
# name one. Small leaves delay the bank's clock as much as its read
# registers', and the bank's clock pin must keep its lead over them.
if {$bank_clock_leaf_buffer ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set leaf [$iterm getInst]
            if {[[$leaf getMaster] getName] ne $bank_clock_leaf_buffer} {
                replace_cell [get_cells [$leaf getName]] $bank_clock_leaf_buffer
            }
            puts "cts: [$inst getName] clocked by [$leaf getName], $bank_clock_leaf_buffer"
        }
    }
    detailed_placement
}

# Clock each log bank's read registers one buffer after their leaf, where
# the settings name a buffer. At a short core period the bank's slow
# clock-to-output leaves too little for the register's setup, so the
# bank's clock pin must lead its read registers' clock.
set bank_read_pins {}
if {$bank_read_clock_buffer ne ""} {
    set scan_masters [dict values [dict create {*}$scan_pairs]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        set readers {}
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }

        # Follow the read data through any buffer or inverter that repair
        # put ahead of a read register
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set register [$load getInst]
                set master [[$register getMaster] getName]
                if {$master in $scan_masters} {
                    dict set readers [string map {\\ ""} [$register getName]] [[[$register findITerm CLK] getNet] getName]
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend nets [[$register findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
                }
            }
        }
        set bank_name [string map {\\ ""} [$inst getName]]
        set leaf_index 0
        foreach leaf [lsort -unique [dict values $readers]] {
            set pins {}
            foreach pin [get_pins -of_objects [get_nets $leaf]] {
                if {[get_property $pin direction] ne "input"} continue
                if {[dict exists $readers [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]]} {
                    lappend pins $pin
                }
            }

            # Split a leaf's read registers from west to east where the
            # settings limit the load of one buffer
            set groups [list $pins]
            if {$bank_read_clock_group > 0 && [llength $pins] > $bank_read_clock_group} {
                set ordered [lmap entry [lsort -real -index 1 [lmap pin $pins { list $pin [lindex [pin_centre [list $pin]] 0] }]] {
                    lindex $entry 0
                }]
                set groups {}
                for {set first 0} {$first < [llength $ordered]} {incr first $bank_read_clock_group} {
                    lappend groups [lrange $ordered $first [expr {$first + $bank_read_clock_group - 1}]]
                }
            }
            foreach group $groups {
                set name [string map {. _} $bank_name]_read_clock_$leaf_index
                set buffer [insert_buffer -load_pins $group -buffer_cell $bank_read_clock_buffer \
                                -location [pin_centre $group] -buffer_name $name -net_name $name]
                set_dont_touch $buffer
                dict lappend bank_read_pins $bank_name {*}$group
                incr leaf_index
            }
        }
        puts "cts: [dict size $readers] read registers of $bank_name clocked through $leaf_index delayed leaves"
    }
    detailed_placement
}

# Time the tree: read the constraints again, so port budgets follow it
set ::clock_tree_built 1
foreach sdc $sdc_file {
    read_sdc $sdc
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# Measure how far a bank's clock pin leads its earliest read register at
# the slow corner
proc bank_lead {bank_name pins} {
    set bank_arrival [get_property [get_pins $bank_name/A_CLK] arrival_max_rise]
    set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    puts [format "cts: %s clock pin at %.3f ns leads its read registers by %.3f to %.3f ns" \
              $bank_name $bank_arrival [expr {[lindex $arrivals 0] - $bank_arrival}] \
              [expr {[lindex $arrivals end] - $bank_arrival}]]
    expr {[lindex $arrivals 0] - $bank_arrival}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Hang a bank's own leaf on its parent's input net, one buffer earlier in
# the tree, where the lead falls short. The builder balances the bank's
# clock pin with every other sink, and where its leaf lands at the late end
# of the skew, the read registers' buffer alone does not give the lead.
proc lift_bank_leaf {bank_name} {
    set block [ord::get_db_block]
    set leaf [net_driver [[[$block findInst $bank_name] findITerm A_CLK] getNet]]
    set leaf_input [$leaf findITerm A]
    set parent_net [$leaf_input getNet]
    set parent [net_driver $parent_net]
    if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
        error "$bank_name: the leaf [$leaf getName] has no clock buffer above it"
    }
    set parent_input [$parent findITerm A]
    $leaf_input disconnect
    $leaf_input connect [$parent_input getNet]
    puts "cts: $bank_name leaf [$leaf getName] lifted from [$parent_net getName] to [[$parent_input getNet] getName]"
}

# Stop where a bank's clock pin leads its earliest read register by less
# than the settings ask, once the short banks' leaves are lifted
set lifted {}
dict for {bank_name pins} $bank_read_pins {
    if {[bank_lead $bank_name $pins] < $bank_read_clock_lead} {
        lift_bank_leaf $bank_name
        lappend lifted $bank_name
    }
}
if {[llength $lifted]} {
    estimate_parasitics -placement
}
foreach bank_name $lifted {
    set lead [bank_lead $bank_name [dict get $bank_read_pins $bank_name]]
    if {$lead < $bank_read_clock_lead} {
        error [format "%s clock pin leads its read registers by %.3f ns, less than %.3f ns" \
                   $bank_name $lead $bank_read_clock_lead]
    }
}

# Stop where the core clock's insertion delay at the slow corner, at any
# register or macro clock pin, exceeds the settings' limit. Routing adds to
# it, so the limit lies under the target.
if {$clock_insertion_limit ne ""} {
    set sinks [all_registers -clock clk_core -clock_pins]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend sinks [get_pins "[$inst getName]/$name"]
            }
        }
    }
    set latest 0.0
    set latest_pin ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    puts [format "cts: clk_core insertion at most %.3f ns, at %s, of %d sinks" $latest $latest_pin [llength $sinks]]
    if {$latest > $clock_insertion_limit} {
        error [format "clk_core insertion of %.3f ns at %s is over %.3f ns" $latest $latest_pin $clock_insertion_limit]
    }
}

# Keep repair off the trace port. With both corners in one session its
# generated clocks mix them, so the window is judged one corner at a time.
set_false_path -to [get_ports {trc_d0* trc_d1*}]

# Ask for more hold into the SRAM inputs, whose hold at slow reaches 1 ns
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]]} {
            lappend macro_clocks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $macro_clocks

# Repair setup, then hold
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin $load_margin -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
write_verilog $out_dir/4_cts.v

report_design_area
