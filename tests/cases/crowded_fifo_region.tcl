# Crowded drain FIFO region

# Move cells from outside the region into its second box, the channels'
# cells first, until their area is half the region's. The second box is the
# block over the upper east bank, or the lower strip where the region has
# no blocks.
source flow/drain_fifo.tcl
set boxes [drain_fifo_boxes $block $bank_master $halo $fifo_block_width]
set region_area 0.0
foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set region_area [expr {$region_area + double($bx2 - $bx1) * ($by2 - $by1)}]
}
lassign [lindex $boxes 1] x1 y1 x2 y2
set columns [expr {($x2 - $x1) / 4800 - 2}]
set candidates {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] || [string match $drain_fifo_pattern $name]} continue
    lappend candidates [list [expr {[string match u_channel* $name] ? 0 : 1}] $inst]
}
set moved 0
set moved_area 0.0
foreach entry [lsort -integer -index 0 $candidates] {
    if {$moved_area >= 0.5 * $region_area} break
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x1 + 4800 * ($moved % $columns)}] [expr {$y1 + 3780 * (($moved / $columns) % 70)}]
    set moved_area [expr {$moved_area + double([$master getWidth]) * [$master getHeight]}]
    incr moved
}
puts [format "case: %d cells of %.0f um2 moved into the drain FIFO region's second box" $moved [expr {$moved_area / 1e6}]]
