# Before global routing, once the trunk rule is assigned. A supply strap on
# TopMetal1 drops a via stack to every Metal1 rail that it crosses, and each
# stack fills Metal2 to Metal5 over the strap's width. A trunk net whose pin lies
# under such a stack cannot leave the pin straight up to Metal4, and the detailed
# router jogs along Metal3 until it clears the strap (a 19.6 um jog in lane run
# 11). Every cell with a pin on a trunk net is therefore moved sideways, by the
# fewest sites, until its trunk pins keep one routing pitch clear of every
# supply via in the rails above and below, and the placement is legalized.
# Cells that hold their place (FIRM or FIXED) stay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [[$tech findLayer Metal4] getPitch]
set reach [expr {20 * $dbu}]

# Supply vias that block Metal2 to Metal5, in bins of one row height
set ::trunk_pin_bins [dict create]
set ::trunk_pin_bin $row_height
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {Metal1 Metal2 Metal3 Metal4}} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bin [expr {[$box yMin] / $row_height}]} {$bin <= [$box yMax] / $row_height} {incr bin} {
        dict lappend ::trunk_pin_bins $bin $rect
      }
    }
  }
}

# Whether a pin box, shifted by dx, keeps clear of every supply via within a
# row height above and below it
proc trunk_pin_blocked {pin dx clearance} {
  lassign $pin x0 y0 x1 y1
  set x0 [expr {$x0 + $dx - $clearance}]
  set x1 [expr {$x1 + $dx + $clearance}]
  set lo [expr {$y0 - $::trunk_pin_bin}]
  set hi [expr {$y1 + $::trunk_pin_bin}]
  for {set bin [expr {$lo / $::trunk_pin_bin}]} {$bin <= $hi / $::trunk_pin_bin} {incr bin} {
    if {![dict exists $::trunk_pin_bins $bin]} {
      continue
    }
    foreach rect [dict get $::trunk_pin_bins $bin] {
      lassign $rect vx0 vy0 vx1 vy1
      if {$vx1 > $x0 && $vx0 < $x1 && $vy1 > $lo && $vy0 < $hi} {
        return 1
      }
    }
  }
  return 0
}

# Trunk pins of each standard cell
proc trunk_pin_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend cells [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cells
}

proc trunk_pin_count {clearance} {
  set blocked 0
  set pins 0
  dict for {name boxes} [trunk_pin_cells] {
    foreach pin $boxes {
      incr pins
      incr blocked [trunk_pin_blocked $pin 0 $clearance]
    }
  }
  return [list $pins $blocked]
}

lassign [trunk_pin_count $clearance] pins before
# The legalizer can push a moved cell, or a neighbour, back under a strap, so
# the moves are repeated on what it leaves, up to three rounds
set moved 0
set stuck {}
set held {}
for {set round 0} {$round < 3} {incr round} {
  set stuck {}
  set moves 0
  dict for {name boxes} [trunk_pin_cells] {
    set blocked 0
    foreach pin $boxes {
      incr blocked [trunk_pin_blocked $pin 0 $clearance]
    }
    if {!$blocked} {
      continue
    }
    set shift ""
    for {set step $site_width} {$step <= $reach && $shift eq ""} {incr step $site_width} {
      foreach dx [list $step [expr {-$step}]] {
        set clear 1
        foreach pin $boxes {
          if {[trunk_pin_blocked $pin $dx $clearance]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set shift $dx
          break
        }
      }
    }
    if {$shift eq ""} {
      lappend stuck $name
      continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    lappend held $inst
    incr moves
  }
  if {!$moves} {
    break
  }
  incr moved $moves
  # Moved cells hold their place while the legalizer makes room around them
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
lassign [trunk_pin_count $clearance] pins after
puts "trunk pins: $before of $pins trunk pins under supply vias, $moved moves in [expr {$round + 1}] rounds, $after left"
if {[llength $stuck]} {
  puts "trunk pins: no clear place within 20 um for [join $stuck {, }]"
}
