# Repair settings of the eight-lane top, from the first placement on
# Without set_signoff_aim, laypnr's repairs still cure nets that switching neighbours may throw where they run into or
# over hardened blocks, and in a top of eight tiles and seven SRAMs that took in 13,413 nets: after global route
# repair_design buffered them with 17,042 BUFx2 for edges of at most 71 ps, while none broke a slew, capacitance or
# fanout limit (slews of 16 to 184 ps against the library's 320 ps; tools/dpd8_repair_probe.tcl, run r48). The
# sign-off times coupling as grounded capacitance and has no noise check, so no limit of the design asks for them.
# set_signoff_parts -noise_cures 0 ends those cures alone: repair_design keeps buffering for slew, capacitance,
# fanout and wire length, and repair_timing for setup and hold. The setting is kept in the database.
set_signoff_parts -noise_cures 0
puts "repair_settings: signoff parts [get_signoff_parts]"
