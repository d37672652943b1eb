# Hand-off constraints of one mode

source flow/settings.tcl
set out_dir $::env(VIEWS_DIR)
set view_name [expr {[info exists ::env(VIEWS_NAME)] && $::env(VIEWS_NAME) ne "" ? $::env(VIEWS_NAME) : $design}]
set mode $::env(VIEWS_MODE)
set project_sdc $::env(VIEWS_MODE_SDC)
set corners $::env(VIEWS_CORNERS)
set release [lindex [split $::env(VIEWS_RELEASE) ,] 0]
regsub {^[^.]+\.} [file tail $project_sdc] "$view_name." handoff_name

# Load the delivered netlist and every corner's delivered parasitics. With
# all corners in one session, each clock's reference register is the one
# nearest the mean arrival at every corner.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $out_dir/$view_name.v
link_design $view_name
foreach corner $corners {
    read_spef -corner $corner $out_dir/${view_name}_$corner.spef
}

# Read the project's constraints as sign-off reads them, trees built
set ::clock_tree_built 1
read_sdc $project_sdc
write_sdc -no_timestamp $out_dir/logs/$view_name.$mode.signoff.sdc
puts "views: $mode constraints read from $project_sdc, core period $::core_period ns"

# Give the mid arrival of a clock's rising edge at a register clock pin
proc rising_arrival {pin clock corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "views: no rising $clock arrival at [get_full_name $pin] in the $corner corner"
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    expr {($early + $late) / 2.0 - $rise}
}

# Name the register that sign-off's at_mean_arrival counts each clock's
# budgets from, and show how far it lies from the mean at each corner
set channel [open $project_sdc]
set text [read $channel]
close $channel
set references {}
set reference_lines {}
foreach {line variable clock} [regexp -all -line -inline {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $text] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "views: $clock has no reference register, only '$words'"
    }
    set pin [lindex $words 3]
    set pin_name [get_full_name $pin]
    dict set references $variable [list $clock ${variable}_pin]
    lappend reference_lines "set ${variable}_pin \[get_pins {$pin_name}\]"
    set offsets [lmap corner $corners {
        format "%s %+.4f" $corner [expr {[rising_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
    }]
    puts "views: $clock budgets from $pin_name, ns from the mean arrival: [join $offsets {, }]"
}

# Fix the core period at the value that this release was built with
set period_block {(?:#[^\n]*\n)*set core_period [^\n]*\nif \{\[info exists ::env\(CORE_PERIOD\)\]\} \{\n[^\n]*\n\}\n}
regsub $period_block $text "# Functional core period of this release\nset core_period $::core_period\n" text

# Propagate the clocks without the flow's variable
set propagate_block {(?:#[^\n]*\n)*if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}\n}
regsub $propagate_block $text "# Propagate clocks through the routed trees\n\\1\n" text

# Put the reference registers where sign-off's sdc.tcl was sourced, drop
# the at_mean_arrival calls and spell out the words they gave
set map {}
dict for {variable reference} $references {
    lassign $reference clock pin_variable
    lappend map "{*}\$$variable" "-clock $clock -reference_pin \$$pin_variable"
}
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines "# Budgets against the input clocks count from the clock pin of the register" \
            "# nearest each clock's mean arrival, at every corner of the routed layout" {*}$reference_lines
    } elseif {![regexp {^\s*set \w+ \[at_mean_arrival \w+\]\s*$} $line]} {
        lappend lines [string map $map $line]
    }
}
set lines [linsert $lines 1 "# $view_name release $release, from $project_sdc and the routed layout"]
set text [join $lines "\n"]
regsub -all -line "^current_design $design\$" $text "current_design $view_name" text

# Stop on anything that still needs the sign-off installation or the flow
foreach {pattern what} {
    {^\s*source\s.*$}                              "a source command"
    {^.*(::env|\yenv\().*$}                        "an environment variable"
    {^.*(\$::\w|info exists ::).*$}                "a global variable"
    {^.*(at_mean_arrival|mean_clock_arrival).*$}   "a call into sign-off's sdc.tcl"
    {^.*\{\*\}\$.*$}                               "an expanded variable"
} {
    if {[regexp -line -- $pattern $text line]} {
        error "views: $handoff_name still holds $what: $line"
    }
}

# Write the hand-off file
set channel [open $out_dir/$handoff_name w]
puts $channel $text
close $channel
puts "views: wrote $out_dir/$handoff_name"
