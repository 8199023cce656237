# Tile clock-to-output, one corner a session

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_to_output.tcl
set corner $::env(HANDOFF_CORNER)

# Load the tile as its flow loads it for its views
# flow/tile/write_views.tcl wrote the copied late view from the same database,
# constraints and wire settings. early_view.py holds the latest figures taken
# here to that view, so a view from another database fails there.
read_corner_cells $corner
read_db $::env(HANDOFF_ODB)
set ::env(PERM_TIMING_VIEW) 1
set ::clock_tree_built 1
source $::env(HANDOFF_WIRE_SETTINGS)
read_sdc $::env(HANDOFF_SOURCE_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "handoff: perm_tile loaded for the $corner corner"

# Measure every output
set count [write_clock_to_output $::env(HANDOFF_OUTPUTS)]
puts "handoff: perm_tile clock-to-output of $count output arcs measured for the $corner corner"
