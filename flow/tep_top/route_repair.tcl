# The clock trunks' guides were held to their pins for the router's first run
source $::env(TEP_ROOT)/flow/common/trunk_guides_done.tcl

# Slew repair on the detailed routes. Long nets that passed at global route came
# out at up to 1.16 ns at the slow corner once extracted (limit 0.8 ns), and the
# SRAMs' data inputs at 0.66 ns (limit 0.60 ns). The repair runs on the global
# routes' estimate, with a 45% slew margin to cover the difference, and the
# nets that it changes are routed again in detail. The resizer does not use extracted
# parasitics here: given a SPEF, it fell back to wire load models and made
# the SRAM inputs worse.

estimate_parasitics -global_routing

# Every instance as it stands, to find the nets that the repair touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin 45 -cap_margin 20 -verbose
detailed_placement
global_connect

set touched {}
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: [dict size $touched] nets routed again"

# The incremental global route ends, and every net then gets its global route
# afresh, with the global-route stage's settings. The incremental route takes
# the nets that changed in the order of their memory addresses, so that two
# builds of the same commit routed them differently once the checkout path or
# the environment differed (runs/repeatability.rst); the fresh route takes them
# in the database's order. The clock trunks' guides are lifted to Metal4 and
# Metal5 again, as for the first routing pass, with the jumper mark off as it
# was before.
global_route -end_incremental
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -congestion_iterations 30
source $::env(TEP_ROOT)/flow/common/trunk_guides.tcl
source $::env(TEP_ROOT)/flow/common/trunk_guides_done.tcl
detailed_route {*}$::all_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$::all_args
}
