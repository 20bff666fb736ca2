Top run 10: sign-off passes
===========================

Run 9's ECO left two pins over the slew limit after it routed the layout
again. This run changed only the ECO's selection: slew pins are chosen on the
final report's extraction read 34% above sign-off's capacitance (20% in run 9).
``make top-eco TOP_LANE_STAGE=final TOP_CORES=8`` reran the ECO stage alone on
run 9's final database.

The ECO's lines::

   eco: before: setup WNS 0.222 ns, hold WNS -0.016 ns
   eco: before: 120 pins within 34% of their slew limit at the slow corner: ...
   eco: edits: 21 slew buffers, 75 delay cells
   eco: route: 251 nets changed, 15743 nets routed again
   eco: after: setup WNS 0.176 ns, hold WNS 0.040 ns
   eco: after: 0 pins over their slew limit at the slow corner:

Of the 50 slew edits, 21 are new buffers and the rest resized drivers. The 75
delay cells went in front of register inputs within 0.05 ns of a hold miss,
45 of them at ``u_sample_input.sample_data``.

Sign-off (``signoff run signoff/tep_top.toml --out build/signoff/tep_top -j 6
--record``)::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tep_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's run on the same views (lane run 11) passed too, so both levels are
signed off. The project's own checks on this layout and lane run 11 are listed in the
project checks document, section Status. Flat timing across both levels passes in both modes at every
corner (skew 0.514 ns at slow, hold +0.022 ns at fast). The clock-trunk check
still fails 12 of the top's 228 trunk nets and 1 of the lane's 195.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 8
     - run 10
   * - setup WNS, slow (ns)
     - +0.300
     - +0.224
     - +0.215
   * - hold WNS, fast (ns)
     - -0.151
     - +0.028
     - +0.068
   * - data pins over their slew limit, slow
     - 10
     - 2
     - 0
   * - clock slew at registers, typical (ps)
     - 145.99
     - 113.70
     - 104.83
   * - flat skew over both levels, slow (ns)
     - 0.691
     - 0.503
     - 0.514
   * - flat hold over both levels, fast (ns)
     - -0.194
     - -0.008
     - +0.022
   * - top trunk nets off the rule
     - 119 of 300
     - 82 of 228
     - 12 of 228
   * - static IR drop, worst rail
     - 0.069%
     - 0.089%
     - 0.090%
   * - placed cells, utilization
     - 16,131, 53.7%
     - 16,185, 53.6%
     - 16,279, 53.7%
