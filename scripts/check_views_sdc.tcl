# Hand-off constraint check

set view_dir $::env(VIEWS_DIR)
set view_name $::env(VIEWS_NAME)
set sdc_dir [expr {[info exists ::env(VIEWS_SDC_DIR)] && $::env(VIEWS_SDC_DIR) ne "" ? $::env(VIEWS_SDC_DIR) : $view_dir}]
set modes $::env(VIEWS_SDC_MODES)
set extras [expr {[info exists ::env(VIEWS_SDC_EXTRAS)] ? $::env(VIEWS_SDC_EXTRAS) : ""}]
set compare_dir [expr {[info exists ::env(VIEWS_SDC_COMPARE_DIR)] ? $::env(VIEWS_SDC_COMPARE_DIR) : ""}]
set hidden_dir $::env(VIEWS_SDC_HIDDEN)
set log_dir $::env(VIEWS_SDC_LOG_DIR)
set session_script [file join [file dirname [info script]] read_views_sdc.tcl]
set failures 0
file mkdir $log_dir

# Print one verdict line and count the failures
proc verdict {ok text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
}

# Find what in a file's text needs more than the netlist, the parasitics
# and the libraries: the environment, global variables, sourced scripts
proc outside_reads {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set faults {}
    foreach {pattern what} {
        {^\s*source\s.*$}                                 "sources a script"
        {^.*(::env|\yenv\().*$}                           "reads the environment"
        {^.*(\$::(?!env)\w|info exists ::(?!env)\w).*$}  "reads a global variable"
        {^.*(at_mean_arrival|mean_clock_arrival).*$}      "calls a sign-off procedure"
    } {
        if {[regexp -line -- $pattern $text line]} {
            lappend faults "$what ([string trim $line])"
        }
    }
    return $faults
}

# Check the inputs that every session reads
set libs $::env(VIEWS_SDC_LIBS)
set inputs [concat $libs [list $view_dir/$view_name.v $view_dir/${view_name}_slow.spef]]
foreach input $inputs {
    if {![file exists $input]} {
        verdict 0 "no file $input"
    }
}
puts "views sdc: netlist $view_dir/$view_name.v, parasitics $view_dir/${view_name}_slow.spef"
puts "views sdc: libraries [join [lmap lib $libs { file tail $lib }] {, }]"

# Hide the sign-off installation from the sessions, where this machine has one
if {[file isdirectory $hidden_dir]} {
    set launch [list unshare -rm sh -c "mount -t tmpfs hidden $hidden_dir && exec \"\$@\"" session]
    puts "views sdc: each session runs with an empty $hidden_dir"
} else {
    set launch {}
    puts "views sdc: no $hidden_dir on this machine"
}

# Read each mode's files in a session of its own
foreach mode $modes {
    set sdc_files [concat [list $view_name.$mode.sdc] [lmap extra $extras { string cat $view_name.$extra.sdc }]]
    set log $log_dir/$mode.log
    puts "views sdc: $mode mode reads [join $sdc_files {, }] from $sdc_dir, log in $log"

    # Judge each file's text before the session reads it
    set text_faults {}
    foreach sdc $sdc_files {
        if {![file exists $sdc_dir/$sdc]} {
            dict set text_faults $sdc [list "no file $sdc_dir/$sdc"]
        } else {
            dict set text_faults $sdc [outside_reads $sdc_dir/$sdc]
        }
    }

    # Run the mode's session and collect each step's lines
    set ::env(VIEWS_SDC_DIR) $sdc_dir
    set ::env(VIEWS_SDC_MODE) $mode
    set ::env(VIEWS_SDC_FILES) $sdc_files
    set written $log_dir/$view_name.$mode.read.sdc
    set ::env(VIEWS_SDC_WRITTEN) [expr {$compare_dir ne "" ? $written : ""}]
    file delete $written
    set command [concat $launch [list sta -no_init -no_splash -threads 4 -exit $session_script]]
    if {[catch {open |[concat $command [list 2>@1]] r} pipe]} {
        verdict 0 "$mode session could not start: $pipe"
        continue
    }
    set output [open $log w]
    set steps {}
    set ended {}
    set label session
    set last_line ""
    set done 0
    while {[gets $pipe line] >= 0} {
        puts $output $line
        if {[regexp {^@@ begin (.*)$} $line -> label]} {
            dict set steps $label {}
        } elseif {[regexp {^@@ end } $line]} {
            lappend ended $label
            set label session
        } elseif {$line eq "@@ done"} {
            set done 1
        } else {
            dict lappend steps $label $line
            set last_line $line
        }
    }
    close $output
    set status "exit 0"
    if {[catch {close $pipe} message]} {
        set status [lindex [split $message "\n"] 0]
    }
    set done [expr {$done && $status eq "exit 0"}]

    # Give a verdict on the session's own steps
    set session_faults {}
    dict for {label lines} $steps {
        if {[string match "constraints *" $label]} continue
        if {$label ni $ended && $label ne "session"} {
            lappend session_faults "ended while on $label"
        }
        set faults [lsearch -all -inline -regexp $lines {^(Error|Warning)\y}]
        if {[llength $faults]} {
            lappend session_faults "$label: [lindex $faults 0]"
        }
        foreach line [lsearch -all -inline -regexp $lines {^(clock \S+ period|worst slack)}] {
            puts "views sdc: $mode $line"
        }
    }
    if {!$done} {
        lappend session_faults "the session ended early ($status, last line '$last_line')"
    }
    if {[llength $session_faults]} {
        verdict 0 "$mode session: [join $session_faults {; }]"
    } else {
        verdict 1 "$mode session read every input and timed the block"
    }

    # Give a verdict on each file
    foreach sdc $sdc_files {
        set label "constraints $sdc"
        set faults {}
        if {$label ni $ended} {
            lappend faults "not read to its end"
        } else {
            set messages [lsearch -all -inline -regexp [dict get $steps $label] {^(Error|Warning)\y}]
            if {[llength $messages] > 1} {
                lappend faults "[lindex $messages 0] ([llength $messages] messages in all)"
            } elseif {[llength $messages]} {
                lappend faults [lindex $messages 0]
            }
        }
        lappend faults {*}[dict get $text_faults $sdc]
        if {[llength $faults]} {
            verdict 0 "$mode $sdc: [join $faults {; }]"
        } else {
            verdict 1 "$mode $sdc loads alone"
        }
    }

    # Hold the mode file, as the session read it, to the project's own file
    # as sign-off's sdc.tcl resolved it in the routed-layout session
    if {$compare_dir ne ""} {
        set reference $compare_dir/$view_name.$mode.signoff.sdc
        if {![file exists $reference] || ![file exists $written]} {
            verdict 0 "$mode $view_name.$mode.sdc: no constraints to compare ($reference, $written)"
        } else {
            set channel [open $reference]
            set expected [split [read $channel] "\n"]
            close $channel
            set channel [open $written]
            set found [split [read $channel] "\n"]
            close $channel
            set line_number 0
            foreach wanted $expected got $found {
                incr line_number
                if {$wanted ne $got} break
            }
            if {$expected eq $found} {
                verdict 1 "$mode $view_name.$mode.sdc equals the project's constraints as sign-off's procedures resolve them, [llength $expected] lines as written back"
            } else {
                verdict 0 "$mode $view_name.$mode.sdc differs from the project's constraints as sign-off's procedures resolve them, at line $line_number: '$got' against '$wanted'"
            }
        }
    }
}

# Give the result
if {$failures} {
    puts "views sdc: FAIL, $failures failed"
    exit 1
}
puts "views sdc: PASS"
