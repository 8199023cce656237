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
read_sdc $::env(PERM_VIEW_SDC)
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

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
write_timing_model -library_name perm_tile_$corner $views/perm_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/perm_tile.lef
}
puts "Tile view written for the $corner corner"
