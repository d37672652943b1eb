# Core clock pin inside the register port's span

set register_west ""
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    set x [[lindex [$bterm getBPins] 0] getBBox]
    set register_west [expr {$register_west eq "" ? [$x xMin] : min($register_west, [$x xMin])}]
}
set bterm [$block findBTerm clk_core]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set x1 [expr {$register_west + 10000}]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x1 $y1 [expr {$x1 + $width}] $y2
$bpin setPlacementStatus PLACED
puts "case: clk_core moved to [expr {$x1 / 1000.0}] um, 10 um east of the register port's west end"
