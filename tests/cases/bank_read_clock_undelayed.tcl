# Read register moved onto its undelayed leaf

# Take the first read register of the last bank off its delayed leaf and
# onto the net that feeds the leaf's buffer
set names [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^u_ring\.g_read\[\d+\]\.value\[0\]} [string map {\\ ""} [$inst getName]]] ? [$inst getName] : [continue]}
}]]
set register [$block findInst [lindex $names end]]
set clock_pin [$register findITerm CLK]
set delayed_net [$clock_pin getNet]
set leaf_buffer ""
foreach iterm [$delayed_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
    }
}
set undelayed_net [[$leaf_buffer findITerm A] getNet]
$clock_pin disconnect
$clock_pin connect $undelayed_net
puts "case: [string map {\\ ""} [$register getName]] moved from [$delayed_net getName] to [$undelayed_net getName], ahead of [$leaf_buffer getName]"
