# Before global routing: the main clock's trunk rule, then antenna diodes at the
# lanes' inputs. The lane's abstract carries no antenna figures, so the router
# cannot see the gate area behind a lane input, and a diode sits beside every
# lane input, outside the lane. Nor can it see the diffusion behind a lane
# output, but there it errs on the safe side: it judges the gates that a lane
# output drives at the top as if their net had no diffusion, and its antenna
# repair gives them diodes where their ratio needs one. On top run 14's routed
# layout, with the diode that this step then put beside each of those 335 gates
# taken off, OpenROAD's antenna check found 22 of the 335 nets over the kit's
# ratios and 63 over 70% of them.

source $::env(TEP_ROOT)/flow/common/clock_trunks.tcl

# The nets from the lane clock buffers to the lanes' clk pins are trunks too,
# since each lane's own tree continues behind its pin
foreach lane {u_lane_0 u_lane_1 u_lane_2 u_lane_3} {
  set net [[[[ord::get_db_block] findInst $lane] findITerm clk] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
set ::tep_diodes 0

proc tep_add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
    lane_antenna_$::tep_diodes]
  incr ::tep_diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "tep_lane"} {
    continue
  }
  set outline [$lane getBBox]
  set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      # Just outside the lane's edge that carries the pin
      if {[$pin yMin] > $middle} {
        set y [expr {[$outline yMax] + 2 * $dbu}]
      } else {
        set y [expr {[$outline yMin] - 2 * $dbu - $row_height}]
      }
      tep_add_diode $net $x $y
    }
  }
}
puts "route_prepare: $::tep_diodes antenna diodes at the lanes' inputs"

# The cells that trunk_pins.tcl moves hold their place while the legalizer
# makes room, and two of them can come to overlap (top run 12): a last
# legalization with every cell free settles them.
source $::env(TEP_ROOT)/flow/common/trunk_pins.tcl
detailed_placement
global_connect
check_placement

global_connect
detailed_placement
check_placement
