# Ungated clock check of synchronizers and spare flops

source flow/settings.tcl
set database $::env(UNGATED_CHECK_DB)

# Module instances of the two-flop synchronizers and reset synchronizers,
# and the names of their stages
set synchronizers {
    {u_drain\.g_read_sync\[\d+\]\.u_sync}                {first_stage q}
    {u_drain\.u_clear_sync}                             {first_stage q}
    {u_drain\.u_serializer\.g_write_sync\[\d+\]\.u_sync} {first_stage q}
    {u_drain\.u_serializer\.u_request_sync}             {first_stage q}
    {u_drain\.u_serializer\.u_clear_sync}               {first_stage q}
    {u_registers\.u_port\.u_done_sync}                  {first_stage q}
    {u_registers\.u_request_sync}                       {first_stage q}
    {u_reset_core}                                      {first_stage second_stage}
    {u_reset_trc}                                       {first_stage second_stage}
    {u_reset_dbg}                                       {first_stage second_stage}
    {u_reset_lane}                                      {first_stage second_stage}
    {u_reset_core_dbg}                                  {first_stage second_stage}
}
set spare_flop_pattern {^spare_\d+_flop_\d+$}

# Stages that the specification's crossing table lists
set synchronizer_stage_count 44

set failures {}

proc miss {text} {
    global failures
    lappend failures $text
    puts "MISS  $text"
}

proc plain {name} {
    string map {\\ ""} $name
}

# Read the database, as the layout tool's own or as DEF
puts "check: $database"
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# Apply a bad input's change to the design, for the check's own test
if {[info exists ::env(UNGATED_CHECK_CASE)] && $::env(UNGATED_CHECK_CASE) ne ""} {
    puts "check: applying $::env(UNGATED_CHECK_CASE)"
    source $::env(UNGATED_CHECK_CASE)
}

# Return the clock port of a sink and the clock gates on the way, walking
# back through buffers, inverters and gates. Any other cell stops the walk.
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            return [list "" $gates "no clock net"]
        }
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $gates ""]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gates "net [$net getName] has no driver"]
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            lappend gates "[plain [$driver getName]] ([[$driver getMaster] getName])"
            set iterm [$driver findITerm CLK]
            continue
        }
        set inputs [lmap candidate [$driver getITerms] {
            expr {[$candidate isInputSignal] && [$candidate getSigType] ni {POWER GROUND} ? $candidate : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return [list "" $gates "driven by [plain [$driver getName]] ([[$driver getMaster] getName])"]
        }
        set iterm [lindex $inputs 0]
    }
    return [list "" $gates "no port within 64 cells"]
}

# Collect the synchronizer stages by module instance, and the spare flops
set sinks {}
set found {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp $spare_flop_pattern $name]} {
        dict lappend sinks "spare flops" $inst
        continue
    }
    foreach {module stages} $synchronizers {
        if {[regexp "^($module)\\.([join $stages |])(\\$|\$)" $name -> instance stage]} {
            dict lappend sinks synchronizers $inst
            dict set found $module $instance $stage 1
        }
    }
}
foreach {module stages} $synchronizers {
    if {![dict exists $found $module]} {
        miss "no synchronizer matches $module"
        continue
    }
    dict for {instance seen} [dict get $found $module] {
        foreach stage $stages {
            if {![dict exists $seen $stage]} {
                miss "$instance has no $stage register"
            }
        }
    }
}
set stage_count [expr {[dict exists $sinks synchronizers] ? [llength [dict get $sinks synchronizers]] : 0}]
if {$stage_count != $synchronizer_stage_count} {
    miss "$stage_count synchronizer stages, where the crossing table lists $synchronizer_stage_count"
}
if {$spare_pitch ne "" && ![dict exists $sinks "spare flops"]} {
    miss "the settings ask for spare cells, but there is no spare flop"
}

# Judge each sink's clock: from its port with no gate on the way
dict for {group members} $sinks {
    set gated 0
    set untraced 0
    set ports {}
    foreach inst $members {
        set name [plain [$inst getName]]
        lassign [clock_source $inst] port gates reason
        if {$port eq ""} {
            miss "$name: clock not traced to a port, $reason"
            incr untraced
        } elseif {[llength $gates]} {
            miss "$name: $port through clock gate [join $gates {, }]"
            incr gated
        } else {
            dict incr ports $port
        }
    }
    set text [format "%d %s, %s" [llength $members] $group \
                  [join [lmap {port count} $ports { format "%d on %s" $count $port }] ", "]]
    if {$gated || $untraced} {
        miss "$text, $gated behind a clock gate, $untraced not traced"
    } else {
        puts "PASS  $text, none behind a clock gate"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] misses"
    exit 1
}
puts "check: every synchronizer stage and spare flop is on an ungated clock"
