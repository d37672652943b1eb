# Hand-off view check

source flow/settings.tcl
set view_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set view_name [expr {[info exists ::env(VIEWS_NAME)] && $::env(VIEWS_NAME) ne "" ? $::env(VIEWS_NAME) : $design}]
set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$view_dir/$view_name.lef"}]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set failures {}

proc miss {text} {
    global failures
    lappend failures $text
    puts "MISS  $text"
}

proc pass {text} {
    puts "PASS  $text"
}

proc direction_word {direction} {
    string map {INPUT input OUTPUT output INOUT bidirect} $direction
}

# Collect the names that lines of a view give, from its first lines where a
# line count is given
proc names_in {file pattern {line_count 0}} {
    set channel [open $file]
    if {$line_count} {
        set lines {}
        while {[llength $lines] < $line_count && [gets $channel line] >= 0} {
            lappend lines $line
        }
        set text [join $lines "\n"]
    } else {
        set text [read $channel]
    }
    close $channel
    lsort -unique [lmap {match name} [regexp -all -line -inline $pattern $text] { set name }]
}

# Read back the hand-off name from every view
puts "views: hand-off name $view_name"
set named_views [list netlist module $view_dir/$view_name.v {^\s*module\s+([^\s(;]+)} 0 \
                     abstract macro $lef_file {^\s*MACRO\s+(\S+)} 0]
foreach corner $corners {
    lappend named_views "$corner model" cell $view_dir/${view_name}_$corner.lib {^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)} 0 \
        "$corner parasitics" design $view_dir/${view_name}_$corner.spef {^\*DESIGN\s+"([^"]*)"} 50
}
set constraint_files [lsort [glob -nocomplain $view_dir/$view_name.*.sdc]]
if {![llength $constraint_files]} {
    miss "no constraints named $view_name.*.sdc in $view_dir"
}
foreach sdc $constraint_files {
    lappend named_views "constraints [file tail $sdc]" current_design $sdc {^\s*current_design\s+(\S+)} 0
}
foreach {view kind file pattern line_count} $named_views {
    if {![file exists $file]} {
        miss "$view: no file $file"
        continue
    }
    set names [names_in $file $pattern $line_count]
    if {$kind eq "current_design" && ![llength $names]} {
        pass "$view sets no current design"
    } elseif {$names ne [list $view_name]} {
        miss "$view names $kind [expr {[llength $names] ? $names : {none}}], not $view_name"
    } else {
        pass "$view names $kind $view_name"
    }
}

# Stop where a view lacks the name, because the checks below find each view by it
if {[llength $failures]} {
    puts "views: [llength $failures] checks missed"
    exit 1
}

# Link the hand-off netlist with the functional constraints
puts "views: netlist $view_dir/$view_name.v"
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $view_dir/$view_name.v
link_design $view_name
read_sdc $view_dir/$view_name.func.sdc
set block [ord::get_db_block]

# Sort the ports into clocks, held inputs, unconnected ones and the rest
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[get_property [get_ports $name] direction] eq "input"} {
            lappend clock_ports $name
        }
    }
}
set ports {}
set timed_ports {}
set held_ports {}
set open_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [direction_word [$bterm getIoType]]
    set port_pin [sta::get_port_pin [get_ports $name]]
    if {[llength [[$bterm getNet] getITerms]] == 0} {
        lappend open_ports $name
    } elseif {[sta::pin_case_logic_value $port_pin] ne "X"} {
        lappend held_ports $name
    } elseif {$name ni $clock_ports} {
        lappend timed_ports $name
    }
}
puts "views: [dict size $ports] ports, clocks $clock_ports, held [lsort $held_ports], [llength $open_ports] without a load"

# Compare the abstract's pins with the netlist's ports
puts "views: abstract $lef_file"
read_lef $lef_file
set master [[ord::get_db] findMaster $view_name]
if {$master eq "NULL"} {
    error "$lef_file has no macro $view_name"
}
set pins {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    dict set pins [$mterm getName] [list [direction_word [$mterm getIoType]] [$mterm getSigType] [lsort -unique $layers]]
}
set lost {}
set turned {}
set stray_layers {}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend lost $name
        continue
    }
    lassign [dict get $pins $name] pin_direction use layers
    if {$pin_direction ne $direction} {
        lappend turned $name
    }
    set off_layers [lmap layer $layers { expr {$layer in $signal_layers ? [continue] : $layer} }]
    if {![llength $layers] || [llength $off_layers]} {
        lappend stray_layers $name
    }
}
if {[llength $lost]} {
    miss "abstract lacks [llength $lost] of [dict size $ports] ports: [lrange $lost 0 9]"
} else {
    pass "abstract has all [dict size $ports] ports"
}
if {[llength $turned] || [llength $stray_layers]} {
    miss "abstract pins with the wrong direction: $turned, with shapes off $signal_layers or none: $stray_layers"
} else {
    pass "abstract signal pins match the ports' directions and lie on [lindex $signal_layers 0] to [lindex $signal_layers end]"
}

# Find the supplies on their own layer and every signal layer blocked
foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply]} {
        miss "abstract has no $supply pin"
    } elseif {[dict get $pins $supply] ne [list bidirect $use $supply_layer]} {
        miss "abstract $supply pin is [dict get $pins $supply], not bidirect $use on $supply_layer"
    } else {
        pass "abstract $supply pin on $supply_layer"
    }
}
set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] || $name in {VDD VSS} ? [continue] : $name} }]
if {[llength $extra]} {
    miss "abstract has pins that the netlist lacks: [lrange $extra 0 9]"
}
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set open_layers [lmap layer $signal_layers { expr {$layer in $blocked ? [continue] : $layer} }]
if {[llength $open_layers]} {
    miss "abstract has no obstruction on $open_layers"
} else {
    pass "abstract blocks [lindex $signal_layers 0] to [lindex $signal_layers end]"
}

# Compare the abstract's size and pin shapes, the supplies' too, with a
# reference abstract, where one is given, so that either layout drops into
# the same place
proc abstract_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [list [$mterm getIoType] [lsort $boxes]]
    }
    return $shapes
}

# Name the side of the abstract's edge that each pin touches
proc pin_sides {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set sides {}
    foreach mterm [$master getMTerms] {
        set side none
        foreach mpin [$mterm getMPins] {
            set box [$mpin getBBox]
            if {[$box xMin] <= 0} { set side west }
            if {[$box xMax] >= $width} { set side east }
            if {[$box yMin] <= 0} { set side south }
            if {[$box yMax] >= $height} { set side north }
        }
        dict set sides [$mterm getName] $side
    }
    return $sides
}

# Place a box of a DEF pin by the pin's origin and orientation
proc place_box {box x y orientation} {
    lassign $box layer x1 y1 x2 y2
    set corners {}
    foreach {u v} [list $x1 $y1 $x2 $y2] {
        lappend corners {*}[dict get [dict create N [list $u $v] S [list [expr {-$u}] [expr {-$v}]] \
                                         W [list [expr {-$v}] $u] E [list $v [expr {-$u}]] \
                                         FN [list [expr {-$u}] $v] FS [list $u [expr {-$v}]] \
                                         FW [list $v $u] FE [list [expr {-$v}] [expr {-$u}]]] $orientation]
    }
    lassign $corners u1 v1 u2 v2
    list $layer [expr {min($u1, $u2) + $x}] [expr {min($v1, $v2) + $y}] [expr {max($u1, $u2) + $x}] [expr {max($v1, $v2) + $y}]
}

# Read the units, the die size and every pin's shapes from a DEF, from the
# die's corner and no further than the pins. A pin whose shapes can't be
# read gets none, so it differs from any abstract.
proc routed_pins {def_file} {
    set units ""
    set die ""
    set pins {}
    set in_pins 0
    set statement ""
    set channel [open $def_file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {!$in_pins} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x1 die_y1 die_x2 die_y2]} {
                set die [list [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
            }
            set in_pins [expr {$die ne "" && [regexp {^PINS \d+ ;} $line]}]
            continue
        }
        if {[string match "END PINS*" $line]} break
        append statement " " $line
        if {[string index $line end] ne ";"} continue
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
            error "unreadable pin in $def_file: [string range $statement 0 80]"
        }
        set boxes {}
        foreach port [split [regsub -all {\+ PORT} $statement "\x01"] "\x01"] {
            set shapes [regexp -all -inline {\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port]
            if {![llength $shapes]} continue
            if {[string match "*POLYGON*" $port]
                || ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> x y orientation]} {
                set boxes {}
                break
            }
            foreach {match layer x1 y1 x2 y2} $shapes {
                lappend boxes [place_box [list $layer $x1 $y1 $x2 $y2] [expr {$x - $die_x1}] [expr {$y - $die_y1}] $orientation]
            }
        }
        dict set pins $name [lsort $boxes]
        set statement ""
    }
    close $channel
    list $units $die $pins
}

# Hold the abstract's size and every pin shape, the supplies' too, to the
# routed DEF
set routed_def [expr {[info exists ::env(VIEWS_ROUTED_DEF)] ? $::env(VIEWS_ROUTED_DEF) : ""}]
if {$routed_def eq "" || ![file exists $routed_def]} {
    miss "no routed DEF to compare the abstract with: '$routed_def'"
} else {
    puts "views: routed DEF $routed_def"
    lassign [routed_pins $routed_def] units die routed
    set size [list [$master getWidth] [$master getHeight]]
    set database_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {$units ne $database_units} {
        miss "routed DEF has '$units' units a micron, the abstract $database_units"
    } elseif {$die eq ""} {
        miss "no die area in $routed_def"
    } elseif {$size ne $die} {
        miss "abstract is $size, the routed die $die in database units"
    } else {
        pass "abstract has the routed die's size, $size in database units"
    }
    set shapes [dict map {name pin} [abstract_shapes $master] { lindex $pin 1 }]
    set differing {}
    foreach name [lsort -unique [concat [dict keys $shapes] [dict keys $routed]]] {
        if {![dict exists $shapes $name] || ![dict exists $routed $name]
            || ![llength [dict get $routed $name]] || [dict get $shapes $name] ne [dict get $routed $name]} {
            lappend differing $name
        }
    }
    if {[llength $differing]} {
        miss "abstract differs from the routed DEF at [llength $differing] pins: [lrange $differing 0 9]"
    } else {
        pass "abstract has the routed DEF's [dict size $routed] pins, supplies included, each on its layers and shapes"
    }
}

# The reference is either a layout of the same block, whose size and pin
# shapes must be equal, or another product of the family, whose pins must
# be equal in name and side, with the abstract the size of the routed die
set reference_design [expr {[info exists ::env(VIEWS_REFERENCE_DESIGN)] && $::env(VIEWS_REFERENCE_DESIGN) ne ""
                            ? $::env(VIEWS_REFERENCE_DESIGN) : $design}]
set reference_match [expr {[info exists ::env(VIEWS_REFERENCE_MATCH)] && $::env(VIEWS_REFERENCE_MATCH) ne ""
                           ? $::env(VIEWS_REFERENCE_MATCH) : "shapes"}]
if {[info exists ::env(VIEWS_REFERENCE_LEF)] && $::env(VIEWS_REFERENCE_LEF) ne ""} {
    set size [list [$master getWidth] [$master getHeight]]
    set shapes [abstract_shapes $master]
    set channel [open $::env(VIEWS_REFERENCE_LEF)]
    set reference_text [read $channel]
    close $channel
    puts "views: reference abstract $::env(VIEWS_REFERENCE_LEF), matched by $reference_match"
    file mkdir $view_dir/logs
    set reference_copy $view_dir/logs/reference_abstract.lef
    set channel [open $reference_copy w]
    puts $channel [string map [list "MACRO $reference_design" "MACRO ${view_name}_reference" \
                                    "END $reference_design" "END ${view_name}_reference"] $reference_text]
    close $channel
    read_lef $reference_copy
    set reference [[ord::get_db] findMaster ${view_name}_reference]
    if {$reference eq "NULL"} {
        miss "reference abstract has no macro $reference_design"
    } elseif {$reference_match eq "sides"} {
        set sides [pin_sides $master]
        set reference_sides [pin_sides $reference]
        set differing {}
        foreach name [lsort -unique [concat [dict keys $sides] [dict keys $reference_sides]]] {
            if {![dict exists $sides $name] || ![dict exists $reference_sides $name]
                || [dict get $sides $name] ne [dict get $reference_sides $name]} {
                lappend differing $name
            }
        }
        if {[llength $differing]} {
            miss "abstract differs from the reference at [llength $differing] pins: [lrange $differing 0 9]"
        } else {
            pass "abstract has the reference's [dict size $sides] pins, supplies included, each on its side"
        }
    } else {
        set reference_size [list [$reference getWidth] [$reference getHeight]]
        if {$size ne $reference_size} {
            miss "abstract is $size, the reference $reference_size in database units"
        } else {
            pass "abstract has the reference's size, $size in database units"
        }
        set reference_shapes [abstract_shapes $reference]
        set differing {}
        foreach name [lsort -unique [concat [dict keys $shapes] [dict keys $reference_shapes]]] {
            if {![dict exists $shapes $name] || ![dict exists $reference_shapes $name]
                || [dict get $shapes $name] ne [dict get $reference_shapes $name]} {
                lappend differing $name
            }
        }
        if {[llength $differing]} {
            miss "abstract differs from the reference at [llength $differing] pins: [lrange $differing 0 9]"
        } else {
            pass "abstract has the reference's [dict size $shapes] pins, supplies included, each on its layers and shapes"
        }
    }
}

# Read each corner's extraction onto the netlist
foreach corner $corners {
    set spef $view_dir/${view_name}_$corner.spef
    puts "views: parasitics $spef"
    read_spef $spef
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {![string match */* $name] || [catch {get_pins $name} pin]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare $name
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        miss "$corner parasitics: no annotation report"
    } elseif {[llength $bare]} {
        miss "$corner parasitics: [llength $bare] drivers with loads have no wires: [lrange $bare 0 4]"
    } else {
        pass "$corner parasitics cover every net with a load ($unannotated drivers without a load have none)"
    }
}

# Check each corner's model for ports and arcs from the clocks
foreach corner $corners {
    set lib_file $view_dir/${view_name}_$corner.lib
    puts "views: timing model $lib_file"
    read_liberty $lib_file
    set cell [get_lib_cells ${view_name}_$corner/$view_name]
    set lib_ports {}
    foreach lib_pin [get_lib_pins ${view_name}_$corner/$view_name/*] {
        if {![$lib_pin is_bus]} {
            dict set lib_ports [$lib_pin name] [get_property $lib_pin direction]
        }
    }
    set lost {}
    dict for {name direction} $ports {
        if {![dict exists $lib_ports $name] || [dict get $lib_ports $name] ne $direction} {
            lappend lost $name
        }
    }
    if {[llength $lost]} {
        miss "$corner model lacks [llength $lost] ports or has them turned: [lrange $lost 0 9]"
    } else {
        pass "$corner model has all [dict size $ports] ports"
    }

    # Collect the clock each port is timed against
    set related {}
    set arc_count 0
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from eq "NULL" || $to eq "NULL" || [$from name] ni $clock_ports} continue
        dict lappend related [$to name] [$from name]
        dict lappend related [$from name] [$to name]
        incr arc_count
    }
    set untimed [lmap name [concat $clock_ports $timed_ports] { expr {[dict exists $related $name] ? [continue] : $name} }]
    if {[llength $untimed]} {
        miss "$corner model has no arc from a clock at [llength $untimed] ports: [lrange $untimed 0 9]"
    } else {
        pass "$corner model times [llength $timed_ports] ports by $arc_count arcs from [llength $clock_ports] clocks"
    }

    # Average the first entries of the delay tables and read each clock's
    # least period, to put the corners in order
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set delays [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(\s*"([-0-9.eE+]+)} $text]
    set values [lmap {match value} $delays { set value }]
    set speed($corner,delay) [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
    set periods [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(\w+\) \{\s*values\("([0-9.eE+-]+)"} $text]
    foreach {match clock period} $periods {
        set speed($corner,$clock) $period
    }
    puts [format "views: %s model, %d delay tables, mean first entry %.3f ns, least periods %s" $corner \
              [llength $values] $speed($corner,delay) [lmap {match clock period} $periods { list $clock $period }]]
}

# Hold the slow model's least core period to the grade's, where one is given
if {[info exists ::env(VIEWS_PERIOD_LIMIT)] && $::env(VIEWS_PERIOD_LIMIT) ne ""} {
    set limit $::env(VIEWS_PERIOD_LIMIT)
    if {![info exists speed(slow,clk_core)]} {
        miss "slow model has no least period for clk_core to hold to $limit ns"
    } elseif {$speed(slow,clk_core) > $limit} {
        miss [format "slow model's least clk_core period %.3f ns is over %.3f ns" $speed(slow,clk_core) $limit]
    } else {
        pass [format "slow model's least clk_core period %.3f ns is within %.3f ns" $speed(slow,clk_core) $limit]
    }
}

# Put the corners' delays in order, which a session with several corners breaks
set order [lmap corner {slow typ fast} { expr {$corner in $corners ? $corner : [continue]} }]
set ordered 1
foreach slower [lrange $order 0 end-1] faster [lrange $order 1 end] {
    foreach measure [concat delay $clock_ports] {
        if {![info exists speed($faster,$measure)] || ![info exists speed($slower,$measure)]} {
            miss "$faster or $slower model has no $measure figure"
            set ordered 0
        } elseif {$speed($faster,$measure) >= $speed($slower,$measure)} {
            miss [format "%s model is no faster than %s in %s (%.3f against %.3f ns)" $faster $slower $measure \
                      $speed($faster,$measure) $speed($slower,$measure)]
            set ordered 0
        }
    }
}
if {$ordered} {
    pass "models' delays and clock periods fall in the order [join $order {, }]"
}

# Stop on any miss
if {[llength $failures]} {
    puts "views: [llength $failures] checks missed"
    exit 1
}
puts "views: every check passed"
