# Eight-lane top, shift mode

# Run the four-lane block's shift constraints
# The ports are those of the four-lane block, and shift runs at 100 MHz whatever the core period.
source [file join [file dirname [info script]] shift.sdc]
