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

# Trim the clock balance on the routed estimate
# The balance after the tree times the clock wires from placement alone. A
# first global route here gives each group's arrival on the routed estimate,
# and the chains are lengthened or shortened toward the tiles' mean before the
# stage routes again.
if {[info exists ::env(PERM_CLOCK_DELAY_CELL)] && $::env(PERM_CLOCK_DELAY_CELL) ne ""} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
  set ::env(PERM_CLOCK_BALANCE_MODE) trim
  source $::env(PERM_TOP_HOOKS)/clock_balance.tcl
  unset ::env(PERM_CLOCK_BALANCE_MODE)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}

# Limit the slew at the output ports
# No library limit reaches a port. In run 7 the scan outputs ran up to 389 um
# from their port buffers, placed beside the tiles, to the west edge, and read
# up to 0.93 ns of slew at SS.
set_max_transition 320 [all_outputs]
