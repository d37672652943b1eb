# Timing repair on the routed layout

source flow/settings.tcl
source flow/cut_resistance.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
set ::clock_tree_built 1
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Leave the test inputs free, as in placement
unset_case_analysis [get_ports {test_mode scan_en}]

# Keep repair off the trace port, whose window is judged one corner at a time
set_false_path -to [get_ports {trc_d0* trc_d1*}]

# Ask for more hold into the SRAM clock pins
set macro_clocks {}
foreach master $macro_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *]] {
        if {[string match *CLK [get_full_name $pin]] && [llength [get_nets -quiet -of_objects $pin]]} {
            lappend macro_clocks $pin
        }
    }
}
if {[llength $macro_clocks] == 0} {
    error "no SRAM clock pin found"
}
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $macro_clocks
puts "eco: extra hold margin on [llength $macro_clocks] SRAM clock pins"

# Record each cell's master and place, and the pins of each signal net
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [cell_state $inst]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    list $cells $nets
}

# Legalize new and resized cells only. Every other placed cell is locked
# for the call, because the placer would otherwise move neighbours whose
# routed wires then no longer reach their pins.
proc place_new_cells {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[cell_state $inst] eq [dict get $cells_before $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Remove the wires of nets whose pins changed or moved, so the router
# connects them again
proc clear_changed_wires {block nets_before} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Take the fill out so new cells find room
remove_fillers
lassign [layout_state $block] cells_before nets_before
set held_cells [lmap inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst getName
}]

# Read extracted wires into each corner, the capacitance scaled to it
proc read_corner_spef {spef} {
    global corner_cap_scale
    dict for {corner scale} $corner_cap_scale {
        set scaled [file rootname $spef]_$corner.spef
        set input [open $spef]
        set output [open $scaled w]
        set in_caps 0
        while {[gets $input line] >= 0} {
            if {[string range $line 0 6] eq "*D_NET " || ($in_caps && $line ne "" && [string index $line 0] ne "*")} {
                set fields [split $line]
                set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $scale}]]]]
            } elseif {$line eq "*CAP"} {
                set in_caps 1
            } elseif {[string index $line 0] eq "*"} {
                set in_caps 0
            }
            puts $output $line
        }
        close $input
        close $output
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# Time the routed layout on extracted wires
set rules $platform/rcx_patterns.rules
set start_spef $out_dir/7_eco_start.spef
with_lef_cut_resistance $tech_lef {
    extract_parasitics -ext_model_file $rules
}
write_spef $start_spef
read_corner_spef $start_spef
file delete $start_spef
puts [format "eco: start setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Open an incremental global route with the routing stage's reserves
dict for {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Size up a clock tree buffer where the edge that it drives at the slow
# corner comes closer to the clock-path slew limit than the settings allow.
# The tree stage times placement wires, which the routed and extracted
# wires of a long branch outrun.
if {$clock_buffer_slew_limit ne ""} {
    set next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set sized 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch] || ![dict exists $next_size $master]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]]] {
                set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            }
            if {$worst <= $clock_buffer_slew_limit} continue
            replace_cell [get_cells [$inst getName]] [dict get $next_size $master]
            puts [format "eco: %s drives a %.3f ns edge, %s to %s" [$inst getName] $worst $master [dict get $next_size $master]]
            incr changed
        }
        incr sized $changed
        if {!$changed} break
    }
    puts "eco: $sized clock tree buffers sized up"
}

# Buffer a clock gate's output where its edge at the slow corner, at the
# gate or at the far end of its wire, comes closer to the clock-path slew
# limit than the settings allow. The gates are _1 cells, and a gate that
# drives two leaves apart sets the slowest edge in its tree.
if {$clock_gate_slew_limit ne ""} {
    set buffered 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
        set pin [get_pins "[$inst getName]/GCLK"]
        set slew 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
            set slew [tcl::mathfunc::max $slew [get_property $load slew_max_rise]]
        }
        if {$slew <= $clock_gate_slew_limit} continue
        lassign [$inst getLocation] x y
        set units [expr {double([$block getDefUnits])}]
        set name clock_gate_drive_$buffered
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $clock_gate_buffer \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name $name -net_name $name
        puts [format "eco: %s edge %.3f ns, %s behind it" [$inst getName] $slew $clock_gate_buffer]
        incr buffered
    }
    puts "eco: $buffered clock gates buffered"
}

# Give each trace port flop's loads other than its port buffer a buffer of
# their own beside the flop, where the settings name one, data and lane
# clocks alike so the lanes keep their balance. The trace port is kept out
# of repair, so a far load on the flop's output would otherwise slow the
# port's launch unseen.
if {$lane_load_buffer ne ""} {
    set isolated 0
    foreach bterm [$block getBTerms] {
        if {![string match trc_d* [$bterm getName]] && ![string match trc_clk* [$bterm getName]]} continue
        set port_buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set port_buffer [$iterm getInst]
            }
        }
        if {$port_buffer eq ""} {
            error "no driver of [$bterm getName]"
        }
        set launch_net [[$port_buffer findITerm A] getNet]
        set flop ""
        set loads {}
        foreach iterm [$launch_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set flop [$iterm getInst]
            } elseif {[$iterm getInst] ne $port_buffer} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$flop eq "" || ![llength $loads]} continue
        set units [expr {double([$block getDefUnits])}]
        lassign [$flop getLocation] x y
        set name lane_load_$isolated
        set held {}
        foreach object [concat [list $launch_net] [lmap iterm [$launch_net getITerms] { $iterm getInst }]] {
            if {[$object isDoNotTouch]} {
                lappend held $object
                $object setDoNotTouch 0
            }
        }
        insert_buffer -load_pins $loads -buffer_cell $lane_load_buffer \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name $name -net_name $name
        foreach object $held {
            $object setDoNotTouch 1
        }
        incr isolated
    }
    puts "eco: $isolated trace port flops given a buffer for their other loads"
}

# Repair slew and load, then setup, slew and load again, then hold. Setup
# repair can hang a far load on a small driver: on release 2.3 it left a
# nand2b_2 with a 300 um branch to an inverter, 2.531 ns at slow.
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin $load_margin -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $load_margin -cap_margin $load_margin
repair_timing -hold -hold_margin $hold_margin

# Recover cell area from paths with slack, where the settings ask, keeping
# the settings' margin in hand, then repair hold again for any cell that a
# smaller size made faster
proc standard_cell_area {block} {
    set units [expr {double([$block getDefUnits])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
        }
    }
    return $area
}

if {$area_recovery ne ""} {
    set area_before [standard_cell_area $block]
    repair_timing -recover_power $area_recovery -setup_margin $area_recovery_margin
    repair_timing -hold -hold_margin $hold_margin
    puts [format "eco: area recovery from %.0f to %.0f um2 of standard cells" $area_before [standard_cell_area $block]]
}

# Size up the weak buffers and inverters that carry a tie cell's level.
# Repair times no constant, and setup repair at placement had carried one
# tie net across the die through sg13g2_buf_1 and sg13g2_inv_1 cells, whose
# far end reached a 2.53 ns edge at sign-off against the pins' 2.507 ns.
set tie_drivers {}
set levels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend levels [$iterm getNet]
        }
    }
}
while {[llength $levels]} {
    set levels [lassign $levels net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[$load isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$load getMaster] getName]]
            || [dict exists $tie_drivers [$load getName]]} continue
        dict set tie_drivers [$load getName] $load
        foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
                lappend levels [$output getNet]
            }
        }
    }
}
set sized 0
dict for {name inst} $tie_drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_(1|2)$} $master -> family]} {
        replace_cell [get_cells $name] sg13g2_${family}_4
        incr sized
    }
}
puts "eco: [dict size $tie_drivers] buffers and inverters carry tie levels, $sized sized up to _4"

# Legalize the changed cells
place_new_cells $block $cells_before
check_placement
lassign [layout_state $block] cells_after nets_after

# Count the changes and check that held cells stayed as they were
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
    } elseif {$state ne [dict get $cells_before $name]} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
foreach name $held_cells {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne [dict get $cells_before $name]} {
        error "dont_touch cell $name was changed"
    }
}
puts "eco: [llength $held_cells] dont_touch cells unchanged"

# Route the changed nets again
set cleared [clear_changed_wires $block $nets_before]
puts "eco: $cleared nets to route again"
global_route -end_incremental
detailed_route -output_drc $out_dir/7_eco_route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5

# Repair antennas on the rerouted nets. Each round reroutes the nets that
# the diodes join, which can break the rule on others.
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
    incr round
    puts "eco: antenna round $round, $antennas violations"
    lassign [layout_state $block] cells_before nets_before
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    place_new_cells $block $cells_before
    global_connect
    clear_changed_wires $block $nets_before
    detailed_route -output_drc $out_dir/7_eco_route_drc.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5
    set antennas [check_antennas]
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Check the final layout
drt::check_drc -output_file $out_dir/7_eco_drc.rpt
set drc_report [open $out_dir/7_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco: $drc_count routing violations"
set antennas [check_antennas -report_file $out_dir/7_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog $out_dir/7_eco.v

# Report the extracted design in the functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
with_lef_cut_resistance $tech_lef {
    extract_parasitics -ext_model_file $rules
}
write_spef $out_dir/7_eco.spef
read_corner_spef $out_dir/7_eco.spef
foreach corner {slow fast} {
    puts [format "eco: %s corner setup slack %.3f ns, hold slack %.3f ns" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "eco: extracted setup slack %.3f ns, total %.3f ns, hold slack %.3f ns" \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area
