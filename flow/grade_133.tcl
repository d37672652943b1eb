# Settings of the 133 MHz grade

# Clock the log banks' read registers one buffer later than their leaves.
# The bank's slow clock-to-output, 6.89 ns with derate, leaves 0.36 ns of
# the 7.245 ns for the register's setup and any clock offset.
set bank_read_clock_buffer sg13g2_buf_2
