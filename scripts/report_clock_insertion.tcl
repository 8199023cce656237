# Core clock insertion by group

set started [clock seconds]

# Print a progress line
proc step {text} {
  puts [format "clock insertion %4ds  %s" [expr {[clock seconds] - $::started}] $text]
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
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::worst_slack_cmd max
step "timed with $sdc"

set block [ord::get_db_block]

# Find the output pin on a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk up from a clock pin through buffers to the first other driver, and
# return its name and cell, or the port and "port"
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set name [string map {\\ {}} [$port getName]]
        if {[dict exists $::unannotated $name]} {
          error "[$net getName] at port $name has no parasitics in $::spef"
        }
        return [list $name port]
      }
      error "[$net getName] above [$iterm getName] has no driver"
    }
    if {[dict exists $::unannotated [string map {\\ {}} [$driver getName]]]} {
      error "[$net getName] above [$iterm getName] has no parasitics in $::spef"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell]} {
      return [list [string map {\\ {}} [$inst getName]] $cell]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "the clock path above [$iterm getName] is open"
}

# Arrival of core_clk's rising edge at a pin, midway between early and late,
# in ps
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  set corners [dict get $times core_clk]
  if {[dict size $corners] != 1} {
    error "[get_full_name $pin] has arrivals at several corners: [dict keys $corners]"
  }
  return [expr {[lindex $corners 1] * 1e12}]
}

# Group the registers by clock root
set groups {}
set cells {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in {"" NULL} || [[[$iterm getInst] getMaster] isBlock]} continue
  lassign [clock_root $iterm] root cell
  dict lappend groups $root [arrival $pin]
  dict set cells $root $cell
}
if {![dict size $groups]} {
  error "no register on core_clk in $odb"
}
set registers [tcl::mathop::+ {*}[lmap {root times} $groups { llength $times }]]
step "timed $registers registers in [dict size $groups] groups"

# Read the tiles' insertion from their view
# The view gives the tile's own tree as a minimum and a maximum clock tree
# path on core_clk, and their midpoint is added to the arrival at the tile's
# pin.
set tile_cell perm_tile
set view ""
foreach lib $libs {
  if {[string match asap7sc7p5t_* [file tail $lib]]} continue
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {[regexp [format {cell\s*\(\s*"?%s"?\s*\)} $tile_cell] $text]} {
    if {$view ne ""} {
      error "both $view and $lib hold $tile_cell"
    }
    set view $lib
    set view_text $text
  }
}
if {$view eq ""} {
  error "no library in REPORT_LIBS holds $tile_cell"
}
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $view_text -> unit]} {
  error "$view gives no time unit of 1ps or 1ns"
}
set scale [dict get {ps 1.0 ns 1000.0} $unit]

# Cut out the core_clk pin group by its braces
if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)\s*\{} $view_text header]} {
  error "$view has no pin core_clk"
}
set first [lindex $header 1]
set depth 0
for {set last $first} {$last < [string length $view_text]} {incr last} {
  set character [string index $view_text $last]
  if {$character eq "\{"} {
    incr depth
  } elseif {$character eq "\}" && [incr depth -1] == 0} {
    break
  }
}
regsub -all {timing\s*\(\s*\)} [string range $view_text $first $last] \x01 clock_pin

set paths {}
foreach group [lrange [split $clock_pin \x01] 1 end] {
  if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;} $group -> side]} continue
  if {![regexp {cell_rise\s*\([^)]*\)\s*\{[^\}]*values\s*\(([^)]*)\)} $group -> values]} {
    error "$view has no cell_rise in ${side}_clock_tree_path of core_clk"
  }
  set numbers [regexp -all -inline {[-+0-9.eE]+} $values]
  if {[llength $numbers] != 1} {
    error "$view gives ${side}_clock_tree_path of core_clk as a table, and only a single value can be read"
  }
  dict set paths $side [expr {[lindex $numbers 0] * $scale}]
}
foreach side {min max} {
  if {![dict exists $paths $side]} {
    error "$view has no ${side}_clock_tree_path on core_clk"
  }
}
set insertion [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
step [format "tile insertion %.1f ps from %s" $insertion $view]

# Time each tile at its pin
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} continue
  set iterm [$inst findITerm core_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/core_clk is not connected"
  }
  lassign [clock_root $iterm] root cell
  set pin_arrival [arrival [sta::find_pin [$iterm getName]]]
  lappend tiles [list [$inst getName] $root $pin_arrival [expr {$pin_arrival + $insertion}]]
}
if {![llength $tiles]} {
  error "no $tile_cell instance in $odb"
}

# Rank the groups by mean arrival
set rows {}
dict for {root times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $root [dict get $cells $root] [llength $times] \
                  [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
set rows [lsort -real -index 4 $rows]
set tiles [lsort -real -index 3 $tiles]

# Print and write the table
set channel [open $out w]
puts $channel [join {kind name driver registers min_ps mean_ps max_ps pin_ps insertion_ps total_ps} \t]
puts "core_clk rising edge at $corner, in ps, midway between early and late arrival"
puts ""
puts "Register groups, by the first driver above them that is not a buffer"
puts [format "%-52s %-22s %9s %8s %8s %8s" root cell registers min mean max]
foreach row $rows {
  lassign $row root cell count low mean high
  puts [format "%-52s %-22s %9d %8.1f %8.1f %8.1f" $root $cell $count $low $mean $high]
  puts $channel [join [list group $root $cell $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] - - -] \t]
}
puts ""
puts [format "Tiles, with the insertion of %.1f ps from the view (the midpoint of min_clock_tree_path %.1f ps" \
        $insertion [dict get $paths min]]
puts [format "and max_clock_tree_path %.1f ps, cell_rise on core_clk, in %s)" [dict get $paths max] [file tail $view]]
puts [format "%-12s %-52s %8s %9s %8s" tile root pin insertion total]
foreach tile $tiles {
  lassign $tile name root pin_arrival total
  puts [format "%-12s %-52s %8.1f %9.1f %8.1f" $name $root $pin_arrival $insertion $total]
  puts $channel [join [list tile $name $root - - - - [format %.1f $pin_arrival] [format %.1f $insertion] \
                         [format %.1f $total]] \t]
}
close $channel

# Summarize
puts ""
puts [format "summary: %d registers in %d groups, group means %.1f to %.1f ps; %d tiles %.1f to %.1f ps with insertion" \
        $registers [llength $rows] [lindex $rows 0 4] [lindex $rows end 4] \
        [llength $tiles] [lindex $tiles 0 3] [lindex $tiles end 3]]
step "wrote $out"
