# Slew repair margin at global route
# Placement repairs slew to 80% of the 320 ps limit. Run 6 met that at global
# route, yet nine pins read up to 356 ps at SS after routing, on nets of 67 to
# 84 um driven by x1 cells. The repair at global route, on the routed estimate,
# aims at 65% of the limit instead. A 280 ps limit in the flow SDC was tried
# first: placement then built longer chains of buffers along the spine, which
# setup repair after the clock tree could not shorten (-107 ps, against -12 ps
# in run 6).
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN) 35

# Limit the slew at the output ports
# No library limit reaches a port. In run 7 the scan outputs ran up to 389 um
# from their port buffers, placed beside the tiles, to the west edge, and read
# up to 0.93 ns of slew at SS.
set_max_transition 320 [all_outputs]

# Repeaters on long nets to the output ports and between the tiles
source [file join [file dirname [info script]] long_net_repeaters.tcl]
