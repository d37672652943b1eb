# Clock slew limit that no tree meets

set_max_transition 0.02 -clock_path [all_clocks]
