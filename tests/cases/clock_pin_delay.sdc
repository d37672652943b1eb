# Late macro clock

# Load the leaf net of bank 0's clock pin with 1 pF, which clocks the bank late
set_load 1.0 [get_nets -of_objects [get_pins u_ring.u_bank0.u_macro/A_CLK]]
