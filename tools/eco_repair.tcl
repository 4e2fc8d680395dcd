# Setup repair settings of the timing ECO

# Price a picosecond higher against area
# The setup repair stops once a step gains less than its area is worth at the default price (RSZ-9933), which
# left the 1.2 GHz revision 2 ps short. The ECO may grow cell area by 2%, and each round adds well under 0.1%.
set_opt_config -area_per_period 40 -effort high
