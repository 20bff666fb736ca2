Release 1.0.1
=============

Release 1.0.1 is commit d25c37a. It holds release 1.0's RTL, bench and lane
flow, and three changes from the repeatability work (``runs/repeatability.rst``):

* the top's route stage and ECO give every net a fresh global route after an
  incremental one, whose order followed memory addresses;
* the main reset's bound ends at the pins that check it (``-to``), so that the
  router's antenna diodes no longer count as endpoints;
* the lane's global-route stage runs on one thread.

It also has ``make build-checksums`` and the power column of ``make
cell-counts``. The lane's layout is release 1.0's; the top's route differs from
release 1.0's from the route stage on, since its guides are now made afresh.

What was run
------------

Two clean checkouts of d25c37a, each with an empty ``build/`` that is a link to
a folder of its own, side by side on one machine:

* build A at ``.../r101v2/a/kostanay-tep`` with another ``HOME``;
* build B at ``.../r101v2/b/a-considerably-longer-path-for-the-second-clean-build-of-release-1.0.1/kostanay-tep``,
  under ``env -i`` with only ``HOME`` (another one), ``PATH``, ``FLOW_HOME``,
  ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``, ``LANG=C``, ``TERM``,
  ``TZ=Asia/Almaty`` and a variable of 2,000 characters.

In each, ``make signoff LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6`` (from 10:05
to 12:14 and 12:15, both running at once), then ``make handoff
TOP_LANE_STAGE=final`` with the same core counts, then ``make
build-checksums``; in build B also ``make top-drc-full``. In build A, ``signoff run signoff/tep_lane.toml --release``
and then ``signoff run signoff/tep_top.toml --release``, into
``build/signoff/release_tep_lane`` and ``build/signoff/release_tep_top``.

Results
-------

Both ``make signoff`` runs ended with::

   signoff: 10 steps passed

with SIGNOFF PASS at both levels and every own check passing. The two builds'
sign-off figures are the same at both levels, every one of them; the top's::

   figures: ... cell_area_um2=3.1845e+05 wire_length_um=2.3658e+06 ... setup_slack_ns=0.103315 hold_slack_ns=0.067353 timed_endpoints=12172 exceptions=12 excepted_endpoints=1040 ...
   SIGNOFF PASS tep_top: 31 passed; not applicable: frozen, rebuilt, faults

``scripts/build_checksums.py compare`` on the two builds' lists, with their
databases compared as DEF where their bytes differ::

   DIFFERS  tep_lane/results/ihp-sg13g2/tep_lane/base/5_1_grt.odb: same DEF and guides
   build_checksums: 1 of 129 stage results differ

The other 128 stage results, the hand-off views of both levels among them, are
the same bytes in both builds. The one database that differs holds the same
design in other bytes; every lane result after it is the same.

Against release 1.0's build, the lane's results are the same but for that
database, and the top's are the same up to its global route
(``5_1_grt.odb``, 3167e99b); its SDC files differ by the reset's ``-to``, and
its route, final database, GDS and hand-off views differ by the fresh global
routes.

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.0 (top run 12)
     - release 1.0.1
   * - setup WNS, slow (ns)
     - +0.078
     - +0.103
   * - hold WNS, fast (ns)
     - +0.049
     - +0.067
   * - timed / excepted endpoints
     - 12,180 / 1,056
     - 12,172 / 1,040
   * - ECO delay cells
     - 219
     - 143
   * - placed standard cells
     - 16,530
     - 16,467
   * - workload power with the lanes (mW)
     - 139.04
     - 138.98
   * - flat timing: setup slow, hold fast, skew slow (ns)
     - +0.078, +0.024, 0.523
     - +0.086, +0.044, 0.523

The lane's release run::

   PASS  lvs          11 of 11 items passed, 207 s
   PASS  bench        15 of 15 items passed, 212 s
   PASS  drc          3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 302 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run, after the lane's (its levels check read the lane's
release run)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 97 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  gatesim      24 of 24 items passed, 179 s
   PASS  ir           2 of 2 items passed, 223 s
   PASS  lvs          11 of 11 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  drc          3 of 3 items passed, 571 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tep_top: 31 passed; not applicable: frozen, rebuilt, faults

Its record check compared release 1.0.1's top with ``runs/signoff.csv`` as
d25c37a holds it, whose top figures were taken from release 1.0's layout under
the fixed constraints; every figure lay within the record's bounds. The record
was then written again from release 1.0.1's own top (``signoff run
signoff/tep_top.toml --record`` in build A), so that later builds compare with
the layout that they should rebuild.

``make top-drc-full`` ran the kit's full deck, extra rules included, on the
top's GDS in build B (whose GDS is the same bytes as build A's)::

   PASS  drc          3 of 3 items passed, 1482 s      (ran 862 KLayout rules, 0 markers)

``signoff/pending`` holds one row of the project's own, the flow's incremental
global route at its global-route stage, which the release bars do not judge.
