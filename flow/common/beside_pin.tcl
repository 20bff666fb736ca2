# A point beside an SRAM pin, DISTANCE um out from the macro edge nearest to it,
# where a cell in front of the pin goes
proc beside_pin {iterm distance} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}] \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set step [ord::microns_to_dbu $distance]
  switch $side {
    south { set y [expr {[$macro yMin] - $step}] }
    north { set y [expr {[$macro yMax] + $step}] }
    west { set x [expr {[$macro xMin] - $step}] }
    east { set x [expr {[$macro xMax] + $step}] }
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
