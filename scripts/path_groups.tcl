# Worst paths by group

source flow/settings.tcl
set start_db $::env(PATHS_DB)
set sdc_file $::env(PATHS_SDC)
set report_file $::env(PATHS_REPORT)
set parasitics $::env(PATHS_PARASITICS)
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
}
source flow/setup.tcl
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $parasitics
}

# Name each group by where its paths start and end
set groups {
    "log bank read"           {-from {u_ring.u_bank*.u_macro}}
    "packer window to banks"  {-to {u_ring.u_bank*.u_macro}}
    "shadow macro read"       {-from {u_channel*.u_dedup.u_*.u_macro}}
    "shadow compare and forwarding" {-from {u_channel*.u_dedup.e2_*}}
    "capture"                 {-to {u_channel*.u_capture.*}}
    "encoder and packer"      {-to {u_channel*.u_encoder.* u_packer.*}}
    "event inputs"            {-from {ev0_* ev1_*}}
    "ready and interrupt"     {-to {ev0_ready ev1_ready irq}}
    "register port"           {-from {reg_*}}
    "crossings"               {-from {clk_trc clk_dbg} -to {clk_core}}
}

# Find the worst path of each group at the slow corner
set channel [open $report_file w]
puts $channel [format "%-32s %9s  %s" group "slack ns" "worst path"]
foreach {name filter} $groups {
    set arguments {}
    foreach {option patterns} $filter {
        set objects {}
        foreach pattern $patterns {
            if {$pattern in {clk_core clk_trc clk_dbg}} {
                lappend objects [get_clocks $pattern]
            } elseif {[llength [get_ports -quiet $pattern]]} {
                lappend objects {*}[get_ports $pattern]
            } else {
                lappend objects {*}[get_cells -quiet $pattern]
            }
        }
        if {![llength $objects]} {
            error "group $name: $option $patterns matches nothing"
        }
        lappend arguments $option $objects
    }
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1 {*}$arguments]
    if {![llength $paths]} {
        error "group $name has no timed path"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%-32s %9.3f  %s to %s" $name [get_property $path slack] $start $end]
}

# Compare each log bank's clock arrival with its read registers', once the
# clock tree exists
set banks [expr {$parasitics eq "placement" ? {} : [lsort [get_cells -filter "ref_name == $bank_master" *]]}]
if {[llength $banks]} {
    puts $channel ""
    puts $channel [format "%-24s %9s  %s" "bank clock, slow" "pin ns" "read registers ns, least to latest"]
}
foreach bank $banks {
    set bank_name [get_full_name $bank]
    set bank_arrival [get_property [get_pins $bank_name/A_CLK] arrival_max_rise]
    set arrivals {}
    foreach data_pin [get_pins $bank_name/A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $data_pin] -filter "direction == input"] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
            if {[llength $clock_pin]} {
                lappend arrivals [get_property $clock_pin arrival_max_rise]
            }
        }
    }
    if {![llength $arrivals]} {
        error "$bank_name has no read register"
    }
    set arrivals [lsort -real $arrivals]
    puts $channel [format "%-24s %9.3f  %d registers, %.3f to %.3f" $bank_name $bank_arrival \
                       [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $channel
puts "paths: wrote $report_file"
