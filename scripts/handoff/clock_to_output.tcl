# Clock-to-output of every output

# Write the latest and earliest clock-to-output of each output
# write_timing_model gives each output arc the latest path of its clock edge,
# with the SDC's derates set aside. The same is done here before the paths
# are read, so that the latest figure matches the view's arc at the pin's own
# load and the earliest is measured in the same way. An output load in the
# SDC stays in the view's tables, and the set_load here does not undo it once
# the level has been timed (a probe on the top's SPEF: a port's delay stayed
# the same at 0, 3 and 5 fF set after a timing update), so the views'
# constraints carry no output load. Call it only after the view is written,
# because it changes the constraints.
proc write_clock_to_output {path} {
  unset_timing_derate
  set_load 0 [all_outputs]
  sta::worst_slack_cmd max

  # Name each clock by its ports
  # The view has arcs only from a clock's ports, so a clock generated inside
  # the level (the top's shift_clk0 to shift_clk3) gets none.
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        lappend ports [get_full_name $source]
      }
    }
    dict set clock_ports [get_name $clock] $ports
  }

  set channel [open $path w]
  puts $channel "# output clock_pin edge transition latest_ps earliest_ps"
  set count 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]

    # Keep the extreme of each clock edge and output transition
    set found [dict create]
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[regexp {^\S+ \S+ \S+ unclocked} $tag]} continue
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
            error "$name: unparsed path tag: $tag"
          }
          if {![dict exists $clock_ports $clock]} {
            error "$name: path tag names no clock of the constraints: $tag"
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          foreach clock_pin [dict get $clock_ports $clock] {
            set key [list $clock_pin $edge $transition]
            if {[dict exists $found $key $side]} {
              dict set found $key $side [tcl::mathfunc::$side $time [dict get $found $key $side]]
            } else {
              dict set found $key $side $time
            }
          }
        }
        $paths finish
      }
    }

    # Write one line for each clock edge and transition
    dict for {key sides} $found {
      if {![dict exists $sides max] || ![dict exists $sides min]} {
        error "$name: [join $key { }] has a latest or an earliest path only"
      }
      puts $channel [format "%s %s %s %s %.3f %.3f" $name {*}$key [dict get $sides max] [dict get $sides min]]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no output has a clocked path"
  }
  return $count
}
