# Clock trunk wires that leave Metal4 and Metal5 away from a pin, found on the
# routed database, and the wiring to take up so that they can be routed again.
# The rule is the project's clock-trunk rule (doc/checks.rst, section Clock
# trunks): a trunk net runs on Metal4 or Metal5, and a wire or via on another
# layer stands only where every point of it lies within 2 um of a pin of the
# net. A trunk net is one with the clock_trunk rule (flow/common/clock_trunks.tcl).
#
# The detailed router follows the trunks' guides (flow/common/trunk_guides.tcl)
# at ten times the cost of leaving them, and still came down to Metal3 beside a
# leaf buffer's input now and then: the top of 48edea0 had
# clknet_5_10_0_clk_regs come down 2.5 um west of clkbuf_leaf_208_clk_regs/A,
# with Metal4 of two other nets over the pin. Taking up the trunk and the nets
# around the pin did not change that route: in df400ad's build the four rounds
# left it as it was, and neither did a route with the other nets' pins taken
# off first (runs/release_1_1.rst). With the trunk's clock_trunk rule taken off,
# a trial route brought it straight down onto the pin, so the rule's double
# width and spacing keeps its Metal4 off the pin's column there. The repair is
# kept as the ECO's report of trunks off the rule.

set ::trunk_access_um 2.0

# Segments, vias and patches of a wire, from its path encoding, as
# {kind bottom top x0 y0 x1 y1}: a segment or patch has its layer as bottom and
# top, a via its two layers
proc trunk_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  set found {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lappend found [list segment [$layer getName] [$layer getName] {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      lappend found [list via [$bottom getName] [$top getName] {*}$last {*}$last]
      if {[$layer getName] eq [$bottom getName]} {
        set layer $top
      } else {
        set layer $bottom
      }
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend found [list patch [$layer getName] [$layer getName] {*}$last {*}$last]
    }
  }
  return $found
}

# The shapes of a wire below Metal4, as {kind layer x0 y0 x1 y1}; a via is named
# by its bottom layer
proc trunk_low_shapes {wire} {
  set low {}
  foreach shape [trunk_wire_shapes $wire] {
    lassign $shape kind bottom top x0 y0 x1 y1
    if {$bottom ni {Metal4 Metal5}} {
      lappend low [list $kind $bottom $x0 $y0 $x1 $y1]
    }
  }
  return $low
}

# Whether every point of a segment (or a via or patch) lies in the union of
# the boxes, each {xmin ymin xmax ymax}
proc trunk_near_pin {x0 y0 x1 y1 boxes} {
  set horizontal [expr {$y0 == $y1 && $x0 != $x1}]
  if {$horizontal} {
    set fixed $y0
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
  } else {
    set fixed $x0
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
  }
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$horizontal} {
      lassign [list $by0 $by1 $bx0 $bx1] fixed_lo fixed_hi lo hi
    } else {
      lassign [list $bx0 $bx1 $by0 $by1] fixed_lo fixed_hi lo hi
    }
    if {$fixed_lo <= $fixed && $fixed <= $fixed_hi && $hi >= $low && $lo <= $high} {
      lappend spans [list $lo $hi]
    }
  }
  if {![llength $spans]} {
    return 0
  }
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    if {$lo > $reach} {
      return 0
    }
    set reach [expr {max($reach, $hi)}]
    if {$reach >= $high} {
      return 1
    }
  }
  return [expr {$reach >= $high}]
}

proc trunk_pin_boxes {net margin} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# Each trunk net with a shape off the rule, as a dict from the net to the
# shapes off it
proc trunk_off_rule {} {
  set block [ord::get_db_block]
  set margin [expr {round($::trunk_access_um * [$block getDbUnitsPerMicron])}]
  set off {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set boxes [trunk_pin_boxes $net $margin]
    foreach shape [trunk_low_shapes $wire] {
      lassign $shape kind layer x0 y0 x1 y1
      if {![trunk_near_pin $x0 $y0 $x1 $y1 $boxes]} {
        dict lappend off $net $shape
      }
    }
  }
  return $off
}

# Takes up the wires of each trunk net off the rule, and of every other signal
# net with a wire on Metal2 to Metal4 over the pin that the stray shape serves
# (the pin nearest to it, grown by 1 um), so that the next detailed route takes
# them afresh. Returns the number of nets taken up.
proc trunk_take_up {off} {
  set block [ord::get_db_block]
  set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set windows {}
  dict for {net shapes} $off {
    foreach shape $shapes {
      lassign $shape kind layer x0 y0 x1 y1
      set best {}
      set best_distance {}
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set distance Inf
        foreach {x y} [list $x0 $y0 $x1 $y1] {
          set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
          set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
          set distance [expr {min($distance, $dx + $dy)}]
        }
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
      }
      lappend windows $best
    }
  }
  set taken {}
  dict for {net shapes} $off {
    dict set taken [$net getName] $net
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
        || [dict exists $taken [$net getName]]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      continue
    }
    # Every shape of the net, on Metal2 to Metal4, against the windows
    foreach shape [trunk_all_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {Metal2 Metal3 Metal4}} {
        continue
      }
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {max($x0, $x1) >= $wx0 && min($x0, $x1) <= $wx1 && max($y0, $y1) >= $wy0 && min($y0, $y1) <= $wy1} {
          dict set taken [$net getName] $net
          break
        }
      }
      if {[dict exists $taken [$net getName]]} {
        break
      }
    }
  }
  dict for {name net} $taken {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $taken]
}

# Segments and vias of a wire on every layer, as {layer x0 y0 x1 y1}; a via
# counts on both its layers
proc trunk_all_shapes {wire} {
  set all {}
  foreach shape [trunk_wire_shapes $wire] {
    lassign $shape kind bottom top x0 y0 x1 y1
    if {$kind eq "segment"} {
      lappend all [list $bottom $x0 $y0 $x1 $y1]
    } elseif {$kind eq "via"} {
      lappend all [list $bottom $x0 $y0 $x1 $y1] [list $top $x0 $y0 $x1 $y1]
    }
  }
  return $all
}
