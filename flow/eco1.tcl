# Software flush and ID version 2 on the routed release 1.0 database

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
set eco_netlist $::env(ECO_NETLIST)
set ::clock_tree_built 1
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDefUnits]
file mkdir $out_dir

# Leave the test inputs free, as the routed repair of release 1.0 does
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -to [get_ports {trc_d0* trc_d1*}]

# Find a release 1.0 cell, or stop
proc existing_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc flop_output {name} {
    pin_net [existing_cell $name] Q
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]
          || [string match sg13g2_dl* $master] || [string match RM_* $master]}
}

# Record the layout before the change
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [cell_state $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    list $cells $nets
}

lassign [layout_state $block] cells_start nets_start
puts "eco1: start database has [dict size $cells_start] cells and [dict size $nets_start] signal nets"

# Time the start on extracted wires
set rules $platform/rcx_patterns.rules
set spef $out_dir/8_eco1_start.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
file delete $spef
set start_figures {}
foreach corner {slow fast} {
    lappend start_figures $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    puts [format "eco1: start %s corner setup slack %.3f ns, hold slack %.3f ns" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Open an incremental global route with the routing stage's reserves
dict for {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Take the added registers' names from synthesis of the changed RTL
set netlist_file [open $eco_netlist]
set netlist_text [read $netlist_file]
close $netlist_file
set wait_names [lsort -unique [regexp -all -inline {u_packer\.flush_wait\[[0-9]\]\$_[A-Z0-9_]+} $netlist_text]]
if {[llength $wait_names] != 3} {
    error "eco1: expected three flush_wait registers in $eco_netlist, found [llength $wait_names]"
}
puts "eco1: added registers [join $wait_names {, }]"

# Escape the bit brackets as the database does in every synthesized name
set wait_names [lmap name $wait_names {string map {\[ \\[ \] \\]} $name}]

# Find the register port and packer signals that the change reads
set request [flop_output {u_registers.u_request_sync.q$_DFF_PP0_}]
set done [flop_output {u_registers.done$_DFFE_PP0P_}]
set write [flop_output {u_registers.u_port.access_write$_DFFE_PP_}]
set flush_data [flop_output {u_registers.u_port.access_data[2]$_DFFE_PP_}]
foreach bit {0 1 2 3 4 5} {
    set address($bit) [flop_output "u_registers.u_port.access_address\[$bit\]\$_DFFE_PP_"]
}
foreach bit {0 1} {
    set fill($bit) [flop_output "u_packer.open_fill\[$bit\]\$_DFF_PP0_"]
    set read_flop($bit) [existing_cell "u_registers.done_data\[$bit\]\$_DFFE_PP0P_"]
    set read_next($bit) [pin_net $read_flop($bit) D]
}

# Find the ring's close decode in front of the packer
# The close state is 3'b100. Synthesis stores state[0] inverted (its reset
# value is 1), and builds one NAND3 of state[2], ~state[1] and the stored
# state[0] whose output reaches only packer registers. Any other shape stops
# the change, because the gates below are planned for exactly that net.
set state_nets {}
foreach bit {0 1 2} {
    set state_flop($bit) [lindex [lmap inst [$block getInsts] {
        if {![string match "u_ring.state\\\[$bit\\\]\$*" [string map {\\ {}} [$inst getName]]]} continue
        set inst
    }] 0]
    if {$state_flop($bit) eq ""} {
        error "eco1: no register u_ring.state\[$bit\]"
    }
    lappend state_nets [pin_net $state_flop($bit) Q]
}
if {![string match {*_PP1_} [$state_flop(0) getName]]} {
    error "eco1: u_ring.state\[0\] is not stored inverted"
}
proc packer_only_cone {net} {
    set seen [dict create]
    set stack [list $net]
    set registers 0
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[is_register $inst]} {
                if {![string match u_packer.* $name]} {
                    return 0
                }
                incr registers
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend stack [$out getNet]
                }
            }
        }
    }
    expr {$registers > 0}
}
set close_cells {}
foreach iterm [net_loads [lindex $state_nets 2]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_nand3_1"} continue
    set sources {}
    foreach pin {A B C} {
        set input [pin_net $inst $pin]
        set driver [net_driver $input]
        if {$input in $state_nets} {
            lappend sources [lsearch $state_nets $input]
        } elseif {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
                  && [lsearch $state_nets [pin_net [$driver getInst] A]] == 1} {
            lappend sources inverted1
        }
    }
    if {[lsort $sources] ne {0 2 inverted1}} continue
    set output [pin_net $inst Y]
    if {[packer_only_cone $output]} {
        lappend close_cells $inst
    }
}
if {[llength $close_cells] != 1} {
    error "eco1: expected one close decode feeding only the packer, found [llength $close_cells]"
}
set close_cell [lindex $close_cells 0]
set close_not [pin_net $close_cell Y]
puts "eco1: close decode [$close_cell getName] drives [llength [net_loads $close_not]] packer pins on [$close_not getName]"

# Add a cell with new output nets
proc add_cell {master name pins} {
    set block [ord::get_db_block]
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} {
        error "eco1: no cell $master"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::eco_nets $name
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

set ::eco_cells {}
set ::eco_nets {}

# Decode the ID read and the flush request
# Both come from the register port's held access, qualified by the request
# synchronizer exactly as the register writes are.
foreach name {address_high_zero address_low_zero read_access id_read read_data0 read_data1
              address_ctrl_low write_access flush_data flush_request_n} {
    set net($name) [new_net eco1_$name]
}
add_cell sg13g2_nor4_1 eco1_address_high_zero_gate \
    [dict create A $address(2) B $address(3) C $address(4) D $address(5) Y $net(address_high_zero)]
add_cell sg13g2_nor2_1 eco1_address_low_zero_gate \
    [dict create A $address(0) B $address(1) Y $net(address_low_zero)]
add_cell sg13g2_nor2_1 eco1_read_access_gate [dict create A $done B $write Y $net(read_access)]
add_cell sg13g2_and4_1 eco1_id_read_gate \
    [dict create A $net(address_high_zero) B $net(address_low_zero) C $net(read_access) D $request X $net(id_read)]
add_cell sg13g2_nor2b_1 eco1_read_data0_gate [dict create A $net(id_read) B_N $read_next(0) Y $net(read_data0)]
add_cell sg13g2_or2_1 eco1_read_data1_gate [dict create A $read_next(1) B $net(id_read) X $net(read_data1)]
add_cell sg13g2_nor2b_1 eco1_address_ctrl_low_gate [dict create A $address(1) B_N $address(0) Y $net(address_ctrl_low)]
add_cell sg13g2_nor2b_1 eco1_write_access_gate [dict create A $done B_N $write Y $net(write_access)]
add_cell sg13g2_and2_1 eco1_flush_data_gate [dict create A $request B $flush_data X $net(flush_data)]
add_cell sg13g2_nand4_1 eco1_flush_request_gate \
    [dict create A $net(address_high_zero) B $net(address_ctrl_low) C $net(write_access) D $net(flush_data) Y $net(flush_request_n)]

# Give the ID read its new version bits, 2 in place of 1
move_pin $read_flop(0) D $net(read_data0)
move_pin $read_flop(1) D $net(read_data1)
set register_cells [lrange $::eco_cells 0 end]

# Count down from the flush request
# Next state is 7 on a request, else one less down to 1, and 1 holds until
# the open word is empty.
foreach bit {0 1 2} {
    set wait($bit) [new_net eco1_flush_wait$bit]
    set wait_next($bit) [new_net eco1_flush_wait_next$bit]
}
foreach name {wait_high wait_high_n fill_empty hold_or_empty next0_n wait_pair next1_n next2_n armed_n close_or_armed_n} {
    set net($name) [new_net eco1_$name]
}
add_cell sg13g2_or2_1 eco1_wait_high_gate [dict create A $wait(1) B $wait(2) X $net(wait_high)]
add_cell sg13g2_nor2_1 eco1_wait_high_n_gate [dict create A $wait(1) B $wait(2) Y $net(wait_high_n)]
add_cell sg13g2_nor2_1 eco1_fill_empty_gate [dict create A $fill(0) B $fill(1) Y $net(fill_empty)]
add_cell sg13g2_or2_1 eco1_hold_or_empty_gate [dict create A $net(wait_high) B $net(fill_empty) X $net(hold_or_empty)]
add_cell sg13g2_mux2_1 eco1_next0_n_gate [dict create A0 $net(wait_high_n) A1 $net(hold_or_empty) S $wait(0) X $net(next0_n)]
add_cell sg13g2_nand2_1 eco1_next0_gate [dict create A $net(flush_request_n) B $net(next0_n) Y $wait_next(0)]
add_cell sg13g2_xnor2_1 eco1_wait_pair_gate [dict create A $wait(1) B $wait(0) Y $net(wait_pair)]
add_cell sg13g2_nand2_1 eco1_next1_n_gate [dict create A $net(wait_pair) B $net(wait_high) Y $net(next1_n)]
add_cell sg13g2_nand2_1 eco1_next1_gate [dict create A $net(flush_request_n) B $net(next1_n) Y $wait_next(1)]
add_cell sg13g2_o21ai_1 eco1_next2_n_gate [dict create A1 $wait(1) A2 $wait(0) B1 $wait(2) Y $net(next2_n)]
add_cell sg13g2_nand2_1 eco1_next2_gate [dict create A $net(flush_request_n) B $net(next2_n) Y $wait_next(2)]

# Pad on the armed flush as on the ring's close
# The armed count (1) joins the close decode, so every packer pin that
# reads the decode now reads close or armed.
add_cell sg13g2_nand2_1 eco1_armed_n_gate [dict create A $wait(0) B $net(wait_high_n) Y $net(armed_n)]
foreach iterm [net_loads $close_not] {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $net(close_or_armed_n)
}
add_cell sg13g2_and2_1 eco1_close_or_armed_gate [dict create A $close_not B $net(armed_n) X $net(close_or_armed_n)]
set packer_target [cell_centre $close_cell]

# Pick the added registers' clock leaves
# Each goes on the nearest ungated clk_core leaf that has fewer than eight
# sinks, so no leaf passes the cells' fanout limit of eight.
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set net [pin_net [$driver getInst] A]
    }
    return ""
}
set leaves {}
foreach clock_net [$block getNets] {
    if {![string match clknet_leaf_* [$clock_net getName]]} continue
    set sinks [llength [net_loads $clock_net]]
    if {$sinks >= $clock_cluster_size} continue
    if {[clock_root $clock_net] ne "clk_core"} continue
    set driver [net_driver $clock_net]
    lappend leaves [list [distance [cell_centre [$driver getInst]] $packer_target] [$clock_net getName] $sinks]
}
set leaves [lsort -integer -index 0 $leaves]
set leaf_for {}
foreach leaf $leaves {
    lassign $leaf reach name sinks
    while {$sinks < $clock_cluster_size && [llength $leaf_for] < 3} {
        lappend leaf_for $name
        incr sinks
    }
    if {[llength $leaf_for] == 3} break
}
if {[llength $leaf_for] != 3} {
    error "eco1: not enough clk_core leaves with room"
}

# Pick reset and scan enable nets with room
# The reset branches of the packer's reset registers carry the core reset,
# and every buffered scan enable branch comes from scan_en. Tie nets and
# nets at eight loads are passed over.
proc nets_with_room {block pattern pin target limit} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $found [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set loads [llength [net_loads $net]]
        if {$loads >= $limit} continue
        dict set found [$net getName] [list [distance [cell_centre $inst] $target] [$net getName] $loads]
    }
    lsort -integer -index 0 [dict values $found]
}
proc spread {candidates count limit} {
    set chosen {}
    foreach candidate $candidates {
        lassign $candidate reach name loads
        while {$loads < $limit && [llength $chosen] < $count} {
            lappend chosen $name
            incr loads
        }
        if {[llength $chosen] == $count} break
    }
    if {[llength $chosen] != $count} {
        error "eco1: no room on nets for $count more loads"
    }
    return $chosen
}
set reset_for [spread [nets_with_room $block {u_packer.*_PP0*} RESET_B $packer_target $clock_cluster_size] 3 $clock_cluster_size]
set enable_for [spread [nets_with_room $block * SCE $packer_target $clock_cluster_size] 3 $clock_cluster_size]

# Add the wait registers and put them into a scan chain
# They go in front of open_fill[0] in its chain, which then grows by three.
set chain_next [existing_cell {u_packer.open_fill[0]$_DFF_PP0_}]
set chain_input [pin_net $chain_next SCD]
foreach bit {0 1 2} {
    set flop($bit) [add_cell sg13g2_sdfrbpq_1 [lindex $wait_names $bit] [dict create \
        D $wait_next($bit) Q $wait($bit) CLK [$block findNet [lindex $leaf_for $bit]] \
        RESET_B [$block findNet [lindex $reset_for $bit]] SCE [$block findNet [lindex $enable_for $bit]]]]
    puts "eco1: [lindex $wait_names $bit] on [lindex $leaf_for $bit], reset [lindex $reset_for $bit], scan enable [lindex $enable_for $bit]"
}
[$flop(0) findITerm SCD] connect $chain_input
[$flop(1) findITerm SCD] connect $wait(0)
[$flop(2) findITerm SCD] connect $wait(1)
move_pin $chain_next SCD $wait(2)

# Connect the supplies of the new cells
global_connect

# Place the new cells near their loads
# Fill is taken out for the change and put back at its end, and every
# release 1.0 cell stays locked throughout, because the legalization inside
# repair would otherwise make room by moving neighbours.
proc moved_release_cells {block cells_start} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_start $name] && [cell_state $inst] ne [dict get $cells_start $name]} {
            lappend moved "$name [dict get $cells_start $name] -> [cell_state $inst]"
        }
    }
    return $moved
}

proc check_release_cells {block cells_start step} {
    set moved [moved_release_cells $block $cells_start]
    if {[llength $moved]} {
        puts "eco1: $step moved [llength $moved] release 1.0 cells, such as"
        puts [join [lrange $moved 0 4] \n]
        error "eco1: release 1.0 cells were moved or resized"
    }
}

set register_target [cell_centre $read_flop(0)]
foreach inst $::eco_cells {
    set target [expr {$inst in $register_cells ? $register_target : $packer_target}]
    $inst setLocation [lindex $target 0] [lindex $target 1]
    $inst setPlacementStatus PLACED
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
check_release_cells $block $cells_start "legalization"

# Report the gate change
proc changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}
lassign [layout_state $block] cells_planned nets_planned
set planned_nets [changed_nets $nets_start $nets_planned]
puts "eco1: gate change adds [llength $::eco_cells] cells and [llength $::eco_nets] nets, and changes the pins of [expr {[llength $planned_nets] - [llength $::eco_nets]}] nets"

# Route the new and changed nets
proc route_changed {block nets_before out_dir} {
    set changed [changed_nets $nets_before [lindex [layout_state $block] 1]]
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco1: [llength $changed] nets to route"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/8_eco1_route_drc.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5
    return $changed
}

proc extract_routed {block rules out_dir} {
    set spef $out_dir/8_eco1_round.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    file delete $spef
}

set rerouted [route_changed $block $nets_start $out_dir]
extract_routed $block $rules $out_dir
puts [format "eco1: routed change, setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair the new and changed nets only
# Every release 1.0 cell and every unchanged net is held, so repair can only
# size the new cells and buffer the new and changed nets. Cells and nets
# that release 1.0 already holds keep their flag. The repair works on the
# extracted wires, as the routed repair of release 1.0 does.
proc hold_release_design {block cells_start changed} {
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_start [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend held_cells [$inst getName]
        }
    }
    set changed_set [dict create]
    foreach name $changed {
        dict set changed_set $name 1
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {![dict exists $changed_set [$net getName]]} {
            lappend held_nets [$net getName]
        }
    }
    foreach name $held_cells {
        [$block findInst $name] setDoNotTouch 1
    }
    foreach name $held_nets {
        [$block findNet $name] setDoNotTouch 1
    }
    list $held_cells $held_nets
}

proc release_design {block held} {
    lassign $held held_cells held_nets
    foreach name $held_cells {
        [$block findInst $name] setDoNotTouch 0
    }
    foreach name $held_nets {
        [$block findNet $name] setDoNotTouch 0
    }
}

lassign [layout_state $block] cells_routed nets_routed
global_route -start_incremental
set held [hold_release_design $block $cells_start $rerouted]
set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin $load_margin -cap_margin $load_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
release_design $block $held
set repair_cells [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $cells_routed [$inst getName]]} continue
    set inst
}]
puts "eco1: repair added [llength $repair_cells] cells"
check_release_cells $block $cells_start "repair"
if {[llength $repair_cells]} {
    detailed_placement
    check_placement
    check_release_cells $block $cells_start "legalization after repair"
    set rerouted [lsort -unique [concat $rerouted [route_changed $block $nets_routed $out_dir]]]
    extract_routed $block $rules $out_dir
    puts [format "eco1: repaired change, setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]
} else {
    global_route -end_incremental
}

# Check that no release 1.0 cell moved, changed or went away
lassign [layout_state $block] cells_after nets_after
set added 0
set changed_cells 0
dict for {name state} $cells_after {
    if {![dict exists $cells_start $name]} {
        incr added
    } elseif {$state ne [dict get $cells_start $name]} {
        incr changed_cells
        puts "eco1: release 1.0 cell $name changed"
    }
}
set removed 0
dict for {name state} $cells_start {
    if {![dict exists $cells_after $name]} {
        incr removed
        puts "eco1: release 1.0 cell $name removed"
    }
}
puts "eco1: $added cells added, $changed_cells release 1.0 cells moved or resized, $removed removed"
if {$changed_cells || $removed} {
    error "eco1: release 1.0 cells were moved, resized or removed"
}

# Repair antennas on the rerouted nets
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 3} {
    incr round
    puts "eco1: antenna round $round, $antennas violations"
    lassign [layout_state $block] cells_before nets_before
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    check_release_cells $block $cells_start "antenna repair"
    global_connect
    set rerouted [lsort -unique [concat $rerouted [route_changed $block $nets_before $out_dir]]]
    set antennas [check_antennas]
}

# Unlock the release 1.0 cells and fill the rows again
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement

# Check the final layout
drt::check_drc -output_file $out_dir/8_eco1_drc.rpt
set drc_report [open $out_dir/8_eco1_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco1: $drc_count routing violations"
set antennas [check_antennas -report_file $out_dir/8_eco1_antenna.rpt]
puts "eco1: $antennas antenna violations"
set added_names [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $cells_start [$inst getName]]} continue
    $inst getName
}]
set added_file [open $out_dir/8_eco1_cells.txt w]
puts $added_file [join [lsort $added_names] \n]
close $added_file
set nets_file [open $out_dir/8_eco1_nets.txt w]
puts $nets_file [join [lsort $rerouted] \n]
close $nets_file

write_db $out_dir/8_eco1.odb
write_def $out_dir/8_eco1.def
write_verilog $out_dir/8_eco1.v

# Report the extracted design in the functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
extract_parasitics -ext_model_file $rules
write_spef $out_dir/8_eco1.spef
read_spef $out_dir/8_eco1.spef
foreach {corner setup hold} $start_figures {
    puts [format "eco1: %s corner setup slack %.3f ns (start %.3f), hold slack %.3f ns (start %.3f)" $corner \
              [worst_slack -max -corner $corner] $setup [worst_slack -min -corner $corner] $hold]
}
set through [get_pins -of_objects [get_cells $added_names] -filter "direction == output"]
report_checks -path_delay max -through $through -corner slow -group_path_count 4 \
    -format full_clock_expanded > $out_dir/8_eco1_new_setup.rpt
report_checks -path_delay max -through [get_pins eco1_close_or_armed_gate/X] -corner slow \
    -format full_clock_expanded >> $out_dir/8_eco1_new_setup.rpt
report_checks -path_delay min -through $through -corner fast -group_path_count 4 \
    -format full_clock_expanded > $out_dir/8_eco1_new_hold.rpt
report_design_area
