Top run 8: leaf buffers at their registers, and an ECO that routes again
=========================================================================

Run 7 left clock slew over the limit at the write data registers, 29 data pins
over their slew limit on long nets, and two sample inputs short of hold. This
run rebuilt the top from the clock tree and then ran the ECO stage
(``make top-eco TOP_LANE_STAGE=final TOP_CORES=8``), whose result is now the
top's final layout.

* After the tree, every leaf buffer more than 50 um from the centre of its
  registers moves there (flow/tep_top/cts_finish.tcl). That moved 51 buffers.
* The slew and setup repair after the global route's antenna repair was taken
  out of flow/tep_top/route_antennas.tcl. With the new tree, repair_design there
  stopped with ``[ERROR EST-0104] inconsistent parasitics state`` right after
  repair_antennas, also outside an incremental route and after a legalization
  in between. The slew repair after detailed routing and the ECO cover the
  diodes' load.
* The ECO (flow/tep_top/eco.tcl) now treats every register input that misses
  hold at the fast corner, not only the SRAMs' inputs, and selects slew pins
  with 8% margin on sign-off's capacitance. After its edits it destroys the
  wires of every signal net and routes the whole layout again on its global
  routes. The incremental route of top run 6 had rewired 43 clock trunks that
  the ECO had not touched, and left them partly unjoined.

The ECO's own lines::

   eco: before: setup WNS 0.221 ns, hold WNS -0.020 ns
   eco: before: 34 pins within 2% of their slew limit at the slow corner: ...
   eco: slew: eco_slew_1112838 (sg13g2_buf_4) in front of u_derand_ram_0.u_macro/A_ADDR[1]
   eco: hold: u_sample_input.sample_data[40]$_DFF_P_/D from -0.006 to 0.226 ns with 1 delay cells (eco_hold_612844), setup 2.042 ns
   eco: edits: 11 slew buffers, 8 delay cells
   eco: route: 48 nets changed, 15866 nets routed again
   eco: after: setup WNS 0.224 ns, hold WNS 0.004 ns
   eco: after: 2 pins over their slew limit at the slow corner: hold12650/X wire8995/A

The second line's message still named the old 2% margin, and the pins were
chosen with 8%. Sign-off (``--out build/signoff/top_run8 -j 5 --record``)::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst wire8995/A 0.8225 ns (at most 0.8), hold12650/X 0.8206 ns (at most 0.8)
   FAIL  slack        42 of 43 items passed
           fail pending/hold/*: nothing fails under the pending row tep_top:slack:hold/*: remove the row
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL tep_top (not signed off): 28 passed; failed: slack; open: electrical

Every slack item passed. The slack check failed only on the stale pending row
for run 4's hold miss, which is now removed. DRC, LVS, antenna and the
parasitics check passed, so the full route cured the unjoined clock nets of run
6. The two slew pins were under 0.74 ns before the route and over 0.8 ns after
it, so the ECO's margin was too small for a layout that is routed again.

The project's checks on this layout: scripts/check_flat_timing.tcl passes skew
(0.503 ns at slow, 0.288 ns at typical, 0.213 ns at fast, both modes), insertion
(3.155 ns) and setup, and fails hold at the fast corner by 0.008 ns on
``u_sample_input.sample_data[0]``, ``[73]`` and ``[68]``. The flat run takes the
sample ports' budget from the mean arrival of both levels' registers, where
sign-off takes the top's own, and reads those paths up to 0.03 ns worse.
scripts/check_clock_trunks.py fails 82 of the top's 228 trunk nets (119 of 300
in run 4). The net to the lanes' clock buffers now runs on Metal4 and Metal5
alone (1,814.7 um), and the misses are short Metal2 and Metal3 jogs near pins.
scripts/check_topmetal2.py passes on the top's GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup WNS, slow (ns)
     - +0.211
     - +0.224
   * - hold WNS, fast (ns)
     - -0.017
     - +0.028
   * - data pins over their slew limit, slow
     - 29
     - 2 (0.823 ns worst)
   * - clock slew at registers, typical (ps)
     - 187.83
     - 113.70
   * - flat skew over both levels, slow (ns)
     - 0.504
     - 0.503
   * - top trunk nets off the rule
     - not run
     - 82 of 228
   * - placed cells, utilization
     - 16,127, 53.6%
     - 16,185, 53.6%

The next run selects slew pins with 20% margin, treats register inputs within
0.05 ns of a hold miss, and routes the clock trunks with guides held to their
pins (lane run 11).
