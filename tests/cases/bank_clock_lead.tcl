# Grade settings with a bank clock lead that no tree gives
source flow/grade_133.tcl
set bank_read_clock_lead 0.5
