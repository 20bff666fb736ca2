# Before detailed routing. The global router gives every clock trunk net guides
# below Metal4 only in its pins' routing cells, but a cell is 7.2 um across and
# the detailed router jogs on Metal2 and Metal3 anywhere inside it. We replace
# those guides by the pins' boxes grown by 1 um (the trunk check allows 2 um)
# and mark the nets as having jumpers, because the detailed router then charges
# ten times, not twice, the length of any wire that leaves its net's guides.
# trunk_guides_done.tcl takes the mark off again after routing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set lower {Metal1 Metal2 Metal3}
set ::trunk_jumper_nets {}

foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }

  # Guides on Metal4 and Metal5 stay
  set kept {}
  foreach guide [$net getGuides] {
    if {[lsearch $lower [[$guide getLayer] getName]] >= 0} {
      continue
    }
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                    [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [odb::new_Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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
puts "trunk guides: [llength $::trunk_jumper_nets] clock trunk nets held to their pins below Metal4"
