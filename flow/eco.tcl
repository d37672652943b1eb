# Timing repair on the routed layout

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
set ::clock_tree_built 1
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_propagated_clock [all_clocks]

# Leave the test inputs free, as in placement
unset_case_analysis [get_ports {test_mode scan_en}]

# Keep repair off the trace port, whose window is judged one corner at a time
set_false_path -to [get_ports {trc_d0* trc_d1*}]

# Ask for more hold into the SRAM inputs
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]]} {
            lappend macro_clocks [sta::db_to_sta_pin $iterm]
        }
    }
}
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $macro_clocks

# Take the fill out so new cells find room
remove_fillers

# Repair setup, hold, slew and load on extracted wires, routing each round
set rules $platform/rcx_patterns.rules
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $out_dir/7_eco_drc.rpt
set antennas [check_antennas -report_file $out_dir/7_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog $out_dir/7_eco.v

# Report the extracted design in the functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
extract_parasitics -ext_model_file $rules
write_spef $out_dir/7_eco.spef
read_spef $out_dir/7_eco.spef
puts [format "eco: extracted setup slack %.3f ns, total %.3f ns, hold slack %.3f ns" \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area
