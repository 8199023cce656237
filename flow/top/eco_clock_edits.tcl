# Top ECO edits

# Add clock_chain to the tile's edits
# It is the tile's branch edit with its new nets marked as clock nets.
source $::env(PERM_ECO_EDITS_TCL)
rename eco_apply_edit eco_apply_edit_base

proc eco_apply_edit {edit} {
  if {[lindex $edit 0] ne "clock_chain"} {
    return [eco_apply_edit_base $edit]
  }
  lassign [eco_apply_edit_base [lreplace $edit 0 0 branch]] added touched
  set block [ord::get_db_block]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
    }
  }
  return [list $added $touched]
}
