# Damage for the leaf hold check to find: every clock asks for a nanosecond
# of hold margin, which no path on a leaf gives.
set_clock_uncertainty -hold 1000 [all_clocks]
