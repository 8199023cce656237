# Clock network slews
foreach lib $::env(CLOCK_SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_SLEW_ODB)
read_sdc $::env(CLOCK_SLEW_SDC)

# Slew at the pins comes from the built tree, never from ideal edges
set_propagated_clock [all_clocks]

if {$::env(CLOCK_SLEW_SPEF) ne ""} {
  read_spef $::env(CLOCK_SLEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "CLOCK_SLEW_NOTE parasitics estimated from placement"
}

# Report every instance pin of the clock network
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  puts "CLOCK_PIN [get_full_name $pin] [get_property $pin slew_max] [join $names ,]"
  incr count
}
puts "CLOCK_SLEW_DONE $count"
