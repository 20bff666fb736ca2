Repeatability of release 1.0, and release 1.0.1
===============================================

What was seen
-------------

Commit bbb49ce (release 1.0) was built on a second machine of the same kind
(15 cores, AMD EPYC) from a clean checkout at another path, with ``make signoff
LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6``. The lane came out as lane run 12
and passed. The top's sign-off failed one item of its record check::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 1054, recorded as 1056 (within 0.02)
   SIGNOFF FAIL tep_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

That build's figures, the flow's metrics at each stage, the ECO's log lines and
the checksums of its stage results were compared with the release build of
bbb49ce made here (``runs/release_1_0.rst``).

The first difference
--------------------

Checksums of the stage results, that build against this machine's:

* The end-of-life library, every lane result but one, the lane's views for the
  top, and every top result up to ``5_1_grt.odb``: the same bytes. The lane's
  GDS and SPEF differ only in their time stamps.
* The lane's ``5_1_grt.odb``: other bytes, the same design (see below).
* The top's ``5_2_route.odb``: the first top result that differs, and every
  later one with it. Its input, ``5_1_grt.odb``, is the same on both machines.

The route stage's metrics part at its last routing passes (18 antenna diodes
against 19; 7 violations against 13 in the first iteration of the last pass).
The base's ``6_final.v`` is the same on both machines, so the stage's slew
repair made the same edits; only wires and diodes differ. The ECO then started
from two routes: its first 47 lines are the same, its hold list is not (219
delay cells here, 204 there), because the hold slack of the derandomizer's
``low_word`` inputs started 5 to 7 ps apart, on either side of the ECO's entry
margin of 0.05 ns.

Reproduced here
---------------

The top's route stage was first rerun alone from the release build's
``5_1_grt.odb`` with another checkout path (97 characters), another ``HOME``, a
cleared environment, the threads squeezed onto 4 cores, and glibc's AVX-512
code paths masked (``GLIBC_TUNABLES``). Each gave release 1.0's bytes
(``5_2_route.odb`` 2ec4f7cf). Every OpenROAD run of both flows reports its
pinned thread count (``ORD-0030``), the ECO runs with ``-threads 8``, and no step
stops on a time limit.

Then two clean builds of the first fix's commit (76be8be, whose flow is release
1.0's) ran side by side here: one at a short path with another ``HOME``, one at
a path of 105 characters with an environment cleared to ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``, ``LANG=C``, ``TERM``, ``TZ=Asia/Almaty``, a new
``HOME`` and a variable of 2,000 characters. The first built release 1.0's top;
the second built the second machine's, byte for byte:

.. list-table::
   :header-rows: 1

   * - top result
     - release 1.0 and the short-path build
     - second machine and the long-path build
   * - ``base/5_1_grt.odb``
     - 3167e99b
     - 3167e99b
   * - ``base/5_2_route.odb``
     - 2ec4f7cf
     - d20858e1
   * - ``base/6_final.odb``
     - c36111d6
     - f5159b75

The two route logs agree line for line through the first two routing passes,
the antenna repair, the slew repair's 160 buffers and the legalization, and
part at the third routing pass, whose guides differ::

   [INFO DRT-0036] Metal2 guide region query size = 38416.     (short path)
   [INFO DRT-0036] Metal2 guide region query size = 38417.     (long path)
   [INFO DRT-0036] Metal4 guide region query size = 7353.
   [INFO DRT-0036] Metal4 guide region query size = 7352.

Cause
-----

Those guides come from ``flow/tep_top/route_repair.tcl``: after its slew repair
it ended OpenROAD's incremental global route (``global_route
-end_incremental``), which routes again the nets that changed since
``-start_incremental``. OpenROAD's global router keeps those nets in a
``std::set<odb::dbNet*>`` (``dirty_nets_`` in its ``GlobalRouter.h``), ordered by
memory address, and routes them in that order, each against the congestion
that the earlier ones left. The addresses of the nets that the repair creates
follow the heap's history, which the environment and the paths feed. So the
same commit, at the same thread count, routes differently where the process's
memory is laid out differently: on another machine, or here at another path.
The ECO (``flow/tep_top/eco.tcl``) ended its rounds the same way.

The smallest input that shows it is the route stage alone, from the top's
``5_1_grt.odb``, in the two checkouts and environments above (4 threads):

.. list-table::
   :header-rows: 1

   * - ``route_repair.tcl``
     - short path
     - long path, cleared environment
   * - release 1.0's (incremental global route)
     - 2ec4f7cf (release 1.0)
     - d20858e1 (second machine)
   * - fixed (fresh global route)
     - d8adcc69
     - d8adcc69

The fix: after the incremental global route ends, every net gets a fresh global
route with the global-route stage's settings (``global_route
-congestion_iterations 30``), which takes the nets in the database's order, and
the clock trunks' guides are lifted again as for the first routing pass. The
ECO's rounds do the same before their full reroute. The global-route stage of
the flow itself (ORFS ``global_route.tcl``) still ends its repairs with the
incremental route; its results were the same bytes in every build here and on
the second machine, and ``signoff/pending`` lists it as a possible source of
another difference elsewhere.

Why the record check failed: diodes counted as endpoints
--------------------------------------------------------

The record holds what the exceptions cover. The main reset's bound,
``set_max_delay -from [get_ports rst_n]`` with its ``set_false_path -hold``,
had no ``-to``, and a path-delay exception without one ends paths at every
leaf that it reaches, whether the leaf checks anything or not. In the shift
mode ``rst_n`` reaches every main-domain reset net through the test bypass,
and so the antenna diodes on those nets: 7 of the 354 endpoints that the bound
covered, 3 of them placed by the router's antenna repair and 4 by the flow
beside the lanes' reset inputs. In the functional mode it covered the bypass
mux input that ``test_mode`` blocks. The number of the router's diodes follows
the route.

Counted with OpenSTA on the release layout (slow corner), and again with one of
the router's diodes on a reset net (``ANTENNA_134``) taken out:

.. list-table::
   :header-rows: 1

   * - constraints
     - layout
     - timed endpoints (func + shift)
     - endpoints under the ``rst_n`` bound (func, shift)
   * - release 1.0
     - as built
     - 6,087 + 6,093 = 12,180
     - 4, 354
   * - release 1.0
     - one diode fewer
     - 6,087 + 6,092 = 12,179
     - 4, 353
   * - release 1.0.1
     - as built
     - 6,086 + 6,086 = 12,172
     - 3, 347
   * - release 1.0.1
     - one diode fewer
     - 6,086 + 6,086 = 12,172
     - 3, 347

One diode fewer gives exactly the second build's figures: 12,179 timed
endpoints, and 1,054 excepted endpoints, since the bound and its false path
each count the pin. The port budgets' reference registers, chosen at the mean
clock arrival, lie within 26 to 180 fs of the next candidates; forcing three
other reference registers for each clock left both counts unchanged.

The fix (``constraints/tep_top_crossings.sdc``): the bound and its false path
end at the pins that check the reset, ``-to [concat [all_registers -data_pins]
[get_pins {u_lane_*/rst_n}]]``. They bound the same register and lane pins as
before, and no longer count leaves that check nothing. The sign-off command on
the release layout with the fixed constraints (``--record``)::

   figures: ... setup_slack_ns=0.078321 hold_slack_ns=0.048789 timed_endpoints=12172 exceptions=12 excepted_endpoints=1040 max_delays_ns=64.543
   SIGNOFF PASS tep_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Only the two counts changed in ``runs/signoff.csv``. Its crossings check passed,
and a ``--release`` run of the same layout passed with ``signoff/pending`` holding
a row of the project's own.

The lane's ``5_1_grt.odb``
--------------------------

The lane's ``5_1_grt.odb`` differed in bytes between every two builds, here
too, while its DEF, its routing guides and every instance, net, pin and access
point read from it were the same. The stage was run twice more from the same
``4_cts.odb`` with a database written after each of its steps:

.. list-table::
   :header-rows: 1

   * - after
     - two runs at 6 threads
     - two runs at 1 thread
   * - pin access
     - same (71acdda5)
     - same (71acdda5)
   * - global route
     - same (8d792665)
     - same (8d792665)
   * - repair_design
     - same (fa298513)
     - same (fa298513)
   * - repair_timing
     - differ (a898b411, f9e82bbf)
     - same (16b45cc7)

OpenROAD's timing repair at global route writes the same design in other
bytes when it runs on several threads. Written as DEF, the one-thread result
is the same as the release build's six-thread result. The lane's global-route
stage now runs on one thread (``LANE_GRT_CORES`` in the Makefile), which takes
about 9 minutes instead of 4.

One thread does not make the bytes independent of the checkout, though. The
two one-thread runs above stood at paths of the same length; a third at a path
eleven characters longer wrote other bytes after the timing repair
(aacb8074), again with the same DEF as the release build. The difference sits
in the database's tables just after its instances, and its size changes by a
hundred bytes or so; which of OpenROAD's tables it is was not found. Every lane
result after this stage, from ``5_2_route.odb`` to the GDS, came out the same
in every build, so the difference does not reach the layout.
``scripts/build_checksums.py compare`` reports such a database as differing,
and says whether its DEF and guides differ too.

What the ECO still decides on a few picoseconds
-----------------------------------------------

The ECO adds a delay cell in front of each register input whose hold slack at
the fast corner starts below 0.05 ns. The slacks there lie on a continuous
spread (63 pins between 0.04 and 0.05 ns, 24 between 0.05 and 0.06), so any
margin has pins on both sides within a few picoseconds. A rule by bus (every
bit of a bus whose worst bit is below the margin) would have made 856 delay
cells instead of 219 and still parts at a bus's worst bit; it was not taken.
With the fresh global routes the ECO starts from the same route in every build,
so its choices repeat.
