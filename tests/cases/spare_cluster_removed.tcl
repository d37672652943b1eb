# Spare cluster nearest the core's south-west corner removed

set core [$block getCoreArea]
set nearest ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set distance [expr {([$box xCenter] - [$core xMin]) + ([$box yCenter] - [$core yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $cluster $distance]
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match "spare_[lindex $nearest 0]_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: cluster [lindex $nearest 0] removed, $removed cells"
