# Clock trees on the global routes

# even out the trees on their global routes, to the skew and slew they were built for
repair_clock_tree -max_skew $cts_max_skew -max_slew $cts_max_slew
