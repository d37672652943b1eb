# file: rpl_registers.sv
# expect: ERROR lockstep: gate u_registers\.u_done_gate .*had its enable low
# expect: ERROR lockstep: reg_rdata differs
# Clock the read data only for reads, so a write acknowledges stale data
/u_done_gate (/,/);/s/\.enable      (access/.enable      ((access \&\& !access_write)/
