# Clock trunks' guides held to their pins, as in the lane. Two kinds of trunk
# net keep their own guides here, because the detailed router rejects their cut
# guides (DRT-0229, genGuides_split on Metal4). The clk pin's net reaches below
# the die, since the pin sits on its south edge. And some nets of the tree
# builder's delay chains were globally routed along Metal3 away from any pin
# (delaynet_2_clk over 94 um), so their Metal4 guides alone do not join.

set block [ord::get_db_block]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set held_back {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  set pins {}
  set outside 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$box xMin] - $margin < [$die xMin] || [$box yMin] - $margin < [$die yMin]
        || [$box xMax] + $margin > [$die xMax] || [$box yMax] + $margin > [$die yMax]} {
      set outside 1
    }
  }
  set stray 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {Metal1 Metal2 Metal3}} {
      continue
    }
    set box [$guide getBox]
    set near 0
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        set near 1
      }
    }
    if {!$near} {
      set stray 1
    }
  }
  if {$outside || $stray} {
    lappend held_back $net
    $net setNonDefaultRule NULL
  }
}

# The common script picks its nets by the trunk rule, so the kept nets leave
# the rule for this call and take it back after it
source $::env(TEP_ROOT)/flow/common/trunk_guides.tcl
foreach net $held_back {
  $net setNonDefaultRule $trunk_rule
}
puts "route_guides: [llength $held_back] trunk nets keep their global routes' guides: [lmap net $held_back {$net getName}]"
