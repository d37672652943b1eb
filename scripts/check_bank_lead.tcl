# Bank clock lead check

source flow/settings.tcl
set database $::env(BANK_LEAD_DB)
set parasitics $::env(BANK_LEAD_SPEF)
if {$bank_read_clock_buffer eq ""} {
    error "the settings put no buffer between the read registers and their leaves, so there is no lead to judge"
}

# Name the read registers by bank index and bit
set read_register_pattern {^u_ring\.g_read\[(\d+)\]\.value\[(\d+)\]}

set failures {}

proc miss {text} {
    global failures
    lappend failures $text
    puts "MISS  $text"
}

proc plain {name} {
    string map {\\ ""} $name
}

# Read the slow corner and the routed database
puts "check: $database with $parasitics, slow corner"
foreach lib $slow_libs {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# Apply a bad input's change to the design, for the check's own test
if {[info exists ::env(BANK_LEAD_CASE)] && $::env(BANK_LEAD_CASE) ne ""} {
    puts "check: applying $::env(BANK_LEAD_CASE)"
    source $::env(BANK_LEAD_CASE)
}

# Read the constraints with the tree built, and the parasitics
set ::clock_tree_built 1
foreach sdc $::env(BANK_LEAD_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
read_spef $parasitics

# Find the banks and their read registers by name
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {![regexp $bank_pattern [plain [$inst getName]] -> index]} {
        error "bank [plain [$inst getName]] has no index in its name"
    }
    dict set banks $index $inst
}
if {![dict size $banks]} {
    error "no instance of $bank_master"
}
set readers {}
foreach inst [$block getInsts] {
    if {[regexp $read_register_pattern [plain [$inst getName]] -> index bit]} {
        dict set readers $index $bit $inst
    }
}
puts "check: [dict size $banks] banks of $bank_master, lead of at least [format %.3f $bank_read_clock_lead] ns"

# Return the bank data pin that drives a register's D through buffers and
# inverters, with the number of cells between them
proc data_source {register} {
    set iterm [$register findITerm D]
    for {set depth 0} {$depth <= 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list [plain [$inst getName]]/[[$driver getMTerm] getName] $depth]
        }
        set inputs [lmap candidate [$inst getITerms] {
            expr {[$candidate isInputSignal] && [$candidate getSigType] ni {POWER GROUND} ? $candidate : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

# Judge every read register of each bank: its data from the bank's own
# pin, its clock from one of the bank's delayed leaves, and its lead
dict for {index bank} $banks {
    set bank_name [plain [$bank getName]]
    set leaf_prefix "[string map {. _} $bank_name]_read_clock_"
    set data_pins [lmap iterm [$bank getITerms] {
        expr {[string match A_DOUT* [[$iterm getMTerm] getName]] ? $iterm : [continue]}
    }]
    set registers [expr {[dict exists $readers $index] ? [dict get $readers $index] : {}}]
    if {[dict size $registers] != [llength $data_pins]} {
        miss [format "%s: %d read registers for %d data pins" $bank_name [dict size $registers] [llength $data_pins]]
    }
    set bank_arrival [get_property [get_pins $bank_name/A_CLK] arrival_max_rise]
    set leaves {}
    set undelayed 0
    set short 0
    set buffered 0
    set foreign 0
    set leads {}
    dict for {bit register} $registers {
        set name [plain [$register getName]]

        # Clock from a delayed leaf of this bank
        set clock_net [[$register findITerm CLK] getNet]
        set driver ""
        if {$clock_net ne "NULL"} {
            foreach candidate [$clock_net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $bank_read_clock_buffer
            || ![string match $leaf_prefix* [plain [$driver getName]]]} {
            set from [expr {$driver eq "" ? "no driver" : "[plain [$driver getName]] ([[$driver getMaster] getName])"}]
            miss "$name: clock from $from, not from a delayed leaf of $bank_name"
            incr undelayed
        } else {
            dict incr leaves [plain [$driver getName]]
        }

        # Lead of the bank's clock pin over the register's
        set arrival [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "no clock arrival at $name"
        }
        set lead [expr {$arrival - $bank_arrival}]
        lappend leads [list $lead $name]
        if {$lead < $bank_read_clock_lead} {
            miss [format "%s: lead %.3f ns, less than %.3f ns" $name $lead $bank_read_clock_lead]
            incr short
        }

        # Data from the bank's own pin of the same bit
        lassign [data_source $register] source depth
        if {$source ne "$bank_name/A_DOUT\[$bit\]"} {
            miss "$name: D is not driven from $bank_name/A_DOUT\[$bit\] through buffers or inverters"
            incr foreign
        } elseif {$depth > 0} {
            incr buffered
            puts [format "INFO  %s: D from %s through %d repair cells, lead %.3f ns" $name $source $depth $lead]
        }
    }
    if {![llength $leads]} {
        continue
    }
    set leads [lsort -real -index 0 $leads]
    set text [format "%s: clock pin at %.3f ns, %d read registers on %d delayed leaves, lead %.3f ns (%s) to %.3f ns, %d with repair cells on D" \
                  $bank_name $bank_arrival [dict size $registers] [dict size $leaves] \
                  {*}[lindex $leads 0] [lindex $leads end 0] $buffered]
    if {$undelayed || $short || $foreign || [dict size $registers] != [llength $data_pins]} {
        miss "$text, $undelayed not on a delayed leaf, $short under the lead, $foreign with other data"
    } else {
        puts "PASS  $text"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] misses"
    exit 1
}
puts "check: every read register of every bank is on a delayed leaf with its lead"
