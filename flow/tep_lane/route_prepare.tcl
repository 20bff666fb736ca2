# Before global routing: the main clock's trunk rule, then antenna diodes at
# the SRAMs' inputs. An SRAM input ties to a large gate area inside the macro,
# and the kit's deck counts its driver as protection even where only a higher
# metal joins the driver, which the stricter copy of the deck does not
# (u_raw_ram A_ADDR[7] at a ratio of 282, lane run 9). A diode beside each
# driven input protects the net from the lowest layer up.

source $::env(TEP_ROOT)/flow/common/clock_trunks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set outline [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    # Just outside the edge that carries the pin; the legalizer takes it to the
    # nearest free site
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y - [$outline yMin] < [$outline yMax] - $y} {
      set y [expr {[$outline yMin] - 2 * $dbu - [$diode_master getHeight]}]
    } else {
      set y [expr {[$outline yMax] + 2 * $dbu}]
    }
    set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
    incr diodes
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "route_prepare: $diodes antenna diodes at the SRAMs' inputs"

source $::env(TEP_ROOT)/flow/common/trunk_pins.tcl

global_connect
detailed_placement
check_placement
