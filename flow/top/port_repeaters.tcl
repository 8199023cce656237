# Repeaters on long output port nets
# Top run 12 (runs/perm_top_route_8.rst, tile-net report): the output
# buffers of scan_out[5], [14] and [15] sit beside the tiles' scan_out pins
# and drive 279 to 384 um of wire to their ports on the west edge, up to
# 0.657 ns of slew at SS against the 0.32 ns limit. The repair at global
# route sized those buffers up (BUFx6f) but split no wire, and no library
# limit reaches a port in the sign-off modes. This step splits every output
# port net whose driver lies more than PERM_PORT_SEGMENT_UM from its port
# into equal segments, with a repeater at each joint on the straight line
# between driver and port. The ports and their drivers lie in the spine's
# rows, so the line stays in the spine; the legalization that follows the
# global route's repair moves each repeater to a free site nearby.
# Sourced by pre_grt.tcl, before the first global route.

set perm_port_segment_um [expr {[info exists ::env(PERM_PORT_SEGMENT_UM)] ? $::env(PERM_PORT_SEGMENT_UM) : 130.0}]
set perm_port_repeater_cell BUFx4_ASAP7_75t_R

proc perm_port_driver {block port_name} {
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc perm_port_repeaters {segment_um cell_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "port repeaters: no master $cell_name"
  }
  set inserted 0
  set nets 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # One driving cell and the port as its only load
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads != 0 || [llength [$net getBTerms]] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set dx [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
    set dy [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    set pbox [$bterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2.0}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2.0}]
    set length_um [expr {(abs($px - $dx) + abs($py - $dy)) / $dbu}]
    set segments [expr {int(ceil($length_um / $segment_um))}]
    if {$segments < 2} continue
    incr nets
    set port_name [$bterm getName]
    # From the driver towards the port: each new repeater takes over the
    # port, so the chain runs driver, first repeater, ..., last repeater, port
    for {set k 1} {$k < $segments} {incr k} {
      set f [expr {double($k) / $segments}]
      set x [expr {($dx + $f * ($px - $dx)) / $dbu}]
      set y [expr {($dy + $f * ($py - $dy)) / $dbu}]
      set name "port_repeater_${inserted}"
      set port [get_ports -quiet [list $port_name]]
      if {[llength $port] != 1} {
        error "port repeaters: no single port $port_name"
      }
      set before [perm_port_driver $block $port_name]
      insert_buffer -buffer_cell $cell_name -load_pins $port \
        -location [list $x $y] -buffer_name $name -net_name "${name}_net"
      # A new repeater must now drive the port
      set after [perm_port_driver $block $port_name]
      if {$after eq "NULL" || $after eq $before || [[$after getMaster] getName] ne $cell_name} {
        error "port repeaters: no new repeater drives $port_name"
      }
      incr inserted
    }
    puts [format "Port repeaters: %s %.1f um from %s, %d segments" $port_name $length_um [$inst getName] $segments]
  }
  puts "Port repeaters: $inserted repeaters on $nets output port nets"
}

perm_port_repeaters $perm_port_segment_um $perm_port_repeater_cell
