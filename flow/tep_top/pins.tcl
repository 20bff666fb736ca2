# Top pins by interface: the AHB, pass-through input, resets and test at the
# spine's west mouth, samples south and primitives north of the logic region,
# trigger, readout and pass-through output east, clk on the south edge where the
# lane block meets the logic region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Lane block and spine, from the placed lanes
set lanes_ux 0.0
set spine_ly 0.0
set spine_uy $die_uy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tep_lane"} {
    continue
  }
  set box [$inst getBBox]
  set lanes_ux [expr {max($lanes_ux, [$box xMax] / double($dbu))}]
  if {[$inst getOrient] eq "R0"} {
    set spine_ly [expr {max($spine_ly, [$box yMax] / double($dbu))}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin] / double($dbu))}]
  }
}

# Port bits, bus by bus in index order
proc port_bits {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      error "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# clk
# Its trunk runs north from here to the spine, so the pin sits just east of the
# lane block's keep-out. It is drawn on Metal4, a trunk layer, so that the net
# to the port's buffer can keep to the trunk rule from the pin on; on Metal2
# it left 22.8 um of Metal2 and Metal3 (top run 10).
set grid 0.48
set clk_x [expr {ceil(($lanes_ux + 15.0) / $grid) * $grid}]
place_pin -pin_name clk -layer Metal4 -location [list $clk_x 0] -pin_size {0.4 1.2} \
  -force_to_die_boundary

# West, within the spine's mouth
set mouth_ly [expr {$spine_ly + 15.0}]
set mouth_uy [expr {$spine_uy - 15.0}]
set west [port_bits {hclk hresetn rst_n ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_ready
  ahb_wdata ahb_rdata ahb_readyout ahb_resp pt_in test_mode scan_en scan_in scan_out}]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $mouth_ly $mouth_uy]

# South and north, over the logic region
set logic_lx [expr {$clk_x + 20.0}]
set logic_ux [expr {$die_ux - 20.0}]
set_io_pin_constraint -pin_names [port_bits {smp_valid smp_data}] \
  -region [format "bottom:%.2f-%.2f" $logic_lx $logic_ux]
set_io_pin_constraint -pin_names [port_bits {prim_valid prim_data}] \
  -region [format "top:%.2f-%.2f" $logic_lx $logic_ux]

# East
set_io_pin_constraint -pin_names [port_bits {trg_accept ro_ready ro_valid ro_data pt_out}] \
  -region [format "right:%.2f-%.2f" 20.0 [expr {$die_uy - 20.0}]]

puts [format "pins: clk at x = %.2f on the south edge, west pins within y = %.2f to %.2f" \
  $clk_x $mouth_ly $mouth_uy]
