Top run 11: the top on lane run 12, with the trunk route of lane run 12
======================================================================

Top run 11 rebuilt the top from synthesis on lane run 12's views at 8 threads
(``make top-eco TOP_CORES=8 TOP_LANE_STAGE=final``), with the changes of lane
run 12 (trunk pins clear of the straps, guides lifted, the ECO's full reroute
following guides in every iteration) and two of its own:

* the ``clk`` port on Metal4 in place of Metal2 (flow/tep_top/pins.tcl), so
  that its net to the port's buffer can keep to the trunk layers from the pin;
* an attempt at the lane-pin nets: the lane's abstract (flow/tep_top/lane_views.tcl)
  left a window in its Metal4 obstruction over the clk pin, so that the router
  could reach the pin on the pin itself. It changed nothing: the router still
  narrowed the trunk from 733.32 to 735.42 um above the lanes' pins. The window
  was taken out again after this run.

The whole flow, synthesis to the ECO's GDS, took about 23 minutes.

Clock trunks (``scripts/check_clock_trunks.py``)::

   base route (the flow's own detailed_route, lifted guides):  5 of 228 items failed
   ECO layout (trunk route):                                   4 of 228 items failed

On the ECO layout, the ``clk`` port's net and ``delaynet_2_clk`` pass, and the
jogs over the derandomizer's register rows are gone, except two: the nets
``clknet_1_1_0_u_derandomizer.u_write_gate.gated_clk`` (11.5 um of Metal3 at
y 1074.78 um) and ``clknet_4_12_0_u_derandomizer.u_write_gate.gated_clk``
(15.3 um at y 1075.2 um). The trunk route itself had ended with no violation
after 7 iterations; two antenna rounds followed (12 diodes, then 1), each routed
by the router's own detailed_route, which follows guides for three iterations
only. The two lane-pin nets ``u_lane_0_clk11842`` and ``u_lane_2_clk11844``
still narrow to the default width 2.1 um from their pins.

Sign-off (``signoff run signoff/tep_top.toml -j 8``)::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst wire8943/A 0.9433 ns (at most 0.8), hold12634/X 0.9411 ns (at most 0.8)
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL tep_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Setup +0.231 ns at slow, hold +0.035 ns at fast. The ECO had chosen 124 pins
within 34% of their slew limit before its reroute; these two were not among
them, and went over only after it (its own report: "2 pins over their slew
limit at the slow corner: hold12634/X wire8943/A").

Changes for top run 12:

* The antenna rounds are routed the same way as the first route, with guides
  followed in every iteration (flow/common/trunk_route.tcl).
* The ECO repairs in a second round the pins that its reroute leaves over their
  slew limit, and routes again (flow/tep_top/eco.tcl).
* The top's Metal5 tracks lie half a pitch up (flow/tep_top/make_tracks.tcl).
  The router widens its narrow stretch at an instance pin out to the next
  horizontal track beyond three routing pitches from the pin's access point;
  with Metal5's tracks between the others', a reroute of the four lane-pin
  nets on a copy of top run 10's rerouted layout ended that stretch 1.47 um
  beyond the pin instead of 2.1 um. That reroute ran the router's own
  detailed_route on tracks moved under existing wires, and it took 49 other
  trunk nets off the rule, so it shows the lane-pin nets alone; top run 12
  has the new tracks from its floorplan on.
