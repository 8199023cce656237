# Repeaters on long two-pin nets at the tiles' pins and the output ports
# Top run 12 (runs/perm_top_route_8.rst, tile-net report at SS):
# - the output buffers of scan_out[5], [14] and [15] sit beside the tiles'
#   scan_out pins and drive 279 to 384 um of wire to their ports on the west
#   edge, up to 0.657 ns of slew against the 0.32 ns limit. The repair at
#   global route sized those buffers up but split no wire, and no library
#   limit reaches a port in the sign-off modes;
# - the ring nets between neighbouring tiles of the south row run 164 to
#   170 um from the buffer beside one tile's ring output to the next tile's
#   ring input, up to 0.296 ns, within 10% of the limit.
# This step splits each net with one driving cell and one load, an output
# port or a tile's input pin, whose load lies more than PERM_REPEATER_SEGMENT_UM
# from its driver, into equal segments with a repeater at each joint. The
# repeaters of a port net lie on the straight line from driver to port; the
# ports and their drivers lie in the spine's rows, so the line stays in the
# spine. The repeaters of a tile input net keep the driver's row, which
# lies in the spine beside the tiles' edge, and step along it towards the
# load. The legalization after the global route's repair moves each
# repeater to a free site nearby.
# Sourced by pre_grt.tcl, before the first global route.

set perm_repeater_segment_um [expr {[info exists ::env(PERM_REPEATER_SEGMENT_UM)] ? $::env(PERM_REPEATER_SEGMENT_UM) : 130.0}]
set perm_repeater_cell BUFx4_ASAP7_75t_R

proc perm_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc perm_long_net_repeaters {segment_um cell_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster $cell_name] eq "NULL"} {
    error "long net repeaters: no master $cell_name"
  }
  # Collect first, since each insertion makes new nets
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    set bterms [$net getBTerms]
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[llength $loads] == 0 && [llength $bterms] == 1} {
      set bterm [lindex $bterms 0]
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set box [$bterm getBBox]
      set kind port
      set load_name [$bterm getName]
    } elseif {[llength $loads] == 1 && [llength $bterms] == 0} {
      set load [lindex $loads 0]
      if {![[[$load getInst] getMaster] isBlock] || ![$load isInputSignal]} continue
      set box [$load getBBox]
      set kind pin
      set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    } else {
      continue
    }
    set dbox [$inst getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
    set lx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set length_um [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
    set segments [expr {int(ceil($length_um / $segment_um))}]
    if {$segments < 2} continue
    lappend jobs [list $kind $load_name [$inst getName] $dx $dy $lx $ly $length_um $segments]
  }
  set inserted 0
  set nets 0
  foreach job [lsort -index 1 $jobs] {
    lassign $job kind load_name driver_name dx dy lx ly length_um segments
    if {$kind eq "port"} {
      set load [get_ports -quiet [list $load_name]]
      set net_of_load {[[ord::get_db_block] findBTerm $load_name] getNet}
    } else {
      set load [get_pins -quiet [list $load_name]]
      set net_of_load {[[ord::get_db_block] findITerm $load_name] getNet}
      set ly $dy
    }
    if {[llength $load] != 1} {
      error "long net repeaters: no single load $load_name"
    }
    incr nets
    # From the driver towards the load: each new repeater takes over the
    # load, so the chain runs driver, first repeater, ..., last repeater, load
    for {set k 1} {$k < $segments} {incr k} {
      set f [expr {double($k) / $segments}]
      set x [expr {($dx + $f * ($lx - $dx)) / $dbu}]
      set y [expr {($dy + $f * ($ly - $dy)) / $dbu}]
      set name "long_net_repeater_${inserted}"
      set before [perm_net_driver [eval $net_of_load]]
      insert_buffer -buffer_cell $cell_name -load_pins $load \
        -location [list $x $y] -buffer_name $name -net_name "${name}_net"
      set after [perm_net_driver [eval $net_of_load]]
      if {$after eq "NULL" || $after eq $before || [[$after getMaster] getName] ne $cell_name} {
        error "long net repeaters: no new repeater drives $load_name"
      }
      incr inserted
    }
    puts [format "Long net repeaters: %s %.1f um from %s, %d segments" $load_name $length_um $driver_name $segments]
  }
  puts "Long net repeaters: $inserted repeaters on $nets nets"
}

perm_long_net_repeaters $perm_repeater_segment_um $perm_repeater_cell
