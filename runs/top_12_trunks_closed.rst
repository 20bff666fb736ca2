Top run 12: every clock trunk on the rule, signed off
====================================================

Top run 12 rebuilt the top from synthesis on lane run 12's views at 8 threads
(``make top-eco TOP_CORES=8 TOP_LANE_STAGE=final``), with the three changes
that top run 11 called for:

* the antenna rounds routed like the first route, with guides followed in
  every iteration (flow/common/trunk_route.tcl);
* a second ECO round for pins that the reroute leaves over their slew limit
  (flow/tep_top/eco.tcl);
* the top's Metal5 tracks half a pitch up (flow/tep_top/make_tracks.tcl).

Its first attempt stopped at global routing::

   trunk pins: 161 of 1027 trunk pins under supply vias, 143 moves in 3 rounds, 0 left
   [WARNING DPL-0005] Overlap check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

Two of the cells that flow/common/trunk_pins.tcl had moved and held in place came
to overlap. The top's route_prepare.tcl now legalizes once more with every cell
free, as the lane's already did, and the run went on from global routing.

This placement gave a deeper tree than top run 11: 311 nets with the trunk
rule and 391 leaf nets at global routing (top run 11: 228 and 388), and 309
trunk nets by the check's count.

The ECO (flow/tep_top/eco.tcl), from its report::

   eco: before: setup WNS 0.046 ns, hold WNS -0.051 ns
   eco: edits: 13 slew buffers, 219 delay cells
   trunk route: 8 iterations, 3 antenna rounds
   eco: after: setup WNS 0.071 ns, hold WNS 0.037 ns
   eco: after: 5 pins over their slew limit at the slow corner: _06804_/Y lane_antenna_26/A place11272/A place9361/A {u_lane_0/cfg_rdata[23]}
   eco: round 2: 5 pins over their slew limit after the route are repaired and the layout routed again
   trunk route: 7 iterations, 2 antenna rounds
   eco: after: setup WNS 0.078 ns, hold WNS 0.030 ns
   eco: after: 0 pins over their slew limit at the slow corner:

Each antenna round, routed step by step, starts again from every net (14,002
violations in its first iteration against 61 for the router's own incremental
run in top run 11), so it costs a full route and brings a few new antenna
misses of its own: 8, 3 and 2 diodes in round 1. The ECO stage took about 50 minutes
at 8 threads (top run 11: about 6).

The project's checks on the ECO layout::

   check_clock_trunks: PASS, 0 of 309 items failed
   check_antenna_strict: PASS, 0 of 31 items failed
   check_topmetal2: PASS, 0 of 2 items failed
   check_scan_shift: PASS, 0 of 11 items failed

The ECO's first-round layout (its 6_1_fill.odb before round 2) passed the trunk
check as well, 0 of 309.

Sign-off, run with ``--record`` after lane run 12's own recorded run
(``signoff run signoff/tep_lane.toml -j 5 --record``, then ``signoff run
signoff/tep_top.toml -j 10 --record``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tep_top: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier run without ``--record`` passed every check but ``record``, whose
figures still stood at top run 10's (cell area 319,659 um2 against 312,170,
1,056 excepted endpoints against 1,050). A first ``--record`` run alongside the
lane's stopped at LVS ("nothing shows that this macro is clean"), because the
lane's run had emptied its folder; it was stopped and run again once the lane's
had ended.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 10
     - top run 12
   * - setup WNS, slow (ns)
     - +0.215
     - +0.078
   * - hold WNS, fast (ns)
     - +0.068
     - +0.049
   * - pins over their slew limit
     - 0
     - 0 (worst 0.774 ns against 0.8)
   * - top trunk nets off the rule
     - 12 of 228
     - 0 of 309
   * - strict antenna markers
     - 1 place (ratio 200.8)
     - 0
   * - flat timing, slow: skew, insertion (ns)
     - 0.514, 3.152
     - 0.523, 3.314
   * - flat hold, fast (ns)
     - +0.022
     - +0.024
   * - static IR drop, VDD / VSS
     - 0.064% / 0.090%
     - 0.067% / 0.120%
   * - instances (lanes, SRAMs and diodes counted), utilization
     - 16,279, 53.7%
     - 16,536, 53.8% (counted in the ECO database without fill cells)
   * - power, workload
     - 136.8 mW
     - 139.0 mW
