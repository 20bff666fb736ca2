# After the tree: each derandomizer SRAM's clock pin joins the nearest leaf net
# of the free-running register tree that has room under the fanout limit of 8,
# through a buffer beside the pin, because the leaf can lie 300 um away and the
# SRAM's clock pin allows only 0.38 ns of slew. Then the clock gates move to
# their loads, long branches get repeaters, and timing is repaired.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net above a leaf, walking up through buffers to the first net that a
# buffer does not drive (the clk port's net for the free-running tree)
proc tep_tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Location of the buffer that drives a net, empty for any other driver
proc tep_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Leaf nets of registers, each with its load count. A leaf that drives a clock
# gate is left out: the tree builder puts the gates of the gated branches on
# leaves of the free-running tree that come about 1.7 ns before the register
# leaves at the slow corner, ahead of the gated subtrees.
set leaves {}
foreach net [$block getNets] {
  set loads 0
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
  }
  if {$registers > 0 && $gates == 0 && [tep_driver_location $net] ne ""} {
    dict set leaves [$net getName] $loads
  }
}

proc tep_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The net that drives a net's driving buffer
proc tep_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

# Each SRAM joins the net above the nearest leaf of its tree whose parent has
# room under the fanout limit of 8, because the SRAM's read data needs its clock
# early: the nets above the leaves drive only buffers, so they come one buffer
# stage (0.21 ns at the slow corner) before the leaves. Only where no such net
# is found does it join the nearest leaf with room. Taking the nearest leaf
# first and its parent only if that had room, u_derand_ram_0 filled the parent
# in top run 14 and u_derand_ram_1 stayed on the leaf, where its read data
# reached u_derandomizer.row_buffer with +0.010 ns of setup at sign-off, and
# -0.010 ns after the same layout was routed again in top run 15
# (runs/top_15_flat_hold_and_sram_read.rst).
foreach {name original} $::tep_sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  set root [$block findNet $original]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  dict for {leaf_name loads} $leaves {
    set net [$block findNet $leaf_name]
    if {[tep_tree_root $net] ne $root} {
      continue
    }
    lassign [tep_driver_location $net] dx dy
    lappend near [list [expr {abs($dx - $x) + abs($dy - $y)}] $leaf_name]
  }
  set best ""
  foreach entry [lsort -integer -index 0 [lsort -index 1 $near]] {
    lassign $entry distance leaf_name
    set parent [tep_parent [$block findNet $leaf_name]]
    if {$parent ne "" && [tep_load_count $parent] < 8} {
      set best $parent
      set what "above leaf $leaf_name"
      break
    }
  }
  if {$best eq ""} {
    foreach entry [lsort -integer -index 0 [lsort -index 1 $near]] {
      lassign $entry distance leaf_name
      if {[dict get $leaves $leaf_name] < 8} {
        set best [$block findNet $leaf_name]
        set what "a leaf"
        break
      }
    }
  }
  if {$best eq ""} {
    error "cts_finish: no leaf of $original has room for $name/A_CLK"
  }
  $pin connect $best
  set box [$pin getBBox]
  estimate_parasitics -placement
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name/A_CLK] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 5.0}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clk
  if {[dict exists $leaves [$best getName]]} {
    dict set leaves [$best getName] [tep_load_count $best]
  }
  puts [format "cts_finish: %s/A_CLK on %s (%s), %.0f um from that leaf's driver" $name [$best getName] \
    $what [expr {double($distance) / $dbu}]]
}

# The clock gates are sg13g2_slgcp_1, too weak for a long gated net: one placed
# 150 um from the root buffer of its branch gave 1.28 ns of slew at global
# route. Each gate moves to the centre of its loads, and its enable wire grows
# instead.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
}

# Leaf buffers go to their registers too. The tree builder sets some in the
# middle of the derandomizer SRAMs, and the legalizer then pushed them out to
# the far side: a leaf of the write data registers ran 300 um across both SRAMs
# and reached 188 ps of clock slew at the typical corner (limit 150 ps).
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {!$leaf || $loads == 0} {
    continue
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 50 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "cts_finish: $moved leaf buffers moved to their registers"
detailed_placement

# A buffer beside each clock pin. The tree builder drives its root from the
# pin itself, so the port's net ran to the middle of the tree and its slew
# exceeded the 0.4 ns clock limit.
estimate_parasitics -placement
set core [$block getCoreArea]
foreach clock {clk hclk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $clock -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}

# Long branches, such as the one to the pass-through's west stage at the spine's
# mouth, ended with 0.64 ns edges. Where a tree net's slowest load is over
# 0.4 ns, a buffer halfway to the centre of its loads beyond 200 um takes them
# over.
# Nets to the lanes' clock pins are left to clock_balance.tcl, since a single
# repeater there moved one lane's registers 0.6 ns against the others.
# repair_clock_nets was not used, because it buffers the trunk too and moved the
# lanes' clock pins 1.3 ns later.
estimate_parasitics -placement
set slow_nets {}
foreach net [$block getNets] {
  if {[tep_driver_location $net] eq ""} {
    continue
  }
  set tree_net [get_nets -quiet [$net getName]]
  if {$tree_net eq ""} {
    continue
  }
  set slowest 0.0
  set lanes 0
  foreach pin [get_pins -quiet -of_objects $tree_net -filter "direction == input"] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "tep_lane"} {
      incr lanes
    }
  }
  if {$slowest > 0.4 && $lanes == 0 && [sta::is_clock [lindex [get_pins -of_objects $tree_net] 0]]} {
    lappend slow_nets $tree_net
  }
}
foreach tree_net $slow_nets {
  set name [get_full_name $tree_net]
  lassign [tep_driver_location [$block findNet $name]] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects $tree_net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {(double($sum_x) / [llength $far] + $driver_x) / 2 / $dbu}]
  set y [expr {(double($sum_y) / [llength $far] + $driver_y) / 2 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location [list $x $y] \
    -buffer_name ${name}_repeater -net_name ${name}_far
  puts "cts_finish: [llength $far] far loads of $name behind a repeater"
}

source $::env(TEP_ROOT)/flow/tep_top/clock_balance.tcl
source $::env(TEP_ROOT)/flow/common/post_cts.tcl
# The early clock gates once more, after the tree's repairs
# (flow/tep_top/clock_balance.tcl)
tep_balance_gates 10
check_placement -verbose
global_connect
