# Global route probe

source flow/settings.tcl
foreach name {PROBE_DB PROBE_PNG PROBE_DIR FLOW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR  $name is not set"
        exit 1
    }
}
set out_dir $::env(PROBE_DIR)
set picture $::env(PROBE_PNG)
set sdc_file $::env(FLOW_SDC)
file mkdir $out_dir [file dirname $picture]
if {![file readable $::env(PROBE_DB)]} {
    puts "ERROR  $::env(PROBE_DB) cannot be read"
    exit 1
}

# Turn a DEF into a database in a separate run first. The layout tool's
# own databases are not readable here, so the make target passes the DEF
# beside each one, and reading a database after clearing a DEF crashed.
set start_db $::env(PROBE_DB)
if {[file extension $start_db] eq ".def"} {
    puts "probe: converting $start_db"
    set convert_script $out_dir/convert.tcl
    set script [open $convert_script w]
    puts $script [list read_lef $tech_lef]
    foreach lef $cell_lefs {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $start_db]
    puts $script [list write_db $out_dir/probe_start.odb]
    close $script
    exec openroad -exit -no_init $convert_script > $out_dir/convert.log 2>@1
    set start_db $out_dir/probe_start.odb
}
puts "probe: reading $start_db"
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Propagate the clocks behind a built tree only
set clock_nets 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_nets
    }
}
if {$clock_nets} {
    set_propagated_clock [all_clocks]
}
puts "probe: $clock_nets clock tree buffers, clocks [expr {$clock_nets ? {propagated} : {ideal}}]"

# Route globally with the flow's reserve, and finish with overflow so
# that the map shows where it lies
dict for {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set report_file $out_dir/congestion.rpt
set route_log_file $out_dir/global_route.log
tee -file $route_log_file [list global_route -verbose -allow_congestion -congestion_report_file $report_file]
set route_file [open $route_log_file r]
set route_log [read $route_file]
close $route_file

# Read the overflow by layer from the router's final table
set total_overflow ""
foreach line [split $route_log \n] {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
        puts [format "probe: %-7s resource %7d demand %7d usage %6.2f%% overflow %d (horizontal %d, vertical %d)" \
                  $layer $resource $demand $usage $overflow $horizontal $vertical]
        if {$layer eq "Total"} {
            set total_overflow $overflow
        }
    }
}
if {$total_overflow eq ""} {
    puts "ERROR  the router printed no congestion table"
    exit 1
}
puts "probe: overflow total $total_overflow"

# Name the worst gcells of the congestion report by place
set worst {}
if {[file exists $report_file]} {
    set report [open $report_file r]
    set excess ""
    while {[gets $report line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)} $line -> capacity usage excess]} continue
        if {$excess ne "" && [regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend worst [list $excess $capacity $usage $x1 $y1 $x2 $y2]
            set excess ""
        }
    }
    close $report
}
if {$total_overflow > 0 && ![llength $worst]} {
    puts "ERROR  overflow of $total_overflow but no crowded gcell in $report_file"
    exit 1
}
puts "probe: [llength $worst] crowded gcell edges in $report_file"
foreach entry [lrange [lsort -integer -decreasing -index 0 $worst] 0 9] {
    lassign $entry excess capacity usage x1 y1 x2 y2
    puts [format "probe: crowded at x %.1f-%.1f y %.1f-%.1f um, usage %d of %d" $x1 $x2 $y1 $y2 $usage $capacity]
}

# Estimate timing on the global routes in the functional mode
estimate_parasitics -global_routing
puts [format "probe: global route setup slack %.3f ns, total %.3f ns, hold slack %.3f ns" \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Draw the congestion map over the layout
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] $picture
if {![file exists $picture] || [file size $picture] == 0} {
    puts "ERROR  no picture was written to $picture"
    exit 1
}
puts "probe: congestion map in $picture"
