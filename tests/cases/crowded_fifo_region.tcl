# Crowded drain FIFO region

# Move every channel flop into the region's second box: the block over the
# upper east bank, or the lower strip where the region has no blocks
source flow/drain_fifo.tcl
lassign [lindex [drain_fifo_boxes $block $bank_master $halo $fifo_block_width] 1] x1 y1 x2 y2
set columns [expr {($x2 - $x1) / 4800 - 2}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match u_channel* [string map {\\ ""} [$inst getName]]]} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x1 + 4800 * ($moved % $columns)}] [expr {$y1 + 3780 * (($moved / $columns) % 70)}]
    incr moved
}
puts "case: $moved channel flops moved into the drain FIFO block"
