Kostanay-TEP integration notes
==============================

Kostanay-TEP is delivered to the chip as one hard macro, ``tep_top``, which holds
the four hardened lanes (``tep_lane``) and ten SRAMs. These notes give what the
chip needs to place it, feed it, clock it, time its ports and test it. The ports
and registers are specified in the Kostanay-TEP interface document, and the
derivations of the sizes and budgets below are in the Kostanay-TEP specification.

The planned figures come from the Kostanay-TEP specification. Measured figures
name the run that gave them. They come from the latest build (03a4e76, top
run 20, ``runs/top_19_lane_output_diodes_and_sram_clock.rst``) where they say so, and otherwise
from the signed-off layouts of lane run 12 and release 1.0.1's top (``runs/``). ``make signoff``
followed by ``make handoff TOP_LANE_STAGE=final`` rebuilds either release from
a clean checkout of its commit (d25c37a for release 1.0.1). The final outline
is 3704.16 x 1852.20 um for the top and 1079.52 x 721.98 um for a lane, and the
final pin positions are those of the delivered LEF.

The latest build keeps release 1.0.1's RTL, outline and pins, and release
1.1's smaller cells inside both levels (tie cells shared, clock leaves
sg13g2_buf_8, fewer hold cells, ``runs/release_1_1.rst``). Against release
1.1's first builds its top was built again on lane views written at their
corner's wire RC with the 5% derate in their check arcs, and ``scan_en`` is
timed in the shift mode. Its top was then built again from its clock tree with
fewer antenna diodes at the lanes' outputs, the derandomizer SRAMs' clocks one
buffer stage before the register leaves, and 0.2 ns of hold margin at the clk
input ports in its ECO. The sign-off command signs it off at both levels, and
every one of the project's own checks passes on it, the flat timing of both
levels among them.

Outline and pins
----------------

The block is a 2:1 rectangle, planned at about 3630 x 1815 um of core with the
lanes counted at their core area, or about 3710 x 1855 um once the lanes' own core
margins are counted. The die adds a core margin of 10.08 um at the sides and 11.34
um at the top and bottom. The four lanes stand 2x2 at the west end around a
horizontal spine, and the top's logic region, about 1450 um wide, fills the east
end. The final outline and pin positions are those of the delivered LEF.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
     - where
   * - west
     - ``ahb_*``, ``pt_in``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 245
     - at the mouth of the spine, between the lower and upper lanes and 15 um
       clear of each
   * - south
     - ``smp_data``, ``smp_valid``, ``clk``
     - 106
     - ``clk`` on Metal4 15 um east of the lane block, the samples along the
       logic region east of it
   * - north
     - ``prim_data``, ``prim_valid``
     - 113
     - along the logic region
   * - east
     - ``trg_accept``, ``ro_data``, ``ro_valid``, ``ro_ready``, ``pt_out``
     - 195
     - along the edge, 20 um clear of the corners

The lanes' SRAMs line the south and north die edges at the west end, and the
derandomizer SRAMs stand on the spine's axis about 200 um from the east edge.
Signal and clock nets are routed on Metal2 to Metal5, and TopMetal1 carries only
the supply straps. The top's Metal5 tracks lie at 0.21 um + k x 0.42 um, half a
pitch up from those of Metal1 and Metal3 (and from the lane's Metal5); the
other layers keep the cells' grid of 0.48 um across and 0.42 um up. Nothing of the block is drawn on TopMetal2.

Power
-----

The supply pins are ``VDD`` and ``VSS``, both on TopMetal1, as vertical straps
over the whole core. Each lane's TopMetal1 straps are its supply pins and continue
the top's straps, because both levels use one pitch and offset and the lanes are
placed on that pitch. The figures are set in ``flow/common/grid.tcl``, which both
levels read. The top counts its straps from the west lanes' origin, which is the
core's west edge, 10.08 um from the die's:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - strap width
     - 4.0 um
   * - spacing between the ``VSS`` and ``VDD`` strap of a pair
     - 4.0 um
   * - pitch of the pairs
     - 72.96 um (32 TopMetal1 tracks of 2.28 um)
   * - ``VSS`` strap centres in a lane
     - 18.24 + k x 72.96 um from the lane's origin
   * - ``VDD`` strap centres in a lane
     - 26.24 + k x 72.96 um from the lane's origin
   * - ``VSS`` strap centres in the top
     - 28.32 + k x 72.96 um from the top's origin
   * - ``VDD`` strap centres in the top
     - 36.32 + k x 72.96 um from the top's origin

The chip's TopMetal2 straps feed the block where they cross its TopMetal1 straps,
through TopMetal2 to TopMetal1 vias at the crossings. The block's static drop is
computed with its TopMetal1 pins as the feed along their whole length, so the
chip's TopMetal2 straps must be dense enough that the drop along a TopMetal1 strap
between two crossings stays small. The chip's TopMetal2 pitch over the block has
not been analysed here. Where a chip TopMetal2 line is wider than 5 um and runs
beside another for over 50 um, the two must keep 5 um apart (the kit's rule
TM2.bR), power straps and rings included.

The specification allows 2% static drop per rail inside the block, and shares it
as 1.0% in the top, from its TopMetal1 pins to the lanes' pins and its own cells,
and 1.0% in each lane. For the chip grid's planning, the drop of the chip's own
grid up to the block's TopMetal1 pins comes on top of these 2% and is not
budgeted here. With the workload's activity the sign-off command read 0.042% on
VDD and 0.048% on VSS in the lane and 0.065% and 0.052% in the top (latest
build), so 0.107% on VDD and 0.099% on VSS added up (scripts/check_ir_sum.py).

Clocks
------

``clk`` (137.5 MHz) and ``hclk`` (40 MHz) are asynchronous to each other. The
``clk`` tree starts at the south pin, runs north to the spine and along it, with
taps to the lanes, the logic region and both pass-through stages. Every net above
the leaf buffers is on Metal4 or Metal5 at double width. The planned insertion
delay is at most 2.5 ns in the top and 2.0 ns in a lane, 4.5 ns in all, and the
skew over every ``clk`` register of both levels is at most 0.6 ns.

The port budgets count from the mean clock arrival at each interface's port
registers, not from the clock pin. The chip must therefore time its side of each
interface against the block's clock pin edge plus that arrival. The arrival is
reported by the flow for every routed run, and every port register of an interface
is held within 300 ps of it (500 ps where a macro is on the path). On the final
layout of the latest build, the sign-off command measured
the mean arrival of ``clk`` at its port registers as 2.991 ns at the slow
corner and 1.269 ns at the fast corner, and that of ``hclk`` as 0.794 ns and
0.341 ns, with a port skew of 0.127 ns on ``clk``. The flat timing of both
levels on that layout gives an insertion delay of at most 3.351 ns and a skew
of 0.494 ns over every ``clk`` register of both levels at the slow corner. The
port budgets here are counted from the mean over the top's own registers, as
the sign-off command counts it. The flat timing takes the mean over the lanes'
registers too, which arrive earlier: at the fast corner its reference came
0.089 ns before the top's in top run 14. The block's ECO repairs the inputs
timed on ``clk`` to 0.2 ns of hold in its own estimate, and with that
reference the flat timing reads hold at +0.024 ns at the fast corner on the
south sample inputs (latest build). The table gives the planning figure for each
interface; the measured mean is one figure for each clock.

.. list-table::
   :header-rows: 1

   * - interface
     - port registers
     - clock
     - mean arrival
   * - south samples
     - T0, by the south pins
     - ``clk``
     - 2.991 ns slow, 1.269 ns fast in the latest build (planned at most 4.5 ns)
   * - north primitives
     - frame register
     - ``clk``
     - 2.991 ns slow, 1.269 ns fast in the latest build (planned at most 4.5 ns)
   * - east trigger and readout
     - accept register, readout output registers
     - ``clk``
     - 2.991 ns slow, 1.269 ns fast in the latest build (planned at most 4.5 ns)
   * - pass-through, west
     - first stage
     - ``clk``
     - 2.991 ns slow, 1.269 ns fast in the latest build (planned at most 4.5 ns)
   * - pass-through, east
     - second stage
     - ``clk``
     - 2.991 ns slow, 1.269 ns fast in the latest build (planned at most 4.5 ns)
   * - AHB-Lite
     - AHB slave
     - ``hclk``
     - 0.794 ns slow, 0.341 ns fast in the latest build

Port timing
-----------

The block assumes these delays outside it, relative to the mean clock arrival of
the interface's clock at its port registers. Every minimum delay is 0 ns. Inputs
are driven by an sg13g2_buf_4, and outputs see 20 fF, except ``pt_out``, which sees
50 fF because its receiver is far away.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - budget inside the block
   * - ``smp_data``, ``smp_valid``
     - ``clk``
     - 3.3 ns
     - 
     - 3.75 ns
   * - ``prim_data``, ``prim_valid``
     - ``clk``
     - 
     - 3.6 ns
     - 3.45 ns
   * - ``trg_accept``, ``ro_ready``, ``ro_data``, ``ro_valid``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
     - 4.15 ns
   * - ``pt_in``, ``pt_out``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
     - 3.05 ns
   * - ``ahb_*``
     - ``hclk``
     - 10 ns
     - 10 ns
     - 14.8 ns
   * - ``hresetn``
     - ``hclk``
     - 12.5 ns
     - 
     - 
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 3.64 ns
     - 3.64 ns
     - 
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 12.5 ns
     - 12.5 ns
     - 

``test_mode`` and ``scan_en`` are held at 0 in functional use. In the shift mode
both clock ports run at 20 MHz (50 ns), ``test_mode`` is 1, and every port is
timed with 15 ns outside the block on its chain's clock, ``scan_en`` included:
sign-off times its paths to every scan enable and clock-gate test enable, for
both of its edges (section Scan gives the window in which it may change).
``rst_n`` is asynchronous at the pin, and the block times it only from its own
synchronizer on.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - assertion
     - release
   * - ``rst_n``
     - 100 ns
     - asynchronous
     - asynchronous, through the block's own synchronizer (2 or 3 ``clk``
       cycles), or straight from the pin with ``test_mode`` at 1
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - from the fabric
     - on a rising ``hclk`` edge, timed as an ``hclk`` input

Each reset clears only its own clock domain, and the pass-through keeps running
through both. The behaviour at the ports during and after each reset is in the
interface document (section Resets) and its derivation in the specification
(section Resets and mode changes).

Scan
----

The block is full scan with eleven chains. In shift, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 20 MHz. ``scan_en`` also opens every
clock gate. It reaches the farthest scan enables through a long buffer chain,
so the tester must change it between 1.2 ns and 22.6 ns after a rising ``clk``
edge at the pin of a 50 ns cycle. That window is the flat timing of both levels
in the shift mode, at the slow corner, which binds (from 0.7 ns and until
10.9 ns before the next edge at the fast corner), on the latest build; it includes the 0.22 ns setup
and 0.05 ns hold uncertainty. The chain lengths below are those of the final netlists of lane run
12 and top run 12 (release 1.0.1 keeps them), where the project's scan shift simulation
(``scripts/check_scan_shift.py``) shifted a pattern through every chain with no
mismatch.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - registers
   * - 2k, 2k+1 (k = 0 to 3)
     - ``scan_in[2k+1:2k]``, ``scan_out[2k+1:2k]``
     - ``clk``
     - lane ``u_lane_k``, 834 and 835 flops
   * - 8, 9
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``clk``
     - the top's ``clk`` registers, 1149 flops each
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - the top's ``hclk`` registers, 104 flops

What the chip must do
---------------------

A few things that the block relies on are left to the chip.

Metal fill and density
  The block draws no metal fill, so the kit's density rules have not been run on
  it. Its rows are filled with the kit's plain fill cells (no decap), so the
  front-end layers are drawn throughout the core. The chip's fill step must add
  metal fill on Metal1 to TopMetal1 over and inside the block, lanes included,
  keeping its spacing to the block's wires, and the chip's DRC must then run the
  kit's density rules on the whole die.

TopMetal2 over the block
  TopMetal2 belongs to the chip grid and the block draws nothing on it. Where two
  chip TopMetal2 lines run side by side for over 50 um and one is wider than
  5 um, they must be at least 5 um apart (the kit's rule TM2.bR), in power straps
  and rings too. The block's own drop was computed with its TopMetal1 pins fed
  along their whole length, so the chip's TopMetal2 straps must cross them often
  enough that the drop between two crossings stays small (section Power).

``rst_n`` during shift
  The test program must hold ``rst_n`` high (inactive) for the whole of scan
  shift. In the shift mode ``test_mode`` takes the main reset straight from the
  pin to every main-domain register, around its synchronizer, so a pulse on the
  pin would clear the chains in mid-shift. The block's constraints therefore
  check no hold time from ``rst_n`` in either mode (``set_false_path -hold -from
  [get_ports rst_n]``) and bound only its setup to one period of ``clk``. Both
  end at the pins that check the reset, register inputs and the lanes' reset
  pins (``-to``), and not at the antenna diodes on the reset nets, whose number
  follows the routing.
  ``rst_n`` may be pulsed between patterns, with ``scan_en`` at 0.

Clock arrival at ``clk`` and ``hclk``
  The port budgets count from the mean clock arrival at each interface's port
  registers (section Clocks). The chip's tree must therefore clock its own
  registers on the far side of every interface at the block's pin arrival plus
  that mean arrival, 2.991 ns at the slow corner and 1.269 ns at the fast corner
  for ``clk`` and 0.794 ns and 0.341 ns for ``hclk`` (latest build), within the
  chip's own share of the skew. Earlier or later arrivals come straight out of the
  interface's budget, on setup at one side and hold at the other. Inside the
  block, ``clk`` reaches every register within 3.351 ns of the pin at the slow
  corner, with a skew of 0.494 ns over both levels (latest build).

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases into
``build/handoff/tep_lane/`` and ``build/handoff/tep_top/``. It builds each level
to GDS first if that has not been done, and fails if a level's clock trunks break
the rule. The Liberty models and the top's parasitics are written at three
corners, each in an OpenROAD session of its own, so that no corner's delays leak
into another's view.

.. list-table::
   :header-rows: 1

   * - view
     - ``tep_lane``
     - ``tep_top``
   * - GDS
     - ``tep_lane.gds``, the signed-off layout
     - ``tep_top.gds``, the signed-off layout with the lane and SRAM layouts
       merged in
   * - LEF
     - ``tep_lane.lef``, the abstract that the top was built on
     - ``tep_top.lef``, outline, pins and obstructions
   * - Liberty
     - ``tep_lane_slow_1p08V_125C.lib``, ``tep_lane_typ_1p20V_25C.lib``,
       ``tep_lane_fast_1p32V_m40C.lib``
     - ``tep_top_slow.lib``, ``tep_top_typ.lib``, ``tep_top_fast.lib``, at the
       same three corners
   * - netlist
     - ``tep_lane.v``, the final netlist that sign-off read
     - ``tep_top.v``, the final netlist, lanes and SRAMs as instances
   * - SPEF
     - one a corner, the sign-off command's own extraction
     - one a corner, OpenRCX with resistance and capacitance raised 11% at the
       slow corner and lowered 11% at the fast one
   * - SDC
     - ``tep_lane_func.sdc``, ``tep_lane_shift.sdc``, each mode's constraints
       written out flat and read back from the hand-off folder
     - ``tep_top_func.sdc``, ``tep_top_shift.sdc``, each mode's constraints
       written out flat
   * - clock-trunk report
     - ``tep_lane_clock_trunks.txt``
     - ``tep_top_clock_trunks.txt``
   * - sign-off report
     - ``signoff_report.json`` of the lane's run
     - the top's run is in ``build/signoff/tep_top/report.json``

The corners are slow_1p08V_125C on the end-of-life library, typ_1p20V_25C and
fast_1p32V_m40C. The end-of-life library itself is made by
``scripts/derive_eol_library.py`` (``make eol``, into ``build/eol/``), which the
chip can run on its own copy of the kit. The Liberty models of both levels are
written with the clocks propagated through their built trees and with no driver,
load or delay on any port, so that the chip's own slews and loads apply. Each is
timed on its own corner's extraction (OpenRCX with resistance and capacitance
raised 11% at the slow corner and lowered 11% at the fast one). Their setup and
hold arcs include the 5% OCV derates inside the block, while their delay arcs
are nominal and take the derates of the design that reads them. For release
1.0, ``make handoff`` ran in a clean checkout of commit bbb49ce after ``make
signoff`` and built every view above (``runs/release_1_0.rst``).

The slow corner is the kit's slow library with every cell delay and output
transition raised 6%, the SRAMs' slow views included. The chip must time the block
on that same derived library, which it can make with the script from its own copy
of the kit. The kit ships the SRAMs' fast view only at 1.32 V and -55 C, and the
fast corner uses that view beside the cells' fast_1p32V_m40C library.
