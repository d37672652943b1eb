# Repair and detailed placement

source flow/settings.tcl
set start_db $::env(FLOW_START)
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Leave the test inputs free, as in global placement
unset_case_analysis [get_ports {test_mode scan_en}]

# Free the lane nets that placement held, so their ports get buffers
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match trc_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
    }
}

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Give every trace port the same buffer at the east end of its flop's row,
# and keep the flop, the buffer, both nets and the divider's clock
# inverter, so each lane's clock and data leave through matched drivers
# and wires
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match trc_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![$driver swapMaster [[ord::get_db] findMaster $lane_port_buffer]]} {
            error "could not give [$bterm getName] its lane buffer"
        }
        set input [[$driver findITerm A] getNet]
        foreach load [$input getITerms] {
            if {[$load isOutputSignal]} {
                set flop [$load getInst]
            }
        }
        lassign [$flop getLocation] flop_x flop_y
        $driver setOrient [$flop getOrient]
        $driver setLocation [expr {[$core xMax] - [[$driver getMaster] getWidth]}] $flop_y
        $driver setPlacementStatus FIRM
        set kept [list $driver $flop]
        if {[string match trc_clk* [$bterm getName]]} {
            foreach load [[[$flop findITerm CLK] getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    lappend kept [$load getInst]
                }
            }
        }
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        foreach net [list $input [$bterm getNet]] {
            $net setDoNotTouch 1
        }
    }
}

# Keep the input ports' buffers, including any that timing-driven placement
# put on a port, which port buffering then leaves as it is. Setup repair
# otherwise takes out those of the reset ports to shorten their recovery
# paths, and every port that switches must have one.
set buffer_family [regsub {_[0-9]+$} $port_buffer {_*}]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match $buffer_family [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

set_max_transition $data_slew_limit [current_design]
repair_design -slew_margin $load_margin -cap_margin $load_margin
detailed_placement

# Repair setup at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

write_db $out_dir/3_placed.odb
write_def $out_dir/3_placed.def
write_verilog $out_dir/3_placed.v

# Report the functional mode at the slow corner
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    > $out_dir/3_placed_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $out_dir/3_placed_ends.rpt
set slack_report [open $out_dir/3_placed_slack.rpt w]
foreach clock {clk_core clk_trc clk_dbg tclk0 tclk1} {
    set path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
    set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    puts $slack_report "placed setup slack $clock $slack ns"
}
puts $slack_report "placed worst setup slack [format %.3f [worst_slack -max -corner slow]] ns"
puts $slack_report "placed total negative slack [format %.3f [total_negative_slack -max -corner slow]] ns"
close $slack_report
report_design_area
