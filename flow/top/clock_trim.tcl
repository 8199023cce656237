# Clock balance trim at global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Keep the tree as the clock tree stage left it
write_db $::env(RESULTS_DIR)/4_cts_untrimmed.odb

# Route once for the estimate
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_trim.rpt

# Trim the chains toward the tiles' mean
set ::env(PERM_CLOCK_BALANCE_MODE) trim
source $::env(PERM_TOP_HOOKS)/clock_balance.tcl

# Legalize the new cells and hand the tree to global route
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
