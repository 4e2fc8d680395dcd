# Setup repair after placement

# Repair setup before the tree
# Placement removes the synthesis buffer trees and repair_design rebuilds them for slew alone, which leaves long
# chains on wide nets. Repairing setup here, 20 ps past the clock, shortens them before the tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
