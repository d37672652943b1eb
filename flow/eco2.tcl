# CTRL.DEDUP_OFF and ID version 3 on the spares of release 2.1

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
set eco_netlist $::env(ECO_NETLIST)
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
file mkdir $out_dir

# Check that synthesis of the changed RTL has the new register
set netlist_file [open $eco_netlist]
set netlist_text [read $netlist_file]
close $netlist_file
if {![regexp {u_registers\.dedup_off\$_[A-Z0-9_]+} $netlist_text register_name]} {
    error "eco2: $eco_netlist has no register u_registers.dedup_off"
}
puts "eco2: synthesis of the ECO 2 sources names the new register $register_name"

# Netlist queries
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

proc plain_name {name} {
    string map {\\ {}} $name
}

proc cell_centre {inst} {
    global units
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spot {point} {
    format "(%.1f, %.1f)" {*}$point
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Find the registers that the change starts from, by name
set registers [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    foreach {key pattern} {
        enable0      {u_registers.enable\[0\]$*}
        enable1      {u_registers.enable\[1\]$*}
        data3        {u_registers.u_port.access_data\[3\]$*}
        write        {u_registers.u_port.access_write$*}
        request      {u_registers.u_request_sync.q$*}
        done         {u_registers.done$*}
        read3        {u_registers.done_data\[3\]$*}
        read0        {u_registers.done_data\[0\]$*}
        hit0         {u_channel0.u_dedup.e3_hit$*}
        hit1         {u_channel1.u_dedup.e3_hit$*}
    } {
        if {[string match $pattern $name]} {
            dict set registers $key $inst
        }
    }
    if {[string match {u_registers.done_data\[*} $name]} {
        dict lappend registers read_all $inst
    }
    foreach bit {0 1 2 3 4 5} {
        if {[string match "u_registers.u_port.access_address\\\[$bit\\\]\$*" $name]} {
            dict set registers address$bit $inst
        }
    }
}
foreach key {enable0 enable1 data3 write request done read3 read0 hit0 hit1
             address0 address1 address2 address3 address4 address5} {
    if {![dict exists $registers $key]} {
        error "eco2: no register for $key in the start database"
    }
    set inst [dict get $registers $key]
    puts "eco2: register $key is [plain_name [$inst getName]] at [spot [cell_centre $inst]]"
}
foreach key {hit0 hit1} {
    if {[string match {*_PP1*} [[dict get $registers $key] getName]]} {
        error "eco2: [[dict get $registers $key] getName] is stored inverted"
    }
}

# Evaluate combinational logic
# A net's value follows from the source nets given, through the gates of
# its cone. A register or an unknown gate ahead of them stops the walk.
proc gate_value {master inputs} {
    if {![regexp {^sg13g2_([a-z0-9]+?)_[0-9]+$} $master -> kind]} {
        error "eco2: no function for $master"
    }
    dict with inputs {}
    switch -glob -- $kind {
        buf - dlygate* { return $A }
        inv { return [expr {!$A}] }
        and2 { return [expr {$A && $B}] }
        and3 { return [expr {$A && $B && $C}] }
        and4 { return [expr {$A && $B && $C && $D}] }
        nand2 { return [expr {!($A && $B)}] }
        nand3 { return [expr {!($A && $B && $C)}] }
        nand4 { return [expr {!($A && $B && $C && $D)}] }
        nand2b { return [expr {!(!$A_N && $B)}] }
        nand3b { return [expr {!(!$A_N && $B && $C)}] }
        or2 { return [expr {$A || $B}] }
        or3 { return [expr {$A || $B || $C}] }
        or4 { return [expr {$A || $B || $C || $D}] }
        nor2 { return [expr {!($A || $B)}] }
        nor3 { return [expr {!($A || $B || $C)}] }
        nor4 { return [expr {!($A || $B || $C || $D)}] }
        nor2b { return [expr {!($A || !$B_N)}] }
        a21o { return [expr {($A1 && $A2) || $B1}] }
        a21oi { return [expr {!(($A1 && $A2) || $B1)}] }
        o21ai { return [expr {!(($A1 || $A2) && $B1)}] }
        a22oi { return [expr {!(($A1 && $A2) || ($B1 && $B2))}] }
        a221oi { return [expr {!(($A1 && $A2) || ($B1 && $B2) || $C1)}] }
        xor2 { return [expr {$A != $B}] }
        xnor2 { return [expr {$A == $B}] }
        mux2 { return [expr {$S ? $A1 : $A0}] }
    }
    error "eco2: no function for $master"
}

proc net_value {net sources} {
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "eco2: $name has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        error "eco2: $name comes from [$inst getName], which is not a source"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict set inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] $sources]
        }
    }
    gate_value [[$inst getMaster] getName] $inputs
}

# Return the values of a net over every combination of the source nets
proc truth_table {net source_nets} {
    set table {}
    set count [llength $source_nets]
    for {set code 0} {$code < (1 << $count)} {incr code} {
        set sources {}
        for {set bit 0} {$bit < $count} {incr bit} {
            dict set sources [[lindex $source_nets $bit] getName] [expr {($code >> $bit) & 1}]
        }
        lappend table [net_value $net $sources]
    }
    return $table
}

# Return the source registers' nets that a net depends on
set ::sources_of [dict create]
proc cone_sources {net} {
    set name [$net getName]
    if {[dict exists $::sources_of $name]} {
        return [dict get $::sources_of $name]
    }
    set driver [net_driver $net]
    set sources [list $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            set sources {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend sources {*}[cone_sources [$iterm getNet]]
                }
            }
            set sources [lsort -unique $sources]
        }
    }
    dict set ::sources_of $name $sources
    return $sources
}

# Return every combinational net in the fan-in of a net, to a depth
proc cone_nets {net depth} {
    set nets [list $net]
    if {$depth == 0} {
        return $nets
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return $nets
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return $nets
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    lsort -unique $nets
}

# Find nets of the given sources whose function is one of the tables
proc nets_with_function {nets source_nets tables} {
    set found {}
    set allowed [lmap net $source_nets {$net getName}]
    foreach net $nets {
        if {$net in $source_nets} continue
        set outside 0
        foreach source [cone_sources $net] {
            if {[$source getName] ni $allowed} {
                set outside 1
                break
            }
        }
        if {$outside} continue
        set table [truth_table $net $source_nets]
        set index [lsearch -exact $tables $table]
        if {$index >= 0} {
            lappend found [list $net $index]
        }
    }
    return $found
}

# Keep wires off the held layers
# The router refuses a lower top layer on a net that is routed above it, so
# a net with wire on Metal5 or higher must keep its pins.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_layers {Metal5 TopMetal1 TopMetal2}
proc high_wire {net} {
    global itr shape held_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getTopLayer] getName] in $held_layers} {
                return 1
            }
        } elseif {[[$shape getTechLayer] getName] in $held_layers} {
            return 1
        }
    }
    return 0
}

# Return the nets that carry the same signal through buffers
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        set current [lindex $copies $index]
        set driver [net_driver $current]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set input [pin_net [$driver getInst] A]
            if {$input ni $copies} {
                lappend copies $input
            }
        }
        foreach load [net_loads $current] {
            set inst [$load getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $copies} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

# Take the copy of a signal that can gain a load nearest to a point. The
# kit's Liberty limits every net to eight loads, clock nets too.
set fanout_limit 8
proc tap_for {nets point} {
    global fanout_limit
    set best ""
    foreach net $nets {
        foreach copy [buffered_copies $net] {
            if {[high_wire $copy] || [llength [net_loads $copy]] >= $fanout_limit} continue
            set reach 1e9
            foreach iterm [$copy getITerms] {
                set reach [expr {min($reach, [distance [cell_centre [$iterm getInst]] $point])}]
            }
            if {$best eq "" || $reach < [lindex $best 1]} {
                set best [list $copy $reach $net]
            }
        }
    }
    if {$best eq ""} {
        set best [clone_driver $nets $point]
    }
    if {$best eq ""} {
        set best [split_copy $nets $point]
    }
    return $best
}

# Copy the gate that drives a signal with a free spare of its own kind, on
# the same inputs, where every copy of the signal is full or routed on a
# held layer. Its inputs must take a load each.
proc clone_driver {nets point} {
    global fanout_limit
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set inputs {}
        set usable 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set input [$iterm getNet]
            if {$input eq "NULL" || [high_wire $input] || [llength [net_loads $input]] >= $fanout_limit} {
                set usable 0
                break
            }
            lappend inputs [[$iterm getMTerm] getName] $input
        }
        if {!$usable} continue
        if {[catch {nearest_spare [[$inst getMaster] getName] [list [cell_centre $inst] $point]} found]} continue
        lassign $found spare cost
        set copy [new_net "[string map {\\ {} [ _ ] {}} [$net getName]]_copy"]
        foreach {pin input} $inputs {
            wire_pin $spare $pin $input
        }
        set output [[$driver getMTerm] getName]
        wire_pin $spare $output $copy
        puts [format "eco2: every copy of %s is full or held, so %s copies %s on its inputs, %.0f um from it and the load" \
                  [$net getName] [$spare getName] [$inst getName] $cost]
        return [list $copy [distance [cell_centre $spare] $point] $net]
    }
    return ""
}

# Make room on a full copy of a signal
# A spare buffer takes the copy's load nearest to the point, and the new
# load joins it there, so the copy keeps its eight loads. Only the moved
# load's wire changes.
proc split_copy {nets point} {
    set best ""
    foreach net $nets {
        foreach copy [buffered_copies $net] {
            if {[high_wire $copy]} continue
            foreach load [net_loads $copy] {
                set reach [distance [cell_centre [$load getInst]] $point]
                if {$best eq "" || $reach < [lindex $best 2]} {
                    set best [list $copy $load $reach $net]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no copy of [lmap net $nets {$net getName}] can take a load or give one up"
    }
    lassign $best copy load reach net
    lassign [nearest_spare sg13g2_buf_4 [list [cell_centre [$load getInst]] $point]] buffer cost
    set split [new_net "[string map {\\ {} [ _ ] {}} [$copy getName]]_split"]
    set moved "[[$load getInst] getName]/[[$load getMTerm] getName]"
    $load disconnect
    wire_pin $buffer A $copy
    wire_pin $buffer X $split
    $load connect $split
    puts [format "eco2: %s is full, so %s takes %s and the new load, %.0f um from them" [$copy getName] \
              [$buffer getName] $moved $cost]
    list $split $reach $net
}

# Find the CTRL load select from the enable registers
# Both enable registers load on the same select, a CTRL write. It is found
# by its function of the request, done, write and address registers, in
# either polarity.
set enable_d0 [pin_net [dict get $registers enable0] D]
set enable_d1 [pin_net [dict get $registers enable1] D]
set common {}
foreach net [cone_nets $enable_d0 4] {
    if {$net in [cone_nets $enable_d1 4]} {
        lappend common $net
    }
}
set access_sources [list [pin_net [dict get $registers request] Q] [pin_net [dict get $registers done] Q] \
                        [pin_net [dict get $registers write] Q]]
set address_sources [lmap bit {0 1 2 3 4 5} {pin_net [dict get $registers address$bit] Q}]
set select_sources [concat $access_sources $address_sources]
set load_table {}
set not_load_table {}
for {set code 0} {$code < 512} {incr code} {
    set request [expr {$code & 1}]
    set done [expr {($code >> 1) & 1}]
    set write [expr {($code >> 2) & 1}]
    set address [expr {$code >> 3}]
    set value [expr {$request && !$done && $write && $address == 1}]
    lappend load_table $value
    lappend not_load_table [expr {!$value}]
}
set selects [nets_with_function $common $select_sources [list $load_table $not_load_table]]
if {![llength $selects]} {
    error "eco2: no CTRL load select shared by the enable registers"
}
foreach entry $selects {
    lassign $entry net polarity
    puts "eco2: CTRL load select [$net getName] ([expr {$polarity ? {complement} : {true}}]), [llength [net_loads $net]] loads"
}

# Find the spares by cluster and cell
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster cell]} {
        dict set clusters $cluster $cell $inst
    }
}
puts "eco2: [dict size $clusters] spare clusters"

proc is_tie_net {net} {
    regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$net getName]
}

proc spare_free {inst} {
    if {[dict exists $::used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK RESET_B}} continue
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
            return 0
        }
    }
    return 1
}

# Take the free spare of a cell type nearest to a set of points
proc nearest_spare {master points} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {![spare_free $inst]} continue
        set cost 0.0
        foreach point $points {
            set cost [expr {$cost + [distance [cell_centre $inst] $point]}]
        }
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $inst $cost]
        }
    }
    if {$best eq ""} {
        error "eco2: no free $master among the spares"
    }
    return $best
}

# Take the cluster that holds free cells of every type asked for, nearest
# to a set of points
proc nearest_cluster {masters points {taken {}}} {
    set best ""
    dict for {cluster cells} $::clusters {
        set chosen {}
        foreach master $masters {
            foreach inst [dict values $cells] {
                if {[[$inst getMaster] getName] eq $master && [spare_free $inst] && $inst ni $chosen && $inst ni $taken} {
                    lappend chosen $inst
                    break
                }
            }
        }
        if {[llength $chosen] != [llength $masters]} continue
        set cost 0.0
        foreach point $points {
            set cost [expr {$cost + [distance [cell_centre [lindex $chosen 0]] $point]}]
        }
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $chosen $cost $cluster]
        }
    }
    if {$best eq ""} {
        error "eco2: no cluster has free $masters"
    }
    return $best
}

# Record the layout before the change
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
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
puts "eco2: start database has [dict size $cells_start] cells and [dict size $nets_start] signal nets"

# Wire a spare pin
# The spares and their tie nets are kept from repair, which also bars
# edits, so the flag is lifted for the edit and set again after it.
set ::used [dict create]
set ::held_again {}
proc wire_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held_again $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    if {[string match spare_* [$inst getName]]} {
        dict set ::used [$inst getName] [[$inst getMaster] getName]
    }
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] eco2_$name
}

# Lay out a coarse routing grid
# Macros block every layer that the change may use, so distances are
# counted along grid paths around them.
set grid_step 10.0
set core [$block getCoreArea]
set grid_x0 [expr {[$core xMin] / $units}]
set grid_y0 [expr {[$core yMin] / $units}]
set grid_columns [expr {int(ceil(([$core xMax] / $units - $grid_x0) / $grid_step))}]
set grid_rows [expr {int(ceil(([$core yMax] / $units - $grid_y0) / $grid_step))}]
array set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {$grid_x0 + ($column + 0.5) * $grid_step}]
        if {$x < [$box xMin] / $units - 2.0 || $x > [$box xMax] / $units + 2.0} continue
        for {set row 0} {$row < $grid_rows} {incr row} {
            set y [expr {$grid_y0 + ($row + 0.5) * $grid_step}]
            if {$y >= [$box yMin] / $units - 2.0 && $y <= [$box yMax] / $units + 2.0} {
                set blocked($column,$row) 1
            }
        }
    }
}
puts "eco2: routing grid of $grid_columns x $grid_rows at $grid_step um, [array size blocked] points under macros"

proc grid_point {point} {
    global grid_x0 grid_y0 grid_step grid_columns grid_rows
    set column [expr {min(max(int(([lindex $point 0] - $grid_x0) / $grid_step), 0), $grid_columns - 1)}]
    set row [expr {min(max(int(([lindex $point 1] - $grid_y0) / $grid_step), 0), $grid_rows - 1)}]
    list $column $row
}

# Return the name of an array of path lengths from a point, in microns
proc paths_from {point} {
    global blocked grid_step grid_columns grid_rows
    lassign [grid_point $point] column row
    set name ::paths_${column}_$row
    if {[array exists $name]} {
        return $name
    }
    upvar #0 $name length
    set length($column,$row) 0.0
    set queue [list [list $column $row]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] c r
        set next [expr {$length($c,$r) + $grid_step}]
        foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
            set nc [expr {$c + $dc}]
            set nr [expr {$r + $dr}]
            if {$nc < 0 || $nr < 0 || $nc >= $grid_columns || $nr >= $grid_rows} continue
            if {[info exists blocked($nc,$nr)] || [info exists length($nc,$nr)]} continue
            set length($nc,$nr) $next
            lappend queue [list $nc $nr]
        }
    }
    return $name
}

proc path_length {paths point} {
    upvar #0 $paths length
    lassign [grid_point $point] column row
    if {[info exists length($column,$row)]} {
        return $length($column,$row)
    }
    return 1e9
}

# Connect a load to a signal, behind spare buffers where the path is long
# Each buffer is the free spare sg13g2_buf_4 within reach of the last
# driver that leaves the shortest path to the load. A net that has buffers
# from earlier loads feeds from the driver nearest to the new load.
set wire_reach 600.0
set ::feeds [dict create]
proc attach {net inst pin label} {
    global wire_reach fanout_limit
    set root [$net getName]
    if {![dict exists $::feeds $root]} {
        dict set ::feeds $root [list $net]
    }
    set target [cell_centre $inst]
    set to_load [paths_from $target]
    set best ""
    foreach feed [dict get $::feeds $root] {
        if {[llength [net_loads $feed]] >= $fanout_limit} continue
        set source [cell_centre [[net_driver $feed] getInst]]
        set length [path_length $to_load $source]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $feed $length $source]
        }
    }
    lassign $best feed length source
    while {$length > $wire_reach} {
        set from_driver [paths_from $source]
        set choice ""
        foreach buffer [[ord::get_db_block] getInsts] {
            if {![string match spare_*_buffer [$buffer getName]] || ![spare_free $buffer]} continue
            set place [cell_centre $buffer]
            set first [path_length $from_driver $place]
            if {$first > $wire_reach} continue
            set rest [path_length $to_load $place]
            if {$choice eq "" || $rest < [lindex $choice 2]} {
                set choice [list $buffer $first $rest $place]
            }
        }
        if {$choice eq ""} {
            error "eco2: no spare buffer within $wire_reach um of [spot $source] on the way to $label"
        }
        lassign $choice buffer first rest place
        set stem [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {^eco2_} $root {}] _] _]
        set output [new_net ${stem}_[llength [dict get $::feeds $root]]]
        wire_pin $buffer A $feed
        wire_pin $buffer X $output
        dict lappend ::feeds $root $output
        puts [format "eco2: buffer %s at %s for %s, %.0f um of path from its driver, %.0f um left, %.0f um off the shortest path" \
                  [$buffer getName] [spot $place] $label $first $rest [expr {$first + $rest - $length}]]
        set feed $output
        set length $rest
        set source $place
    }
    wire_pin $inst $pin $feed
    puts [format "eco2: %s/%s (%s) on %s, %.0f um of path" [$inst getName] $pin $label [$feed getName] $length]
}

# Take the spare flop nearest the enable registers
set enable_centre [list \
    [expr {([lindex [cell_centre [dict get $registers enable0]] 0] + [lindex [cell_centre [dict get $registers enable1]] 0]) / 2}] \
    [expr {([lindex [cell_centre [dict get $registers enable0]] 1] + [lindex [cell_centre [dict get $registers enable1]] 1]) / 2}]]
lassign [nearest_spare sg13g2_dfrbp_1 [list $enable_centre]] flop reach
puts [format "eco2: spare flop %s at %s, %.0f um from the enable registers at %s" \
          [$flop getName] [spot [cell_centre $flop]] $reach [spot $enable_centre]]

# Stop unless the flop is clocked from the clk_core port
# Spare flops near the register block can be on clk_dbg, and the bit must
# reach both channels from clk_core without a synchronizer.
proc clock_port {net} {
    set levels 0
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $levels $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list "" $levels $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list "$master [$inst getName]" $levels $inverted]
        }
        set net [pin_net $inst A]
        incr levels
    }
}
lassign [clock_port [pin_net $flop CLK]] port levels inverted
if {$port ne "clk_core" || $inverted} {
    error "eco2: spare flop [$flop getName] is clocked from '$port', not from the clk_core port"
}
puts "eco2: [$flop getName] clock [[pin_net $flop CLK] getName] reaches the clk_core port through $levels buffers"

# Check that its reset comes from the core reset synchronizer, through
# buffers and the functional side of the test-mode bypass
proc port_behind {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [pin_net [$driver getInst] A]
        set driver [net_driver $net]
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}
set reset_net [pin_net $flop RESET_B]
set reset_driver [net_driver $reset_net]
while {$reset_driver ne "NULL"} {
    set inst [$reset_driver getInst]
    if {[is_buffer $inst]} {
        set reset_driver [net_driver [pin_net $inst A]]
    } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [port_behind [pin_net $inst S]] eq "test_mode"} {
        set reset_driver [net_driver [pin_net $inst A0]]
    } else {
        break
    }
}
if {$reset_driver eq "NULL" || ![string match {u_reset_core.second_stage*} [plain_name [[$reset_driver getInst] getName]]]} {
    error "eco2: spare flop [$flop getName] is not reset from the core reset synchronizer"
}
puts "eco2: [$flop getName] reset [$reset_net getName] comes from [plain_name [[$reset_driver getInst] getName]]"
dict set ::used [$flop getName] [[$flop getMaster] getName]

# Load the flop from write data bit 3 on a CTRL write
# The mux takes the select in the polarity that can gain a load without
# rerouting held layers, with its data inputs swapped for the complement.
set dedup_off [new_net dedup_off]
set dedup_off_n [new_net dedup_off_n]
set dedup_off_next [new_net dedup_off_next]
wire_pin $flop Q $dedup_off
wire_pin $flop Q_N $dedup_off_n
lassign [nearest_spare sg13g2_mux2_1 [list [cell_centre $flop]]] mux reach
puts [format "eco2: spare mux %s at %s, %.0f um from the flop" [$mux getName] [spot [cell_centre $mux]] $reach]
set true_selects [lmap entry $selects {expr {[lindex $entry 1] == 0 ? [lindex $entry 0] : [continue]}}]
set complement_selects [lmap entry $selects {expr {[lindex $entry 1] == 1 ? [lindex $entry 0] : [continue]}}]
set select_choice ""
foreach {polarity nets} [list 0 $true_selects 1 $complement_selects] {
    if {![llength $nets]} continue
    if {[catch {tap_for $nets [cell_centre $mux]} tap]} continue
    if {$select_choice eq "" || [lindex $tap 1] < [lindex $select_choice 1]} {
        set select_choice [concat $tap $polarity]
    }
}
if {$select_choice eq ""} {
    error "eco2: no copy of the CTRL load select can take a load"
}
lassign $select_choice select_net reach select_root select_polarity
set data3_net [pin_net [dict get $registers data3] Q]
if {[high_wire $data3_net]} {
    lassign [tap_for [list $data3_net] [cell_centre $mux]] data3_net reach
}
attach $select_net $mux S "CTRL load select"
if {$select_polarity} {
    attach $data3_net $mux A0 "write data bit 3"
    wire_pin $mux A1 $dedup_off
} else {
    wire_pin $mux A0 $dedup_off
    attach $data3_net $mux A1 "write data bit 3"
}
wire_pin $mux X $dedup_off_next
wire_pin $flop D $dedup_off_next
puts "eco2: [$mux getName] S on [$select_net getName] ([expr {$select_polarity ? {complement} : {true}}]), data [$data3_net getName]"

# Find the read data of a register bit ahead of the write gating
# The read register loads (read value AND read access) OR (own value AND
# NOT access) through an AOI22 gate. The read access net is found by its
# function of the request, done and write registers, and its partner in the
# gate is the read value, which must not depend on the write register.
set read_access_table {}
for {set code 0} {$code < 8} {incr code} {
    lappend read_access_table [expr {($code & 1) && !(($code >> 1) & 1) && !(($code >> 2) & 1)}]
}
proc read_value_pin {register} {
    global access_sources read_access_table
    set net [pin_net $register D]
    set inverted 0
    while 1 {
        set inst [[net_driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $inst]} {
            break
        }
        set net [pin_net $inst A]
    }
    if {![string match sg13g2_a22oi_* $master]} {
        error "eco2: [$register getName] is loaded through $master, not an AOI22 gate"
    }
    foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
        set gating [pin_net $inst $second]
        set found [nets_with_function [list $gating] $access_sources [list $read_access_table]]
        if {![llength $found]} continue
        set value [pin_net $inst $first]
        if {[pin_net [dict get $::registers write] Q] in [cone_sources $value]} {
            error "eco2: read value [$value getName] of [$register getName] depends on the write register"
        }
        if {!$inverted} {
            error "eco2: [$register getName] takes its read value inverted"
        }
        puts "eco2: [plain_name [$register getName]] read value [$value getName] enters [$inst getName]/$first, gated by read access [$gating getName] on $second"
        return [list $inst $first $value]
    }
    error "eco2: no read access term ahead of [$register getName]"
}

# Move a load off a net, walking back through buffers until the net has no
# wire on held layers, and return the load and the net that it leaves
proc cut_point {inst pin} {
    set net [pin_net $inst $pin]
    while {[high_wire $net]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            error "eco2: [$net getName] is routed on held layers and has no buffer ahead of it"
        }
        set inst [$driver getInst]
        set pin A
        set net [pin_net $inst A]
    }
    list $inst $pin $net
}

# Find the address decodes of ID and CTRL among the read data cones
set decode_nets [cone_nets $select_root 6]
foreach register [dict get $registers read_all] {
    foreach net [cone_nets [pin_net $register D] 8] {
        if {$net ni $decode_nets} {
            lappend decode_nets $net
        }
    }
}
set tables {}
foreach offset {0 1} {
    set ones {}
    set zeros {}
    for {set address 0} {$address < 64} {incr address} {
        lappend ones [expr {$address == $offset}]
        lappend zeros [expr {$address != $offset}]
    }
    lappend tables $ones $zeros
}
set decodes [dict create]
foreach entry [nets_with_function $decode_nets $address_sources $tables] {
    lassign $entry net index
    set role [lindex {id id_not ctrl ctrl_not} $index]
    dict lappend decodes $role $net
    puts "eco2: address decode $role [$net getName], [llength [net_loads $net]] loads"
}
if {![dict exists $decodes ctrl]} {
    error "eco2: no CTRL address decode in true polarity"
}
if {![dict exists $decodes id_not]} {
    error "eco2: no decode of an address other than ID"
}

# Place the two read-back terms
# CTRL bit 3 takes an AOI21 gate and two inverters, ID bit 0 an inverter
# and a NAND2. Both want the same few clusters beside the read data, so
# both orders of choice are tried and the shorter total is kept.
lassign [read_value_pin [dict get $registers read3]] gate3 pin3 value3
lassign [cut_point $gate3 $pin3] load3 load_pin3 value3
lassign [read_value_pin [dict get $registers read0]] gate0 pin0 value0
lassign [cut_point $gate0 $pin0] load0 load_pin0 value0
set masters3 {sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_inv_1}
set points3 [list [cell_centre $load3] [cell_centre [[net_driver $value3] getInst]] \
                 [cell_centre [[net_driver [lindex [dict get $decodes ctrl] 0]] getInst]]]
set masters0 {sg13g2_inv_1 sg13g2_nand2_1}
set points0 [list [cell_centre $load0] [cell_centre [[net_driver $value0] getInst]] \
                 [cell_centre [[net_driver [lindex [dict get $decodes id_not] 0]] getInst]]]
set first3 [nearest_cluster $masters3 $points3]
set then0 [nearest_cluster $masters0 $points0 [lindex $first3 0]]
set first0 [nearest_cluster $masters0 $points0]
set then3 [nearest_cluster $masters3 $points3 [lindex $first0 0]]
if {[lindex $first0 1] + [lindex $then3 1] < [lindex $first3 1] + [lindex $then0 1]} {
    lassign $then3 cells3 cost3 cluster3
    lassign $first0 cells0 cost0 cluster0
} else {
    lassign $first3 cells3 cost3 cluster3
    lassign $then0 cells0 cost0 cluster0
}

# Read back the bit in CTRL bit 3
# The complement's tree passes the read data on its way north, so the
# read-back takes the bit from it through an inverter: (CTRL AND bit) OR
# the old read value, from the AOI21 gate and the other inverter.
lassign $cells3 aoi3 bit_inverter inverter3
puts [format "eco2: CTRL bit 3 read-back in cluster %s at %s, %.0f um to its pins" $cluster3 [spot [cell_centre $aoi3]] $cost3]
set dedup_off_read [new_net dedup_off_read]
set read3_n [new_net read_data3_n]
set read3 [new_net read_data3]
wire_pin $bit_inverter Y $dedup_off_read
lassign [tap_for [dict get $decodes ctrl] [cell_centre $aoi3]] ctrl_net reach
attach $ctrl_net $aoi3 A1 "CTRL decode"
wire_pin $aoi3 A2 $dedup_off_read
wire_pin $load3 $load_pin3 $read3
wire_pin $aoi3 B1 $value3
wire_pin $aoi3 Y $read3_n
wire_pin $inverter3 A $read3_n
wire_pin $inverter3 Y $read3
puts "eco2: [$load3 getName]/$load_pin3 now reads [$read3 getName], the OR of [$value3 getName] and the bit on CTRL"

# Set bit 0 of the ID read value
# NOT (address other than ID) OR the old value, from an inverter and a NAND2
lassign $cells0 inverter0 nand0
puts [format "eco2: ID bit 0 in cluster %s at %s, %.0f um to its pins" $cluster0 [spot [cell_centre $inverter0]] $cost0]
set read0_n [new_net read_data0_n]
set read0 [new_net read_data0]
wire_pin $load0 $load_pin0 $read0
wire_pin $inverter0 A $value0
wire_pin $inverter0 Y $read0_n
wire_pin $nand0 A $read0_n
lassign [tap_for [dict get $decodes id_not] [cell_centre $nand0]] id_not_net reach
attach $id_not_net $nand0 B "ID decode"
wire_pin $nand0 Y $read0
puts "eco2: [$load0 getName]/$load_pin0 now reads [$read0 getName], the OR of [$value0 getName] and the ID decode"

# Gate the registered hit of each channel
set hit_gates {}
foreach channel {0 1} {
    set register [dict get $registers hit$channel]
    lassign [cut_point $register D] load load_pin hit
    lassign [nearest_spare sg13g2_and2_1 [list [cell_centre $register] [cell_centre [[net_driver $hit] getInst]]]] gate cost
    puts [format "eco2: channel %d hit gate %s at %s, %.0f um to the hit driver and e3_hit" \
              $channel [$gate getName] [spot [cell_centre $gate]] $cost]
    set hit_next [new_net e3_hit_next$channel]
    wire_pin $load $load_pin $hit_next
    wire_pin $gate A $hit
    wire_pin $gate X $hit_next
    lappend hit_gates $gate $channel
}

# Spread the complement to both channels and the read-back
# The farthest load goes first, so later loads can feed from its buffers.
set far_loads {}
foreach {gate channel} $hit_gates {
    lappend far_loads [list $gate B "channel $channel hit gate"]
}
lappend far_loads [list $bit_inverter A "CTRL bit 3 read-back"]
set from_flop [paths_from [cell_centre $flop]]
set far_loads [lmap entry $far_loads {
    list [path_length $from_flop [cell_centre [lindex $entry 0]]] {*}$entry
}]
foreach entry [lsort -real -decreasing -index 0 $far_loads] {
    lassign $entry length inst pin label
    attach $dedup_off_n $inst $pin $label
}

# Set the flags on the spares and tie nets again
foreach object [lsort -unique $::held_again] {
    $object setDoNotTouch 1
}

# Check the change
# No cell may be added, removed, moved or resized, and every changed net
# must keep the fanout limit and its wire off the held layers.
lassign [layout_state $block] cells_after nets_after
set moved 0
set added 0
set removed 0
dict for {name state} $cells_after {
    if {![dict exists $cells_start $name]} {
        incr added
    } elseif {[lrange $state 0 2] ne [lrange [dict get $cells_start $name] 0 2]} {
        incr moved
    }
}
dict for {name state} $cells_start {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
puts "eco2: $added cells added, $removed removed, $moved moved or resized"
if {$added || $removed || $moved} {
    error "eco2: the change touched cells of release 2.1"
}
set changed {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne $pins} {
        lappend changed $name
    }
}
set changed [lsort $changed]
set new_count 0
set tie_count 0
foreach name $changed {
    set net [$block findNet $name]
    set loads [llength [net_loads $net]]
    set driver [net_driver $net]
    if {$loads > $fanout_limit} {
        error "eco2: $name has $loads loads"
    }
    if {$driver eq "NULL"} {
        error "eco2: $name has no driver"
    }
    if {[high_wire $net]} {
        error "eco2: $name is routed on held layers"
    }
    if {![dict exists $nets_start $name]} {
        incr new_count
    } elseif {[is_tie_net $net]} {
        incr tie_count
    }
    puts "eco2: changed net $name, driven by [[$driver getInst] getName], $loads loads"
}
puts "eco2: [llength $changed] nets changed: $new_count new, $tie_count tie nets, [expr {[llength $changed] - $new_count - $tie_count}] others"
set counts [dict create]
foreach master [dict values $::used] {
    dict incr counts $master
}
dict for {master count} $counts {
    puts "eco2: spares used: $count $master"
}
puts "eco2: [dict size $::used] spares used: [join [lsort [dict keys $::used]] {, }]"

# Remove the wires of the changed nets, which the next step routes again
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set nets_file [open $out_dir/8_eco2_nets.txt w]
puts $nets_file [join $changed \n]
close $nets_file
set start_file [open $out_dir/8_eco2_start.txt w]
puts $start_file [file rootname $start_db].def
close $start_file

write_db $out_dir/8_eco2_edit.odb
write_def $out_dir/8_eco2_edit.def
