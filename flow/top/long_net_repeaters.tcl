# Repeaters on long two-pin nets

# Split long port and tile-to-tile nets
# The repair at global route sizes the driver of such a net but never splits
# its wire, and no library limit reaches an output port. In run 12 the
# scan_out nets ran up to 384 um to the west edge (0.657 ns of slew at SS)
# and the ring nets between south-row tiles 164 um (0.296 ns).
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
  # Collect the nets first, because each insertion makes new ones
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
    # Insert from the driver towards the load
    # Each new repeater takes over the load, so the first one ends nearest the
    # driver. A tile input's repeaters keep the driver's row in the spine.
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
