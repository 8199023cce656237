# Tile timing ECO on the routed database, finding the swaps

# Read both corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $process]
    }
  }
}

# Load the routed tile with extracted wires
# Extraction drops the router's min-area patches from the database, so this
# session only finds the swaps, and eco_apply.tcl makes them on a fresh copy
# of the routed database.
set results $::env(PERM_ECO_RESULTS)
read_db $results/5_3_fillcell.odb
set ::clock_tree_built 1
source $::env(PERM_ECO_PARASITICS)
read_sdc $::env(PERM_ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Repair to a margin
# Sign-off read the routed tile's worst lane path 86 ps slower than this
# session does, so paths are repaired to that margin.
set margin 90

# Swap the cells of failing paths to SLVT
# An SLVT cell has the footprint and pins of its LVT and RVT twins, so the
# swap leaves the placement and the wires as they are.
set db [ord::get_db]
set swapped 0
set swaps {}
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
  puts [format "ECO round %d: %d endpoints within %d ps, worst %s ps" $round [llength $paths] $margin \
    [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        continue
      }
      if {[string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} {
        continue
      }
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        continue
      }
      $inst swapMaster $twin_master
      lappend swaps [list [$inst getName] $twin]
      incr changed
    }
  }
  incr swapped $changed
  puts "ECO round $round: $changed cells to SLVT"
  if {$changed == 0} {
    break
  }
}
puts "ECO: $swapped cells swapped to SLVT"

# Report what is left
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# Write the swaps for eco_apply.tcl
set list [open $::env(PERM_ECO_SWAPS) w]
foreach swap $swaps {
  puts $list $swap
}
close $list
