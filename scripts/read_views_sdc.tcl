# Hand-off constraints in a plain timing session

set view_dir $::env(VIEWS_DIR)
set view_name $::env(VIEWS_NAME)
set sdc_dir $::env(VIEWS_SDC_DIR)
set mode $::env(VIEWS_SDC_MODE)
set sdc_files $::env(VIEWS_SDC_FILES)
set written [expr {[info exists ::env(VIEWS_SDC_WRITTEN)] ? $::env(VIEWS_SDC_WRITTEN) : ""}]

# Run one step between markers, and print its error as the tool would
proc step {label script} {
    puts "@@ begin $label"
    if {[catch {uplevel #0 $script} message]} {
        puts [expr {[string match "Error*" $message] ? $message : "Error: $message"}]
    }
    puts "@@ end $label"
}

# Libraries, netlist, constraints and parasitics, in the order of a chip session
foreach lib $::env(VIEWS_SDC_LIBS) {
    step "liberty $lib" [list read_liberty $lib]
}
step "netlist $view_dir/$view_name.v" [list read_verilog $view_dir/$view_name.v]
step "link $view_name" [list link_design $view_name]
foreach sdc $sdc_files {
    step "constraints $sdc" [list read_sdc $sdc_dir/$sdc]
    if {$written ne "" && $sdc eq [lindex $sdc_files 0]} {
        step "written $written" [list write_sdc -no_timestamp $written]
    }
}
step "parasitics $view_dir/${view_name}_slow.spef" [list read_spef $view_dir/${view_name}_slow.spef]

# Time the block on what was read, and every clock must be propagated
step "timing $mode" {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            error "clock [get_name $clock] is ideal"
        }
        puts [format "clock %s period %.3f ns, propagated" [get_name $clock] [get_property $clock period]]
    }
}
puts "@@ done"
