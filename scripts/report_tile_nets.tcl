# Tile output nets at the top

set started [clock seconds]

# Print a progress line
proc step {text} {
  puts [format "tile nets %4ds  %s" [expr {[clock seconds] - $::started}] $text]
}

# Check inputs
set absent {}
foreach name {REPORT_ODB REPORT_SPEF REPORT_LIBS REPORT_SDC REPORT_CORNER REPORT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend absent $name
  }
}
if {[llength $absent]} {
  error "not set: [join $absent {, }]"
}
set odb $::env(REPORT_ODB)
set spef $::env(REPORT_SPEF)
set libs $::env(REPORT_LIBS)
set sdc $::env(REPORT_SDC)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
foreach file [concat [list $odb $spef $sdc] $libs] {
  if {![file readable $file]} {
    lappend absent $file
  }
}
if {[llength $absent]} {
  error "missing input: [join $absent {, }]"
}
foreach lib $libs {
  if {[string match asap7sc7p5t_* [file tail $lib]] && ![string match *_${corner}_* [file tail $lib]]} {
    error "$lib is not a $corner library"
  }
}
file mkdir [file dirname $out]
step "corner $corner, $odb"

# Read libraries
# The ASAP7 clock gates put a condition on their falling clock arc. Where a
# constant holds a gate open, the timer then passes no edge through it, so
# each SEQ library is read from a copy without the condition, as sign-off
# reads it.
suppress_message STA 1212
foreach lib $libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "$lib: no clock gate arc to mend"
  }
  set channel [file tempfile copy [file tail $lib]]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}
step "read [llength $libs] libraries"

# Read the layout and its parasitics
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} \
        $annotation -> bare partial]} {
  error "could not read the parasitic annotation report"
}
set unannotated {}
foreach name [split [string map {\\ {}} "$bare\n$partial"] \n] {
  if {[string trim $name] ne ""} {
    dict set unannotated [string trim $name] 1
  }
}
step "read $spef"

# Read constraints
# The tree is built, so the port budgets count from its mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::worst_slack_cmd max
step "timed with $sdc"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the loads of a net, instance pins and top ports
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Find the worst slew at a net's loads, rise or fall, in ns, and the load
# that sees it
proc worst_slew {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $::unannotated [string map {\\ {}} [$driver getName]]]} {
    error "[$net getName] has no parasitics in $::spef"
  }
  set worst ""
  foreach load [net_loads $net] {
    set pin [sta::find_pin [$load getName]]
    if {$pin eq "NULL" || ![llength [$pin vertices]]} {
      error "the timer has no pin [$load getName]"
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew $edge max]
        if {![string is double -strict $slew]} {
          error "no slew at [$load getName]"
        }
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
          set at [string map {\\ {}} [$load getName]]
          if {[$pin is_top_level_port]} {
            append at " (port)"
          }
        }
      }
    }
  }
  if {$worst eq ""} {
    error "[$net getName] has no loads"
  }
  return [list [expr {$worst * 1e9}] $at]
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend boxes [$term getBBox]
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  return [expr {double($x_max - $x_min + $y_max - $y_min) / $::dbu}]
}

# Centre of a box, in database units
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Find every net at a tile output pin
# A net whose only load is a buffer beside the pin (tile_pin_buffer_*, or
# any BUF cell within buffer_reach um) is followed through the buffer,
# because the slew that matters is at the buffer's own loads.
set buffer_reach 5.0
set open 0
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "perm_tile"} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      incr open
      continue
    }
    set loads [net_loads $net]
    set buffer ""
    if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
      set cell [[lindex $loads 0] getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lassign [centre [$pin getBBox]] pin_x pin_y
        lassign [centre [$cell getBBox]] cell_x cell_y
        set distance [expr {(abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / $dbu}]
        if {[string match tile_pin_buffer_* [$cell getName]] || $distance <= $buffer_reach} {
          set buffer $cell
        }
      }
    }
    lappend found [list $pin $net $buffer]
  }
}
if {![llength $found]} {
  error "no net is driven by a perm_tile output pin in $odb"
}
step "found [llength $found] nets at perm_tile output pins"

# Read the routed lengths
# report_wire_length prints one message a net and stops printing after a
# thousand, so the lengths are read from its file output, with the messages
# held back.
set nets {}
foreach entry $found {
  lassign $entry pin net buffer
  lappend nets $net
  if {$buffer ne ""} {
    lappend nets [[$buffer findITerm Y] getNet]
  }
}
set wired [lmap net $nets { if {[$net getWire] eq "NULL"} continue; set net }]
set lengths {}
if {[llength $wired]} {
  close [file tempfile table wire_length.txt]
  suppress_message GRT 240
  report_wire_length -net [lmap net $wired { sta::find_net [$net getName] }] -detailed_route -file $table
  unsuppress_message GRT 240
  set channel [open $table]
  foreach line [split [read $channel] \n] {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.eE+-]+)\s} $line -> name length]} {
      dict set lengths $name $length
    }
  }
  close $channel
  file delete $table
}
foreach net $wired {
  if {![dict exists $lengths [$net getName]]} {
    error "no routed length for [$net getName]"
  }
}
set estimated [expr {[llength $nets] - [llength $wired]}]
step "read [llength $wired] routed lengths, $estimated nets without wires by half perimeter"

# Length of a net, in um
proc net_length {net} {
  if {[dict exists $::lengths [$net getName]]} {
    return [dict get $::lengths [$net getName]]
  }
  return [net_span $net]
}

# Measure each net and its buffer
# The limit is the libraries' default_max_transition.
set slew_limit 0.32
set rows {}
foreach entry $found {
  lassign $entry pin net buffer
  lassign [worst_slew $net] slew at
  set row [dict create pin [$pin getName] net [string map {\\ {}} [$net getName]] \
             fanout [llength [net_loads $net]] length [net_length $net] slew $slew \
             buffer - buffer_net - buffer_fanout - buffer_length - buffer_slew - worst $slew at $at]
  if {$buffer ne ""} {
    set output [[$buffer findITerm Y] getNet]
    lassign [worst_slew $output] buffer_slew buffer_at
    dict set row buffer [$buffer getName]
    dict set row buffer_net [string map {\\ {}} [$output getName]]
    dict set row buffer_fanout [llength [net_loads $output]]
    dict set row buffer_length [net_length $output]
    dict set row buffer_slew $buffer_slew
    if {$buffer_slew > $slew} {
      dict set row worst $buffer_slew
      dict set row at $buffer_at
    }
  }
  dict set row ratio [expr {[dict get $row worst] / $slew_limit}]
  lappend rows $row
}
step "measured [llength $rows] nets"

# Rank by the worse of the two slews
set ranked {}
foreach pair [lsort -real -decreasing -index 0 [lmap row $rows { list [dict get $row worst] $row }]] {
  lappend ranked [lindex $pair 1]
}

# Format a figure, or keep its dash
proc figure {value pattern} {
  if {$value eq "-"} {
    return -
  }
  format $pattern $value
}

# Write the table
set channel [open $out w]
puts $channel [join {pin net fanout length_um slew_ns buffer buffer_net buffer_fanout buffer_length_um buffer_slew_ns
                     worst_load limit_ns ratio} \t]
puts "Tile output nets at $corner, worst first. Slews are the worst at the loads, against $slew_limit ns."
puts "A net whose only load is a buffer beside the tile pin is followed through the buffer."
puts [format "%-28s %-26s %6s %9s %8s  %-20s %6s %9s %8s %6s  %s" \
        pin net fanout length_um slew_ns buffer fanout length_um slew_ns ratio worst_load]
foreach row $ranked {
  dict with row {
    set fields [list $pin $net $fanout [figure $length %.2f] [figure $slew %.4f] $buffer $buffer_net $buffer_fanout \
                  [figure $buffer_length %.2f] [figure $buffer_slew %.4f] $at $slew_limit [format %.3f $ratio]]
    puts $channel [join $fields \t]
    puts [format "%-28s %-26s %6s %9s %8s  %-20s %6s %9s %8s %6.3f  %s" $pin $net $fanout [figure $length %.2f] \
            [figure $slew %.4f] $buffer $buffer_fanout [figure $buffer_length %.2f] [figure $buffer_slew %.4f] $ratio $at]
  }
}
close $channel

# Summarize
set near 0
set at_ports 0
foreach row $ranked {
  if {[dict get $row ratio] > 0.9} {
    incr near
    if {[string match "* (port)" [dict get $row at]]} {
      incr at_ports
    }
  }
}
if {$open} {
  puts "$open perm_tile output pins are left open"
}
set first [lindex $ranked 0]
puts [format "summary: %d nets at perm_tile output pins, %d above 90%% of the %.2f ns limit (%d of them at top ports),\
              worst %.4f ns (%.3f of the limit) from %s at %s" \
        [llength $ranked] $near $slew_limit $at_ports [dict get $first worst] [dict get $first ratio] \
        [dict get $first pin] [dict get $first at]]
step "wrote $out"
