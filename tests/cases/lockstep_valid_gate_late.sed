# file: rpl_read_dedup.sv
# expect: ERROR lockstep: gate u_channel[01]\.u_dedup\.u_valid_gate .*had its enable low
# expect: ERROR lockstep: trc_(d|clk)[01] differs
# Register the valid bits' gate enable, so the gate opens one cycle late
/^  logic         valid_clock;/a\
  logic         valid_enable_late;\
\
  always_ff @(posedge clk) begin\
    valid_enable_late <= table_clear | e1_read;\
  end
s/\.enable      (table_clear | e1_read/.enable      (valid_enable_late/
