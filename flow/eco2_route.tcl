# Scratch routing of the ECO 2 nets

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the edited layout from its DEF
# The router crashes on held nets made in a session that was read from
# the database, so this session starts from the edit step's DEF.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $out_dir/8_eco2_edit.def
set block [ord::get_db_block]

set nets_file [open $out_dir/8_eco2_nets.txt]
set changed [split [string trim [read $nets_file]] \n]
close $nets_file
puts "eco2: [llength $changed] nets to route"

# Hold every other net
# Its wire becomes special shapes of the net, which the router leaves in
# place and keeps clear of, and the net itself is no longer routed.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco2: [llength $held] nets held as $held_shapes special shapes"

# Route the changed nets below Metal5
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
dict for {layer share} $routing_adjustments {
    if {$layer ne "Metal5"} {
        set_global_routing_layer_adjustment $layer $share
    }
}
global_route -congestion_report_file $out_dir/8_eco2_congestion.rpt -critical_nets_percentage 0

# Repair antennas by layer changes alone, since no cell may be added
repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only

detailed_route -output_drc $out_dir/8_eco2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4

# Report the routes
set antennas [check_antennas -report_file $out_dir/8_eco2_route_antenna.rpt]
puts "eco2: $antennas antenna violations on the scratch route"
set drc_report [open $out_dir/8_eco2_route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco2: $drc_count routing violations on the scratch route"
set units [expr {double([$block getDefUnits])}]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco2: $name was not routed"
    }
    set layers {}
    set length 0
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
            lappend layers $layer
        }
        set box [$shape getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    puts [format "eco2: routed %s, %.0f um on %s" $name [expr {$length / $units}] [join [lsort $layers] {, }]]
    if {[llength [lsearch -all -inline -not -regexp $layers {^Metal[1-4]$}]]} {
        error "eco2: $name was routed above Metal4"
    }
}

# Drop the held shapes before writing
# Only the changed nets are taken from this DEF, and some held patches
# are odd in both directions, which a special wire in DEF cannot express.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}

write_def $out_dir/8_eco2_route.def
