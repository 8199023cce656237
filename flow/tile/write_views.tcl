# Tile timing views, one corner a session

# Read the corner's cells
# With several corners loaded, a view takes another corner's clock-to-output,
# so each session reads exactly one.
set corner $::env(PERM_VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $process]
  }
}

# Load the tile and its parasitics
# The final views read the routed tile's SPEF. An early view for the top's
# trial runs takes an earlier stage (PERM_VIEW_STAGE) with estimated wires.
set results $::env(PERM_VIEW_RESULTS)
set stage 6_final
if {[info exists ::env(PERM_VIEW_STAGE)]} {
  set stage $::env(PERM_VIEW_STAGE)
}
read_db $results/$stage.odb

# Read the constraints without driving cells
# The top times the real driver of each port, and a driving cell here would be
# counted again in every arc of the view.
set ::env(PERM_TIMING_VIEW) 1
set ::clock_tree_built 1
source $::env(PERM_VIEW_PARASITICS)
set measure [expr {[info exists ::env(PERM_VIEW_DERATES)] && $::env(PERM_VIEW_DERATES)}]
if {$measure} {
  # Launch the inputs from the ideal clock
  # The budgets count from a register's clock pin, whose derated path would
  # enter the measurement below but is not part of the view.
  rename source source_file
  proc source {args} {
    uplevel 1 [list source_file {*}$args]
    if {[string match */signoff/sdc.tcl [lindex $args end]]} {
      proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
      }
    }
  }
}
read_sdc $::env(PERM_VIEW_SDC)
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Check each clock mux select against its functional clock
# The top times the fall of scan_en into capture through this view, and no
# library check covers a mux select, so the view's scan_en arcs must hold it.
foreach mux [get_cells {*u_core_mux?u_cell *u_ring_mux?u_cell}] {
  set name [get_full_name $mux]
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/A2] -setup 0
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/B2] -setup 0
}

# Drive the data inputs at the view's input slew
# The view's setup and hold values are scalars, exactly right only at the
# slew they were timed at. Each slew is written in its own session, and
# merge_views.py joins them into tables over the input slew.
if {[info exists ::env(PERM_VIEW_SLEW)]} {
  set_input_transition $::env(PERM_VIEW_SLEW) [all_inputs -no_clocks]
}

# Write the views
set views $results
if {[info exists ::env(PERM_VIEW_OUT)]} {
  set views $::env(PERM_VIEW_OUT)
}
if {!$measure} {
  write_timing_model -library_name perm_tile_$corner $views/perm_tile_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/perm_tile.lef
  }
  puts "Tile view written for the $corner corner"
  exit
}

# Measure the derate inside the tile at each input
# write_timing_model sets the SDC's derates aside, and the top derates no
# check arc of a macro, so the view's setup and hold values leave out the
# derate on the tile's own insertion and input paths, 28 to 39 ps at SS on
# the lane inputs. The change in each input's worst slack when the derates
# are taken off goes into all of its setup or hold tables (merge_views.py).
proc worst_slacks {property} {
  set worst [dict create]
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port $property]
    if {$slack ne "" && $slack ne "INF"} {
      dict set worst [get_full_name $port] $slack
    }
  }
  return $worst
}
set setup_derated [worst_slacks slack_max]
set hold_derated [worst_slacks slack_min]
unset_timing_derate
set setup_plain [worst_slacks slack_max]
set hold_plain [worst_slacks slack_min]
set deltas [open $views/perm_tile_${corner}_ocv.txt w]
puts $deltas "# pin setup_ps hold_ps"
dict for {name slack} $setup_derated {
  set setup [expr {[dict get $setup_plain $name] - $slack}]
  set hold 0.0
  if {[dict exists $hold_derated $name] && [dict exists $hold_plain $name]} {
    set hold [expr {[dict get $hold_plain $name] - [dict get $hold_derated $name]}]
  }
  puts $deltas [format "%s %.3f %.3f" $name $setup $hold]
}
close $deltas
puts "Tile derates measured for the $corner corner"
