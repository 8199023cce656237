# Hand-off netlist and parasitics

source [file dirname [info script]]/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set parasitics $::env(HANDOFF_PARASITICS)
read_db $::env(HANDOFF_ODB)
puts "handoff: $level read from $::env(HANDOFF_ODB)"

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
puts "handoff: $level.v written without [llength $physical] physical-only masters"

# Count the routed nets
set routed 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "handoff: $routed of $nets signal nets routed"

# Extract each corner
# The level's parasitics.tcl holds only the wire estimates for placement and
# the clock tree. A routed level is extracted with the platform's OpenRCX
# rules, as the flow's final report does. ASAP7 has one rule set, so the three
# corner files carry the same RC, and the corners differ in their cells only.
set corners {slow typical fast}
if {$parasitics eq "extract"} {
  if {$routed == 0} {
    error "$::env(HANDOFF_ODB) holds no routing to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  foreach corner $corners {
    write_spef $out/${level}_$corner.spef
  }
} elseif {$parasitics eq "estimate"} {
  # Estimate an unrouted trial database from placement
  # This uses the level's own wire settings and serves only to try the
  # hand-off steps before the final database exists.
  read_corner_cells slow
  if {$level eq "perm_top"} {
    read_liberty $::env(HANDOFF_TILE_VIEWS)/perm_tile_slow.lib
  }
  source $::env(HANDOFF_WIRE_SETTINGS)
  estimate_parasitics -placement -spef_file $out/${level}_slow.spef
  file copy -force $out/${level}_slow.spef $out/${level}_typical.spef
  file copy -force $out/${level}_slow.spef $out/${level}_fast.spef
} else {
  error "HANDOFF_PARASITICS is $parasitics, not extract or estimate"
}
puts "handoff: SPEF of $level ($parasitics) for [join $corners {, }]"
