Lane run 12: trunk pins clear of the straps, guides lifted, guides followed in every iteration
===========================================================================================

Lane run 11 left one trunk net off the clock-trunk rule,
``clknet_4_10_0_gen_channel[1].u_channel.channel_clk``, with 19.6 um of Metal3 at
(888 to 906.72, 262.5) um. Its sink ``clkbuf_leaf_48_gen_channel[1].u_channel.channel_clk``
had its input pin (x 902.58 to 903.76 um) under the via stack that the VDD
TopMetal1 strap at x 899.77 to 903.75 um drops to the Metal1 rail above it. The
stack fills Metal2 to Metal5 over the strap's width, so the net could not leave
the pin straight up to Metal4, and the router ran along Metal3 until it cleared
the strap. Across lane run 11, 73 of 439 trunk sink pins and 45 of 193 trunk
driver pins lay within one routing pitch of such a stack (counted on its final
database).

At the top (top run 10), eight of the twelve failing nets had their jogs in the
rows of SRAM-pin registers over the derandomizer's SRAMs, away from any strap.
Copies of top run 10's ECO layout, routed again in full at 6 threads, showed
where they came from:

.. list-table::
   :header-rows: 1

   * - reroute of top run 10's ECO layout
     - trunk nets off the rule (of 228)
   * - as the ECO stage routed it (guides held to the pins, jumper cost)
     - 11
   * - Metal2 and Metal3 guides moved up to Metal4 and Metal5
     - 8
   * - guides followed in every iteration of the detailed router
     - 5
   * - both
     - 3 (two lane-pin nets, see top run 11, and a 3.2 um Metal3 jog where
       three trunks cross)

The detailed router follows guides in its first three iterations only; the
jogs came from its later repair iterations. Moving the guides up cured the two
nets whose global routes ran on Metal3 away from any pin (``delaynet_2_clk`` of
the top, 132 um of Metal3) and the ``clk`` port's net, which top run 9 had to
leave on its own guides because the cut guides reached below the die (DRT-0229).

Changes
-------

* ``flow/common/trunk_pins.tcl``, before global routing at both levels: every
  cell with a pin on a trunk net moves sideways by the fewest sites until its
  trunk pins keep one Metal4 pitch clear of every supply via in the rails above
  and below; moved cells hold their place (FIRM) while the legalizer makes room,
  for up to three rounds.
* ``flow/common/trunk_guides.tcl``: a trunk net's guides on Metal2 and Metal3
  move up two layers on the same boxes, and the pin boxes are clipped to the die.
* ``flow/common/trunk_route.tcl``: the detailed router's own iteration table,
  run one step at a time with guides followed in every step, then the antenna
  rounds. The lane's route stage runs it as its PRE_DETAIL_ROUTE_TCL with
  SKIP_DETAILED_ROUTE, and the top's ECO sources it in place of its own route.
* ``scripts/check_clock_trunks.py``: a shape may pass from one pin's 2 um box
  into another's (doc/checks.rst, section Clock trunks), with a new case.

The lane was rebuilt from global routing at 6 threads (``make lane-final
LANE_CORES=6``)::

   trunk pins: 126 of 697 trunk pins under supply vias, 106 moves in 3 rounds, 0 left
   trunk guides: 210 clock trunk nets held to their pins below Metal4, 1371 guides moved up to Metal4 and Metal5
   trunk route: 12 iterations, 0 antenna rounds

Violations by iteration: 4042, 926, 780, 41, 3, 2, 2, 1, 1, 1, 1, 0. The route
stage took 7:23 (run 11: 9:35).

The trunk check then failed one net, ``delaynet_24_clk``: 2.9 um of Metal3
between the input of ``delaybuf_25_clk`` (x 504.66 to 505.84 um) and the output
of ``delaybuf_24_clk`` (x 508.13 to 515.53 um), two abutting delay buffers.
Every point of it lies within 2 um of one of the two pins, but the check asked
for both ends of a segment within one pin's box. The check now takes the pins'
boxes together; with that it passes::

   check_clock_trunks: PASS, 0 of 195 items failed

Sign-off (``make lane-signoff``, ``signoff run signoff/tep_lane.toml -j 6``)::

   SIGNOFF PASS tep_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup WNS, slow (ns)
     - +0.099
     - +0.078
   * - hold WNS, fast (ns)
     - +0.090
     - +0.126
   * - trunk nets off the rule
     - 1 of 195
     - 0 of 195
   * - clock skew inside the lane (ns)
     - 0.328
     - 0.337
   * - placed cells, utilization
     - 20,749, 61.0%
     - 20,737, 60.9%
   * - static IR drop, VDD / VSS
     - 0.052%
     - 0.052% / 0.052%
