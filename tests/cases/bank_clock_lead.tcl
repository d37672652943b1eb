# Bank clock lead that no tree gives

set bank_read_clock_lead 0.5
