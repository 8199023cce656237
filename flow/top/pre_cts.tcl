# Clock gates held in place for the tree

# Hold the spine's clock gates
# The tree builder clones a clock gate whose sinks lie far apart. A cloned
# shift clock gate leaves part of its group off the generated clock that the
# SDC defines on the gate's output, and cloning it crashed the tree builder.
# Fixed gates are never cloned; they are released after the tree.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_spine_clocks.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Holding $held spine clock gates for the tree"
