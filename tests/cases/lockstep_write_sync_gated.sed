# file: rpl_serializer.sv
# expect: ERROR lockstep: trc_(d|clk)[01] differs
# Clock the write pointer synchronizer only while a word is seen, so it
# never sees the first one
/^  \/\/ Synchronize the core side/i\
  logic write_sync_clock;\
\
  rpl_clock_gate u_write_sync_gate (\
    .clk         (clk),\
    .enable      (word_available),\
    .test_enable (1'b0),\
    .gated_clk   (write_sync_clock)\
  );\

/g_write_sync/,/);/s/\.clk   (clk),/.clk   (write_sync_clock),/
