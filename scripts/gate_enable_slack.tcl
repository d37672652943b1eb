# Clock gate enable timing

source flow/settings.tcl

# Read the slow corner alone, with the routed wires
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(GATE_ENABLE_DB)
set ::clock_tree_built 1
foreach sdc $::env(GATE_ENABLE_SDC) {
    read_sdc $sdc
}
read_spef $::env(GATE_ENABLE_SPEF)

# Report each gate's clock arrival, enable arrival and setup slack
set count 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "sg13g2_slgcp_1"} continue
    set name [get_full_name $inst]
    set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set enable_pin [get_pins $name/GATE]
    set enable_arrival [get_property $enable_pin arrival_max_rise]
    set enable_fall [get_property $enable_pin arrival_max_fall]
    set slack [get_property $enable_pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        error "no setup check at $name/GATE"
    }
    puts [format "gate %-52s clock %6.3f enable %6.3f slack %6.3f" [string map {\\ ""} $name] $clock_arrival \
              [expr {max($enable_arrival, $enable_fall)}] $slack]
    incr count
}
puts "gates: $count"
