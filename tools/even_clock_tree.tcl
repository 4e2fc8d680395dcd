# Clock tree evening after the SRAM taps

# Even out the register leaves of the built tree
# repair_clock_tree counts the SRAM leads in its skew, which it leaves, so it reports -max_skew 30 as missed
# (CTS-0929) while the registers come within about 30 ps of each other at the slow corner (run r26).
repair_clock_tree -max_skew 30
puts [format "post_cts: after evening the tree setup %.1f ps" [worst_slack -max]]
