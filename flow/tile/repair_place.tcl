# Port buffers beside their pins, then setup repair after placement

# Hold each port's buffer beside its pin
# The global placer pulls the buffer that buffer_ports puts on each port
# toward the buffer's loads. In tile run 5, 73 of the 429 inputs had their
# buffer more than 30 um from the pin, up to 114 um on an 82 um wide tile
# (op_index[109]). The wire from the pin to the buffer was then the top's
# driver's load, and the tile's timing views counted it as well, which made
# them about 15 ps kinder on hold than flat timing at those pins. Each buffer
# goes to the core site nearest its pin, and the detailed placer legalizes
# it there, so the buffer drives the tile's own wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set held 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $x $y
  incr held
}
if {$held == 0} {
  error "repair_place.tcl: no port buffer found"
}
puts [format "Port buffers: %d held beside their pins, the farthest moved %.1f um" $held $farthest]

# The moved buffers' nets are long now: repair their slew and load first
estimate_parasitics -placement
repair_design_helper

# Setup repair after placement
# The spine-edge budgets leave little room on the tile's edge paths, so setup
# is repaired once here and again after the tree. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
