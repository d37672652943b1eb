# Take the asynchronous reset off the core reset synchronizer
/u_reset_core\.\(first\|second\)_stage\$_DFF_PN0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
