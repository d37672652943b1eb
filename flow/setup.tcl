# Views, corners and constraints

set_thread_count $thread_count

# Read both timing corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Read the previous stage's database, or the technology, cells and netlist
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $design
}

# Read the constraints and stop at any name that matches nothing
foreach sdc $sdc_file {
    tee -variable sdc_log [list read_sdc $sdc]
    if {[regexp -line {^.*(not found|matches nothing|no such).*$} $sdc_log line]} {
        error "constraints name something that is not in the design: $line"
    }
}

# Wire parasitics
source $platform/setRC.tcl
set_dont_use $dont_use_cells
