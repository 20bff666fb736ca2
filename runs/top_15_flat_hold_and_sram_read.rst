Top runs 15 to 18: flat hold at the sample inputs, setup at the SRAM reads
===========================================================================

Top run 14 left the flat timing check failing on hold at the south sample
inputs (-0.081 ns at the fast corner, -0.015 ns at slow), where the top's
sign-off read +0.0075 ns. These four runs change only the top's ECO
(``flow/tep_top/eco.tcl``) and run it again on the same final database, that
of top run 14 (e7465b3's flow, built in an empty build folder); every stage
before the ECO kept its stamp. Each ECO ran with ``TOP_CORES=8``, in 70 to 90
minutes. The lane did not change. None of the four layouts was signed off, so
the ECO of top run 14 stays in the build and its layout stays the latest build;
the ECO of run 18 is kept in commit 5ece633.

Cause of the flat hold misses
-----------------------------

Both the sign-off command and the flat timing check count the port budgets
from the mean clock arrival, through the sign-off command's SDC procedure
(``at_mean_arrival``), which takes the register nearest the mean as the
reference pin. The top's sign-off reads the lanes as Liberty views, so its
mean is over the top's own 2,300 registers; the flat timing reads the lanes'
netlists, so its mean is over 8,988 registers, 6,688 of them in the lanes, which
arrive earlier. On top run 14's layout at the fast corner (sta, the flat
check's inputs, a scratch script that is not in the repository)::

   flat mean clk: 1.221 ns
   top registers: 2300, mean 1.271 ns
   lane registers: 6688, mean 1.204 ns

and the flat check's reference pin was a lane register
(``u_lane_1/gen_page[3].u_page.gen_tap[0].value[9]``), so the inputs' budgets
started 0.089 ns earlier than in sign-off. 260 register inputs behind clk
input ports had less than 0.6 ns of hold there, 30 of them below zero, all on
``smp_data``, ``smp_valid`` and ``pt_in``. The ECO had treated only registers
within 0.05 ns of missing hold, to a margin of 0.1 ns; the 61 sample inputs
that it had given a delay cell read, flat, within -0.03 to +0.08 ns of the
ECO's own estimate less 0.089 ns, and the misses were inputs that it had left
at 0.05 to 0.13 ns.

Run 15: 0.2 ns of hold margin behind clk input ports
----------------------------------------------------

A register whose worst hold path starts at an input port timed on ``clk`` now
gets 0.2 ns of hold margin in the ECO's estimate, and is treated below that;
other registers keep 0.05 and 0.1 ns. On the unrepaired database that selects
121 such registers, 61 of them below 0.05 ns::

   eco: edits: 20 slew buffers, 179 delay cells
   eco: route: 456 nets changed, 13669 nets to route again
   eco: antennas: 48 diodes on the global routes
   eco: antennas: 2 more rounds after the route's
   eco: trunks: 0 nets off the trunk rule after 0 rounds of moved pins:
   eco: after: setup WNS -0.010 ns, hold WNS 0.020 ns

The pass-through inputs kept at least 0.59 ns of setup in the ECO's estimate.
Flat timing on this layout (sign-off's netlist and parasitics from
``signoff run --only slack`` with its own ``--out``)::

   PASS  hold/func/fast_1p32V_m40C  WNS 0.020 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/slow_1p08V_125C  WNS 0.167 ns, TNS 0.000 ns (limit 0)
   FAIL  setup/func/slow_1p08V_125C  WNS -0.010 ns, TNS -0.016 ns (limit 0)
   PASS  skew/func/slow_1p08V_125C  0.585 ns (limit 0.6 ns), 3.238 ns at u_derand_ram_1.u_macro/A_CLK, 2.653 ns at u_derandomizer.row_buffer[80]$_DFF_P_/CLK

and sign-off's slack group::

   fail setup/func/slow_1p08V_125C: -0.010351 ns (at least 0), u_derand_ram_1.u_macro/A_DOUT[58] to u_derandomizer.row_buffer[122]$_DFF_P_/D; 3 of 5355 endpoints miss, by 0.01562 ns in all

The hold misses were gone, and setup, +0.010 ns in top run 14, now missed on
the same path. ``u_derand_ram_1`` is clocked at 3.430 ns at the slow corner and
gives its read data 5.819 ns later; ``row_buffer`` is clocked through the
derandomizer's buffer gate at 2.500 ns, so the path has 6.34 ns for 5.82 ns of
SRAM, 0.335 ns of setup and 0.22 ns of uncertainty. Its slack follows the route
of both clock trees, which the ECO makes afresh each run: the ECO's estimate
before routing was +0.027 ns in both runs.

Run 16: a later clock for the SRAM read registers
-------------------------------------------------

A register whose worst setup path starts at an SRAM and has less than 0.1 ns
gets its clock later, through an sg13g2_buf_4 beside it in front of its clock
pin, shared by the registers of the same leaf net that need it, unless a path
that it launches has less than 0.3 ns of setup. This runs before the hold
repair, which then sees the later clocks. All 64 registers that take
``u_derand_ram_1``'s read data qualified (launched paths 4.8 to 6.0 ns), on 16
leaf nets of four registers each. Where every load of a leaf net moved, the
leaf net was left driving the new buffer alone, so it became a clock trunk and
was given the trunks' rule (14 of the 16)::

   eco: edits: 20 slew buffers, 186 delay cells, 16 clock buffers for setup
   eco: route: 502 nets changed, 13646 nets to route again
   eco: trunks: clknet_4_10_0_u_derandomizer.u_write_gate.gated_clk off the trunk rule: {segment Metal3 3515040 906360 3515040 907200} ...
   eco: trunks: clknet_4_9_0_u_derandomizer.buffer_clk off the trunk rule: {segment Metal3 3514080 905100 3514080 907200} {segment Metal3 3514080 905100 3516000 905100} ...
   eco: trunks: 2 nets off the trunk rule after 0 rounds of moved pins: clknet_4_10_0_u_derandomizer.u_write_gate.gated_clk clknet_4_9_0_u_derandomizer.buffer_clk
   eco: after: setup WNS 0.141 ns, hold WNS 0.036 ns

Sign-off's slack group passed (setup +0.1405 ns, hold +0.062 ns), and the flat
timing passed every item (setup +0.141 ns at slow, hold +0.024 ns at fast and
+0.198 ns at slow, skew 0.573 ns at slow). But two trunk nets in the
derandomizer's corner, near the new trunks, were left with 0.8 to 4 um of
Metal3, and the ECO's cell moves found nothing to move. The full sign-off and
the project's trunk check were not run on this layout.

Run 17: leaf buffers made smaller
---------------------------------

To add no trunk, a leaf net whose every load needs the later clock had its
leaf buffer made smaller instead (sg13g2_buf_16 to sg13g2_buf_1, which in a
trial on the unrepaired database gained 0.05 to 0.16 ns with a leaf slew of
0.13 to 0.25 ns). All 16 leaves were of that kind. The detailed router stopped
at its start::

   [ERROR DRT-0218] Guide is not connected to design for net clknet_4_15_0_u_derandomizer.buffer_clk
   [ERROR DRT-0218] Guide is not connected to design for net clknet_4_6_0_u_derandomizer.buffer_clk

These are the trunks into two of the smaller leaf buffers. The trunk guides
(``flow/common/trunk_guides.tcl``) drop a trunk's Metal1 guides and join its
pins by their boxes grown by 1 um; the cause was not looked into further.

Run 18: one register stays on each leaf
---------------------------------------

Where every load of a leaf net needs the later clock, the register with the
most slack stays on the leaf net, so that no new trunk is made, and the others
move behind the buffer as in run 16.

::

   eco: edits: 20 slew buffers, 182 delay cells, 16 clock buffers for setup
   eco: route: 494 nets changed, 13650 nets to route again
   eco: antennas: 40 diodes on the global routes
   eco: antennas: 3 more rounds after the route's
   eco: trunks: clknet_4_8_0_u_derandomizer.buffer_clk off the trunk rule: {segment Metal3 3542400 1008000 3542400 1008420} {segment Metal3 3542400 1008420 3545280 1008420} ...
   eco: trunks: 1 nets off the trunk rule after 0 rounds of moved pins: clknet_4_8_0_u_derandomizer.buffer_clk
   eco: after: setup WNS 0.034 ns, hold WNS 0.021 ns

The 16 registers that stayed had 0.066 to 0.081 ns in the ECO's estimate; the
48 that moved went to 0.149 ns or more. The full sign-off of this layout, with
``--record``::

   FAIL  goals        6 of 7 items passed, 0 s
           fail placed_cells: 14590 (at most 14500)
   figures: ... power_mw=122.02 period_ns=7.2727 setup_slack_ns=0.03353 hold_slack_ns=0.040114 timed_endpoints=14586 ...
   SIGNOFF FAIL tep_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

Every other group passed, DRC and LVS among them. The flat timing check
passed every item in the functional mode::

   PASS  setup/func/slow_1p08V_125C  WNS 0.034 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/slow_1p08V_125C  WNS 0.188 ns, TNS 0.000 ns (limit 0)
   PASS  hold/func/fast_1p32V_m40C  WNS 0.021 ns, TNS 0.000 ns (limit 0)
   PASS  skew/func/slow_1p08V_125C  0.569 ns (limit 0.6 ns), 3.238 ns at u_derand_ram_1.u_macro/A_CLK, 2.669 ns at u_derandomizer.row_buffer[87]$_DFF_P_/CLK

and the project's trunk check failed on the net that the ECO had named::

   FAIL  clknet_4_8_0_u_derandomizer.buffer_clk  1134.0 um (Metal3 3.3, Metal4 439.1, Metal5 691.7), 4 shapes off the rule (limit 0), first segment on Metal3 (3542.4, 1008) to (3542.4, 1008.42), width 0.2 um
   check_clock_trunks: FAIL, 1 of 275 items failed

The TopMetal2, scan shift and reset X checks passed on it. The strict antenna
deck, the clock slew check, the shift mode of the flat check and the hand-off
were not run on it.

Where this leaves the top
-------------------------

The top's own logic had 14,491 placed cells in top run 14, nine under the
goal. Run 18 added 63 delay cells (182 against 119), 16 clock buffers and 10
antenna diodes, and went 90 over. The flat hold repair and the setup margin at
the SRAM read therefore need cells found elsewhere in the top, or fewer delay
cells for the same margin, and the trunk net beside the new clock buffers needs
its room. Neither was tried.

``runs/signoff.csv`` was written by run 18's ``--record`` and then restored to
top run 14's figures, since top run 14's layout was put back: its ECO results,
kept aside before run 15, were copied back into the build folder with their
stamp, and ``make -n top-eco TOP_LANE_STAGE=final`` then had nothing to do.

On the restored layout, the sign-off command and the project's checks gave top
run 14's figures again::

   SIGNOFF PASS tep_top: 31 passed; not applicable: frozen, rebuilt, faults
   check_clock_trunks: PASS, 0 of 275 items failed        (top; lane 0 of 207)
   check_topmetal2: PASS, 0 of 2 items failed
   check_scan_shift: PASS, 0 of 11 items failed
   FAIL  hold/func/fast_1p32V_m40C  WNS -0.081 ns, TNS -0.844 ns (limit 0)

with the record check passing (18 of 18 items), that is setup +0.010 ns, hold
+0.008 ns and 121.94 mW as recorded. The flat check ran at the fast corner in
the functional mode only.
