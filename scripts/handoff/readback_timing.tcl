# Read-back of the netlist, parasitics and constraints

source [file dirname [info script]]/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set mend [expr {[info exists ::env(HANDOFF_MEND)] && $::env(HANDOFF_MEND)}]
set session "$mode $corner[expr {$mend ? { mended} : {}}]"
source [file dirname [info script]]/record.tcl

# Read the corner's cells and the tile views
# A mended session reads the clock gates as flat timing does, to show what
# the constraints cover once the gate model passes the clock.
set cells [read_corner_cells $corner $mend $::env(HANDOFF_RECORD).liberty]
note "cells: [llength $cells] PDK libraries at $corner[expr {$mend ? {, clock gates mended} : {}}]"
if {$level eq "perm_top"} {
  checked "liberty perm_tile_$corner.lib (max)" [list read_liberty -max $views/perm_tile/perm_tile_$corner.lib]
  checked "liberty perm_tile_${corner}_early.lib (min)" \
    [list read_liberty -min $views/perm_tile/perm_tile_${corner}_early.lib]
}

# Link the netlist
set netlist $views/$level/$level.v
if {![checked "netlist $level.v" [list read_verilog $netlist]]
    || ![checked "link $level" [list link_design $level]]} {
  finish
}
note "instances: [llength [get_cells *]]"

# Read the parasitics
set spef $views/$level/${level}_$corner.spef
checked "parasitics ${level}_$corner.spef" [list read_spef $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated names partial]} {
  # Count only drivers with a load
  # The clock tree's dummy loads leave their outputs open, and an open output
  # has no wire to extract.
  set loaded {}
  foreach name [split [string trim $names] "\n"] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} {
      set pin [sta::find_port [string trim $name]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded [string trim $name]
    }
  }
  note "unannotated drivers: $unannotated, [llength $loaded] of them with a load, partly annotated: $partial"
  if {[llength $loaded] || $partial} {
    incr faults
    note "parasitics: FAIL, the SPEF leaves out loaded nets of the netlist ([join [lrange $loaded 0 4] {, }])"
  }
} else {
  incr faults
  note "parasitics: FAIL, no annotation report"
}

# Read the constraints
set sdc $views/$level/${level}_$mode.sdc
# The capture constraints end the fall of scan_en at the clock mux selects,
# which are no timing check's pins. OpenSTA warns, and times each select as
# an internal path endpoint.
set expected [list {^Warning 1551: .*'[^' ]*u_(core|ring)_mux\.u_cell/[AB]2' is not a valid endpoint\.$} \
  "a clock mux select that the capture bound ends at, timed as an internal path endpoint"]
if {![checked "constraints ${level}_$mode.sdc" [list read_sdc $sdc] $expected]} {
  finish
}
note "clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"

# Count what the constraints leave out
sta::redirect_string_begin
check_setup -verbose
set unchecked [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^Warning: .*$} $unchecked]
if {![llength $warnings]} {
  note "check_setup: clean"
}
foreach line $warnings {
  note "check_setup: [regsub {^Warning: } $line {}]"
}

# Time the level
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {abs($worst) > 1e20} {
    incr faults
    note "$side: FAIL, no path timed"
    continue
  }
  note [format "%s: worst slack %.1f ps, total negative %.1f ps" $side $worst $total]
}
report_checks -path_delay min_max -group_path_count 3 > $::env(HANDOFF_RECORD).paths

finish
