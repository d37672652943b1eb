# Scan and global placement

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Leave the test inputs free while placing and repairing, so shift paths
# are timed and scan_en gets a buffer tree. The modes hold them again.
unset_case_analysis [get_ports {test_mode scan_en}]

# Swap every flop for its scan twin, with the enable on scan_en. The twins
# have more pins, which swapMaster refuses, so each flop is built anew
# under its own name with its connections.
set scan_twin [dict create {*}$scan_pairs]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# Place each macro's read registers in the rows along its pin edge, each
# near its data pin, and hold them there through global placement. The
# macros' long clock-to-output leaves no time for a wire to them.
set scan_masters [dict values $scan_twin]
set held_registers {}
set units [$block getDefUnits]
set site [[lindex [$block getRows] 0] getSpacing]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set pin_x [[$iterm getBBox] xCenter]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[$load isInputSignal] && [[$register getMaster] getName] in $scan_masters
                && $register ni $held_registers} {
                lappend registers [list $register $pin_x]
                lappend held_registers $register
            }
        }
    }
    if {![llength $registers]} continue

    # Take the rows beside the pin edge, nearest first
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set gap [expr {$pins_down ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
        if {$gap >= 0 && $gap < $read_register_depth * $units} {
            lappend rows [list $gap $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    # Pack the registers along the rows in the order of their pins
    set row_index 0
    set cursor -1
    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry register pin_x
        set width [[$register getMaster] getWidth]
        while 1 {
            if {$row_index >= [llength $rows]} {
                error "no room beside [$inst getName] for its read registers"
            }
            set row [lindex $rows $row_index 1]
            set row_box [$row getBBox]
            if {$cursor < 0} {
                set cursor [$row_box xMin]
            }
            set x [expr {max($cursor, $pin_x - $width / 2)}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$x + $width <= min([$row_box xMax], [$box xMax])} break
            incr row_index
            set cursor -1
        }
        $register setOrient [$row getOrient]
        $register setLocation $x [$row_box yMin]
        $register setPlacementStatus FIRM
        set cursor [expr {$x + $width}]
    }
    puts "place: [llength $registers] read registers beside [$inst getName]"
}

# Return the cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

# Hold each trace lane beside its pins: a launch flop in the row of each
# data pin and the divider in the row of the clock pin, at the east end of
# the row with room for its port buffer, and the divider's clock inverter
# west of the divider. Both lanes get the same pattern of rows, so their
# wires match. Scan stitching would otherwise draw the dividers south.
set core [$block getCoreArea]
set port_buffer_width [[$db findMaster $lane_port_buffer] getWidth]
set rows_by_y {}
foreach row [$block getRows] {
    if {[[$row getBBox] xMax] == [$core xMax]} {
        dict set rows_by_y [[$row getBBox] yMin] $row
    }
}
foreach lane {0 1} {
    set lane_pins {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^trc_(d${lane}\\\[\\d\\\]|clk${lane})$" [$bterm getName]]} {
            lappend lane_pins [list [[$bterm getBBox] yCenter] $bterm]
        }
    }
    set lane_pins [lmap entry [lsort -integer -index 0 $lane_pins] { lindex $entry 1 }]
    set clock_pin [$block findBTerm trc_clk$lane]
    set clock_index [lsearch -exact $lane_pins $clock_pin]
    if {[llength $lane_pins] != 9 || $clock_index < 0} {
        error "lane $lane has [llength $lane_pins] pins, not eight data pins and a clock"
    }

    # Centre the pattern on the row that holds the clock pin
    set clock_y [[$clock_pin getBBox] yCenter]
    set centre_y [lindex [lsort -integer -index 1 [lmap y [dict keys $rows_by_y] {
        list $y [expr {abs($y + [[[dict get $rows_by_y $y] getBBox] dy] / 2 - $clock_y)}]
    }]] 0 0]
    set row_height [[[dict get $rows_by_y $centre_y] getBBox] dy]

    set index 0
    foreach bterm $lane_pins {
        set flop [net_driver [$bterm getNet]]
        if {![[$flop getMaster] isSequential]} {
            error "[$bterm getName] is not driven by a flop"
        }
        set y [expr {$centre_y + ($index - $clock_index) * $row_height}]
        if {![dict exists $rows_by_y $y]} {
            error "no row beside [$bterm getName]"
        }
        set row [dict get $rows_by_y $y]
        set x [expr {[$core xMax] - $port_buffer_width - [[$flop getMaster] getWidth]}]
        set x [expr {$x - ($x - [[$row getBBox] xMin]) % $site}]
        set cells [list $flop $x]
        if {$bterm eq $clock_pin} {
            set inverter [net_driver [[$flop findITerm CLK] getNet]]
            lappend cells $inverter [expr {$x - [[$inverter getMaster] getWidth]}]
        }
        foreach {inst cell_x} $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x $y
            $inst setPlacementStatus FIRM
        }
        incr index
    }
    puts "place: lane $lane held in nine rows beside trc_clk$lane"
}

# Name the unit of a cell: the first level of its name, the second inside a channel or the drain
proc unit_of {inst} {
    set parts [split [string map {\\ ""} [$inst getName]] .]
    if {[llength $parts] < 2} {
        return ""
    }
    if {[lindex $parts 0] in {u_channel0 u_channel1 u_drain} && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Return the units whose registers, macros or ports a cell's output reaches through logic
proc fanout_units {inst} {
    global fanout_memo
    if {[info exists fanout_memo($inst)]} {
        return $fanout_memo($inst)
    }
    set fanout_memo($inst) {}
    set units {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} {
            lappend units port
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend units [unit_of [$load getInst]]
            } else {
                lappend units {*}[fanout_units [$load getInst]]
            }
        }
    }
    set fanout_memo($inst) [lsort -unique $units]
}

# Fence the packer, ring, encoders, drain and the reset synchronizers of
# the band into the packer band and its east end. Left outside, the clk_trc
# synchronizer was pushed behind bank 1 and put a 420 um scan wire on a lane
# output, and the lanes' synchronizer went behind the banks and lengthened
# the clk_trc tree threefold. Their logic joins the fence when
# every register that it feeds is theirs, ports aside. The rows behind the
# banks are then left to the register block, under its pins, and to the
# channels' spill from the west column. Nothing routes upright over a bank,
# so a fenced cell behind one would reach the band only around its end.
set fenced_units {u_packer u_ring u_channel0.u_encoder u_channel1.u_encoder u_drain
                  u_drain.u_serializer u_drain.u_lane0 u_drain.u_lane1 u_reset_core u_reset_trc u_reset_lane}
set halo [expr {round($macro_halo * $units)}]
set lower_banks {}
set upper_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {[$inst getOrient] eq "R0"} {
        lappend upper_banks [$inst getBBox]
    } else {
        lappend lower_banks [$inst getBBox]
    }
}
set bank_boxes [concat $lower_banks $upper_banks]
set band_x1 [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes { $box xMin }]] - $halo}]
set band_x2 [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes { $box xMax }]] + $halo}]
set band_y1 [tcl::mathfunc::max {*}[lmap box $lower_banks { $box yMax }]]
set band_y2 [tcl::mathfunc::min {*}[lmap box $upper_banks { $box yMin }]]
set fence [odb::dbRegion_create $block packer_band]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $band_x1 $band_y1 $band_x2 $band_y2
odb::dbBox_create $fence $band_x2 $band_y1 [$core xMax] $band_y2
set fence_group [odb::dbGroup_create $fence packer_band]

# Fence the drain FIFO beside and over the east banks, its entries and
# clock gates with their write decode and read multiplexer
source flow/drain_fifo.tcl
set fifo_fence [odb::dbRegion_create $block drain_fifo]
$fifo_fence setRegionType EXCLUSIVE
foreach box [drain_fifo_boxes $block $bank_master $macro_halo $fifo_block_width] {
    odb::dbBox_create $fifo_fence {*}$box
}
set fifo_group [odb::dbGroup_create $fifo_fence drain_fifo]
set fifo_cells [drain_fifo_cells $block $drain_fifo_pattern]
foreach inst $fifo_cells {
    $fifo_group addInst $inst
}
puts "place: [llength $fifo_cells] drain FIFO cells fenced beside and over the east banks"

set fenced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
    if {[$master isSequential]} {
        set member [expr {[unit_of $inst] in $fenced_units}]
    } else {
        set reached [lsearch -all -inline -not -exact [fanout_units $inst] port]
        set member [expr {[llength $reached] > 0}]
        foreach unit $reached {
            if {$unit ni $fenced_units} {
                set member 0
            }
        }
    }
    if {$member} {
        $fence_group addInst $inst
        incr fenced
    }
}
puts [format "place: %d cells fenced into the packer band, %.0f to %.0f um high, to the east edge" \
          $fenced [expr {$band_y1 / double($units)}] [expr {$band_y2 / double($units)}]]

# Spread the cells once to learn where the flops lie
global_placement -density $place_density

# Sort the scan flops into clock domains, falling-edge ones apart
set domains {}
foreach clock {clk_core clk_trc clk_dbg} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] getName] ni $scan_masters} continue
            if {[dict exists $domains [$inst getName]]} {
                error "scan flop [$inst getName] is clocked by several clocks or edges"
            }
            dict set domains [$inst getName] [list $clock $edge]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domains [$inst getName]]} {
        error "scan flop [$inst getName] has no functional clock"
    }
}

# Order flops along a strip: up its west half and back down its east half,
# so both ends of the chain lie near the scan pins on the south edge
proc strip_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $inst $x $y
}

# Tell whether a flop drives an output port
proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Move a synchronizer's first stage, or a flop that drives a port, away
# from the end of a chain. The scan output would load a lane's held net.
proc keep_end_off_synchronizers {flops} {
    global synchronizer_first_stage
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {![string match $synchronizer_first_stage [$flop getName]] && ![drives_port $flop]} break
    }
    if {$index < 0} {
        error "scan chain holds nothing but synchronizer first stages and port flops"
    }
    if {$index != $last} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    return $flops
}

# Collect each chain's flops: the domain's flops in equal strips by x, and on
# the trace chain the falling-edge lane dividers at the head, the one nearest
# to the scan input first, and the lanes' launch flops in row order, entered
# from the flop nearest to them. The launch flops' scan wires are then short
# and alike, and no falling edge sits between rising-edge flops.
set chains {}
foreach clock {clk_core clk_trc clk_dbg} {
    set indexes {}
    foreach {index chain_clock} $scan_chains {
        if {$chain_clock eq $clock} {
            lappend indexes $index
        }
    }
    set rising {}
    set falling {}
    dict for {name domain} $domains {
        if {[lindex $domain 0] ne $clock} continue
        if {[lindex $domain 1] eq "rise"} {
            lappend rising [location [$block findInst $name]]
        } else {
            lappend falling [location [$block findInst $name]]
        }
    }
    set rising [lsort -real -index 1 $rising]
    set count [llength $indexes]
    set strip_size [expr {int(ceil([llength $rising] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $rising [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
        set flops [strip_order $members]
        if {$strip == 0 && [llength $falling]} {
            set lane_block [lmap flop $flops { expr {[drives_port $flop] ? [location $flop] : [continue]} }]
            if {[llength $lane_block]} {
                set flops [lmap flop $flops { expr {[drives_port $flop] ? [continue] : $flop} }]
                set block_x 0.0
                set block_y 0.0
                foreach entry $lane_block {
                    set block_x [expr {$block_x + [lindex $entry 1] / double([llength $lane_block])}]
                    set block_y [expr {$block_y + [lindex $entry 2] / double([llength $lane_block])}]
                }
                set nearest [lindex [lsort -real -index 1 [lmap flop $flops {
                    lassign [$flop getLocation] x y
                    list $flop [expr {abs($x - $block_x) + abs($y - $block_y)}]
                }]] 0 0]
                set at [expr {[lsearch -exact $flops $nearest] + 1}]
                set flops [linsert $flops $at {*}[lmap entry [lsort -real -index 2 $lane_block] { lindex $entry 0 }]]
            }

            # Put the falling-edge flops first, nearest to the scan input first
            set scan_input [[$block findBTerm "scan_in\[[lindex $indexes $strip]\]"] getBBox]
            set head [lsort -real -index 1 [lmap entry $falling {
                lassign $entry flop x y
                list $flop [expr {abs($x - [$scan_input xCenter]) + abs($y - [$scan_input yCenter])}]
            }]]
            set flops [concat [lmap entry $head { lindex $entry 0 }] $flops]
        } elseif {[llength $falling] && $count > 1} {
            error "falling-edge flops of $clock need a chain of their own"
        }
        dict set chains [lindex $indexes $strip] [keep_end_off_synchronizers $flops]
    }
}

# Remove a driver that no longer drives anything, and its constant source
proc remove_dangling {inst} {
    global block
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loaded [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
        foreach driver $drivers { remove_dangling $driver }
    }
}

# Link each chain from its scan_in port through SCD and Q to its scan_out port
proc stitch_chain {index flops} {
    global block
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[$flop getId]"]
            $output connect $net
        }
        set previous $net
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
    foreach iterm [$tied getITerms] { $iterm disconnect }
    $port connect $previous
    odb::dbNet_destroy $tied
    foreach driver $drivers { remove_dangling $driver }
    puts [format "scan: chain %d has %d flops, from %s to %s" $index [llength $flops] \
              [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

dict for {index flops} $chains {
    stitch_chain $index $flops
}

# Buffer each divider's scan output in the row above it, west of the launch
# flop there, the same in both lanes. The divider's net is kept from repair
# with its port buffer, and a bare scan wire to the next flop would load each
# lane clock differently and move it against its data.
set scan_buffer_master [$db findMaster $lane_scan_buffer]
foreach lane {0 1} {
    set lane_net [[$block findBTerm trc_clk$lane] getNet]
    set divider [net_driver $lane_net]
    set next_scan_input ""
    foreach iterm [$lane_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next_scan_input $iterm
        }
    }
    if {$next_scan_input eq ""} {
        error "the divider of lane $lane drives no scan input"
    }
    set scan_net [odb::dbNet_create $block lane${lane}_scan]
    set buffer [odb::dbInst_create $block $scan_buffer_master lane${lane}_scan_buffer]
    $next_scan_input disconnect
    $next_scan_input connect $scan_net
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm X] connect $scan_net

    lassign [$divider getLocation] x y
    set y [expr {$y + $row_height}]
    if {![dict exists $rows_by_y $y]} {
        error "no row above the divider of lane $lane"
    }
    $buffer setOrient [[dict get $rows_by_y $y] getOrient]
    $buffer setLocation [expr {$x - [$scan_buffer_master getWidth]}] $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    puts "scan: lane $lane divider buffered by [$buffer getName] into [[$next_scan_input getInst] getName]"
}
global_connect

# Keep timing-driven placement from buffering the lane outputs
foreach bterm [$block getBTerms] {
    if {[string match trc_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# Place again with timing, now that the chains are wired
global_placement -timing_driven -density $place_density

# Legalize inside the fences, which global placement lets a few cells cross
detailed_placement

# Drop the fences once the cells are legal. The legalizer keeps every cell
# outside an exclusive fence that is not in its group, and buffers added by
# repair and the clock trees never are, so it would push them out of the band.
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence
odb::dbGroup_destroy $fifo_group
odb::dbRegion_destroy $fifo_fence

# Let repair move and size the read registers again
foreach register $held_registers {
    $register setPlacementStatus PLACED
}

# Legalize, so the checks and the next stage see cells in rows
detailed_placement

# Check the placed design before anything builds on it
source flow/checks.tcl

write_db $out_dir/3_global.odb
write_def $out_dir/3_global.def
write_verilog $out_dir/3_global.v
