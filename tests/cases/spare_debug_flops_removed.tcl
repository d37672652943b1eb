# Spare flops of clk_dbg taken out

set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [clock_port $inst] eq "clk_dbg"} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: $removed clk_dbg spare flops removed"
