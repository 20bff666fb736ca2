Top runs 19 and 20: diodes at the lanes' outputs, the SRAMs' clock, flat hold
==============================================================================

Top run 14 left the flat timing check failing on hold at the south sample
inputs (-0.081 ns at the fast corner), and top runs 15 to 18 showed that the
repair (0.2 ns of hold margin behind the clk input ports, in the ECO's
estimate) needs about 60 more delay cells, where the top's goal of 14,500
placed cells left room for 9, and that the derandomizer SRAM's read path had too little
setup to stand a route made afresh (+0.010 ns at sign-off in top run 14,
-0.010 ns in top run 15). These two runs change the top's flow from its clock
tree on; the lane, its views and the top's placement keep their stamps from
top run 14 (e7465b3's flow). Both ran with ``TOP_CORES=8``
(``make top-eco TOP_LANE_STAGE=final``), from the clock tree to the end of the
ECO in about 70 and 85 minutes.

Where the top's cells went
--------------------------

Top run 14's final layout held 14,491 placed cells in the top's own logic, of
which 1,253 were antenna diodes (an OpenROAD script on the ECO's final
database, by instance name):

.. list-table::
   :header-rows: 1

   * - diodes
     - placed by
     - count
   * - ``lane_antenna_*``
     - the route's preparation, beside every lane input and beside every gate
       that a lane output drives
     - 800
   * - ``ANTENNA_*``
     - the router's antenna repair (global route, detailed route, ECO)
     - 372
   * - ``tie_antenna_*``
     - the tie-cell sharing, on shared tie nets at macro pins
     - 81

The route's preparation had put 392 of the ``lane_antenna_*`` diodes beside
gates that lane outputs drive (800 less the 408 at the lane inputs, counted in
run 19); on the final layout 335 of them stood on nets that a lane drives, one
beside each gate; where the other 57 ended was not traced.
With those 335 taken off the same routed
database, OpenROAD's antenna check found 22 of the 335 nets over the kit's
ratios and 63 over 70% of them (the 30% margin of the flow's global-route
repair)::

   removed 335 diodes on 335 lane-output nets
   [INFO ANT-0002] Found 22 net violations.      (kit's ratios)
   [INFO ANT-0002] Found 144 net violations.     (70% of them; 63 on lane-output nets)

The router cannot see the diffusion behind a lane output, so it judges those
nets as if they had none, which is the safe side, and its repair gives a diode
where the ratio needs one. A lane input is different: the router cannot see the
gate behind it, so those diodes stay.

Changes
-------

- ``flow/tep_top/route_prepare.tcl``: a diode beside every lane input only.
- ``flow/tep_top/cts_finish.tcl``: each derandomizer SRAM joins the net above
  the nearest register leaf of its tree whose net has room under the fanout
  limit of 8, one buffer stage before the leaves; leaves that drive a clock
  gate are not taken (run 20). Before, an SRAM took the
  nearest leaf with room and moved up only if that leaf's parent had room; in
  top run 14 u_derand_ram_0 filled ``clknet_5_21_0_clk_regs`` and
  u_derand_ram_1 stayed on ``clknet_leaf_124_clk_regs`` (0.21 ns later).
- ``flow/tep_top/eco.tcl``: a register whose worst hold path starts at an input
  port timed on ``clk`` gets 0.2 ns of hold margin in the ECO's estimate (as in
  top runs 15 to 18); other registers keep 0.1 ns below 0.05 ns.

Run 19
------

Run 19's ``cts_finish.tcl`` let the net above a leaf take a ninth load, so that
both SRAMs joined ``clknet_5_21_0_clk_regs``::

   cts_finish: u_derand_ram_0.u_macro/A_CLK on clknet_5_21_0_clk_regs, 347 um from its driver
   cts_finish: u_derand_ram_1.u_macro/A_CLK on clknet_5_21_0_clk_regs, 102 um from its driver

At global route (the flow's estimate, against top run 14's at the same stage)::

   route_prepare: 408 antenna diodes at the lanes' inputs          (800 at the lanes' pins)
   [INFO GRT-0015] Inserted 155 diodes.                             (115)
   cells 13,581, diodes 644                                        (13,938, 996)
   derandomizer SRAM read: 0.293 ns slack                          (0.177)
   u_derand_ram_1.u_macro/A_CLK 3.279 ns at the slow corner        (3.391)

The detailed route ended with 0 violations and one antenna net, which its next
round repaired. The ECO::

   eco: before: setup WNS 0.112 ns, hold WNS -0.033 ns
   eco: clock: lanes' registers 2.533 to 2.983 ns, top's clock pins 2.670 to 3.171 ns at the slow corner; 1 sg13g2_buf_16 in front of each lane's clock buffer
   eco: edits: 20 slew buffers, 183 delay cells
   eco: route: 450 nets changed, 13669 nets to route again
   eco: antennas: 50 diodes on the global routes
   eco: antennas: 3 more rounds after the route's
   eco: trunks: 0 nets off the trunk rule after 0 rounds of moved pins:
   eco: after: setup WNS 0.103 ns, hold WNS 0.031 ns

Sign-off with ``--record`` failed on one check::

   FAIL  electrical   13 of 19 items passed, 87 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_5_21_0_clk_regs/X 9 (at most 8)
           (the same at every corner in both modes)
   PASS  goals        7 of 7 items passed
   figures: ... power_mw=122 period_ns=7.2727 setup_slack_ns=0.12666 hold_slack_ns=0.069419 timed_endpoints=14586 ...
   SIGNOFF FAIL tep_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

with 14,249 placed cells (121.999 mW). The fanout limit of 8 holds on the
clock nets as on any other, which the tree builder's clusters of 8 and the
flow's own search had kept. Every other group passed, DRC, LVS and the
command's antenna check among them. On this layout the project's checks
gave::

   check_clock_trunks: PASS, 0 of 207 items failed                 (lane)
   check_clock_trunks: PASS, 0 of 275 items failed                 (top)
   check_topmetal2: PASS, 0 of 2 items failed                      (each level)
   check_antenna_strict: PASS, 0 of 31 items failed                (top; the lane passed as before)
   PASS  hold/func/fast_1p32V_m40C  WNS 0.024 ns, TNS 0.000 ns (limit 0)
   PASS  setup/func/slow_1p08V_125C  WNS 0.127 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/slow_1p08V_125C  WNS 0.207 ns, TNS 0.000 ns (limit 0)
   PASS  skew/func/slow_1p08V_125C  0.503 ns (limit 0.6 ns), 3.173 ns at u_register_bridge.access_write_data[19]$_DFFE_PP_/CLK, ...

The flat check ran in the functional mode at the fast and slow corners only.

Run 20
------

The SRAM now searches the register leaves in order of distance for one whose
parent has room. A first version counted a clock gate's CLK pin as a register's
and chose, for u_derand_ram_1, the net above ``clknet_leaf_0_clk``, a leaf of
the free-running tree that clocks the derandomizer's clock gates::

   cts_finish: u_derand_ram_1.u_macro/A_CLK on clknet_1_1_2_clk (above leaf clknet_leaf_0_clk), 173 um from that leaf's driver

That net comes at about 1.4 ns at the slow corner, against 3.1 ns for the
register tree's nets at the same place, which would have set the SRAM's clock
1.7 ns before every register; the run was stopped in its detailed route.
Leaves that drive a clock gate are now left out::

   cts_finish: u_derand_ram_0.u_macro/A_CLK on clknet_5_21_0_clk_regs (above leaf clknet_leaf_54_clk_regs), 346 um from that leaf's driver
   cts_finish: u_derand_ram_1.u_macro/A_CLK on clknet_5_20_0_clk_regs (above leaf clknet_leaf_122_clk_regs), 522 um from that leaf's driver

At global route::

   derandomizer SRAM read: 0.337 ns slack
   u_derand_ram_0.u_macro/A_CLK 3.296 ns, u_derand_ram_1.u_macro/A_CLK 3.199 ns at the slow corner
   every register of both levels: insertion 3.605 ns, skew 0.591 ns (placement estimate of the lanes' wires)

The detailed route ended with 0 violations and two nets over the antenna
ratios, which the ECO's route takes up again. The ECO ran two rounds: the
first route left two pins over their slew limit, which it repaired and routed
again::

   eco: before: setup WNS 0.117 ns, hold WNS -0.032 ns
   eco: clock: lanes' registers 2.533 to 2.983 ns, top's clock pins 2.668 to 3.166 ns at the slow corner; 1 sg13g2_buf_16 in front of each lane's clock buffer
   eco: edits: 14 slew buffers, 189 delay cells
   eco: route: 459 nets changed, 13659 nets to route again
   eco: antennas: 39 diodes on the global routes
   eco: antennas: 2 more rounds after the route's
   eco: trunks: 0 nets off the trunk rule after 0 rounds of moved pins:
   eco: after: setup WNS 0.139 ns, hold WNS 0.040 ns
   eco: after: 2 pins over their slew limit at the slow corner: hold12907/X wire9112/A
   eco: round 2: 2 pins over their slew limit after the route are repaired and the layout routed again
   eco: route: 2 nets changed, 14115 nets to route again
   eco: antennas: 16 diodes on the global routes
   eco: antennas: 0 more rounds after the route's
   eco: trunks: 0 nets off the trunk rule after 0 rounds of moved pins:
   eco: after: setup WNS 0.150 ns, hold WNS 0.047 ns
   eco: after: 0 pins over their slew limit at the slow corner:

185 register and SRAM inputs took one delay cell and two took two; every one
ended at 0.203 ns or more of hold in the ECO's estimate where it had a margin
of 0.2 ns, and none stopped at the setup margin. The ECO stage, both rounds,
took about 66 minutes.

Sign-off, ``signoff run signoff/tep_top.toml -j 8 --record``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   figures: ... cell_area_um2=2.9513e+05 wire_length_um=2.3563e+06 power_mw=121.97 period_ns=7.2727 setup_slack_ns=0.15038 hold_slack_ns=0.073016 timed_endpoints=14586 exceptions=12 excepted_endpoints=1040 max_delays_ns=64.543
   SIGNOFF PASS tep_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with 14,331 placed cells (goal 14,500), port skew on ``clk`` 0.127 ns at the
slow corner (mean arrival 2.991 ns; 1.269 ns at fast) and static drop 0.065%
on VDD and 0.052% on VSS. By origin, against top run 14 (same script as
above):

.. list-table::
   :header-rows: 1

   * - cells
     - top run 14
     - top run 20
   * - ``lane_antenna_*`` diodes
     - 800
     - 408
   * - ``ANTENNA_*`` diodes (router)
     - 372
     - 550
   * - ``tie_antenna_*`` diodes
     - 81
     - 81
   * - delay cells (sg13g2_dlygate4sd3_1)
     - 825
     - 885
   * - placed cells in all
     - 14,491
     - 14,331

The project's own checks on this layout, each by its own target::

   check_clock_trunks: PASS, 0 of 207 items failed                 (lane)
   check_clock_trunks: PASS, 0 of 275 items failed                 (top)
   check_topmetal2: PASS, 0 of 2 items failed                      (each level)
   check_antenna_strict: PASS, 0 of 31 items failed                (each level)
   check_clock_slew: worst 0.237 ns at the slow corner in the top (u_lane_2_clock_buffer12129_delay_113064/A), 0 of 3793 pins over; lane 0.171 ns
   check_ir_sum: PASS, 0 of 2 items failed                         (VDD 0.1073%, VSS 0.09942%)
   check_scan_shift: PASS (lane 2 chains, top 11 chains, 0 mismatches)
   check_reset_x: PASS (RTL and both synthesized netlists)

and the flat timing of both levels, every corner and mode::

   PASS  setup/func/slow_1p08V_125C  WNS 0.150 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/slow_1p08V_125C  WNS 0.207 ns, TNS 0.000 ns (limit 0)
   PASS  skew/func/slow_1p08V_125C  0.494 ns (limit 0.6 ns), 3.163 ns at u_register_bridge.access_write_data[30]$_DFFE_PP_/CLK, 2.669 ns at u_derandomizer.low_word[17]$_DFF_P_/CLK
   PASS  insertion/func/slow_1p08V_125C  3.351 ns (limit 5.1 ns)
   PASS  hold/func/fast_1p32V_m40C  WNS 0.024 ns, TNS 0.000 ns (limit 0)
   PASS  setup/shift/slow_1p08V_125C  WNS 3.592 ns, TNS 0.000 ns (limit 0)
   PASS  scan_en/shift/slow_1p08V_125C  setup 4.578 ns at u_derandomizer.low_word[62]$_DFF_P_/SCE, hold 1.525 ns at u_register_bridge.access_write_data[19]$_DFFE_PP_/SCE (limit 0); scan_en may change from 1.186 ns after a clk edge at the pin until 27.360 ns before the next
   PASS  scan_en/shift/fast_1p32V_m40C  ...; scan_en may change from 0.685 ns after a clk edge at the pin until 10.864 ns before the next
   (skew 0.300 ns typical and 0.236 ns fast; all 22 items passed)

So the flat hold miss is gone with the same 0.2 ns margin that top runs 15 to
18 used, on a top with 169 cells left under its goal. The worst setup path at
sign-off is still an SRAM read, now u_derand_ram_0's into
``u_derandomizer.row_buffer[58]`` at +0.150 ns (+0.010 ns on u_derand_ram_1's
in top run 14). The worst hold is +0.073 ns, ``row_buffer[96]`` into
``u_derandomizer.ro_data[32]``.

``make signoff`` as one command then ran on the same build folder. The steps
that were built stood on their stamps; the lane's sign-off ran again, since its
stamp holds ``signoff/pending``, from which the flat-timing row had gone::

   === lane sign-off: passed          SIGNOFF PASS tep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === top sign-off: passed           SIGNOFF PASS tep_top: 31 passed; not applicable: frozen, rebuilt, faults
                                      (PASS  record       18 of 18 items passed)
   === own checks: passed
   === own checks reject their bad inputs: passed
   signoff: 10 steps passed

The release bars, each level with its own ``--out`` (a first start of the
top's run stopped with ``SIGNOFF ERROR``, its ``--out`` folder holding files
that the command had not written, and it ran again into a new folder)::

   SIGNOFF PASS tep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tep_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff TOP_LANE_STAGE=final`` then wrote both levels' views, each
corner in an OpenROAD session of its own, read the lane's two modes back from
the hand-off folder, and wrote the trunk reports::

   check_clock_trunks: PASS, 0 of 207 items failed
   check_clock_trunks: PASS, 0 of 275 items failed

This layout is the latest build. Top run 14's databases, and those of run 19,
are kept outside the repository; no second build of 03a4e76 was made, and the
lane, its views and the top's placement were not built again for it, since
their flows did not change.
