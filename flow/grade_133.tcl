# Settings of the 133 MHz grade

# Clock the log banks' read registers one buffer later than their leaves.
# The bank's slow clock-to-output, 6.89 ns with derate, leaves 0.36 ns of
# the 7.245 ns for the register's setup and any clock offset.
set bank_read_clock_buffer sg13g2_buf_2

# Ask the bank's clock pin to lead its read registers by 0.12 ns with
# estimated wires. Bank 3's read failed at a lead of 0.02 ns and passed
# sign-off by 0.061 ns at 0.157 ns, so it needs about 0.1 ns.
set bank_read_clock_lead 0.12
