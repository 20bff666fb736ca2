Lane run 11: SRAM input diodes and trunk guides held to their pins
===================================================================

Two misses of lane run 9 called for a new layout of the lane.

The strict antenna check (scripts/check_antenna_strict.py) found six gates over
the kit's ratio of 200 on three nets of run 9's GDS. Two of the nets end at
``u_raw_ram``'s A_ADDR[7] (ratio 282.1 at Metal3) and A_ADDR[5] (247.7), whose
drivers join them only on Metal4. The kit's own deck passes them, because it
counts the driver's diffusion as protection even where only a higher metal
joins it. The third, the D input of ``write_pointer[1]``, stood at 200.1.

The clock-trunk check failed 92 of 195 trunk nets. The global router gives a
trunk net guides below Metal4 in the whole routing cell of each pin (7.2 um
across), and the detailed router jogs on Metal2 and Metal3 anywhere inside it.

Changes
-------

* An ``sg13g2_antennanp`` beside each SRAM input that a cell drives, before
  global routing (flow/tep_lane/route_prepare.tcl): 88 diodes.
* Before detailed routing, the trunk nets' guides below Metal4 are replaced by
  their pins' boxes grown by 1 um on Metal1 to Metal4, and the nets are marked
  as having jumpers, so that the detailed router charges ten times the length of
  any wire outside its guides. The mark is taken off after routing
  (flow/common/trunk_guides.tcl, flow/common/trunk_guides_done.tcl). The same
  files serve the top's route stage and its ECO.

A trial of the first change on a separate flow variant at 3 threads passed the
strict antenna check with no marker. The second was found on copies of run 9's
global-routed database, where the check fell from 92 failing nets to 1 with no
router violation.

The lane was rebuilt from synthesis at 6 threads (``make lane-final``) and
signed off with ``signoff run signoff/tep_lane.toml -j 4 --record``::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS tep_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The project's checks on the new layout::

   check_antenna_strict: PASS, 0 of 31 items failed
   FAIL  clknet_4_10_0_gen_channel\[1\].u_channel.channel_clk  263.3 um (Metal3 19.6, Metal4 41.2, Metal5 202.6), 4 shapes off the rule (limit 0), first segment on Metal3 (888, 262.5) to (902.88, 262.5), width 0.2 um
   check_clock_trunks: FAIL, 1 of 195 items failed

Detailed routing took 575 s against 436 s in run 9, both at 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 11
   * - setup WNS, slow (ns)
     - +0.086
     - +0.099
   * - hold WNS, fast (ns)
     - +0.050
     - +0.090
   * - strict antenna markers
     - 6 gates on 3 nets
     - 0
   * - trunk nets off the rule
     - 92 of 195
     - 1 of 195
   * - clock skew inside the lane (ns)
     - 0.33
     - 0.328
   * - placed cells, utilization
     - 20,635, 60.8%
     - 20,749, 61.0%
   * - static IR drop, VDD
     - 0.052%
     - 0.052%

One trunk net still carries 19.6 um of Metal3 beyond pin access, and it stands
in signoff/pending. The top was built on this lane's views in top run 9.
