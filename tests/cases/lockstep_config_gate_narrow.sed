# file: rpl_registers.sv
# expect: ERROR lockstep: gate u_registers\.u_config_gate .*had its enable low
# expect: ERROR lockstep: reg_rdata differs
# Clock the configuration only for CTRL writes
/u_config_gate (/,/);/s/\.enable      (write_strobe/.enable      ((write_strobe \&\& access_address == rpl_pkg::REG_CTRL[7:2])/
