# Before global routing: the main clock's trunk rule, then antenna diodes at the
# lanes' edges. The lane's abstract carries no antenna figures, so the router
# cannot see the gate area behind a lane input, nor the diffusion behind a lane
# output. A diode sits beside every lane input, outside the lane, and beside
# every gate that a lane output drives.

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
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lassign [[$load getInst] getLocation] load_x load_y
          tep_add_diode $net $load_x $load_y
        }
      }
    }
  }
}
puts "route_prepare: $::tep_diodes antenna diodes at the lanes' pins"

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
