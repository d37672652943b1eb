# Late macro clock

# Load the leaf net of bank 0's clock pin with 3 pF, which clocks the bank late
set_load 3.0 [get_nets -of_objects [get_pins u_ring.u_bank0.u_macro/A_CLK]]
