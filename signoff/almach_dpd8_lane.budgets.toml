# Port budgets of the lane tile, from the boundary plan of the eight-lane derivative

# Each group of spine and scan ports keeps inside the tile what the routed tile needs on that group's paths at SS,
# with the 25 ps setup uncertainty and a margin of 15 ps, rounded up to a whole percent of the period, and gives the
# top the rest (Almach-DPD design plan, Lane tile floorplan). The tile's constraints hold it to these shares, and the
# early abstract's timing model is written from this file, so the top is promised no more than the tile is held to.

# Reset, from the spine: 192.0 ps needed inside (run r47)
[[timing.port]]
name = ["rst"]
modes = ["func"]
input_pct = [0.0, 75.0]

# Command, from the spine: 212.0 ps needed inside (run r47)
[[timing.port]]
name = ["cmd*"]
modes = ["func"]
input_pct = [0.0, 72.0]

# Basis word, from the previous tile: 292.5 ps needed inside (run r47)
[[timing.port]]
name = ["basis_in*"]
modes = ["func"]
input_pct = [0.0, 63.0]

# Basis word, to the next tile: 284.6 ps needed inside (run r47)
[[timing.port]]
name = ["basis_out*"]
modes = ["func"]
output_pct = [0.0, 64.0]

# Row sums, to the reduction tree: 231.1 ps needed inside (run r47)
[[timing.port]]
name = ["sum_*"]
modes = ["func"]
output_pct = [0.0, 70.0]

# Lengths, to the maximum tree: 201.7 ps needed inside (run r47)
[[timing.port]]
name = ["max_*"]
modes = ["func"]
output_pct = [0.0, 73.0]

# The chain's end, launched beside its pin, to one of the top's scan_out ports across the spine: 115.3 ps needed
# inside (run r47)
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 84.0]

# Lane number, tied to a constant at the top
[[timing.port]]
name = ["lane_index*"]
modes = ["func"]
input_pct = [0.0, 0.0]

# Scan data and enable: scan_en's tree into every scan multiplexer and clock gate needs 445.5 ps inside (run r47)
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func"]
input_pct = [0.0, 44.0]

# Every port during shift, at the test clock's period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of every port, clock included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
