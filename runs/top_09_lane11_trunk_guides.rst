Top run 9: the top on lane run 11, with trunk guides
====================================================

The top was rebuilt from synthesis on the views of lane run 11
(``make top-eco TOP_LANE_STAGE=final TOP_CORES=8``). Besides the new lane, the
route stage holds the clock trunks' guides to their pins, as the lane's does,
and the ECO selects slew pins with 20% margin and treats every register input
within 0.05 ns of a hold miss.

The first attempt stopped at the start of detailed routing::

   [ERROR DRT-0229] genGuides_split split_indices is empty on Metal4.

Cutting the trunk rule's guides net by net found two causes. The clk pin's
grown box reaches below the die, because the pin sits on the south edge. And
the global router had routed ``delaynet_2_clk``, a net of the tree builder's
delay chain, along Metal3 for 94 um away from any pin, so its Metal4 guides
alone did not join once the lower ones were cut to the pins. The top's hook
(flow/tep_top/route_guides.tcl) now leaves both kinds of net with their own
guides and applies the common hook to the rest (230 of 232 nets).

The ECO's lines::

   eco: before: setup WNS 0.222 ns, hold WNS -0.016 ns
   eco: before: 77 pins within 20% of their slew limit at the slow corner: ...
   eco: edits: 15 slew buffers, 75 delay cells
   eco: route: 214 nets changed, 15774 nets routed again
   eco: after: setup WNS 0.219 ns, hold WNS 0.038 ns
   eco: after: 2 pins over their slew limit at the slow corner: hold12650/X wire8995/A

The same two pins as in run 8 came out over the limit. ``hold12650`` is a
``sg13g2_dlygate4sd3_1`` from the tree stage's hold repair, and it drives a long
net to the ``sg13g2_buf_8`` ``wire8995``. On the raw extraction its slew was
0.60 ns before the ECO's route and 0.74 ns after it (0.82 ns at sign-off's
capacitance), so the 20% margin did not take it. Sign-off was not run on this
layout, since the ECO's own figures already showed the miss. Run 10 selects
with 34% margin.

scripts/check_clock_trunks.py on this run's layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - top trunk nets off the rule
   * - run 8, ECO layout, before the trunk guides
     - 82 of 228
   * - run 9, after detailed routing (base variant)
     - 23 of 228
   * - run 9, ECO layout, routed again with the guides
     - 10 of 228

The ten that remain are the clk pin's net and ``delaynet_2_clk``, which keep
their global routes' guides, two nets to the lanes' pins whose Metal4 wire
narrows to the default width 2.1 um from the lane's pin, and six nets with
Metal2 or Metal3 jogs of 1.3 to 29 um.
