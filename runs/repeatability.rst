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

* The end-of-life library, every lane result up to ``4_cts.odb``, and every
  lane result from ``5_2_route.odb`` on, the lane's views for the top, and
  every top result up to ``5_1_grt.odb``: the same bytes. The lane's GDS and
  SPEF differ only in their time stamps.
* The lane's ``5_1_grt.odb``: other bytes (see the next section).
* The top's ``5_2_route.odb``: the first top result that differs, and every
  later one with it. Its input, ``5_1_grt.odb``, is the same on both machines.

The route stage's metrics part at the antenna repair and the routing passes
after it: 18 antenna diodes there against 19 here, 27 global-route vias
against 45, and 7 violations against 13 in the first iteration of the last
routing pass. The base's ``6_final.v`` is the same on both machines, so the
route stage's own slew repair made the same edits; only wires and diodes
differ.

The ECO then starts from the two routes. Its first 47 lines are the same (the
worst slacks, the 116 pins near their slew limit and the 13 slew edits). Its
hold list differs: 17 register inputs got a delay cell here and not there, and
two there and not here (``u_derandomizer.ram_write_data[49]$_DFF_P_/SCD`` and
``u_derandomizer.ro_data[59]$_DFF_P_/D``), 219 delay cells against 204. The
pins that part are the derandomizer's ``low_word`` inputs, whose hold slack
at the ECO's start was 5 to 7 ps better there (``low_word[10]/SCD``: 0.039 ns
here, 0.046 ns there) on either side of the ECO's entry margin of 0.05 ns.

What was ruled out
------------------

The top's route stage (``do-5_2_route`` with the same hooks as ``make``, 8
threads) was run again here from the release build's ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - run
     - what differed from the release build
     - ``5_2_route.odb``
   * - A
     - a checkout path of 97 characters, another ``HOME``, an environment
       cleared to ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK``, ``LANG`` and
       ``TERM`` plus a variable of 3,000 characters, cores 0 to 7 only
     - the same bytes
   * - B
     - the 8 threads squeezed onto 4 cores (``taskset -c 8-11``)
     - the same bytes
   * - D
     - glibc's AVX-512 code paths masked (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,...``)
     - the same bytes

The three earlier builds of the top on this machine, at three checkout paths,
also gave the same bytes. Every OpenROAD run of both flows reports the pinned
thread count (``ORD-0030``: 16 runs at 6 threads and 17 at 8 in the release
build), and the ECO is started with ``-threads 8``. No step stops on a time
limit: the router ends on zero violations or its iteration count. So neither
the checkout path, the environment, the thread count, the cores given nor
glibc's CPU-dependent code made the difference, and the second machine's route
could not be reproduced here. It stays open (``signoff/pending``, below).

Address and thread order: the lane's ``5_1_grt.odb``
----------------------------------------------------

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

Counted with OpenSTA on the release layout (slow corner, the release's
constraints), and again with one of the router's diodes on a reset net
(``ANTENNA_134``) taken out:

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

Only the two counts changed in ``runs/signoff.csv``. Its crossings check passed
too.

What the flow still decides on a few picoseconds
------------------------------------------------

The ECO adds a delay cell in front of each register input whose hold slack at
the fast corner starts below 0.05 ns. The slacks there lie on a continuous
spread (63 pins between 0.04 and 0.05 ns, 24 between 0.05 and 0.06), so any
margin has pins on both sides within a few picoseconds, and a route that moves
a whole bus by 6 ps moves pins across it. A rule by bus (every bit of a bus
whose worst bit is below the margin) would have made 856 delay cells instead
of 219 and still parts at a bus's worst bit; it was not taken. The ECO's
choices therefore follow the route, and stay as in release 1.0.

What stays open
---------------

``signoff/pending`` lists the second machine's route as a miss of the project's
own (key ``repeatability:top-detailed-route``; a key that names a configuration
must name one of its checks). With the fixed constraints, that build's figures lie within the record's
bounds (setup 0.0791 against 0.0783 ns, hold 0.0696 against 0.0488 ns, both
well within 2% of the period), and its endpoint counts would no longer follow
its diodes; but its layout is another one, and that was not rebuilt here.
