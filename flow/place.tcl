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

# Move a synchronizer's first stage away from the end of a chain
proc keep_end_off_synchronizers {flops} {
    global synchronizer_first_stage
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $synchronizer_first_stage [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} {
        error "scan chain holds nothing but synchronizer first stages"
    }
    if {$index != $last} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    return $flops
}

# Collect each chain's flops: the domain's flops in equal strips by x, and on
# the trace chain the falling-edge dividers at its head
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
            set flops [concat [lmap entry [lsort -real -index 2 $falling] { lindex $entry 0 }] $flops]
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

# Place again with timing, now that the chains are wired
global_placement -timing_driven -density $place_density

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
