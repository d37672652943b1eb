# Spare flops taken out of the upper half

set removed 0
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [[$inst getBBox] yMin] > $middle} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: $removed spare flops removed above the packer band"
