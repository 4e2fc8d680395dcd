# Clock of the hand-placed designs, with a clock slew limit that the tree misses

source [file join [file dirname [info script]] small_tree.sdc]
set_max_transition 10 -clock_path [all_clocks]
