# Replay logger, two-cycle log bank read of the 133 MHz grade of rpl32_top_compact

# Give each bank read two core cycles. The 1024x64's read data leaves its
# pins up to 7.79 ns after its clock at slow with derate, more than one
# 7.50 ns period. The ring never accesses a bank at the edge after it read
# it, and loads the bank's read register only at the second edge, so the
# data holds from one period after the read until two periods after it.
# Both rules are proved formally on the ring and packer and asserted in the
# RTL. The hold check stays at the read edge itself.
foreach bank {0 1 2 3} {
    set bank_clock [get_pins u_ring.u_bank$bank.u_macro/A_CLK]
    set bank_data [get_pins u_ring.u_bank$bank.u_macro/A_DOUT*]
    set read_registers [get_cells u_ring.g_read\[$bank\].value*]
    # Bank read, two cycles for setup
    set_multicycle_path 2 -setup -from $bank_clock -through $bank_data -to $read_registers
    # Bank read, hold at the read edge
    set_multicycle_path 1 -hold -from $bank_clock -through $bank_data -to $read_registers
}
