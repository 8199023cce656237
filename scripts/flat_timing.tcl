# Flat timing across the tile boundary

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock seconds]
file mkdir $out

proc step {text} {
  puts [format "flat %s/%s %4ds  %s" $::mode $::corner [expr {[clock seconds] - $::started}] $text]
}

# Run a command and fail on any warning or error it prints
proc strict {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set faults [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if {$failed} {
    lappend faults $message
  }
  if {[llength $faults]} {
    foreach line [lrange $faults 0 19] {
      puts "  $line"
    }
    error "$what: [llength $faults] warnings or errors"
  }
}

step "mode $mode, corner $corner"

# Check inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set sdc $::env(FLAT_SDC)
set absent {}
foreach file [list $top_netlist $tile_netlist $sdc] {
  if {![file readable $file]} {
    lappend absent $file
  }
}
if {[llength $absent]} {
  error "missing input [join $absent {, }]"
}

set spef_top $::env(FLAT_TOP_SPEF)
set spef_tile $::env(FLAT_TILE_SPEF)
set missing {}
foreach file [list $spef_top $spef_tile] {
  if {$file eq "" || ![file readable $file]} {
    lappend missing [expr {$file eq "" ? "(none given)" : $file}]
  }
}
set allow_no_spef [expr {[info exists ::env(FLAT_ALLOW_NO_SPEF)] && $::env(FLAT_ALLOW_NO_SPEF) eq "1"}]
if {[llength $missing] && !$allow_no_spef} {
  error "missing SPEF: [join $missing {, }]"
}
if {[llength $missing]} {
  step "######################################################"
  step "## NO PARASITICS: FLAT_ALLOW_NO_SPEF=1 leaves wires ideal"
  step "## These slacks are NOT a sign-off result"
  foreach file $missing {
    step "## missing $file"
  }
  step "######################################################"
}

# Read libraries
# The ASAP7 clock gates give their falling clock arc a condition. Where a
# constant holds a gate open (the clock controllers in func mode), the timer
# then drops the plain arcs, so no rising edge passes and every register
# behind the gate goes unconstrained. Read copies without that condition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set families {AO_%V_%P_nldm_211120.lib.gz INVBUF_%V_%P_nldm_220122.lib.gz OA_%V_%P_nldm_211120.lib.gz SEQ_%V_%P_nldm_220123.lib SIMPLE_%V_%P_nldm_211120.lib.gz}
file mkdir $out/liberty
foreach vt {LVT RVT SLVT} {
  foreach family $families {
    set lib $lib_dir/asap7sc7p5t_[string map [list %V $vt %P $process] $family]
    if {[string match *SEQ_* $lib]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        error "$lib: no clock gate arc to mend"
      }
      set lib $out/liberty/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty $lib
  }
}
step "read [llength [get_libs *]] libraries for $process"

# Link both levels
read_verilog $tile_netlist
read_verilog $top_netlist
strict "link" {link_design -no_black_boxes perm_top}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "perm_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 8} {
  error "found [llength $tiles] perm_tile instances, expected 8"
}
foreach tile $tiles {
  if {[[sta::find_instance $tile] is_leaf]} {
    error "$tile is a library cell, not the tile netlist"
  }
}
step "linked perm_top with [llength $tiles] tiles from $tile_netlist"

# Read parasitics
# Each SPEF names its own hierarchy divider, and the divider must match
# while it is read.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  strict "read_spef $file" [list read_spef {*}$args $file]
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  if {[file readable $::spef_top]} {
    read_parasitics $::spef_top
  }
  if {[file readable $::spef_tile]} {
    foreach tile $::tiles {
      read_parasitics $::spef_tile -path $tile
    }
  }
}

read_all_parasitics
if {![llength $missing]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
          $annotation -> count names partial partial_names]} {
    puts $annotation
    error "could not read the parasitic annotation report"
  }

  # Skip drivers that load nothing
  # The clock tree's dummy loads leave their outputs open, and an open output
  # has no wire to extract.
  set loaded {}
  foreach name [split [string trim $names] "\n"] {
    set pin [sta::find_pin [string trim $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    foreach name [lrange [concat $loaded [split [string trim $partial_names] "\n"]] 0 19] {
      puts "  [string trim $name]"
    }
    error "[llength $loaded] loaded drivers without parasitics, $partial partly annotated"
  }
  step "read $spef_top, and $spef_tile into each tile ($count unannotated drivers, none with a load)"
}

# Read constraints
# The tree is built, so the SDC takes port budgets from the mean register
# arrival. Sign-off times the top with the tiles as blocks, so that mean takes
# in the spine's registers alone. Timed flat, the tiles' registers would join
# it and move the reference, so once the SDC has read the arrival helper, its
# register list is narrowed to registers outside the tiles.
set ::clock_tree_built 1
rename source ::flat_source
proc source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    catch {rename ::clock_arrival::every_latency {}}
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::every_latency $skip] {
        dict for {pin corners} $pins {
          if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::tiles} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    incr ::spine_reference
  }
  return $result
}
set ::spine_reference 0
source $sdc
rename source {}
rename ::flat_source source
if {$::spine_reference == 0} {
  error "$sdc did not read the arrival helper, so the port budgets have no reference"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# Set the tiles' shift-mode false paths, as in their views
# While scan_en is high every scan flop takes SI, so the paths into and out
# of a tile's functional pins are false in shift, as make shift-ports proves.
# The views leave them out. Without these lines only this session would time
# them, through the SDFH cell's D hold arc that has no SE condition (run 13:
# -5.9 ps at FF).
if {$mode eq "shift"} {
  set shift_live {scan_in scan_out scan_en core_clk ring_clk shift_clk}
  set functional_in {}
  set functional_out {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      set port [regsub {\[.*} [lindex [split [get_full_name $pin] /] end] {}]
      if {$port in $shift_live} continue
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend functional_in $pin
      } elseif {$direction eq "output"} {
        lappend functional_out $pin
      }
    }
  }
  set shift_clocks [get_clocks -quiet shift_clk*]
  if {![llength $functional_in] || ![llength $functional_out] || ![llength $shift_clocks]} {
    error "shift false paths: [llength $functional_in] functional inputs, [llength $functional_out] outputs, [llength $shift_clocks] shift clocks"
  }
  set_false_path -through $functional_in -to $shift_clocks
  set_false_path -from $shift_clocks -through $functional_out
  step "false in shift, as in the views: [llength $functional_in] tile functional inputs into and [llength $functional_out] outputs from [llength $shift_clocks] shift clocks"
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
step "read $sdc with clocks [lmap clock [all_clocks] { get_name $clock }]"

# Check that the tiles are fully timed
# The spine keeps a few registers on clocks that the mode stops, and the top's
# own sign-off judges those. Inside a tile every register must be clocked and
# every endpoint timed, or a clock was lost on its way across the boundary.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops
set unchecked [sta::redirect_string_end]
set inside {}
set section ""
foreach line [split $unchecked "\n"] {
  if {[string match Warning* $line]} {
    set section [regsub {^Warning[^:]*: } $line {}]
    step "check_setup: $section"
  } elseif {[regexp {unclocked|unconstrained} $section] && [regexp {^\s+(\S+)$} $line -> name]
            && [lindex [split $name /] 0] in $tiles} {
    lappend inside $name
  }
}
# check_setup counts a pin as unconstrained when no clocked path reaches it,
# even where a set_max_delay from an asynchronous input (scan_en in capture
# mode) bounds it. A pin with a finite setup slack is timed, so it is kept
# out of the count.
set bounded 0
set untimed {}
foreach name $inside {
  set pin [get_pins -quiet $name]
  set slack ""
  if {[llength $pin] == 1} {
    set slack [get_property $pin slack_max]
  }
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr bounded
  } else {
    lappend untimed $name
  }
}
if {$bounded} {
  step "check_setup: $bounded tile pins are timed only by a path delay from an asynchronous input"
}
set inside $untimed
if {[llength $inside]} {
  foreach name [lrange $inside 0 19] {
    puts "  $name"
  }
  error "[llength $inside] tile pins are unclocked or unconstrained"
}

# Read parasitics again
# Once the SDC has asked for an arrival, a net keeps its reduced model, and
# set_load on a port no longer reaches it. A second read rebuilds them.
if {[llength $missing] < 2} {
  read_all_parasitics
  step "read parasitics again after the constraints"
}

# Report whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout} > $out/hold.rpt
step "whole design timed"

# Report boundary paths
# The boundary is every pin of the eight tile instances, and the reports
# list the hierarchical pins, so that the crossing shows.
set boundary [get_pins [lmap tile $tiles { string cat $tile /* }]]
set shown 5
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 1 0 0
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count $shown -sort_by_slack]
  set paths [lrange $paths 0 [expr {$shown - 1}]]
  set cross($side) [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
  puts "  worst $side paths through a tile boundary"
  foreach path $paths {
    puts [format "    %9.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  sta::redirect_file_begin $out/boundary_$side.rpt
  sta::report_path_ends $paths
  sta::redirect_file_end
}
step "boundary paths timed over [llength $boundary] tile pins"

# Judge slacks
# An infinite slack means that nothing was timed, which is a failure.
set parasitics [expr {[llength $missing] ? "ideal" : "spef"}]
set figures [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
  cross_setup $cross(setup) cross_hold $cross(hold)]
set verdict PASS
set channel [open $out/result w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "parasitics $parasitics"
foreach {name value} $figures {
  if {abs($value) > 1e20} {
    puts "  $name: no path timed"
    set verdict FAIL
    puts $channel "$name none"
    continue
  }
  if {$value < 0} {
    set verdict FAIL
  }
  puts $channel [format "%s %.1f" $name $value]
  puts [format "  %-12s %9.1f ps" $name $value]
}
puts $channel "verdict $verdict"
close $channel

step "$verdict (parasitics: $parasitics)"
if {$verdict ne "PASS"} {
  exit 1
}
