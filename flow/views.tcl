# Hand-off views of the routed block

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
set ::clock_tree_built 1

# Typical cell and macro views
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macro_masters {
    lappend typ_libs [view $platform/lib/${macro}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib]
}

# Load one corner only. With several corners in the session, the fast model
# takes the slow corner's clock periods.
set_thread_count $thread_count
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Drop the input drivers from the constraints. The model would count the
# driving cell into every arc, and the chip adds its own drivers.
set model_sdc $out_dir/logs/$design.func.model.sdc
set channel [open $::env(VIEWS_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $model_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef
puts [format "views: %s setup slack %.3f ns, hold slack %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# Write the abstract and the netlist once, in the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog -remove_cells $fill_cells $out_dir/$design.v
}
