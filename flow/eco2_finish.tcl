# Splice and checks of ECO 2

source flow/settings.tcl
set sdc_file $::env(FLOW_SDC)
set out_dir $::env(FLOW_DIR)
set ::clock_tree_built 1

set nets_file [open $out_dir/8_eco2_nets.txt]
set changed [split [string trim [read $nets_file]] \n]
close $nets_file

# Split a DEF section into its statements, by the name of each
proc def_statements {lines section} {
    set statements [dict create]
    set inside 0
    set name ""
    foreach line $lines {
        if {[string match "$section *" $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {$line eq "END $section"} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            dict set statements $name {}
        }
        dict append statements $name "$line\n"
    }
    return $statements
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# Take the changed nets' wiring from the scratch route
# Each changed net's statement in the edit DEF, which has no wire, is
# replaced by the scratch route's statement once their pins agree.
set routed [def_statements [read_lines $out_dir/8_eco2_route.def] NETS]
proc pins_of {statement} {
    regexp {^[^+;]*} $statement pins
    string trim $pins
}
set spliced {}
set inside 0
set skip 0
set name ""
set taken 0
foreach line [read_lines $out_dir/8_eco2_edit.def] {
    if {[string match "NETS *" $line]} {
        set inside 1
    } elseif {$line eq "END NETS"} {
        set inside 0
    } elseif {$inside && [regexp {^\s*- (\S+)} $line -> name] && $name in $changed} {
        if {![dict exists $routed $name]} {
            error "eco2: the scratch route has no net $name"
        }
        set statement [dict get $routed $name]
        if {[pins_of $statement] ne [pins_of $line]} {
            error "eco2: $name has other pins in the scratch route"
        }
        lappend spliced [string trimright $statement \n]
        incr taken
        set skip [expr {![string match {*;} [string trimright $line]]}]
        continue
    }
    if {$skip} {
        set skip [expr {![string match {*;} [string trimright $line]]}]
        continue
    }
    lappend spliced $line
}
if {$taken != [llength $changed]} {
    error "eco2: spliced $taken of [llength $changed] changed nets"
}
set splice_file [open $out_dir/8_eco2_splice.def w]
puts -nonewline $splice_file [join $spliced \n]
close $splice_file
puts "eco2: wiring of $taken nets spliced from the scratch route"

# Read the spliced layout with the views
set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $out_dir/8_eco2_splice.def
foreach sdc $sdc_file {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Compare cells and wiring with release 2.1
set start_file [open $out_dir/8_eco2_start.txt]
set start_def [string trim [read $start_file]]
close $start_file
set start_lines [read_lines $start_def]
set start_cells [def_statements $start_lines COMPONENTS]
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    set statement [dict get $start_cells $name]
    regexp {^\s*- \S+ (\S+)} $statement -> master
    regexp {\( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $statement -> x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation] || [dict get $orients $orient] ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts "eco2: cells added $added, removed $removed, moved $moved, resized $resized"

set start_nets [def_statements $start_lines NETS]
set final_nets [def_statements [read_lines $out_dir/8_eco2_splice.def] NETS]
set rerouted 0
dict for {name statement} $final_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $statement} {
        incr rerouted
    }
}
puts "eco2: nets changed [llength $changed], nets rerouted $rerouted"
if {[def_statements $start_lines SPECIALNETS] ne [def_statements [read_lines $out_dir/8_eco2_splice.def] SPECIALNETS]} {
    error "eco2: the power grid differs from release 2.1"
}

# Count the spares used
set used [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $changed && ![regexp {^spare_[0-9]+_(low|high)_} [$net getName]]} {
            dict set used [$inst getName] [[$inst getMaster] getName]
        }
    }
}
set counts [dict create]
foreach master [dict values $used] {
    dict incr counts $master
}
dict for {master count} $counts {
    puts "eco2: spares used: $count $master"
}
puts "eco2: [dict size $used] spares used in all"

# Check placement, wiring, antennas and fanout
check_placement
drt::check_drc -output_file $out_dir/8_eco2_drc.rpt
set drc_report [open $out_dir/8_eco2_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco2: $drc_count routing violations"
set antennas [check_antennas -report_file $out_dir/8_eco2_antenna.rpt]
puts "eco2: $antennas antenna violations"
set fanout_limit 8
set over 0
set widest 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > $fanout_limit} {
        incr over
        puts "eco2: [$net getName] has $loads loads"
    }
}
puts "eco2: largest fanout $widest, $over nets over $fanout_limit"
if {$drc_count || $antennas || $over} {
    error "eco2: the spliced layout fails its checks"
}

write_db $out_dir/8_eco2.odb
write_def $out_dir/8_eco2.def
write_verilog $out_dir/8_eco2.v

# Report the extracted design in the functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_eco2.spef
read_spef $out_dir/8_eco2.spef
set period [get_property [get_clocks clk_core] period]
foreach corner {slow fast} {
    puts [format "eco2: %s corner at %.2f ns, setup slack %.3f ns, hold slack %.3f ns" $corner $period \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Report the same with the trace port set aside, as the routed repair of
# release 2.1 reports it, because its window is judged by its own check
set_false_path -to [get_ports {trc_d0* trc_d1*}]
foreach corner {slow fast} {
    puts [format "eco2: %s corner without the trace port, setup slack %.3f ns, hold slack %.3f ns" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set through [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"]
report_checks -path_delay max -through $through -corner slow -group_path_count 8 \
    -format full_clock_expanded > $out_dir/8_eco2_new_setup.rpt
report_checks -path_delay min -through $through -corner fast -group_path_count 8 \
    -format full_clock_expanded > $out_dir/8_eco2_new_hold.rpt
foreach corner {slow fast} {
    foreach {kind report} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $kind -through $through -corner $corner] 0]
        puts [format "eco2: worst %s path through the spares at %s, slack %.3f ns" $report $corner [get_property $path slack]]
    }
}
