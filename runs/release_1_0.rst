Release 1.0
===========

Release 1.0 is commit bbb49ce. It holds the RTL frozen at bb461ef, the layouts
of lane run 12 and top run 12 as the flow rebuilds them, the outline goals of the
specification's locked limits, the corrected sizes, the second part of the
bench's ``lane_enable`` run and ``make top-drc-full``.

What was run
------------

In a clean checkout of bbb49ce with an empty ``build/``, one after the other:

#. ``make signoff LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6``, from 01:10 to
   03:31 (2 h 20 min).
#. ``make handoff TOP_LANE_STAGE=final`` (with the same core counts), beside
   ``signoff run signoff/tep_lane.toml --release -j 6``.
#. ``signoff run signoff/tep_top.toml --release -j 8``, beside ``make
   top-drc-full``.

The two release runs wrote to ``build/signoff/release_tep_lane`` and
``build/signoff/release_tep_top``, so that the hand-off could copy the lane's
run of step 1 while the lane's release run went on. The top's levels check read
the lane's release run.

Results
-------

``make signoff`` ended with::

   signoff: 10 steps passed

Its lane sign-off and top sign-off both gave SIGNOFF PASS with the figures of
lane run 12 and top run 12 (setup +0.0779 and +0.0783 ns, hold +0.1259 and
+0.0488 ns). Every own check passed with the same figures as on those runs:
trunk check 0 of 195 and 0 of 309, clock slew 0.167 and 0.199 ns at the slow
corner, flat timing with a skew of 0.523 ns and an insertion of 3.314 ns,
the strict antenna deck, the IR sum, scan shift through all eleven chains,
reset X, TopMetal2, and every bad input rejected. ``make cell-counts`` gave
20,737 and 16,530 standard cells, as in the specification's section Sizing.

The lane's release run::

   PASS  bench        15 of 15 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  lvs          11 of 11 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  drc          3 of 3 items passed, 244 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=7.7939e+05 ... setup_slack_ns=0.077908 hold_slack_ns=0.12594 ...
   SIGNOFF PASS tep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run::

   PASS  bench        16 of 16 items passed, 63 s
   PASS  gatesim      24 of 24 items passed, 169 s
   PASS  slack        42 of 42 items passed, 175 s
   PASS  ir           2 of 2 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 406 s
   PASS  lvs          11 of 11 items passed, 431 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=6.8608e+06 ... power_mw=139.04 ... setup_slack_ns=0.078321 hold_slack_ns=0.048789 ...
   SIGNOFF PASS tep_top: 31 passed; not applicable: frozen, rebuilt, faults

Both lists hold every check of the command; the lines above are a selection.
The release bars left the kit's extra DRC rules out at both levels (590 rules
each, "the kit's extra rules were not run: this is a release of over 10,000
cells"). ``make signoff``'s lane sign-off ran all 862 rules on the same lane
GDS with no marker, and ``make top-drc-full`` ran them on the same top GDS
(section below). Neither level's density rules were run, because the block
draws no metal fill. Mutants: 30 of 30 and 17 of 20 in the top's draw, 29 of 30
and 19 of 20 in the lane's, the survivors those that the Kostanay-TEP
verification document (section Coverage and mutants) explains.

``make handoff`` built both levels' views under ``build/handoff/tep_lane/`` and
``build/handoff/tep_top/``, with both clock-trunk reports at 0 nets off the
rule.

Full DRC deck on the release layout
-----------------------------------

``make top-drc-full`` ran beside the top's release run, on the release's own
top GDS, from 03:35 to 04:01::

   signoff run .../tep_top_full_drc.toml -j 6 --only drc --out .../tep_top_full_drc
   PASS  drc          3 of 3 items passed, 1537 s
           note: black boxes, not checked inside: tep_lane (passed in .../release_tep_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Its deck item reads "ran 862 KLayout rules", and every report (front end, back
end, wells and the six parts of the extra rules) holds no marker, as in top run
13. The lane inside it is a black box here; the lane's 862 rules ran in ``make
signoff``'s lane sign-off on the same lane GDS.

Not run
-------

The density rules (no fill is drawn), a metal-fill step, and any check on the
chip around the block.
