# Tile ECO netlist edits

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "ECO: bad pin $name"
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  return [$inst findITerm $pin_name]
}

# Apply one edit and return the new cells and the nets whose pins changed
proc eco_apply_edit {edit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  set touched {}
  switch [lindex $edit 0] {
    swap {
      lassign $edit kind name twin
      set inst [$block findInst $name]
      set master [$db findMaster $twin]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO: cannot swap $name to $twin"
      }
      $inst swapMaster $master
    }
    bypass {
      # Take a buffer out and join its loads to its input
      set buffer [$block findInst [lindex $edit 1]]
      if {$buffer eq "NULL"} {
        error "ECO: no buffer [lindex $edit 1]"
      }
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend touched [$input getName]
    }
    branch {
      # Put a chain of buffers ahead of a fork's other loads
      lassign $edit kind name masters fork_name x y loads
      set net [eco_net $fork_name]
      lappend touched $fork_name
      set index 0
      foreach master_name $masters {
        set buffer [odb::dbInst_create $block [$db findMaster $master_name] "${name}_$index"]
        set next [odb::dbNet_create $block "${name}_${index}_out"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend touched [$next getName]
        set net $next
        incr index
      }
      foreach load $loads {
        set iterm [eco_pin $load]
        $iterm disconnect
        $iterm connect $net
      }
    }
    port_buffer {
      # Drive a port through a buffer of its own
      lassign $edit kind name master_name port_name x y
      set bterm [$block findBTerm $port_name]
      set old [$bterm getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net [odb::dbNet_create $block "${name}_out"]
      $bterm disconnect
      $bterm connect $net
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      # Connect the supplies here, because global_connect skips a don't-touch cell
      foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
      }
      $buffer setDoNotTouch 1
      lappend added $buffer
      lappend touched [$old getName] [$net getName]
    }
    clock_buffer {
      # Delay one register's clock by a buffer ahead of its clock pin
      lassign $edit kind name master_name pin_name x y
      set iterm [eco_pin $pin_name]
      set old [$iterm getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net [odb::dbNet_create $block "${name}_out"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $old
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      lappend touched [$old getName] [$net getName]
    }
    default {
      error "ECO: unknown edit $edit"
    }
  }
  return [list $added $touched]
}
