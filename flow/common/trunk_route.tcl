# Detailed routing with the clock trunks held to their guides, then antenna
# repair. The lane's route stage sources this as its PRE_DETAIL_ROUTE_TCL with
# SKIP_DETAILED_ROUTE set, so that the flow writes the routed database that
# this leaves, and the top's ECO sources it after taking up every signal wire.
#
# The detailed router follows a net's guides only in its first three
# iterations; later ones repair violations with guides ignored, and that is
# where trunks took Metal2 and Metal3 jogs. Here the router's own iteration
# table is run one step at a time with guides followed in every step, so the
# trunks' guides (trunk_guides.tcl) and their ten-fold cost for leaving them
# hold throughout. The table copies the router's (FlexDR.cpp, OpenROAD); its
# columns are the worker size, offset, maze end iteration, DRC cost, marker
# cost, fixed shape cost, marker decay and rip-up mode.
#
# Optional: ::trunk_route_drc, the violation report's path.

source $::env(TEP_ROOT)/flow/common/trunk_guides.tcl

if {![info exists ::trunk_route_drc]} {
  set ::trunk_route_drc $::env(REPORTS_DIR)/5_route_drc.rpt
}
set route_args [list -output_drc $::trunk_route_drc -verbose 1]

set s 8
set m 32
set table [list \
  [list 7 0 3 $s 0 $s 0.95 1] [list 7 -2 3 $s $s $s 0.95 1] [list 7 -5 3 $s $s $s 0.95 1] \
  [list 7 0 8 $s $m [expr {2 * $s}] 0.95 0] [list 7 -1 8 $s $m [expr {2 * $s}] 0.95 0] \
  [list 7 -2 8 $s $m [expr {2 * $s}] 0.95 0] [list 7 -3 8 $s $m [expr {2 * $s}] 0.95 0] \
  [list 7 -4 8 $s $m [expr {2 * $s}] 0.95 0] [list 7 -5 8 $s $m [expr {2 * $s}] 0.95 0] \
  [list 7 -6 8 $s $m [expr {2 * $s}] 0.95 0] \
  [list 7 0 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0] [list 7 -1 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0] \
  [list 7 -2 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0] [list 7 -3 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0] \
  [list 7 -4 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0] [list 7 -5 8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0] \
  [list 7 -6 8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0] [list 7 -3 8 $s $m [expr {4 * $s}] 0.95 1] \
  [list 7 0 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0] [list 7 -1 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0] \
  [list 7 -2 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0] [list 7 -3 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0] \
  [list 7 -4 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0] [list 7 -5 8 $s $m [expr {10 * $s}] 0.95 2] \
  [list 7 -6 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0]]

# The router repeats the table's last eight steps until its 64th iteration
set ::trunk_route_steps $table
while {[llength $::trunk_route_steps] < 64} {
  lappend ::trunk_route_steps {*}[lrange $table end-7 end]
}
set ::trunk_route_steps [lrange $::trunk_route_steps 0 63]

# One detailed route, step by step with guides followed; returns the number of
# iterations. Every call routes the whole layout again from its present wires.
proc trunk_route_run {route_args} {
  detailed_route {*}$route_args -single_step_dr
  set step 0
  set violations -1
  foreach row $::trunk_route_steps {
    drt::step_dr {*}$row 1
    set violations [drt::detailed_route_num_drvs]
    puts "trunk route: iteration $step [list $row], $violations violations"
    incr step
    if {$step >= 3 && $violations == 0} {
      break
    }
  }
  drt::step_end
  if {$violations != 0} {
    error "trunk route: $violations violations left after $step iterations"
  }
  return $step
}

set iterations [trunk_route_run $route_args]

# Antenna repair as the flow's route stage does it, each round routed the same
# way, with the trunks still marked, and then the mark taken off. The ECO of top
# run 11 ended with two trunks on Metal3 after two rounds that the router ran
# in its own way, with guides followed for three iterations only.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  trunk_route_run $route_args
  incr rounds
}
source $::env(TEP_ROOT)/flow/common/trunk_guides_done.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "trunk route: the design has unrouted nets"
}
puts "trunk route: $iterations iterations, $rounds antenna rounds"
