# Hand-off constraints of one mode

source [file dirname [info script]]/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set out $::env(HANDOFF_OUT)

# Load the level at the slow corner
# The clock gates are mended as in flat timing, so that the mean register
# arrival takes in every register that the mode clocks.
read_corner_cells slow 1 $::env(HANDOFF_WORK)/liberty_slow
if {$level eq "perm_top"} {
  read_liberty $::env(HANDOFF_TILE_VIEWS)/perm_tile_slow.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints after the tree
# The port budgets then take their reference pin from the mean arrival, and
# write_sdc keeps that pin, so the hand-off file does not source sdc.tcl.
set ::clock_tree_built 1
read_sdc $source_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write the constraints with a title
set written $out/${level}_$mode.sdc.tmp
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set channel [open $out/${level}_$mode.sdc w]
puts $channel "# $level constraints, $mode mode"
puts $channel "# Written from [file tail $source_sdc] on $::env(HANDOFF_DATABASE), with the port"
puts $channel "# budgets referred to the register nearest the mean clock arrival at SS."
puts -nonewline $channel $text
close $channel
puts "handoff: ${level}_$mode.sdc written from $source_sdc"
