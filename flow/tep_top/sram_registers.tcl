# Registers that drive a derandomizer SRAM's pins directly stand in two rows just
# outside the keep-out at its pin edge, each below or above its pin. Left to the
# placer, the write data registers gathered 100 to 900 um west of the pins they
# drive. Their nets then broke the SRAM's 0.595 ns slew limit, and the repair of
# that slew after routing broke hold at the SRAM's data inputs (top run 4).
# The registers are FIRM through global placement, and place_prepare.tcl frees
# them for legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tep_pin_keepout 20.0

# Rows in which a register may stand: those whose whole height lies beyond the
# SRAM's pin keep-out, nearest first
proc tep_sram_rows {sram} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$sram getBBox]
  set keepout [expr {round($::tep_pin_keepout * $dbu)}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} {
      continue
    }
    if {[$sram getOrient] eq "R0"} {
      set distance [expr {[$box yMin] - $keepout - [$row_box yMax]}]
    } else {
      set distance [expr {[$row_box yMin] - [$box yMax] - $keepout}]
    }
    if {$distance >= 0} {
      lappend rows [list $distance $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }

  # Registers whose every load is a pin of this SRAM, at the mean of those pins
  set targets {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set sum 0
    set loads 0
    set foreign 0
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      if {[$other getInst] ne $sram} {
        set foreign 1
        break
      }
      set pin [$other getBBox]
      incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr loads
    }
    if {$foreign || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set targets [$driver getName] [expr {$sum / $loads}]
  }

  # Alternate rows, so that a register may be wider than the pin pitch, and each
  # row fills from west to east without overlap
  set rows [lrange [tep_sram_rows $sram] 0 1]
  if {[llength $rows] != 2} {
    error "sram_registers: no two rows beyond the keep-out of [$sram getName]"
  }
  set cursor [dict create 0 -1 1 -1]
  set index 0
  set ordered [lsort -integer -index 1 [lmap {name x} $targets {list $name $x}]]
  foreach entry $ordered {
    lassign $entry name x
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set choice [expr {$index % 2}]
    set row [lindex $rows $choice]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {max($x - $width / 2, [dict get $cursor $choice], [$row_box xMin])}]
    set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
    if {$left + $width > [$row_box xMax]} {
      error "sram_registers: row [$row getName] is full at $name"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict set cursor $choice [expr {$left + $width}]
    incr index
  }
  puts "sram_registers: [llength $ordered] registers at the pins of [$sram getName]"
}
