# Synthesis of the replay logger

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(SYNTH_TOP)
set macros $::env(SYNTH_MACROS)

set_thread_count 4

# Take the platform's views, which layout and sign-off read, and the kit's where it has none
proc view {platform_file kit_file} {
    expr {[file exists $platform_file] ? $platform_file : $kit_file}
}

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [view $platform/lib/${macro}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
}

# Read the layout views for wire estimates
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [view $platform/lef/$macro.lef $kit/sg13g2_sram/lef/$macro.lef]
}

# Keep scan flops, clock gates, latches and delay cells for the later steps
# that insert them, and leave every flop with a scan twin.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity, so the
# checks that pair registers with the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Read a release's own exceptions, such as the 133 MHz grade's two-cycle bank read
if {[info exists ::env(SYNTH_EXTRA_SDC)]} {
    foreach extra_sdc $::env(SYNTH_EXTRA_SDC) {
        read_sdc -read_dir /opt/signoff $extra_sdc
    }
}

# Build against the slow corner
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and the reports
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.rpt
write_register_record $out_dir/registers.rpt
