# Before detailed routing. The global router gives a clock trunk net guides
# below Metal4 in its pins' routing cells, and now and then along its way (the
# top's delaynet_2_clk ran 94 um of Metal3 in top run 9), but a cell is
# 7.2 um across and the detailed router jogs on Metal2 and Metal3 anywhere
# inside its guides. Each trunk net's guides are rebuilt:
# - a guide on Metal2 or Metal3 moves up two layers, to Metal4 or Metal5 on
#   the same box, which keeps the route's path and joins as before;
# - guides on Metal1 go, and every pin gets its box grown by 1 um (the trunk
#   check allows 2 um), clipped to the die, on Metal1 to Metal4;
# - the net is marked as having jumpers, because the detailed router then
#   charges ten times, not twice, the length of any wire that leaves its
#   net's guides.
# trunk_guides_done.tcl takes the mark off again after routing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lifts {Metal2 {Metal4 Metal5} Metal3 {Metal5 Metal5}}
set ::trunk_jumper_nets {}
set lifted 0

foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }

  set kept {}
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name eq "Metal1"} {
      continue
    }
    if {[dict exists $lifts $name]} {
      lassign [dict get $lifts $name] layer via_layer
      lappend kept [list [$tech findLayer $layer] [$tech findLayer $via_layer] [$guide getBox] 0 0 0]
      incr lifted
      continue
    }
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                    [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [odb::new_Rect [expr {max([$box xMin] - $margin, [$die xMin])}] \
                    [expr {max([$box yMin] - $margin, [$die yMin])}] \
                    [expr {min([$box xMax] + $margin, [$die xMax])}] \
                    [expr {min([$box yMax] + $margin, [$die yMax])}]]
  }
  $net clearGuides
  foreach item $kept {
    lassign $item layer via_layer box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }

  # Pin boxes on Metal1 to Metal4
  foreach box $pins {
    foreach {name via_name} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal4} {
      set guide [odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via_name] $box 0]
      $guide setIsConnectedToTerm [expr {$name eq "Metal1"}]
    }
  }

  if {![$net hasJumpers]} {
    $net setJumpers 1
    lappend ::trunk_jumper_nets $net
  }
}
puts "trunk guides: [llength $::trunk_jumper_nets] clock trunk nets held to their pins below Metal4, $lifted guides moved up to Metal4 and Metal5"
