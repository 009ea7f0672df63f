# Clock slew limit below any tree

# Limit the slew on clock paths to 20 ps, which no buffer of the kit reaches at the slow corner.
set_max_transition 0.020 -clock_path [all_clocks]
