# Layout picture

source flow/settings.tcl

# Read the views and the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells and macros without the power grid
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
