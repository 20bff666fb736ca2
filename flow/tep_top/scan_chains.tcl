# Scan chains of the top's own registers: chains 8 and 9 on clk and chain 10 on
# hclk, each stitched in placement order between its scan_in and scan_out port.
# The lanes' chains 0 to 7 are wired in the RTL. The SRAMs' registers take their
# places first, so that the chains follow them.

source $::env(TEP_ROOT)/flow/tep_top/sram_registers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_chains: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan_chains: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan flops by clock domain
set domain(clk) {}
set domain(hclk) {}
foreach inst [$block getInsts] {
  # Clock gates have a test enable too, but no scan input
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain($root)]} {
    error "scan_chains: [$inst getName] is clocked from $root"
  }
  lappend domain($root) $inst
}

# Placement order: bands 40 um high from south to north, alternately west to
# east and east to west
proc placement_order {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band_height [expr {40.0 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would then
# reach the scan_out pin in functional use
proc avoid_synchronizer_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *sync*stage1* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_chains: every register of a chain is a synchronizer's first stage"
  }
  set keeper [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $keeper]
}

set main [placement_order $domain(clk)]
set half [expr {([llength $main] + 1) / 2}]
set chains [list \
  8 [avoid_synchronizer_end [lrange $main 0 [expr {$half - 1}]]] \
  9 [avoid_synchronizer_end [lrange $main $half end]] \
  10 [avoid_synchronizer_end [placement_order $domain(hclk)]]]

# Stitch
set enable_net [port_net scan_en]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
foreach {number chain} $chains {
  if {![llength $chain]} {
    error "scan_chains: chain $number is empty"
  }
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable_net
    set data_in [$inst findITerm SCD]
    if {[$data_in getNet] ne "NULL"} {
      $data_in disconnect
    }
    $data_in connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan output low; its tie cell goes once the port is rewired
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }

  set first [[lindex $chain 0] getName]
  set last [[lindex $chain end] getName]
  puts "scan_chains: chain $number has [llength $chain] registers, $first to $last"
  puts $report "chain $number [llength $chain] $first $last"
}
close $report
