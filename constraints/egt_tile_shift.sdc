set core_period 10000
source [file join [file dirname [info script]] egt_tile_clock.tcl]

# the chains shift at 100 MHz. scan_en is 1 while they shift and changes only
# while the clock is stopped, one shift period before the next edge (scan test
# description, Capture). it is left free here, so that its paths to every scan
# flip-flop and clock gate are timed at the shift period against the tile's
# half-period input budget: within 5,000 ps of the tile's pin, inside the
# 6,000 ps that the top's shift mode times from its port. the functional paths
# are then timed at 10 ns as well; the capture mode times them at speed

source [file join [file dirname [info script]] egt_tile_ports.tcl]
