Release 1.1: clock-tree, tie-cell and hold-cell recovery
========================================================

Release 1.1 keeps release 1.0.1's RTL (frozen at bb461ef), bench, outlines
and locked limits, and changes the flow at both levels so that cells and
power that serve no check go. This record gives the trials that decided each
change: lane runs 16 to 18, top run 14 and three release candidates built from
clean checkouts, none of which passed every check at both levels; a fourth
candidate (fce41fc, with its record ce4ff7a), which the sign-off command signs
off at both levels under its release bars with the four goals met, but on
whose top the project's strict antenna deck found one gate at a ratio of 200.06
against 200; the antenna margin of the top's ECO that followed (48edea0),
whose build from a fresh clone with ``build/`` empty passed that deck but
failed the clock-trunk check on one net of the top; and the trunk repair of
df400ad, built in the same checkout, which left that net as it was. Release 1.1
is not complete.
Lane runs 13 to 15 came before (``runs/lane_13_14_recovery.rst``).

Every lane and top run here used ``LANE_CORES=6``, ``TOP_CORES=8`` and
``SIGNOFF_CORES=6``. "Sign-off" is ``signoff run`` on the level's configuration;
power is its workload power on the released bench's workload run, and the
groups come from ``make cell-counts`` on its per-instance power.

The changes, as they stand at 48edea0
-------------------------------------

* Tie cells shared (``flow/common/share_ties.tcl``, both levels, after
  detailed placement): each tie cell takes the loads of the other tie cells of
  its kind within 50 um, up to the Liberty fanout limit of 8. Sharing shortens
  the constant wiring: on release 1.0's placements the tie nets'
  half-perimeters summed to 149,816 um unshared, 38,866 um at 30 um and
  37,311 um at 50 um in the lane, and 212,600, 66,943 and 62,923 um in the top.
  The lane keeps 223 of 1,372 tie cells, the top about 350 of 2,441. A shared
  tie net that reaches two or more macro pins gets an antenna diode beside its
  tie cell (58 in the lane, 80 in the top).
* Clock tree sized to its loads (``CTS_ARGS``, both levels): leaves
  sg13g2_buf_8; the inner stages, the root and the tree builder's
  latency-balancing delay cells, which it builds from the root buffer,
  sg13g2_buf_16; no dummy loads (``-dont_use_dummy_load``). A root and delay
  cells of sg13g2_buf_8 were tried and taken back (first candidate). The
  top's early-gate balance (``flow/tep_top/clock_balance.tcl``) runs again
  after the tree's repairs.
* Hold (lane): the common margin of 0.05 ns on every path, and 0.15 ns at the
  SRAMs' inputs alone (``flow/common/sram_hold.tcl``), in place of 0.15 ns on
  every path. The top already repaired to 0.05 ns. An SRAM input that gets
  delay cells gets an sg13g2_buf_2 beside the pin after them, and an SRAM input
  whose estimated slew after the tree is over 0.3 ns gets an sg13g2_buf_4.
* Setup (lane): repaired after the tree to a margin of 0.1 ns
  (``TEP_SETUP_MARGIN``).
* Rebuffer chains (``flow/common/rebuffer_chains.tcl``, both levels, at global
  route): the setup repair at global route strings rebuffer cells in series
  without spanning any distance; all but the last cell of each such run of
  three or more go, and every net is routed afresh.
* Top ECO (``flow/tep_top/eco.tcl``): antenna diodes on its fresh global routes
  with the global-route stage's 30% margin, and up to three more antenna rounds
  after the detailed route's three. Since 48edea0 those three rounds judge each
  metal layer's cumulative ratio against 95% of the kit's 200 (section
  "Fourth release candidate: ce4ff7a").

Judged at the clock tree
------------------------

From lane run 15's placement (ties shared at 30 um, leaves sg13g2_buf_8), the
tree stage with the lane's ``post_cts.tcl`` at 3 threads, measured on the stage's
database with OpenSTA at the slow corner, placement parasitics and the clock's
own activity (a figure to compare the trials by, not sign-off's):

.. list-table::
   :header-rows: 1

   * - root and delay cells
     - dummy loads
     - delay cells, their power (mW)
     - leaf, inner stage power (mW)
     - hold cells
     - setup, hold WNS (ns)
   * - sg13g2_buf_16 (lane run 15)
     - 138
     - 42, 0.847
     - 1.329, 1.048
     - 122
     - -0.000, +0.074
   * - sg13g2_buf_8
     - 138
     - 38, 0.431
     - 1.318, 1.020
     - 113
     - +0.001, +0.076
   * - sg13g2_buf_4
     - 138
     - 29, 0.212
     - 1.317, 1.005
     - 166
     - -0.004, +0.055
   * - sg13g2_buf_8, no dummy loads
     - 0
     - 38, 0.431
     - 1.226, 1.005
     - 121
     - +0.001, +0.082

The delay cells balance the gated page clocks (trees of two stages under their
clock gates) and the SRAMs' clock pins against the register tree of six or
seven stages: they serve the skew budget. sg13g2_buf_8 halved their power with
no cost in hold; sg13g2_buf_4 needed 53 more hold cells and moved the hold
slack down to +0.055 ns. The dummy loads even out the leaves' loads; without
them the leaves' power fell and hold and setup did not move. OpenSTA gives the
dummy loads no power of their own, since they switch only their input pins,
which count in their drivers' power. Lane runs 16 and 17 took sg13g2_buf_8 and
no dummy loads; the release candidate below took the root back to
sg13g2_buf_16.

Lane run 16
-----------

The flow of commit 78114ae (root and delay cells sg13g2_buf_8) without its
rebuffer-chain step, built from its synthesis in a scratch folder. Signed off::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.18706 ns (at least 0), gen_channel[1].u_channel.u_pole.y[2]$_DFFE_PN0P_/Q to gen_channel[1].u_channel.u_fir.product[4]$_DFF_P_/D; 1 of 3464 endpoints miss, by 0.1871 ns in all
   figures: ... cell_area_um2=2.7802e+05 wire_length_um=7.3048e+05 power_mw=22.959 ... setup_slack_ns=-0.18706 hold_slack_ns=0.044915 ...
   SIGNOFF FAIL tep_lane (not signed off): 27 passed; failed: slack, record; ...

Every other check passed, the clocks' port skew and clock slew among them.
Power (22.96 mW) and cells (18,974) met release 1.1's targets. The one path
that missed ran through 28 sg13g2_buf_1 in series (``rebuffer6923`` to
``rebuffer6957``) between an XNOR and its load 8 um away, every one of them
within 20 um of both; they put 3.9 ns on the path. The setup repair of the
global-route stage had built them (its log: 391 buffers inserted, WNS -0.833
to -0.312 ns on global-route parasitics). Release 1.0.1's lane held one such
run of 18 cells, lane run 15 one of 19, both off the critical path; lane run
16 held runs of 5, 9, 10 and 29.

``flow/common/rebuffer_chains.tcl`` takes out all but the last cell of each
run of three or more rebuffer cells whose cells all lie within 30 um of the
run's driver or loads. The last one stays, since it carries the run's loads:
with it taken out too, the XNOR drove them at 2.7 ns. Every net is then routed
afresh, because the incremental route kept the removed cells' wiring on the
joined net (0.24 pF on a net of 8 um). On lane run 16's global-route database,
run alone, it took out 49 cells in four runs, and setup on global-route
parasitics went from -0.687 to -0.426 ns, with hold unchanged at +0.057 ns.

Lane run 17: the first candidate's lane
---------------------------------------

Lane run 16 from its clock tree with the rebuffer-chain step (commit 78114ae).
At global route it read setup -0.426 ns and hold +0.057 ns, and the flow's
final report +0.130 ns and +0.022 ns. Signed off::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 2.7767e+05, recorded as 3.0574e+05 (within 6.11e+03)
           fail power_mw: 22.948, recorded as 26.569 (within 0.531)
           fail wire_length_um: 7.2965e+05, recorded as 7.5382e+05 (within 1.51e+04)
   figures: bench_frames_per_cycle=1 bench_latency_cycles=15 bench_passthrough_cycles=2 synth_cells=16537 die_area_um2=7.7939e+05 core_area_um2=7.4081e+05 cell_area_um2=2.7767e+05 wire_length_um=7.2965e+05 power_mw=22.948 period_ns=7.2727 setup_slack_ns=0.11183 hold_slack_ns=0.03287 timed_endpoints=8462 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL tep_lane (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record fails on the figures that the recovery was meant to move. The
first candidate's lane, built from a clean checkout of the same flow, gave the
same figures, every one. The clocks check's port skew is 0.185 ns at the slow
corner against 0.5 ns, and the clock-pin slew 49.3 ps at the typical corner
against 150 ps.

Hold margin
-----------

The lane's hold repair runs after the tree and at global route, on estimated
parasitics, with a margin of 0.05 ns. Sign-off read the worst hold slack 0.012
to 0.024 ns below the global-route stage's estimate:

.. list-table::
   :header-rows: 1

   * - lane run
     - hold at global route (ns)
     - flow's final report (ns)
     - sign-off (ns)
   * - 15
     - +0.050
     - +0.040
     - +0.038
   * - 16
     - +0.057
     - +0.036
     - +0.045
   * - 17
     - +0.057
     - +0.022
     - +0.033

So 0.05 ns covers the estimate's error with about half of it to spare. The
SRAMs' inputs keep 0.15 ns of their own (``flow/common/sram_hold.tcl``, 35 delay
cells in lane run 17), because the raw ring's read address reached its macro
0.034 ns too early at the fast corner after a repair with 0.05 ns on every path
(lane run 8). The lane now has 156 hold cells against release 1.0.1's 656.

Top run 14: the top's changes on release 1.0.1's lane
-----------------------------------------------------

To judge the top's changes before the new lane existed, the top was built in a
scratch folder from its synthesis on release 1.0.1's lane views with commit
78114ae's top flow. At the clock tree (the stage's database, counted by name;
the flow's reports at the slow corner on placement parasitics):

.. list-table::
   :header-rows: 1

   * - top at the clock tree
     - release 1.0.1
     - top run 14
   * - standard cells
     - 15,023
     - 12,855
   * - tie cells
     - 2,441
     - 359
   * - clock tree buffers, dummy loads, delay cells
     - 686, 128, 29
     - 686, 0, 31
   * - hold cells
     - 668
     - 708
   * - setup, hold WNS (ns)
     - +0.28, -0.29
     - +0.38, -0.26
   * - clock insertion through the hierarchy, skew (ns, slow)
     - 3.815, 0.864
     - 3.872, 0.831

The hold misses at this stage are the ones that the route stage's repair and
the ECO take, as in every top run. At the final stage, before the ECO, the
flow's clock report found no clock-tree pin over 0.4 ns at any corner (worst
0.255 ns, against 0.183 ns in release 1.0.1). The ECO added 12 slew buffers
and 152 delay cells and ended at setup +0.144 ns and hold +0.047 ns, with
14,260 placed cells. Its detailed route, though, left two nets over the
antenna ratio after its three antenna rounds, and the sign-off command's
antenna check failed them::

   FAIL  antenna      0 of 1 items passed, 16 s
           fail nets: 2 nets break an antenna rule: sample_data[90] on Metal3 at place10201/A (ratio 200.89, at most 200.00), net10517 on Metal3 at place10521/A (ratio 334.91, at most 200.00); see .../antenna/antenna.rpt

Release 1.0.1's ECO had ended its rounds at 1, 1, 0 and 0 nets. Two changes
to the ECO followed (``flow/tep_top/eco.tcl``): diodes on its fresh global
routes with the global-route stage's 30% margin (5 diodes on this top), and up
to three more rounds after the route's three. With the first alone, the same
ECO went from 9 nets after the route to 4, 1 and 0 in its three rounds, and
ended at setup +0.140 ns and hold +0.041 ns.

First release candidate: 547157f
--------------------------------

A clean checkout of 78114ae, with ``build/`` empty, ran ``make signoff``; the
two ECO commits (59f6656 and 547157f), which change no input of the lane's
stages, were pulled into it before the top's stages began. Its lane is lane
run 17, with the same figures. The top's ECO ended its first round with no
antenna violation (6 nets after the route, then 1, 1 and 0), setup +0.123 ns
and hold +0.026 ns on its own extraction, and 14,307 placed cells. The top's
sign-off failed only on the record and on the levels check, which reads the
lane's failed record::

   FAIL  levels       0 of 1 items passed, 0 s
           fail tep_lane: build/signoff/tep_lane/report.json says FAIL
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 2.9254e+05, recorded as 3.1845e+05 (within 6.37e+03)
           fail power_mw: 120.66, recorded as 138.99 (within 2.78)

Three of the project's own checks failed::

   FAIL  clk  390.7 um (Metal2 0.8, Metal3 7.2, Metal4 382.7), 1 shapes off the rule (limit 0), first segment on Metal3 (540.48, 658.98) to (545.28, 658.98), width 0.2 um
   FAIL  skew/func/slow_1p08V_125C  0.603 ns (limit 0.6 ns), 3.069 ns at u_readout.u_header_queue.entry_0[10]$_DFF_P_/CLK, 2.466 ns at u_derandomizer.low_word[13]$_DFF_P_/CLK
   FAIL  Ant.b_Metal3  2 markers (ratio limit 200), worst gate at (3106.94, 847.158) um, ratio 212.5
   checks: failed: check-clock-trunks check-flat-timing check-antenna-strict

* Clock trunks: the lane's ``clk`` net, from the port to the root buffer and a
  delay cell, now drove sg13g2_buf_8 inputs, whose smaller gates put the long
  Metal4 run over the antenna ratio; the detailed route's antenna repair added
  three diodes, and one diode's hookup made a 4.8 um Metal3 jog. Release
  1.0.1's lane and lane run 15, with sg13g2_buf_16 there, had no diode on that
  net. The root and the delay cells went back to sg13g2_buf_16 (a418d57).
* Flat skew: 3 ps over. The derandomizer's low word registers came earliest
  and the header queue's first entry latest, both behind clock gates. At the
  clock tree, in a session of the flow's own parasitics, the top's
  early-gate balance found no gate more than 0.15 ns early.
* Strict antenna deck: a tie cell shared by five of a derandomizer SRAM's
  BIST address pins, whose joining metal the stricter deck counts against the
  gate behind each pin. With one tie cell a pin, as in release 1.0.1, the deck
  found nothing.

Every other own check passed. Lane power was 22.95 mW and top power
120.66 mW, both within the targets, with 18,927 and 14,307 placed cells.

Second release candidate: a418d57
---------------------------------

The root and delay cells back to sg13g2_buf_16 at both levels, and the top's
dummy loads kept, from a clean checkout with ``build/`` empty. Its lane failed
the sign-off command's electrical check by 0.7 ps::

   FAIL  electrical   17 of 19 items passed, 43 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_baseline_ram.u_macro/A_DIN[17] 0.5959 ns (at most 0.5952)

The pin is driven from a placement buffer (sg13g2_buf_2) 520 um away. Lane
power was 23.52 mW, 18,937 placed cells, setup +0.014 ns and hold +0.040 ns.
The build was stopped there, before the top.

Third release candidate: 7b57307
--------------------------------

Three changes on a418d57, each from a failure above (``flow/common/share_ties.tcl``,
``flow/common/sram_hold.tcl``, ``flow/tep_top/clock_balance.tcl``,
``flow/tep_top/route.mk``):

* A shared tie net that reaches two or more macro pins gets an antenna diode
  beside its tie cell (58 in the lane; 79 in the top on release 1.0's
  placement).
* Each SRAM input that gets hold delay cells gets an sg13g2_buf_2 beside the
  pin after them, and each SRAM input whose estimated slew after the tree is
  over 0.3 ns gets an sg13g2_buf_4 beside it (26 in this lane).
* The top's early clock gates are balanced again after the tree's repairs,
  and the top leaves its dummy loads out, as the lane does. On the first
  candidate's placement the second pass found no gate to move.

A clean checkout of 7b57307 with ``build/`` empty ran ``make signoff``. The
lane's sign-off::

   FAIL  slack        41 of 42 items passed, 67 s
           fail setup/func/slow_1p08V_125C: -0.041778 ns (at least 0), gen_channel[0].u_channel.u_fir.product[5]$_DFF_P_/Q to gen_channel[0].u_channel.u_fir.f[12]$_SDFF_PN1_/D; 13 of 3464 endpoints miss, by 0.1969 ns in all
   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 2.8262e+05, recorded as 3.0574e+05 (within 6.11e+03)
           fail power_mw: 23.523, recorded as 26.569 (within 0.531)
           fail wire_length_um: 7.3307e+05, recorded as 7.5382e+05 (within 1.51e+04)
   figures: ... cell_area_um2=2.8262e+05 wire_length_um=7.3307e+05 power_mw=23.523 period_ns=7.2727 setup_slack_ns=-0.041778 hold_slack_ns=0.046003 ...
   SIGNOFF FAIL tep_lane (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

The electrical check passed, and so did the clocks (port skew 0.177 ns
against 0.5 ns at the slow corner, clock-pin slew 46.5 ps at the typical
corner against 150 ps). Setup missed on a FIR path of the gated channel clock,
launched from a leaf 0.22 ns later than its capture leaf, as in lane run 14.
The flow's own final report had read setup +0.061 ns. Across the lane runs with
leaves of sg13g2_buf_8, sign-off read setup from 0.018 to 0.103 ns below the
flow's final report (0.079 in the second candidate), and the four runs' sign-off setup spread from -0.042 to
+0.112 ns (runs 15 and 17, and the second and third candidates):

.. list-table::
   :header-rows: 1

   * - lane
     - root, delay cells
     - dummy loads
     - flow's final setup (ns)
     - sign-off setup (ns)
     - sign-off power (mW)
     - placed cells
   * - run 15
     - sg13g2_buf_16
     - yes
     - +0.160
     - +0.072
     - 24.30
     - 19,228
   * - run 17 (first candidate)
     - sg13g2_buf_8
     - no
     - +0.130
     - +0.112
     - 22.95
     - 18,927
   * - second candidate
     - sg13g2_buf_16
     - no
     - +0.093
     - +0.014
     - 23.52
     - 18,937
   * - third candidate
     - sg13g2_buf_16
     - no
     - +0.061
     - -0.042
     - 23.52
     - 19,056

So the lane closes setup at sign-off by a margin of the order of the run-to-run
spread. The repair after the tree works to zero slack on estimated
parasitics; a margin there is the next trial (lane run 18, below).

The third candidate's top was built on that lane. Its ECO added 16 slew
buffers, 64 delay cells and 8 diodes, and its route's antenna rounds went from
4 nets to 0. The top's sign-off failed only on the record and on the levels
check, which reads the lane's failed sign-off: power 122.98 mW, 14,111 placed
cells, setup +0.256 ns, hold +0.031 ns. The project's own checks::

   PASS  skew/func/slow_1p08V_125C  0.553 ns (limit 0.6 ns), 2.933 ns at u_lane_2/gen_page[2].u_page.pole_negative[2]$_DFF_PN0_/CLK, 2.380 ns at u_derandomizer.low...
   PASS  insertion/func/slow_1p08V_125C  3.117 ns (limit 5.1 ns), at u_lane_2/gen_page[2].u_page.pole_negative[2]$_DFF_PN0_/CLK
   FAIL  setup/func/slow_1p08V_125C  WNS -0.042 ns, TNS -0.788 ns (limit 0)
   PASS  slew/func/slow_1p08V_125C  0.2678 ns (limit 0.4 ns), worst at u_lane_2_clock_buffer11922/A, 0 of 3862 clock-tree pins over
   FAIL  clknet_0_gen_page\[0\].u_page.pedestal_clk  26.9 um (Metal3 8.2, Metal5 18.7), 1 shapes off the rule (limit 0), first segment on Metal3 (687.84, 470.82) to (696, 470.82), width 0.2 um
   FAIL  clknet_4_10_0_u_derandomizer.u_write_gate.gated_clk  443.7 um (Metal2 0.8, Metal3 3.0, Metal4 306.4, Metal5 133.4), 4 shapes off the rule (limit 0), first segment on Metal3 (3507.36, 907.62) to (3507.84, 907.62), width 0.2 um
   FAIL  clknet_4_11_0_u_derandomizer.u_write_gate.gated_clk  473.4 um (Metal3 3.4, Metal4 307.8, Metal5 162.2), 3 shapes off the rule (limit 0), ...
   FAIL  clknet_4_9_0_u_derandomizer.u_write_gate.gated_clk  871.6 um (Metal3 4.6, Metal4 335.6, Metal5 531.4), 3 shapes off the rule (limit 0), ...
   FAIL  Ant.b_Metal4  2 markers (ratio limit 200), worst gate at (505.455, 201.3) um, ratio 200.3

The flat skew is back within its limit (0.553 ns), and the flat setup miss is
the lane's. Three new misses remain: a Metal3 jog of 8.2 um on one of the
lane's page clock trunks, jogs of 3 to 5 um on three of the top's trunks
beside the derandomizer SRAM's corner (the derandomizer's write clock), and
two gates of the lane at an antenna ratio of 200.3 against 200 on the strict
deck. Release 1.0.1 had none of these. Their cause was not traced, and no
change of the flow was made for them. The lane of lane run 18 (below), built
with the next commit, passes the clock-trunk check (0 of 193 nets off the
rule). The top's strict-deck run had not ended when this was written.

Lane run 18: a setup margin after the tree
------------------------------------------

The third candidate's flow with setup repaired after the tree to a margin of
0.1 ns (``TEP_SETUP_MARGIN``, ``flow/common/post_cts.tcl``), built from its
synthesis in a scratch folder: setup +0.090 ns after the tree (-0.025 ns in
the third candidate), -0.390 ns at global route (-0.447 ns) and +0.185 ns in
the flow's final report (+0.061 ns). Signed off::

   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 2.8275e+05, recorded as 3.0574e+05 (within 6.11e+03)
           fail power_mw: 23.53, recorded as 26.569 (within 0.531)
           fail wire_length_um: 7.3327e+05, recorded as 7.5382e+05 (within 1.51e+04)
   figures: bench_frames_per_cycle=1 bench_latency_cycles=15 bench_passthrough_cycles=2 synth_cells=16537 die_area_um2=7.7939e+05 core_area_um2=7.4081e+05 cell_area_um2=2.8275e+05 wire_length_um=7.3327e+05 power_mw=23.53 period_ns=7.2727 setup_slack_ns=0.17608 hold_slack_ns=0.044381 timed_endpoints=8462 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL tep_lane (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but the record passes, the goals among them: setup +0.176 ns,
hold +0.044 ns, 23.53 mW and 19,062 placed cells. The margin cost 0.01 mW and
6 cells against the third candidate. Commit fce41fc puts it in the flow.

What the other buffers serve
----------------------------

``make buffer-duty`` (``scripts/buffer_duty.tcl``) asks, for each buffer of
the port, placement-repair, repair_design and setup-repair classes on a level's
final database at sign-off's slow-corner parasitics, what would need it if it
were taken out and its loads joined its driver: more than 8 loads on the
joined net (fanout), a worst setup slack through it under 0.5 ns (timing), a
joined net spanning over 200 um (reach), or a port on either net (port). It is
an estimate: no buffer was taken out and nothing was timed again. Each buffer
counts under the first that applies. On the third candidate's layouts:

.. list-table::
   :header-rows: 1

   * - level, class
     - buffers
     - fanout
     - timing
     - reach
     - port
     - none of these
   * - lane, port buffers
     - 196
     - 0
     - 11
     - 41
     - 135
     - 9
   * - lane, repair in global placement
     - 1,454
     - 828
     - 97
     - 260
     - 0
     - 269
   * - lane, repair_design
     - 361
     - 240
     - 11
     - 53
     - 0
     - 57
   * - lane, repair_timing setup
     - 343
     - 2
     - 83
     - 2
     - 0
     - 256
   * - top, port buffers
     - 321
     - 0
     - 147
     - 162
     - 11
     - 1
   * - top, repair in global placement
     - 2,902
     - 913
     - 243
     - 1,618
     - 0
     - 128
   * - top, repair_design
     - 466
     - 8
     - 110
     - 292
     - 1
     - 55
   * - top, repair_timing setup
     - 0
     - 
     - 
     - 
     - 
     - 

Most of these buffers hold a fanout limit or a long net. The ones that serve
none of the four (591 in the lane, 184 in the top) stay in this flow: taking
them out needs a timing and slew check afterwards and another route, which
was not tried. Release 1.0.1's lane gave the same picture (291, 55 and 246
of its placement, repair_design and setup buffers).

Fourth release candidate: ce4ff7a
---------------------------------

The fourth candidate's flow is fce41fc. A clean checkout of it, with
``build/`` empty, ran ``make signoff`` (``LANE_CORES=6 TOP_CORES=8
SIGNOFF_CORES=6``). Its lane gave lane run 18's sign-off figures, every one,
and its top failed only the record and the levels check, which read the
lane's failed record. ``signoff run --record`` at each level, from a second
checkout on the same build, wrote both levels' figures to
``runs/signoff.csv`` (``SIGNOFF PASS tep_lane: 28 passed`` and ``SIGNOFF PASS
tep_top: 29 passed``, the record not applicable while written): commits
021feb0 and ce4ff7a. The commits after fce41fc change only ``runs/``,
``doc/`` and the README, so no stage's input changed. The build's checkout was moved to ce4ff7a,
and there ``make signoff`` ran again (the two sign-off runs and the own
checks ran anew, every flow stage was up to date), beside ``signoff run
--release`` at both levels from the second checkout, and then ``make
handoff``::

   SIGNOFF PASS tep_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tep_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Those are the two ``--release`` runs; ``make signoff``'s own sign-off runs
gave the same two lines. The lock check is not applicable there because
neither checkout had the locked copy beside it; ``signoff lock`` passes in the
project's working checkout (``LOCK PASS``). The goals (3 items at the lane,
the die area, power and placed cells; 6 at the top with throughput and
latency) and the record passed at both levels.

The project's own checks on the release layouts::

   check_clock_trunks: PASS, 0 of 193 items failed
   check_clock_trunks: PASS, 0 of 236 items failed
   PASS  setup/func/slow_1p08V_125C  WNS 0.176 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/fast_1p32V_m40C  WNS 0.024 ns, TNS 0.000 ns (limit 0)
   PASS  insertion/func/slow_1p08V_125C  3.139 ns (limit 5.1 ns), at u_derand_ram_1.u_macro/A_CLK
   PASS  skew/func/slow_1p08V_125C  0.593 ns (limit 0.6 ns), 2.963 ns at u_derand_ram_1.u_macro/A_CLK, 2.371 ns at u_derandomizer.low_word[12]$_DFF_P_/CLK
   PASS  slew/func/slow_1p08V_125C  0.171 ns (limit 0.4 ns), worst at clkbuf_0_gen_page\[0\].u_page.gen_tap\[0\].tap_clk/A, 0 of 2725 clock-tree pins over
   PASS  slew/func/slow_1p08V_125C  0.2347 ns (limit 0.4 ns), worst at u_lane_2_clock_buffer11893/A, 0 of 3719 clock-tree pins over
   check_clock_slew: PASS, 0 of 1 items failed        (each of 12 level, corner and mode runs)
   check_flat_timing: PASS, 0 of 4 items failed       (and the other corners and modes)
   check_ir_sum: PASS, 0 of 2 items failed
   check_scan_shift: PASS, 0 of 11 items failed
   check_reset_x: PASS, 0 of 4 items failed
   check_antenna_strict: PASS, 0 of 31 items failed   (lane)
   FAIL  Ant.b_Metal3  2 markers (ratio limit 200), worst gate at (2790.67, 1120.03) um, ratio 200.1
   check_antenna_strict: FAIL, 5 of 31 items failed   (top)
   checks: failed: check-antenna-strict

The strict antenna deck finds one gate at a ratio of 200.06 against 200 on
Metal3 (the deck lists its two poly fingers, at (2790.67, 1120.03) and
(2790.67, 1121.65) um, and repeats them on every higher metal). The sign-off
command's own antenna check passed on the same layout. So ce4ff7a is signed
off by the sign-off command but fails one of the project's own checks, and
``make signoff`` passed 9 of its 10 steps; it was first named release 1.1 on
that footing, and release 1.1 is now 48edea0 (below).

The markers were traced afterwards on ce4ff7a's final database: the gate is
input A of ``place10643``, an sg13g2_buf_2 of the global placement's repair,
placed 70 um north of the derandomizer SRAM ``u_derand_ram_1`` (the first
record here put the point inside that SRAM; it is not). Its net, ``net3008``,
runs from the Q of ``u_passthrough.pt_out[88]`` to that buffer and to the scan
input of ``pt_out[106]``, and the driver joins it only on Metal4, so the gate
sees about 200 um of Metal3 with no diffusion below it. OpenROAD's checker,
``check_antennas -net net3008 -verbose``, reads the same gate at a cumulative
ratio of 199.37 on Metal3, under the 200 that its antenna rounds repair to.
OpenROAD takes no ``-ratio_margin`` once the nets are routed in detail: on that
database, ``repair_antennas -ratio_margin 5`` and ``-ratio_margin 50`` both
found 0 violations. With each metal layer's cumulative ratio set to 190 in the
session's copy of the rules (``dbTechLayerAntennaRule setCAR``), the same
check found 10 nets over, ``net3008`` among them, and ``repair_antennas`` put
in 11 diodes.

48edea0 therefore judges the three antenna rounds of the top's ECO that follow
the route's own three against 95% of the kit's ratio, and sets the kit's
figure back before the database is written and before the ECO's last
``check_antennas``, which reports at 200. It changes no other stage, and no
input of the lane.

Trial on the fourth candidate's build: in the build of ce4ff7a, with the
checkout moved to 48edea0, ``make TOP_LANE_STAGE=final top-eco`` ran the ECO
alone (``make -o`` on the top's final stamp, whose clock-tree stamp the first
start of ``make handoff`` had removed; the route and final databases were the
release build's). From the ECO's log::

   [INFO ANT-0002] Found 6 net violations.      (the route's three rounds: 6, 3, 3 nets)
   trunk route: 13 iterations, 3 antenna rounds
   [INFO ANT-0002] Found 11 net violations.     (at 190: 13 diodes)
   [INFO ANT-0002] Found 3 net violations.      (3 diodes)
   [INFO ANT-0002] Found 1 net violations.      (1 diode)
   eco: antennas: 3 more rounds after the route's
   [INFO ANT-0002] Found 1 net violations.      (at 190: place10510/A, 190.53 on Metal3)
   [INFO ANT-0002] Found 0 net violations.      (at 200)
   eco: after: setup WNS 0.212 ns, hold WNS 0.034 ns

``signoff run signoff/tep_top.toml`` on that top (its own ``--out``) gave
``SIGNOFF PASS tep_top: 30 passed``, with the record's 18 items passed
(power 121.5 mW, placed cells 14,177, setup +0.212 ns, hold +0.085 ns), and
``scripts/check_antenna_strict.py --level tep_top`` gave
``check_antenna_strict: PASS, 0 of 31 items failed`` (0 distinct places carry
a marker). The route's own rounds went as in ce4ff7a's ECO (6, 3 and 3 nets,
one left), where one more round at 200 had put in 2 diodes; the rounds at 190
put in 17, so the top has 15 more placed cells (14,177 against 14,162).

``make handoff`` was first started without ``TOP_LANE_STAGE=final``. It took
the placed lane's views and began to build the top again from its synthesis,
removing the stamps of the top's stages up to its clock tree and writing the
lane views over; it was stopped at the clock tree, before the top's ECO
results, which sign-off had judged, were touched. ``make TOP_LANE_STAGE=final
top-lane-views`` wrote the lane views again from the final lane, and the
sha256 of the eight build files that the top's release run lists among its
inputs (the lane views, the lane's GDS, the top's synthesized netlist and its
ECO database and GDS) all equal the ones in its report. ``make handoff
TOP_LANE_STAGE=final`` then ran with the top's ECO stamp taken as up to date
(``make -o``), since the stamps before it were gone, and wrote the views from
those files. The top floorplan check of ``make signoff``, which came later,
built the top's stages up to placement again on the final views.

The flat skew across both levels is 0.593 ns at the slow corner, 7 ps inside
its limit: release 1.0.1 had 0.523 ns. The derandomizer's SRAM clock and its
low word's registers set it.

Fifth release candidate: 48edea0
--------------------------------

A fresh clone of 48edea0 with ``build/`` empty ran ``make signoff``
(``LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6``). Its lane was lane run 18's
again: the lane's final database and its slow-corner view for the top have the
same sha256 as in ce4ff7a's build (the two files compared), and its GDS
differs in the header's date. Its top's ECO database, DEF and netlist have the
same sha256 as the trial's above. 9 of the 10 steps passed::

   SIGNOFF PASS tep_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tep_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_antenna_strict: PASS, 0 of 31 items failed      (lane)
   check_antenna_strict: PASS, 0 of 31 items failed      (top)
   check_clock_trunks: PASS, 0 of 193 items failed       (lane)
   FAIL  clknet_5_10_0_clk_regs  337.4 um (Metal3 3.4, Metal4 178.0, Metal5 156.0), 2 shapes off the rule (limit 0), first segment on Metal3 (1925.76, 1007.58) to (1928.64, 1007.58), width 0.2 um
   check_clock_trunks: FAIL, 1 of 236 items failed       (top)
   PASS  skew/func/slow_1p08V_125C  0.596 ns (limit 0.6 ns), 2.966 ns at u_derand_ram_1.u_macro/A_CLK, 2.370 ns at u_derandomizer.low_word[12]$_DFF_P_/CLK
   signoff: 9 steps passed; failed: own checks

The record held at both levels (the top's 18 items within their tolerances),
so it was not written again; ``signoff run --release`` at both levels, with
their own ``--out``, gave the same two SIGNOFF PASS lines. Every other own
check passed (clock slew, flat timing, TopMetal2, IR sum, scan shift, reset X,
floorplan, and the checks' bad inputs). ``make handoff`` was not run on this
build.

The trunk that failed is the net from ``clkbuf_5_10_0_clk_regs`` to seven
leaf buffers. At ``clkbuf_leaf_208_clk_regs/A`` (1928.25 to 1929.19, 1007.40
to 1007.76 um) two other nets had Metal4 over the pin (``net10802`` with a via
to Metal5 on it, and ``u_top_registers.pending_lane[1]``), and the trunk came
down from Metal5 to Metal3 at x = 1925.76 um and ran 2.88 um of Metal3 to the
pin; the rule allows such a wire only within 2 um of the pin. In ce4ff7a's
layout the same trunk came down at 1927.68 um (0.96 um of Metal3). The
route's own three antenna rounds are the same in the builds of ce4ff7a,
48edea0 and df400ad (the same nets and diodes in their logs); df400ad's ECO
log shows the trunk coming down at 1926.24 um after them, so the jog came from
those rounds, and ce4ff7a's one further round at 200 moved it to 1927.68 um
where 48edea0's three at 190 left it at 1925.76 um.

df400ad therefore adds a trunk repair to the same rounds
(``flow/tep_top/trunk_repair.tcl``): after each round, each trunk net (rule
``clock_trunk``) with a wire or via below Metal4 outside 2 um of its pins, by
the same reading as the trunk check, has its wire taken up, together with
every other signal net that has wiring on Metal2 to Metal4 within 1 um of the
pin that the stray shape serves, and the next round routes them afresh. A
fourth round is allowed for that alone. On 48edea0's ECO database it found
this one net and took up ten.

Two trials in a scratch OpenROAD session at 6 threads, on a copy of that
database after one repair route, did not take the trunk off Metal3:

* the ten nets taken up and one detailed route in the trunk router's steps
  (``trunk_route_run``): every net came back as it was, the trunk's 2.88 um of
  Metal3 included;
* the same, with the instance pins of the nine other nets taken off them for a
  first route and put back for a second: the trunk again came down at
  x = 1925.76 um. So the other nets' wiring over the pin is not what sends it
  there. Its guides near the pin (Metal4 and Metal5 over x = 1922.4 to 1929.6
  um, and the pin's box grown by 1 um on Metal1 to Metal4) allow a straight
  drop.

A third trial, after df400ad's build, on the second trial's result: the
trunk's wire alone taken up and its ``clock_trunk`` rule (double width and
spacing on Metal4 and Metal5) taken off it, then one route at 12 threads. The
trunk then came down straight onto the pin, with a stack of vias at
(1928.64, 1007.58) and no Metal3 run. So the double width and spacing is what
keeps the trunk's Metal4 off the pin's column there; a trunk with the rule on
its long wires and default width on its last drop to the pin would be the
next thing to try. That trial's layout is not a release candidate: the whole
trunk lost its double width.

The build of df400ad below runs the first form, the one committed.

Latest build: df400ad
---------------------

The checkout of the fifth candidate's build, moved to df400ad, ran ``make
signoff`` again (``LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6``): the top's ECO
and every step after it ran anew, and the stages before it were up to date.
In the ECO, the route's own three antenna rounds had already left the trunk
off the rule (coming down at x = 1926.24 um), and the four rounds after them
found it each time and took up 11, 10, 10 and 10 nets around it::

   eco: trunks: clknet_5_10_0_clk_regs off the trunk rule: {segment Metal3 1926240 1007580 1928640 1007580} {via Metal3 1926240 1007580 1926240 1007580}
   eco: trunks: 11 nets taken up to route again
   eco: antennas: 4 more rounds after the route's
   eco: trunks: 1 nets off the trunk rule after them: clknet_5_10_0_clk_regs
   eco: after: setup WNS 0.216 ns, hold WNS 0.034 ns

From ``make signoff`` and the two ``signoff run --release`` runs beside it::

   SIGNOFF PASS tep_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tep_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check_clock_trunks: PASS, 0 of 193 items failed       (lane)
   FAIL  clknet_5_10_0_clk_regs  337.4 um (Metal3 3.4, Metal4 178.0, Metal5 156.0), 2 shapes off the rule (limit 0), first segment on Metal3 (1925.76, 1007.58) to (1928.64, 1007.58), width 0.2 um
   check_clock_trunks: FAIL, 1 of 236 items failed       (top)
   PASS  slew/func/slow_1p08V_125C  0.171 ns (limit 0.4 ns), worst at clkbuf_0_gen_page\[0\].u_page.gen_tap\[0\].tap_clk/A, 0 of 2725 clock-tree pins over
   PASS  slew/func/slow_1p08V_125C  0.2348 ns (limit 0.4 ns), worst at u_lane_2_clock_buffer11893/A, 0 of 3719 clock-tree pins over
   PASS  setup/func/slow_1p08V_125C  WNS 0.176 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/fast_1p32V_m40C  WNS 0.024 ns, TNS 0.000 ns (limit 0)
   PASS  insertion/func/slow_1p08V_125C  3.140 ns (limit 5.1 ns), at u_derand_ram_1.u_macro/A_CLK
   PASS  skew/func/slow_1p08V_125C  0.595 ns (limit 0.6 ns), 2.965 ns at u_derand_ram_1.u_macro/A_CLK, 2.369 ns at u_derandomizer.low_word[12]$_DFF_P_/CLK
   check_antenna_strict: PASS, 0 of 31 items failed      (lane)
   check_antenna_strict: PASS, 0 of 31 items failed      (top)
   check_topmetal2: PASS, 0 of 2 items failed            (each level)
   check_ir_sum: PASS, 0 of 2 items failed
   check_scan_shift: PASS, 0 of 11 items failed
   checks: failed: check-clock-trunks
   signoff: 9 steps passed; failed: own checks

The record held at both levels (the top's 18 items within their tolerances:
power 121.50 mW, 14,177 placed cells, setup +0.216 ns, hold +0.085 ns), so it
was not written again. The lock check is not applicable in these runs because
the checkout has no locked copy beside it; ``signoff lock`` passes in the
project's working checkout. ``make handoff TOP_LANE_STAGE=final`` then wrote
the views of this build (both levels' GDS, LEF, netlist, Liberty and SPEF at
each corner, and the constraints) and failed, as it is written to, on the
clock-trunk check (``check_clock_trunks: FAIL, 1 of 236 items failed``),
before the two trunk reports were copied beside the views.

``make top-picture`` was then first run without ``TOP_LANE_STAGE=final``, the
trap that ``make handoff`` met in ce4ff7a's build: it wrote the lane views
from the placed lane, built the top's synthesis, floorplan and placement again
on them, and stopped with an error in the clock-tree stage; the route, final
and ECO results were not touched. ``make TOP_LANE_STAGE=final
top-lane-views`` wrote the views again from the final lane, and the sha256 of
all twelve build files among the inputs of the top's ``--release`` run (the
end-of-life libraries, the lane views and GDS, the top's synthesized netlist,
its ECO database and GDS) equal the ones in its report. The picture
(``runs/top_routed.png``) was then made with ``make TOP_LANE_STAGE=final
top-picture`` and ``make -o`` on the top's ECO stamp. This build's top stages
up to placement are left as that run wrote them.

Before and after
~~~~~~~~~~~~~~~~

From the sign-off runs and ``make cell-counts`` (workload power from the
sign-off command's per-instance power) on release 1.0.1's layouts and those
of release 1.1's latest build, df400ad (its lane the same as every build's
since fce41fc):

.. list-table:: Lane
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - workload power (mW)
     - 26.57
     - 23.53
   * - clock tree buffers: cells, mW
     - 446, 7.30
     - 447, 5.06
   * - clock delay buffers: cells, mW
     - 45, 1.14
     - 41, 1.02
   * - clock tree dummy loads: cells, mW
     - 138, 0.56
     - 0, 0
   * - flip-flops (mW)
     - 7.11
     - 7.11
   * - SRAMs (mW)
     - 7.00
     - 6.99
   * - hold cells: cells, mW
     - 656, 0.21
     - 214, 0.09
   * - tie cells
     - 1,372
     - 223
   * - antenna diodes
     - 99
     - 174
   * - repair in global placement, repair_design, setup buffers
     - 1,457, 381, 371
     - 1,456, 388, 347
   * - placed standard cells
     - 20,737
     - 19,062
   * - cell area (um2)
     - 305,741
     - 282,749
   * - setup, hold at sign-off (ns)
     - +0.078, +0.126
     - +0.176, +0.044
   * - worst clock-pin slew, slow (ns)
     - 0.167
     - 0.171
   * - port skew, slow (ns)
     - 
     - 0.177

.. list-table:: Top (own logic; power with the four lanes)
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - workload power with the lanes (mW)
     - 138.98
     - 121.50
   * - the top's own instances (mW)
     - 32.71
     - 27.38
   * - clock tree buffers: cells, mW
     - 694, 11.92
     - 621, 7.55
   * - clock delay buffers: cells, mW
     - 29, 0.77
     - 23, 0.61
   * - clock tree dummy loads: cells, mW
     - 128, 0.79
     - 0, 0
   * - hold cells
     - 880
     - 835
   * - tie cells
     - 2,441
     - 360
   * - antenna diodes
     - 996
     - 1,075
   * - placed standard cells
     - 16,467
     - 14,177
   * - cell area (um2)
     - 318,454
     - 291,801
   * - setup, hold at sign-off (ns)
     - +0.103, +0.067
     - +0.216, +0.085
   * - flat timing: setup at slow, hold at fast (ns)
     - +0.086, +0.044
     - +0.176, +0.024
   * - flat insertion, skew at slow (ns)
     - 3.312, 0.523
     - 3.140, 0.595
   * - worst clock-pin slew, slow (ns)
     - 0.179
     - 0.235
   * - mean ``clk`` arrival at the port registers, slow and fast (ns)
     - 2.92, 1.25
     - 2.694, 1.141

The four goals: lane 23.53 mW (at most 24.0) and 19,062 placed cells (at most
19,300); top 121.50 mW (at most 126.0) and 14,177 (at most 14,500). The whole
block holds 4 x 19,062 + 14,177 = 90,425 placed standard cells, against
99,415 in release 1.0.1.
