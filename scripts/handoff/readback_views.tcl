# Read-back of the abstract and timing views

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)/$level
set session "views"
source [file dirname [info script]]/record.tcl

# Read the technology and the abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
checked "abstract $level.lef" [list read_lef $views/$level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  incr faults
  note "abstract: FAIL, no macro $level"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
note [format "abstract: %s, %.3f x %.3f um, %d pins" [$master getType] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]

# Collect the abstract's pins
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set abstract_pins [$mterm getName] supply
  } else {
    dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# Read each corner's late and early view and hold its pins to the abstract
foreach corner {slow typical fast} {
  foreach library [list ${level}_$corner ${level}_${corner}_early] {
    set file $views/$library.lib
    if {![checked "timing view $library.lib" [list read_liberty $file]]} continue
    set found [get_lib_cells -quiet $library/$level]
    if {[llength $found] != 1} {
      incr faults
      note "timing view $library.lib: FAIL, no cell $level in library $library"
      continue
    }
    set view_pins [dict create]
    set ports [[lindex $found 0] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        if {[$bit is_pwr_gnd]} {
          dict set view_pins [get_name $bit] supply
        } else {
          dict set view_pins [get_name $bit] [sta::liberty_port_direction $bit]
        }
      }
    }
    $ports finish
    set differences {}
    dict for {name direction} $abstract_pins {
      if {![dict exists $view_pins $name]} {
        lappend differences "$name missing"
      } elseif {[dict get $view_pins $name] ne $direction} {
        lappend differences "$name [dict get $view_pins $name], abstract $direction"
      }
    }
    dict for {name direction} $view_pins {
      if {![dict exists $abstract_pins $name]} {
        lappend differences "$name not in the abstract"
      }
    }
    if {[llength $differences]} {
      incr faults [llength $differences]
      note "timing view $library.lib: FAIL, pins differ from the abstract: [join [lrange $differences 0 9] {; }]"
    } else {
      note "timing view $library.lib: [dict size $view_pins] pins, as in the abstract"
    }
  }
}

# Link one instance of the block
set wrapper $::env(HANDOFF_RECORD).v
set channel [open $wrapper w]
puts $channel "module handoff_link ();"
puts $channel "  $level u_block ();"
puts $channel "endmodule"
close $channel
checked "netlist with one $level" [list read_verilog $wrapper]
if {[checked "link of one $level" {link_design handoff_link}]} {
  set instance [[ord::get_db_block] findInst u_block]
  if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} {
    incr faults
    note "link: FAIL, u_block is not the $level macro"
  } else {
    note "link: u_block is [[$instance getMaster] getName], [llength [get_pins u_block/*]] timing pins"
  }
}

finish
