# Settings of release 5.0, the 133 MHz grade of rpl32_top_compact

# Clock the read registers from their own leaves, with no delay buffer
# and no lead to check. The bank read has two periods under its
# multicycle exception, and a later read register clock only takes time
# from the word's next stage towards the drain.
set bank_read_clock_buffer ""
set bank_read_clock_lead 0.0
set bank_read_clock_group 0

# Widen the drain FIFO's block over each east bank by 20 um. Synthesized
# at 7.50 ns, the FIFO's cells come to 154,681 um2, 60.2% of release 4.0's
# region against the floorplan's 60% ceiling (59.9% at 8.51 ns).
set fifo_block_width 620.0

# Stop a stage or check that would read the constraints at 8.51 ns. They
# take clk_core's period from CORE_PERIOD in the environment.
if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) != 7.50} {
    error "release 5.0 needs CORE_PERIOD=7.50 in the environment, where the constraints read clk_core's period"
}
