# TRANSITIONS
# Edges inside the core stay within 1.263 ns, the last transition point of the kit's delay and constraint
# tables below their 2.507 ns edge, so that no arc is timed in that last, coarse interval. The flow reads this
# file after every mode SDC. The sign-off modes leave it out, because sign-off holds every pin to an SDC limit
# and the bond pads of the output pads carry the board's 5 pF edge (5.4 ns at slow).
set_max_transition 1.263 [current_design]
