# Spare cluster that most cells rely on alone, removed

set units [expr {double([$block getDefUnits])}]
set members {}
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $point
    } else {
        lappend cells $point
    }
}
set centres {}
dict for {cluster points} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set centres $cluster [list $x $y]
}

# Count the cells that only one cluster reaches
set alone {}
foreach cell $cells {
    lassign $cell x y
    set reaching {}
    dict for {cluster centre} $centres {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) <= 250.0} {
            lappend reaching $cluster
        }
    }
    if {[llength $reaching] == 1} {
        dict incr alone [lindex $reaching 0]
    }
}
set chosen [lindex [lsort -integer -decreasing -stride 2 -index 1 $alone] 0]

set removed 0
foreach inst [$block getInsts] {
    if {[string match "spare_${chosen}_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: cluster $chosen removed, $removed cells, [dict get $alone $chosen] cells reached by it alone"
