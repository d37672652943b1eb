# Layout picture

source flow/settings.tcl

# Read the views and the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells and macros without the power grid
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 2000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
