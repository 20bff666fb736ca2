# ECO on the top's final database: the slew and hold misses that sign-off's
# extraction finds after routing. We buffer or upsize at each pin near its slew
# limit, string delay cells in front of each input that misses hold, and route
# the layout again on its global routes.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TEP_ECO_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(TEP_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_eco.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Extracted parasitics, one copy a corner. Sign-off reads the extracted
# capacitance 12% high at the slow corner and 12% low at the fast one, so the
# copies here are scaled the same way through the SPEF's capacitance unit.
proc read_corners {raw slow_scale} {
  set source [open $raw]
  set text [read $source]
  close $source
  foreach {corner scale} [list slow $slow_scale fast 0.88] {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit of 1 PF in $raw"
    }
    set copy $::env(RESULTS_DIR)/[file rootname [file tail $raw]]_$corner.spef
    set sink [open $copy w]
    puts -nonewline $sink $scaled
    close $sink
    read_spef -corner $corner $copy
  }
}

# Pins over their slew limit at the slow corner, as report_check_types lists them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco: unparsed slew line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc worst_slack {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (\S+)} $text -> value]} {
    error "eco: no worst slack in: $text"
  }
  return $value
}

# Every metal layer's cumulative antenna ratio in this session's copy of the
# kit's rules, scaled by factor; the kit's own figure is kept in ::kit_car.
# OpenROAD takes no -ratio_margin once the nets are routed in detail, so the
# margin of the last antenna rounds is set here and taken off again before the
# database is written.
proc scale_antenna_ratios {factor} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    if {![info exists ::kit_car([$layer getName])]} {
      set ::kit_car([$layer getName]) [$rule getCAR]
    }
    $rule setCAR [expr {$::kit_car([$layer getName]) * $factor}]
  }
}

proc is_sram {inst} {
  string match RM_IHPSG13_* [[$inst getMaster] getName]
}

# A point beside an SRAM pin, out from the macro edge nearest to it
source $::env(TEP_ROOT)/flow/common/beside_pin.tcl

# Clock trunk wires off the trunk rule, and the wiring to take up for them
source $::env(TEP_ROOT)/flow/tep_top/trunk_repair.tcl

# Starting figures, from the final report's extraction. The extractor is not
# run in this session before routing, because it leaves wires that the
# detailed router then rejects as non-orthogonal (DRT-1010). The slow copy is
# read 34% above sign-off's capacitance to choose the pins, because every net
# is routed again below. That took one net from 0.60 to 0.74 ns of slew on its
# raw extraction, and 20% did not cover it (top runs 8 and 9).
read_corners $::env(TEP_ECO_SPEF) 1.5
set slew_pins [slew_violators]
read_corners $::env(TEP_ECO_SPEF) 1.12
note "before: setup WNS [worst_slack max] ns, hold WNS [worst_slack min] ns"
note "before: [llength $slew_pins] pins within 34% of their slew limit at the slow corner: $slew_pins"

remove_fillers

# Every instance as it stands, to find what the ECO changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Routing layers as the flow's global route had them. Clock nets keep to
# Metal4 and Metal5 (flow/common/clock_trunks.tcl).
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Slew. An SRAM pin gets a buffer beside it, so that the long net ends on a
# standard cell input with the 0.8 ns data limit. On any other net the driver
# goes one size up, or gets a strong buffer after it where it has no larger
# size or is a lane or a port.
# Nets are named before any edit, because a buffer moves the loads to a new
# net and a second pin of the same net must not be treated again.
proc fix_slew {slew_pins} {
  global added block
  set slew_nets {}
  foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      dict lappend slew_nets [get_full_name [get_nets $name]] $name
    } else {
      dict lappend slew_nets [[[sta::sta_to_db_pin $pin] getNet] getName] $name
    }
  }

  dict for {net_name names} $slew_nets {
    set net [get_nets $net_name]
    set sram_pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [is_sram [[sta::sta_to_db_pin $pin] getInst]]} {
        lappend sram_pins $pin
      }
    }
    if {$sram_pins ne ""} {
      foreach pin $sram_pins {
        incr added
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [beside_pin [sta::sta_to_db_pin $pin] 3] -buffer_name eco_slew_$added -net_name eco_slew_net_$added]
        note "slew: [get_full_name $buffer] (sg13g2_buf_4) in front of [get_full_name $pin]"
      }
      continue
    }
    set name [lindex $names 0]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      set larger {}
      if {![[$inst getMaster] isBlock] && [regexp {^(.*)_([0-9]+)$} $master -> base size]} {
        foreach cell [get_lib_cells -quiet */${base}_*] {
          set candidate [get_property $cell name]
          if {[regexp "^${base}_(\[0-9\]+)$" $candidate -> other] && $other > $size} {
            lappend larger [list $other $candidate]
          }
        }
      }
      if {$larger ne ""} {
        set new_master [lindex [lsort -integer -index 0 $larger] 0 1]
        replace_cell [$inst getName] $new_master
        note "slew: [$inst getName] $master to $new_master, for $name"
        continue
      }
      set origin [[sta::sta_to_db_pin $driver] getBBox]
    } else {
      set port [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {[llength $port] != 1} {
        note "slew: $name has no single driver, left as it is"
        continue
      }
      set origin [[lindex [[[$block findBTerm [get_full_name $port]] getBPins] 0] getBoxes] 0]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {$loads eq ""} {
      note "slew: $name has no cell load, left as it is"
      continue
    }
    incr added
    set location [list [ord::dbu_to_microns [expr {([$origin xMin] + [$origin xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$origin yMin] + [$origin yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location $location \
      -buffer_name eco_slew_$added -net_name eco_slew_net_$added]
    note "slew: [get_full_name $buffer] (sg13g2_buf_8) after the driver of $net_name"
  }
}
# Lane clock delay
# The tree stage balances the top's registers and SRAMs against the lanes'
# latency on estimated wires, and the extracted layout can bring the lanes'
# clock taps in faster than estimated. Where the lanes' earliest registers come
# more than 0.53 ns before the top's latest clock pin at the slow corner, each
# lane's clock buffer gets sg13g2_buf_16 stages in front of it, alike for the
# four lanes, while the lanes' earliest registers stay more than half a stage
# before the top's earliest and their latest ahead of the top's latest. A stage
# is taken as 0.1 ns, a little under the trees' own sg13g2_buf_16 stages at
# the slow corner (0.11 to 0.13 ns), since the nets that an insertion cuts lose
# their extracted parasitics and cannot be timed again here. The lanes' own
# latency is the min and max clock tree path of their slow view.
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

set view [open $::env(LANE_VIEWS)/tep_lane_slow.lib]
set side ""
set latency {min {} max {}}
while {[gets $view line] >= 0} {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> side]} {
    continue
  }
  if {$side ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    dict lappend latency $side $value
    if {[llength [dict get $latency $side]] == 2} {
      set side ""
    }
  }
}
close $view
if {[llength [dict get $latency min]] != 2 || [llength [dict get $latency max]] != 2} {
  error "eco: no clock tree path arcs in the lane's slow view"
}
sta::worst_slack_cmd max
set lane_early ""
set lane_late ""
set top_early ""
set top_late ""
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set arrival [slow_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "tep_lane"} {
    set early [expr {$arrival + [tcl::mathfunc::min {*}[dict get $latency min]]}]
    set late [expr {$arrival + [tcl::mathfunc::max {*}[dict get $latency max]]}]
    set lane_early [expr {$lane_early eq "" ? $early : min($lane_early, $early)}]
    set lane_late [expr {$lane_late eq "" ? $late : max($lane_late, $late)}]
  } else {
    set top_early [expr {$top_early eq "" ? $arrival : min($top_early, $arrival)}]
    set top_late [expr {$top_late eq "" ? $arrival : max($top_late, $arrival)}]
  }
}
set taps {}
foreach lane {u_lane_0 u_lane_1 u_lane_2 u_lane_3} {
  set tap [[[$block findInst $lane] findITerm clk] getNet]
  set driver ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$tap getNonDefaultRule] eq "NULL"} {
    error "eco: the net into $lane/clk has no driver or no clock_trunk rule"
  }
  lappend taps $driver [$tap getNonDefaultRule]
}
set stage 0.1
set stages 0
while {$top_late - $lane_early - $stages * $stage > 0.53 && $top_early - $lane_early - $stages * $stage > $stage / 2
       && $lane_late + ($stages + 1) * $stage < $top_late && $stages < 2} {
  incr stages
}
note [format "clock: lanes' registers %.3f to %.3f ns, top's clock pins %.3f to %.3f ns at the slow corner;\
  %d sg13g2_buf_16 in front of each lane's clock buffer" $lane_early $lane_late $top_early $top_late $stages]
for {set index 1} {$index <= $stages} {incr index} {
  foreach {driver rule} $taps {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [$driver getName]/A] \
      -location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name [$driver getName]_delay_$index -net_name [$driver getName]_delay_$index
    [[$driver findITerm A] getNet] setNonDefaultRule $rule
  }
}

set added 0
fix_slew $slew_pins

# Hold. Delay cells go in front of each SRAM input that misses hold at the
# fast corner, one at a time, until it has the margin, while setup at the slow corner
# keeps its own margin. Only the pin's own branch gets the delay, because
# the ports and registers on the same drivers meet hold already.
set hold_margin 0.1
set setup_margin 0.5
set delays 0

# Up to four delay cells in front of one input pin, the first one offset + 3 um
# from it and each further one 3 um on, while setup keeps its margin
proc add_hold_delays {pin iterm name start offset} {
  global delays hold_margin setup_margin
  set count 0
  set cells {}
  while {[get_property $pin slack_min] < $hold_margin && $count < 4} {
    if {[get_property $pin slack_max] < $setup_margin} {
      note "hold: $name stops at setup slack [format %.3f [get_property $pin slack_max]] ns"
      break
    }
    incr delays
    incr count
    set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [[$iterm getNet] getName]] \
      -load_pins $pin -location [beside_pin $iterm [expr {$offset + 3 * $count}]] \
      -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays]
    lappend cells [get_full_name $buffer]
  }
  note "hold: $name from [format %.3f $start] to [format %.3f [get_property $pin slack_min]] ns with $count delay cells ($cells), setup [format %.3f [get_property $pin slack_max]] ns"
}
foreach {iterm name} [sram_inputs] {
  set pin [get_pins $name]
  set start [get_property $pin slack_min]
  if {$start eq "INF" || $start >= 0} {
    continue
  }
  add_hold_delays $pin $iterm $name $start 3
}
# Register inputs within 0.05 ns of missing hold at the fast corner get the
# same treatment, to 0.1 ns.
# A register whose worst hold path starts at an input port timed on clk gets
# 0.2 ns, and is treated below that. Those ports' budgets count from the mean
# clock arrival, which the sign-off command takes over the top's registers and
# the flat timing of both levels over the lanes' registers too, which arrive
# earlier: at the fast corner the flat timing's reference came 0.089 ns before
# the top's (top run 14), and with 0.1 ns here, for the inputs within 0.05 ns,
# the south sample inputs read +0.008 ns in sign-off and down to -0.081 ns in
# the flat timing. With 0.2 ns on the same database, the flat timing's hold at
# the fast corner was +0.020 to +0.024 ns (top runs 15, 16 and 18,
# runs/top_15_flat_hold_and_sram_read.rst).
set port_hold_margin 0.2
proc main_clock_port_register {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path eq ""} {
    return 0
  }
  set start [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  return [expr {[$start is_top_level_port] && $clock ne "" && [get_property $clock name] eq "clk"}]
}
foreach pin [all_registers -data_pins] {
  set start [get_property $pin slack_min]
  if {$start eq "INF" || $start >= $port_hold_margin} {
    continue
  }
  if {[main_clock_port_register $pin]} {
    set hold_margin $port_hold_margin
  } elseif {$start < 0.05} {
    set hold_margin 0.1
  } else {
    continue
  }
  add_hold_delays $pin [sta::sta_to_db_pin $pin] [get_full_name $pin] $start 0
}
note "edits: $added slew buffers, $delays delay cells"

# Up to two rounds of legalizing, routing and measuring. Pins that the route
# leaves over their slew limit, though they were not near it before, are
# repaired in a second round: two of them in top run 11.
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= 2} {incr round} {
  # Legalize the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # The incremental global route ends, and every signal net loses its wire, to
  # be routed again on a fresh global route. Routed incrementally, the detailed
  # router rewired 43 clock trunks that the ECO had not touched and left them
  # partly unjoined, which sign-off's parasitics check found (top run 6). The
  # wires go before the antenna repair below, so that it judges the global
  # routes. Every net then gets its global route afresh: the incremental route
  # takes the changed nets in the order of their memory addresses, which
  # differed between builds of the same commit (runs/repeatability.rst).
  global_route -end_incremental
  set rerouted 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  note "route: [dict size $touched] nets changed, $rerouted nets to route again"
  global_route -congestion_iterations 30

  # Antenna diodes on the fresh global routes, with the 30% margin of the
  # global-route stage (route_antennas.tcl), and the routes made afresh again.
  # Without it, the detailed route's three antenna rounds left two nets over the
  # ratio on a top built with the release 1.1 clock tree (201 and 335 against
  # 200 on Metal3, runs/release_1_1.rst), since every signal net is routed anew.
  set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
  global_connect
  set diodes_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
  note "antennas: [expr {$diodes_after - $diodes_before}] diodes on the global routes"
  global_route -congestion_iterations 30

  set ::trunk_route_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
  source $::env(TEP_ROOT)/flow/common/trunk_route.tcl
  # Up to three more antenna rounds where the route's three left a net over the
  # ratio, routed in the same way with the trunks marked again. On a top with
  # the release 1.1 clock tree the route's rounds went from 9 nets to 4 and 1
  # (runs/release_1_1.rst).
  # These rounds judge each metal layer's cumulative ratio against 95% of the
  # kit's 200. The strict antenna deck reads a net a little higher than
  # OpenROAD's checker does: on the first release 1.1 top (ce4ff7a) one buffer
  # input read 200.06 there and 199.37 here, on a Metal3 route that its driver
  # joins only on Metal4. At 190, ten nets of that top were over.
  scale_antenna_ratios 0.95
  set extra_rounds 0
  while {[check_antennas] && $extra_rounds < 3} {
    foreach net $::trunk_jumper_nets {
      $net setJumpers 1
    }
    repair_antennas
    trunk_route_run $route_args
    foreach net $::trunk_jumper_nets {
      $net setJumpers 0
    }
    incr extra_rounds
  }
  note "antennas: $extra_rounds more rounds after the route's"

  # A trunk left off the rule comes down to Metal3 beside the pin that it
  # serves, where its double-width Metal4 finds no room over the pin: a route
  # with the rule taken off came straight down onto it (runs/release_1_1.rst).
  # The cell of that pin moves along its row to the point where the trunk comes
  # down, and the layout is routed again, up to twice.
  set off [trunk_off_rule]
  set move_rounds 0
  while {[dict size $off] && $move_rounds < 2} {
    dict for {net shapes} $off {
      note "trunks: [$net getName] off the trunk rule: $shapes"
    }
    global_route -start_incremental
    set moved [trunk_move_cells $off]
    global_connect
    global_route -end_incremental
    if {![llength $moved]} {
      break
    }
    foreach inst $moved {
      note "trunks: [$inst getName] moved to ([join [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] {, }]) um"
    }
    source $::env(TEP_ROOT)/flow/common/trunk_guides.tcl
    trunk_route_run $route_args
    set rounds 0
    while {[check_antennas] && $rounds < 2} {
      repair_antennas
      trunk_route_run $route_args
      incr rounds
    }
    source $::env(TEP_ROOT)/flow/common/trunk_guides_done.tcl
    set off [trunk_off_rule]
    incr move_rounds
  }
  note "trunks: [dict size $off] nets off the trunk rule after $move_rounds rounds of moved pins: [lmap net [dict keys $off] {$net getName}]"
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_margin.log
  scale_antenna_ratios 1.0
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

  # Figures on the routed result, once it is written
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_corners $::env(RESULTS_DIR)/6_eco.spef 1.12
  set remaining [slew_violators]
  note "after: setup WNS [worst_slack max] ns, hold WNS [worst_slack min] ns"
  note "after: [llength $remaining] pins over their slew limit at the slow corner: $remaining"
  if {![llength $remaining] || $round == 2} {
    break
  }
  note "round 2: [llength $remaining] pins over their slew limit after the route are repaired and the layout routed again"
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  fix_slew $remaining
}
sta::redirect_string_begin
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -scenes slow -max_count 10
set text [sta::redirect_string_end]
puts $report $text
close $report
