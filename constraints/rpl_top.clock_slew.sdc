# Replay logger, clock-path slew limit of release 2.1 and later

# Limit the edge on every clock path, in both modes and at every corner.
# Sign-off judges clock pins against 150 ps at the typical corner, and the
# tree's slow-corner slews are about 1.5 times its typical ones, so 200 ps
# at the slow corner is at least as tight.
set_max_transition 0.20 -clock_path [all_clocks]
