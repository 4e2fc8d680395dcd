# Repair settings of the eight-lane top, from the first placement on
# Without set_signoff_aim, laypnr's repairs still cure nets that switching neighbours may throw where they run into or
# over hardened blocks, and in a top of eight tiles and seven SRAMs that took in 13,413 nets: after global route
# repair_design buffered them with 17,042 BUFx2 for edges of at most 71 ps, while none broke a slew, capacitance or
# fanout limit (slews of 16 to 184 ps against the library's 320 ps; tools/dpd8_repair_probe.tcl, run r48). The
# sign-off times coupling as grounded capacitance and has no noise check, so no limit of the design asks for them.
# set_signoff_parts -noise_cures 0 ends those cures alone: repair_design keeps buffering for slew, capacitance,
# fanout and wire length, and repair_timing for setup and hold. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Price of speed
# Without those buffers the repair after global route stopped 3.1% of the period short of its 20 ps margin because a
# per cent of the period was worth only 2.7% of area to it (RSZ-9933), with 13,712 um2 of the core free, and the top
# routed at +13.3 ps against release 2.0's +22.4 ps (run r49, third try). The top has room and the recovered area, so a
# per cent of the period is worth 10% of area.
set_opt_config -area_per_period 10
puts "repair_settings: signoff parts [get_signoff_parts], area per period 10"
