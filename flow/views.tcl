# Hand-off views of the routed block

source flow/settings.tcl
source flow/cut_resistance.tcl
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
set view_name [expr {[info exists ::env(VIEWS_NAME)] && $::env(VIEWS_NAME) ne "" ? $::env(VIEWS_NAME) : $design}]
set ::clock_tree_built 1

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
set lines {}
foreach sdc $::env(VIEWS_SDC) {
    set channel [open $sdc]
    lappend lines {*}[lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
    close $channel
}
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $model_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Scale every capacitance of a SPEF file by a factor, and name the design
proc scale_spef {source target factor name} {
    set input [open $source]
    set output [open $target w]
    set in_caps 0
    while {[gets $input line] >= 0} {
        if {[string range $line 0 7] eq "*DESIGN "} {
            set line "*DESIGN \"$name\""
        } elseif {[string range $line 0 6] eq "*D_NET "} {
            set fields [split $line]
            set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $factor}]]]]
        } elseif {$line eq "*CAP"} {
            set in_caps 1
        } elseif {[string index $line 0] eq "*"} {
            set in_caps 0
        } elseif {$in_caps && $line ne ""} {
            set fields [split $line]
            set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $factor}]]]]
        }
        puts $output $line
    }
    close $input
    close $output
}

# Extract the routed wires with the technology LEF's via resistance, then
# scale the capacitance to the corner. The kit's rules are nominal only, and
# sign-off takes its slow and fast corners as their capacitance times 1.12
# and 0.88.
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}
with_lef_cut_resistance $tech_lef {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set nominal_spef $out_dir/logs/${design}_nominal.spef
write_spef $nominal_spef
scale_spef $nominal_spef $out_dir/${view_name}_$corner.spef [dict get $extraction_scale $corner] $view_name
file delete $nominal_spef
puts "views: parasitics of the $corner corner, nominal capacitance times [dict get $extraction_scale $corner]"
# Read the corner's SPEF back for the model. Under a hand-off name of its
# own the reader warns that the design name differs, and matches the nets
# by name all the same.
read_spef $out_dir/${view_name}_$corner.spef
puts [format "views: %s setup slack %.3f ns, hold slack %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name ${view_name}_$corner -cell_name $view_name $out_dir/${view_name}_$corner.lib

# Give a line of a view file the hand-off name, and stop if no line matches
proc rename_line {file pattern replacement} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -line $pattern $text $replacement text]} {
        error "views: no line of $file matches $pattern"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Write the abstract and the netlist once, in the slow session. Both
# commands name the macro and the module after the database's top, so a
# different hand-off name goes into their name lines afterwards.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$view_name.lef
    write_verilog -remove_cells $fill_cells $out_dir/$view_name.v
    if {$view_name ne $design} {
        rename_line $out_dir/$view_name.lef "^MACRO $design\$" "MACRO $view_name"
        rename_line $out_dir/$view_name.lef "^(\\s*FOREIGN) $design " "\\1 $view_name "
        rename_line $out_dir/$view_name.lef "^END $design\$" "END $view_name"
        rename_line $out_dir/$view_name.v "^module $design " "module $view_name "
        puts "views: abstract and netlist renamed from $design to $view_name"
    }
}
