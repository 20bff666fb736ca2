Kostanay-TEP project checks
===========================

The ``signoff`` command judges timing, layout, DRC, LVS, IR drop and the bench at
each level, but a few of our targets fall outside what it measures: the clock
trunk rule, the 0.4 ns clock slew, timing and clock skew across the hierarchy,
TopMetal2, antennas behind the pins of the lane and the SRAMs, the IR drop of both
levels added up, scan shift and unknown outputs after reset. Eight short scripts
in ``scripts/`` cover them. Each reads real tool output, prints one line per item
with the measured value and its limit, and ends with a verdict line. It exits 1
when an item is over its limit and 2 when it cannot run (a missing file, report
section or result line, a tool that fails or a time-out), so a check that cannot
run never passes.

The checks run after both levels are built and ``signoff`` has run on each,
because three of them read what signoff writes under ``build/signoff/LEVEL/``:
the final netlist (``layout/final.v``), the parasitics of each corner
(``parasitics/CORNER.spef``) and ``report.json``. ``make checks`` runs all eight
and fails at the end if any failed. ``make checks-cases`` runs each one on its bad
inputs and passes only if every one of them fails with the expected message.
Both targets are in ``scripts/checks.mk``, and reports go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - limit
     - target
   * - ``check_clock_trunks.py``
     - ``6_final.odb`` of each level (OpenROAD)
     - no ``clk`` trunk wire off Metal4 or Metal5 at double width, beyond pin
       access
     - ``check-clock-trunks``
   * - ``check_clock_slew.py``
     - ``6_final.odb`` with signoff's SPEF, at three corners and two modes
     - 0.4 ns at every pin of the clock trees
     - ``check-clock-slew``
   * - ``check_flat_timing.tcl``
     - signoff's final netlists and SPEFs of both levels, the top's SDC (sta)
     - no negative setup or hold slack at the slow and fast corners, and a
       ``clk`` insertion delay within 5.1 ns and skew within 0.6 ns at every
       corner
     - ``check-flat-timing``
   * - ``check_topmetal2.py``
     - ``6_final.gds`` of each level (KLayout)
     - no TopMetal2 shape, and the kit's TM2.bR
     - ``check-topmetal2``
   * - ``check_antenna_strict.py``
     - ``6_final.gds`` of each level (KLayout, a strict copy of the kit's
       antenna deck)
     - no marker: the kit's ratios of unprotected gates (200 on metal, 20 on
       vias), with no tolerance
     - ``check-antenna-strict``
   * - ``check_ir_sum.py``
     - signoff's ``report.json`` of both levels
     - lane plus top drop at most 2.0% on every rail
     - ``check-ir-sum``
   * - ``check_scan_shift.py``
     - ``6_final.odb`` of each level, written out as a netlist (Verilator)
     - every chain shifts with no mismatch, in exactly its length
     - ``check-scan-shift``
   * - ``check_reset_x.py``
     - the top's RTL, and the synthesized netlists of both levels (Icarus)
     - ``prim_valid``, ``ro_valid``, ``ahb_readyout`` and ``ahb_resp`` known
       after both resets
     - ``check-reset-x``

Every script uses at most two threads. The slew check opens one OpenROAD session
for each level, corner and mode, and the flat timing check one sta session for
each corner and mode, so that no session holds two corners.

Clock trunks
------------

The tree is traced in the routed database from the ``clk`` port, through every
buffer, inverter and clock gate, to the register and latch clock pins and the
SRAM clock pins. A trunk net is one whose every load is a buffer, an inverter, a
clock gate or an antenna diode, as in the flow's own walk
(``flow/common/clock_trunks.tcl``), so a net that drives only clock gates and
buffers is a trunk net. At the top, a lane's clock pin is the root of the lane's
own tree, so the taps that feed the lanes count as trunk nets too. Every other
net of the tree is a leaf net.

Every segment of a trunk net must be on Metal4 or Metal5 and at least twice the
layer's default width (0.40 um against 0.20 um). Other layers, narrower segments,
patches and vias below Metal4 are allowed only for pin access, which we take as a
shape every point of which lies within 2 um of the bounding box of a pin of the
net (a cell's pin, a lane's pin or the port). A segment may pass from one pin's
2 um box into another's: until lane run 12 the check asked for both ends of a
segment in the box of one pin, and so failed ``delaynet_24_clk`` of the lane, a
2.9 um Metal3 wire between two abutting delay buffers whose every point lies
within 2 um of one of the two pins. A segment that leaves the boxes for any
length still fails (``clock_trunks/pin_hops.def`` below). The report
``build/checks/clock_trunks/LEVEL.txt`` is the clock-trunk report of the
hand-off, which ``make handoff`` copies next to each level's views as
``LEVEL_clock_trunks.txt``. It gives one line per trunk net with its
wire length by layer and lists every offending shape under it, for example::

    clknet_trunk: 45.3 um (Metal4 21.0, Metal5 24.3), 1 off the rule
        segment on Metal4 (40, 11.76) to (60.96, 11.76), width 0.2 um

Clock slew
----------

At each corner (slow on the end-of-life library in ``build/eol/``, typical and
fast) and each mode, the slew is read at every pin of the ``clk`` tree, and at
the top also of the ``hclk`` tree. These are the port, every input and output of
the buffers, inverters, multiplexers and clock gates on the way, and every
register, latch, SRAM and lane clock pin. The parasitics are those that signoff
extracted from the final layout for that corner. The worst pin is the item, and
``build/checks/clock_slew/LEVEL_MODE_CORNER.txt`` lists every pin with its slew.
A pin with no slew fails the item.

With ``--estimated`` the script takes placement-estimated parasitics in place of
the SPEF. This serves a database before routing and gives estimates only, and
``make checks`` never uses it.

Flat timing
-----------

sta reads the top's final netlist and the lane's, links the top, reads the top's
SPEF and the lane's SPEF once for each of ``u_lane_0`` to ``u_lane_3`` (with
``-path``), then the top's SDC of the mode. Clocks are propagated. The lane's own
Liberty view is not read, so each lane links to its netlist. Setup and hold WNS
and TNS are items at the slow and fast corners, in both modes, and include
recovery and removal.

In the shift mode, the paths from ``scan_en`` to every scan enable and
clock-gate test enable, lanes included, are an item of their own at the slow and
fast corners, with their worst setup and hold slack. The item also gives the
window in which the tester may change ``scan_en``, counted from a ``clk`` edge at
the pin: no earlier after that edge than the port's arrival less the hold slack,
and no later than the period less the port's arrival and the setup slack before
the next edge. The integration notes quote that window.

The insertion delay and skew are taken over every register clock pin on ``clk``
that sta finds in both levels (flops and SRAMs). Each pin's insertion delay is
its late clock arrival, and the item is the largest. The skew is the spread of
the pins' arrivals midway between early and late, so that the 5% OCV derates do
not count as skew. For a pin behind an inverted clock the earlier of the rise and
fall arrivals is used, which is always the one from the rising edge at the port.

TopMetal2
---------

TopMetal2 is GDS layer 134 in the flow's layer map, and every datatype on it
counts (drawing, pin, label, fill, obstruction). Any shape fails the item
``drawn``. The TM2.bR item opens the drawn TopMetal2 by 2.5 um to find the parts
wider than 5 um, and reports every place where such a part is less than 5 um from
any TopMetal2 with a projection of more than 50 um.

Strict antennas
---------------

The lane's abstract carries no antenna figures, so neither the top's router nor
signoff's antenna check can see a gate inside a lane behind its pin. The kit's
KLayout antenna deck (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc`` in
the PDK) reads the whole GDS, but it takes a gate as protected when any diffusion
larger than 0.16 um2 is on its finished net, and then allows it the ratios of a
protected gate (20000 on metal, 500 on vias). A driver that joins the net only
through a higher metal protects nothing while the lower metals are etched. Take
an SRAM address pin whose Metal2 and Metal3 meet the driving buffer only on
Metal4: while Metal3 is etched, the gates inside the SRAM carry all of that wire
alone.

``check_antenna_strict.py`` builds a stricter copy of the kit's deck at run time
in ``build/checks/antenna_strict/LEVEL/``. The kit's deck is read where it lies
and is never copied into the repository. Four pieces of its text are replaced,
and each must match exactly once, or the check cannot run:

.. list-table::
   :header-rows: 1

   * - kit's text
     - strict copy
     - effect
   * - ``area(d) > 0.16 ? 1 : 0`` in the whole-net diode flag
     - ``0``
     - every gate is judged as unprotected, by Ant.b (metal, ratio 200) and
       Ant.d (vias, ratio 20)
   * - ``{ var =>`` in each layer's ratio
     - ``{ "d" => diode, var =>``
     - each layer's nets also collect the diffusion
   * - ``area(#{var})`` in each layer's ratio
     - ``area(d) > 0.16 ? 0 : area(#{var})``
     - a layer's area counts unless a diffusion is on the net as it stands up
       to that layer
   * - the ``script_dir`` line
     - the kit's folder
     - the rule values still come from the kit

KLayout runs the copy in deep mode with one thread. The script reads its report
(``antenna_strict.lyrdb``) with KLayout's report database and makes each of the
deck's 31 categories an item. A missing category, an item without its gate or
ratio, a KLayout error or a time-out (two hours by default) stops the check with
CANNOT RUN. Any marker fails its item, and every marker is listed with the
centre of its gate and the cumulative ratio at that layer. Since the ratio only
grows with the layers, a gate over the limit at Metal2 is listed again under
every higher metal, and the last line counts the distinct places. A marker in a
placed cell, such as a lane in the top's GDS, stands for every placement of that
cell. It is given in the cell's coordinates, and in the top's at the one
placement that the report names.

The limits are the kit's rule values. We take no tolerance over them, because
the layout is signed off without DRC waivers, so a ratio of 200.1 fails just as
one of 300 does. The Ant.e and Ant.f items (protected gates) stay empty in the
strict copy and show only that the report is complete.

IR drop of both levels
----------------------

The drop of each supply net is read from the items ``drop/NET`` of signoff's
check ``ir`` in each level's ``report.json``. A rail fails when lane plus top is
over 2.0%, and also when either level has no figure for it.

Scan shift
----------

The chains are traced in the database from each ``scan_in`` port through
buffers, inverters and delay cells, scan flop by scan flop (``SCD`` to ``Q``),
to a ``scan_out`` port. At the top, chains 0 to 7 continue through the lane's chains, whose
lengths come from the lane's own trace, so the top's run reads the lane's
database too. A chain that ends before a ``scan_out`` port, such as a port still
on its tie cell, stops the check with "chains not stitched". The databases are
then written as netlists and simulated in Verilator with cell models that Yosys
writes from the typical Liberty. Liberty leaves the clock gate without a
function, so its model is written in the script, and the SRAMs are empty boxes.

The bench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` at 1, runs
both clocks together at 20 MHz from a random start state, and shifts into every
chain L + 64 bits (L being the longest chain): 16 alternating bits, a walking one
in 16 and a pseudo-random sequence. Each bit must come out of the matching
``scan_out`` exactly the chain's length later, and every bit after the first L is
compared.

Unknown outputs after reset
---------------------------

Icarus runs the top in four-state logic from an unknown start, with every other
input known and the SRAMs on the kit's models (``-DFUNCTIONAL``). ``rst_n`` is low
for its minimum of 100 ns, and ``hresetn`` for four ``hclk`` cycles, released
just after the fourth rising edge. ``prim_valid``, ``ro_valid``, ``ahb_readyout``
and ``ahb_resp`` are then sampled at 64 falling ``clk`` edges, each signal tested
alone because Icarus 13 can report a concatenation of known bits as unknown.
``scan_out`` is left out, since it is undefined outside scan shift. The same bench
runs on the synthesized netlists of both levels with the kit's cell models.

Bad inputs
----------

Every check is seen to fail on its bad inputs in ``tests/cases/``. The TopMetal2
and antenna layouts are generated by the ``make_cases.py`` in their folders into
``build/checks/cases/``, not committed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected
   * - clock trunks
     - ``clock_trunks/bad_trunks.def``: a trunk on Metal2 and one with a
       default-width Metal4 stretch
     - both trunks fail, the leaf net is not judged and the via stacks at pins
       pass
   * - clock trunks
     - ``clock_trunks/gated_trunk.def``: a Metal3 net into a clock gate alone,
       beside a trunk on Metal5
     - the net into the gate fails and the other trunk passes: 1 of 2 items
       failed
   * - clock trunks
     - ``clock_trunks/pin_hops.def``: two Metal3 hops between buffers, one
       within the two pins' 2 um boxes together and one that leaves them for
       1.18 um
     - the covered hop passes, the other fails: 1 of 3 items failed
   * - clock trunks
     - a database that does not exist
     - "no routed database"
   * - clock slew
     - the same DEF with ``clock_slew/heavy_leaf.spef`` (1.5 pF on the leaf net)
     - 1.263 ns at the leaf, 3 of 7 pins over
   * - flat timing
     - ``flat_timing/``: four one-flop lanes and a top register behind eight
       delay cells
     - hold and skew fail, setup passes
   * - flat timing
     - ``flat_timing_scan/``: four one-flop lanes whose scan enable passes eight
       delay cells of the top, with ``scan_en`` 49 ns after the edge in a 50 ns
       shift mode
     - the ``scan_en`` item fails with setup -4.601 ns, hold passes
   * - TopMetal2
     - three generated layouts: a small TopMetal2 strap, two 6 um lines 3 um
       apart along 60 um, and, as a control, lines that keep TM2.bR
     - ``drawn`` fails on all three, TM2.bR fails only on the second
   * - strict antennas
     - two generated layouts: a 0.5 um2 gate under 300 um of Metal1 with no
       diffusion on its net, and the same gate with a driver's drain that
       joins it only through Via1 and Metal2, beside a copy whose drain joins
       on Metal1
     - Ant.b fails from Metal1 up at ratio 300.2 on both, and the copy passes.
       The kit's own deck passes the second layout.
   * - strict antennas
     - a kit deck without the replaced expressions, and a GDS that does not
       exist
     - CANNOT RUN with "matched 0 times" and "no final GDS"
   * - IR sum
     - ``ir_sum/``: 0.92% + 1.31% on VDD, and no top figure for VSS
     - both rails fail
   * - scan shift
     - ``scan_shift/unstitched.def``: ``scan_out[1]`` still on its tie cell
     - "chains not stitched"
   * - scan shift
     - ``scan_shift/stuck_scan_enable.def``: a flop of chain 1 with its scan
       enable tied low
     - chain 0 passes, chain 1 fails with 30 mismatches
   * - reset X
     - ``reset_x/force_ro_valid.sv``: a harness that forces ``ro_valid`` to X
       after reset
     - ``ro_valid`` fails, the other outputs pass

Status
------

The checks ran on the latest build's final layouts (commit 03a4e76,
``runs/top_19_lane_output_diodes_and_sram_clock.rst``), each by its own target
after the sign-off command's run on the top, and again within ``make signoff``,
which ran ``make checks-cases`` on the bad inputs too. The lane's layout is
release 1.1's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock trunks
     - passes on both levels: 0 of 207 trunk nets off the rule in the lane and
       0 of 275 in the top
   * - clock slew
     - passes at every corner and mode of both levels: worst 0.171 ns in the
       lane and 0.237 ns in the top at the slow corner, over 2725 and 3793
       clock-tree pins
   * - flat timing
     - passes at every corner in both modes: setup +0.150 ns at slow, hold
       +0.024 ns at fast and +0.207 ns at slow, insertion delay 3.351 ns and
       skew 0.494 ns at slow (0.300 ns typical, 0.236 ns fast), over 8988
       register clock pins, 6688 of them in the lanes. ``scan_en`` may change
       from 1.186 ns after a ``clk`` edge until 27.360 ns before the next at the
       slow corner (0.685 and 10.864 ns at fast)
   * - TopMetal2
     - passes on both GDS: no TopMetal2 shape, no TM2.bR place
   * - strict antennas
     - passes on both GDS with no marker
   * - IR sum
     - passes: 0.107% on VDD (lane 0.042% and top 0.065%) and 0.099% on VSS
       (0.048% and 0.052%), against 2%
   * - scan shift
     - passes on both final netlists: the lane's chains of 834 and 835 flops,
       and the top's eleven chains (0 to 7 through the lanes, 8 and 9 of 1149
       flops, 10 of 104) with no mismatch
   * - reset X
     - passes on the RTL and on both synthesized netlists

The strict antenna check first ran on lane run 9's GDS and on a copy of the
top's GDS of top run 4. Both failed, with the same six gates on three lane
nets. Two nets end at ``u_raw_ram``'s A_ADDR[7] (ratio 282.1 at Metal3) and
A_ADDR[5] (247.7), whose drivers join them only on Metal4, and the third at the
D input of ``write_pointer[1]`` (200.1 at Metal4). The kit's unmodified deck
finds no marker on either level. Lane run 11 put a diode beside every driven
SRAM input, and the check then passed on the lane.
