Lane runs 13 to 15: recovery of clock power, tie cells and hold cells
=====================================================================

Three trials of the lane, built in a scratch build folder from release 1.0.1's
flow with the changes below, at 6 threads (``make lane-final LANE_CORES=6``),
and judged by the sign-off command (``signoff run signoff/tep_lane.toml``,
without the lock, whose locked files were not beside that checkout). Run 15
passes every check but the record, whose figures it was meant to change. The changes stand in the flow as the lane's ``recovery`` variant
(``LANE_VARIANT=recovery``), which the base flow does not use.

Changes
-------

* Tie cells shared (``flow/common/share_ties.tcl``, after detailed placement):
  each tie cell takes over the loads of the other tie cells of its kind within
  30 um of it, up to the Liberty fanout limit of 8. On the lane's placement it
  kept 327 of 1,372 tie cells (690 at 15 um, 223 at 50 um).
* Clock buffers sized to their loads (``CTS_ARGS``): the tree builder had put
  sg13g2_buf_16 everywhere, on leaves that drive at most eight flops too.
* Hold: the common margin of 0.05 ns on every path, and 0.15 ns at the SRAMs'
  inputs alone (``flow/common/sram_hold.tcl``, after the tree's repair), where
  lane run 8 had missed by 0.034 ns after a repair with 0.05 ns.

Judged at the clock tree first
------------------------------

From release 1.0's placement, the tree stage alone (3 threads), with clock
power from OpenSTA at the slow corner on placement parasitics and the clock's
own activity (a relative figure, not sign-off's):

.. list-table::
   :header-rows: 1

   * - tree buffers
     - leaves, inner stages, delay buffers (mW)
     - hold cells
     - worst clock-pin slew, slow (ns)
   * - release (all sg13g2_buf_16)
     - 2.08, 1.19, 0.92
     - 621
     - 0.196
   * - leaves buf_4, inner buf_8 (run 13)
     - 0.94, 0.65, 0.92
     - 603
     - 0.199
   * - leaves buf_2, inner buf_4
     - 0.75, 0.47, 1.20
     - 656
     - 0.251
   * - ``-buf_list`` of buf_2 to buf_16
     - the release's (the builder chose buf_16 again)
     - 621
     - 0.196

With the ties shared, the hold margins above and leaves of buf_4 and inner
stages of buf_8, the tree stage left 18,738 cells against the release's
20,219, and 134 hold cells from the repair plus 47 at the SRAMs' inputs.

At global route (setup WNS on global-route parasitics, which read about 0.57 ns
worse than sign-off in the release):

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - setup WNS (ns)
     - hold WNS (ns)
   * - release 1.0
     - 20,737 final
     - -0.498
     - +0.117
   * - 13: leaves buf_4, inner buf_8
     - 19,307
     - -0.714
     - +0.029
   * - leaves buf_8, inner buf_16
     - 19,226
     - -0.482
     - +0.050
   * - 14: leaves buf_4, inner buf_16
     - 19,222
     - -0.455
     - +0.054

Run 13 was routed and lost setup (the flow's own final report: -0.062 ns); the
inner stages keep sg13g2_buf_16 in run 14.

Run 14, signed off
------------------

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst place4971/A 0.8112 ns (at most 0.8), _23162_/Y 0.8111 ns (at most 0.8)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.078421 ns (at least 0), gen_channel[0].u_channel.u_fir.product[6]$_DFF_P_/Q to gen_channel[0].u_channel.u_fir.f[12]$_SDFF_PN1_/D; 15 of 3464 endpoints miss, by 0.8721 ns in all
   figures: ... cell_area_um2=2.8282e+05 ... power_mw=23.202 ... setup_slack_ns=-0.078421 hold_slack_ns=0.064196 ...

Every other check of the command passed (DRC, LVS, bench, mutants, clocks,
gate-level simulation among them). ``make cell-counts`` on its database:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 cells
     - release 1.0 mW
     - run 14 cells
     - run 14 mW
   * - clock tree buffers
     - 446
     - 7.30
     - 446
     - 4.21
   * - clock delay buffers
     - 45
     - 1.14
     - 43
     - 1.07
   * - clock dummy loads
     - 138
     - 0.56
     - 138
     - 0.51
   * - hold cells
     - 656
     - 0.21
     - 150
     - 0.07
   * - tie cells
     - 1,372
     - 0
     - 327
     - 0
   * - placed standard cells
     - 20,737
     - 
     - 19,225
     - 
   * - workload power (sign-off)
     - 
     - 26.57
     - 
     - 23.20

Power and cells meet the targets of the next release (24.0 mW and 19,300
cells a lane), hold passes (+0.064 ns), and the tree's clock-pin slew is
62.7 ps at the typical corner against 69.1 ps. Setup does not: the worst path
runs between two leaves of the gated channel clock, and its launch arrives
1.79 ns into the period against a capture at 1.55 ns plus 0.14 ns of
pessimism removed. Its leaves of sg13g2_buf_4 take 0.16 to 0.19 ns each, where
the sg13g2_buf_16 stages of the same path take 0.11 to 0.15 ns, and the builder
balanced the gated channel trees less closely than before. The flow's own final report read setup +0.088 ns, on
the flow's extraction at nominal RC; sign-off reads the slow corner at max RC,
which weighs the weaker leaves more. The two slew misses are data nets, 11 ps
over.

Next: balance the channel clocks' leaves again after the tree (as the top's
``clock_balance.tcl`` does at its lane pins), or keep sg13g2_buf_8 leaves
under the gated channel clocks; and repair setup in the flow at the sign-off
RC corner before routing. The top has not been rebuilt on this lane.

Run 15: leaves of sg13g2_buf_8
------------------------------

The same as run 14 with the leaves one size up (``-sink_clustering_buffer
sg13g2_buf_8``); at global route it read setup -0.482 ns, as the release did.
Signed off::

   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 2.8503e+05, recorded as 3.0574e+05 (within 6.11e+03)
           fail power_mw: 24.301, recorded as 26.569 (within 0.531)
           fail wire_length_um: 7.3291e+05, recorded as 7.5382e+05 (within 1.51e+04)
   figures: ... power_mw=24.301 ... setup_slack_ns=0.071519 hold_slack_ns=0.038199 ...
   SIGNOFF FAIL tep_lane (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but the record passes: setup +0.072 ns, hold +0.038 ns, no slew
miss, clock-pin slew 51.0 ps at the typical corner, skew 0.317 ns. ``make
cell-counts``: 19,228 placed cells, the clock tree's buffers 5.28 mW (7.30 in
the release), delay buffers 1.05 mW, dummy loads 0.54 mW, 171 hold cells and
327 tie cells. The cells meet the next release's 19,300 a lane; the power,
24.30 mW, is 0.30 mW over its 24.0 mW. The variant now takes these leaves.
Where the rest is to come from: the 42 latency-balancing delay buffers (1.05
mW) and the dummy loads (0.54 mW), which the tree builder adds for its own
balance and which no port budget has been shown to need, and the leaves of the
ungated trees, which could take sg13g2_buf_4 where the gated channel clocks
keep sg13g2_buf_8.
