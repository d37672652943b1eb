# Clock tree and trace lane check

source flow/settings.tcl
source flow/cut_resistance.tcl
set corner $::env(CLOCK_CHECK_CORNER)
set mode $::env(CLOCK_CHECK_MODE)
set report_file $::env(CLOCK_CHECK_REPORT)
set judged [split $::env(CLOCK_CHECK_JUDGE) ","]

# Limits of the specification
set skew_limits {clk_core 0.6 clk_trc 0.5}
set insertion_limits {clk_core 3.0 clk_trc 2.7}
set window 0.3
set quarter_period 5.0
set lane_spread_limit 1.0

set failures {}
set report [open $report_file w]

proc note {text} {
    global report
    puts $report $text
    puts $text
}

proc judge {check passed text} {
    global failures judged
    if {$check ni $judged} {
        note "INFO  $text"
    } elseif {$passed} {
        note "PASS  $text"
    } else {
        note "MISS  $text"
        lappend failures $text
    }
}

# Read one corner alone, so that generated clocks take their latency from it
note "clock check: mode $mode, corner $corner, database $::env(CLOCK_CHECK_DB)"
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(CLOCK_CHECK_DB)
set ::clock_tree_built 1
set sdc_files $::env(CLOCK_CHECK_SDC)
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $platform/setRC.tcl

# Take the wires from extraction on a routed database, else from placement
set parasitics $::env(CLOCK_CHECK_PARASITICS)
# The extraction takes each cut layer's resistance from the technology LEF,
# not the platform's tenth of it, and the wire capacitance is scaled to the
# corner as the flow's settings give it (max RC at slow, min RC at fast),
# the corners at which the sign-off command times the layout.
if {$parasitics eq "extract"} {
    set spef [file rootname $report_file].spef
    with_lef_cut_resistance $tech_lef {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    }
    write_spef $spef
    set cap_scale 1.0
    if {[dict exists $corner_cap_scale $corner]} {
        set cap_scale [dict get $corner_cap_scale $corner]
    }
    set scaled [file rootname $report_file]_scaled.spef
    set input [open $spef]
    set output [open $scaled w]
    set unit_lines 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
            set line [format "*C_UNIT %.6g %s" [expr {$value * $cap_scale}] $unit]
            incr unit_lines
        }
        puts $output $line
    }
    close $input
    close $output
    if {$unit_lines != 1} {
        error "clock check: $spef has $unit_lines *C_UNIT lines, expected one"
    }
    read_spef $scaled
    file rename -force $scaled $spef
    note [format "clock check: cut layers at the technology LEF's resistance, wire capacitance x%.2f at %s" $cap_scale $corner]
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    error "unknown parasitics '$parasitics'"
}
note "clock check: parasitics from $parasitics"

# Return a pin's latency from its clock's edge. A sink behind the lane
# inverter switches on the falling edge, half a period later.
proc latency {pin kind period} {
    set arrival [get_property $pin arrival_${kind}_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no arrival at [get_full_name $pin]"
    }
    if {$arrival >= $period / 2.0} {
        set arrival [expr {$arrival - $period / 2.0}]
    }
    return $arrival
}

# Measure every sink of each clock, macro clock pins included
if {$mode eq "func"} {
    foreach clock {clk_core clk_trc clk_dbg} {
        set period [get_property [get_clocks $clock] period]
        set sinks [all_registers -clock $clock -clock_pins]
        if {![llength $sinks]} {
            error "clock $clock reaches no register"
        }
        set macro_pins 0
        foreach kind {max min} {
            set first ""
            set last ""
            foreach pin $sinks {
                set value [latency $pin $kind $period]
                if {$first eq "" || $value < [lindex $first 0]} {
                    set first [list $value [get_full_name $pin]]
                }
                if {$last eq "" || $value > [lindex $last 0]} {
                    set last [list $value [get_full_name $pin]]
                }
            }
            set spread($kind) [expr {[lindex $last 0] - [lindex $first 0]}]
            set ends($kind) [list $first $last]
        }
        foreach pin $sinks {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                incr macro_pins
            }
        }
        set skew [expr {max($spread(max), $spread(min))}]
        set insertion [lindex $ends(max) 1 0]
        note [format "clock %s: %d sinks (%d macro clock pins), late latency %.3f to %.3f ns, early %.3f to %.3f ns" \
                  $clock [llength $sinks] $macro_pins [lindex $ends(max) 0 0] $insertion \
                  [lindex $ends(min) 0 0] [lindex $ends(min) 1 0]]
        note "clock $clock: earliest [lindex $ends(min) 0 1], latest [lindex $ends(max) 1 1]"
        if {[dict exists $skew_limits $clock]} {
            judge skew [expr {$skew <= [dict get $skew_limits $clock]}] \
                [format "%s %s skew %.3f ns, limit %.1f" $clock $corner $skew [dict get $skew_limits $clock]]
            judge skew [expr {$insertion <= [dict get $insertion_limits $clock]}] \
                [format "%s %s insertion delay %.3f ns, limit %.1f" $clock $corner $insertion \
                     [dict get $insertion_limits $clock]]
        } else {
            note [format "INFO  %s %s skew %.3f ns, insertion delay %.3f ns" $clock $corner $skew $insertion]
        }
    }
}

# Hold each data bit to its lane clock's edge at the pins, less the quarter
# period. Both times count from their own edge of clk_trc: the data from the
# rising edge that launches it, the lane clock from the falling edge that
# toggles its divider. Late figures pair late arrivals, early ones early.
if {$mode eq "func"} {
    foreach lane {0 1} {
        set clock_port [get_ports trc_clk$lane]
        foreach edge {rise fall} {
            foreach kind {max min} {
                set edge_time [expr {$edge eq "rise" ? 5.0 : 15.0}]
                set clock_arrival($lane,$edge,$kind) \
                    [expr {[get_property $clock_port arrival_${kind}_$edge] - $edge_time}]
            }
        }
        set worst_late -1e9
        set worst_early 1e9
        foreach port [get_ports trc_d${lane}*] {
            foreach data_edge {rise fall} {
                foreach edge {rise fall} {
                    set late [expr {[get_property $port arrival_max_$data_edge] - $clock_arrival($lane,$edge,max)}]
                    set early [expr {[get_property $port arrival_min_$data_edge] - $clock_arrival($lane,$edge,min)}]
                    puts $report [format "lane %d %-10s data %-4s clock %-4s late %+.3f early %+.3f ns" \
                                      $lane [get_full_name $port] $data_edge $edge $late $early]
                    set worst_late [expr {max($worst_late, $late)}]
                    set worst_early [expr {min($worst_early, $early)}]
                }
            }
        }
        judge lanes [expr {$worst_late <= $window && $worst_early >= -$window}] \
            [format "lane %d %s data against trc_clk%d less %.1f ns: %+.3f to %+.3f ns, window +/-%.1f" \
                 $lane $corner $lane $quarter_period $worst_early $worst_late $window]
    }
    set lane_spread 0.0
    foreach edge {rise fall} {
        foreach kind {max min} {
            set lane_spread [expr {max($lane_spread, abs($clock_arrival(0,$edge,$kind) - $clock_arrival(1,$edge,$kind)))}]
        }
    }
    judge lanes [expr {$lane_spread <= $lane_spread_limit}] \
        [format "lane clocks %s trc_clk0 against trc_clk1: %.3f ns apart, limit %.1f" $corner $lane_spread $lane_spread_limit]
}

# Find the clock-path slew limit that the constraints set, if any
set clock_slew_limit ""
foreach sdc $sdc_files {
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
            foreach word $arguments {
                if {[string is double -strict $word]} {
                    set clock_slew_limit [expr {$clock_slew_limit eq "" ? $word : min($clock_slew_limit, $word)}]
                }
            }
        }
    }
    close $channel
}

# Walk each clock network from its port through buffers, inverters, gates
# and clock gates to the register and macro clock pins, and read the slew at
# each pin. The walk stops at every sequential cell other than a clock gate,
# whose output is data, also where the timer counts no clock at its pin.
proc clock_network_pins {port_name sink_pins} {
    set pins {}
    set seen [dict create]
    set queue [list [[ord::get_db_block] findBTerm $port_name]]
    set net [[lindex $queue 0] getNet]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend pins $pin
            if {![$iterm isInputSignal] || [dict exists $sink_pins $name]} continue
            set cell [lindex [get_lib_cells -quiet "*/[[[$iterm getInst] getMaster] getName]"] 0]
            if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

if {$clock_slew_limit eq ""} {
    note "INFO  $mode $corner: the constraints set no clock-path slew limit (set_max_transition -clock_path), so none is measured"
} else {
    set sink_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set sink_pins [get_full_name $pin] 1
    }
    foreach clock {clk_core clk_trc clk_dbg} {
        set worst {0.0 none}
        set count 0
        set over 0
        foreach pin [clock_network_pins $clock $sink_pins] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            incr count
            if {$slew > $clock_slew_limit} {
                incr over
            }
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
        judge slew [expr {$over == 0}] [format "%s %s %s clock slew %.3f ns at %s, limit %.3f, %d of %d pins over" \
                                             $clock $mode $corner {*}$worst $clock_slew_limit $over $count]
    }
    # The timer's own count of pins over a slew limit, the constraints'
    # clock-path limit and Liberty's alike, which sees every clock path
    # whether or not the walk above reaches it
    set timer_over [sta::max_slew_violation_count]
    judge slew [expr {$timer_over == 0}] \
        [format "timer %s %s: %d pins over a slew limit of the constraints or Liberty" $mode $corner $timer_over]
    if {$timer_over > 0} {
        set violators [file rootname $report_file]_slew.rpt
        report_check_types -max_slew -violators > $violators
        set channel [open $violators]
        puts $report [read $channel]
        close $channel
    }
}

# Slack of the mode at this corner, for the record
note [format "INFO  %s %s worst setup slack %.3f ns, total %.3f ns" $mode $corner \
          [worst_slack -max] [total_negative_slack -max]]
note [format "INFO  %s %s worst hold slack %.3f ns, total %.3f ns" $mode $corner \
          [worst_slack -min] [total_negative_slack -min]]

close $report
if {[llength $failures]} {
    puts "clock check: [llength $failures] misses"
    exit 1
}
puts "clock check: $mode $corner done"
