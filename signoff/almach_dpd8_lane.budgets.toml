# Port budgets of the lane tile, from the boundary plan of the eight-lane derivative

# Every tile input enters a register beside its pin through a multiplexer at most, and every output leaves a
# register, so the tile keeps 40% of the period inside and gives the top 60% for its register and its wire.

# Command, basis word and reset, from the spine
[[timing.port]]
name = ["cmd*", "basis_in*", "rst"]
modes = ["func"]
input_pct = [0.0, 60.0]

# Basis word, sums and lengths, to the spine
[[timing.port]]
name = ["basis_out*", "sum_*", "max_*"]
modes = ["func"]
output_pct = [0.0, 60.0]

# The chain's end, launched beside its pin, to one of the top's scan_out ports across the spine
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 85.0]

# Lane number, tied to a constant at the top
[[timing.port]]
name = ["lane_index*"]
modes = ["func"]
input_pct = [0.0, 0.0]

# Scan data and enable, as at the top
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

# Every other port during shift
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
