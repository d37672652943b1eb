# Routing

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

# Route globally. The router stops here (GRT-0116) where a gcell edge is
# short of real tracks, and only reports use beyond the reserve kept above.
dict for {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out_dir/5_congestion.rpt

# Report timing on the global routes. Repair waits for extracted wires in
# the next stage, because cells added here crowd the channels beside the
# macros and the second route then overflows.
estimate_parasitics -global_routing
puts [format "route: global route setup slack %.3f ns, hold slack %.3f ns" \
          [worst_slack -max] [worst_slack -min]]

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect

# Fill the rows with plain fill, before detailed routing. Decap cells
# break the kit's Metal1 spacing rule (M1.b).
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $out_dir/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set antennas [check_antennas -report_file $out_dir/5_antenna.rpt]
puts "route: $antennas antenna violations"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Report the extracted design in the functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
puts [format "route: extracted setup slack %.3f ns, total %.3f ns, hold slack %.3f ns" \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area
