# Trace lane with one slow bit

# Load one lane 0 data port with 2 pF, which delays that bit far past the window
set_load 2.0 [get_ports {trc_d0[3]}]
