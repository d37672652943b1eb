# Synchronizer stage moved behind a clock gate

# Take the first stage of the drain's first read pointer synchronizer off
# its leaf and onto the output of the first clk_core clock gate by name
set stage ""
set gates {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_drain.g_read_sync\[0\].u_sync.first_stage*} $name]} {
        set stage $inst
    }
    if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates [list $name $inst]
    }
}
set gate [lindex [lsort -index 0 $gates] 0 1]
set gated_net [[$gate findITerm GCLK] getNet]
set clock_pin [$stage findITerm CLK]
set old_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $gated_net
puts "case: [string map {\\ ""} [$stage getName]] moved from [$old_net getName] to [$gated_net getName], behind [string map {\\ ""} [$gate getName]]"
