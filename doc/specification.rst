Kostanay-TEP specification
==========================

Kostanay-TEP is the trigger energy processor of the front-end ASIC. Every cycle of
the 137.5 MHz main clock it takes eight channels of 12-bit dual-gain samples,
subtracts a baseline that depends on the position in the fill pattern, cancels
pile-up tails, filters, finds peaks and sends one 112-bit trigger primitive frame
north. Accepted events are read back from raw-sample rings in the lanes and leave
east through a 64-bit valid/ready readout. A 128-bit bus of the readout aggregator
passes through on two of our flops. The ports, registers and formats are given in
the Kostanay-TEP interface document; this document explains how the design
produces them.

The design is built in two levels on IHP SG13G2: the lane ``tep_lane``, hardened
once and placed four times, and the top ``tep_top``.

Lane datapath
-------------

Each lane has two identical channels. For lane channel j, a valid sample n has a
12-bit unsigned value s and a gain bit g, and uses the register page P = 2j + g
for every coefficient below (the page of the sample's own gain). All values are
two's complement unless stated. Two helper functions are used:

- sat16(v) clamps v to the range -32768 to 32767.
- trunc(q, k) divides q by 2^k and truncates toward zero. In hardware this is
  (q + c) >> k with an arithmetic shift, where c = 2^k - 1 when q is negative and
  0 otherwise.

The channel computes, for each valid sample n:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - normalization (L2)
     - x[n] = sat16(((s - PEDESTAL) << SHIFT) - b), where b is the channel's
       baseline from the baseline word at the sample's fill position
   * - zero (L3)
     - u[n] = sat16(x[n] - trunc(ZERO * x[n-1], 10))
   * - pole (L4)
     - y[n] = sat16(u[n] + trunc(POLE * y[n-1], 9))
   * - FIR (L5, L6)
     - f[n] = sat16((TAP[0] y[n] + TAP[1] y[n-1] + ... + TAP[T-1] y[n-T+1] + 128) >> 8),
       with T = FIR_TAPS and an arithmetic shift (rounding to nearest, halves up)
   * - peak finder (L7)
     - sample n-1 is a peak when f[n-1] > f[n-2], f[n-1] >= f[n] and
       f[n-1] > THRESHOLD, with THRESHOLD from the page of sample n-1

Here x[n-1], y[n-1] and so on are the values of the previous valid samples of the
same channel. Invalid samples change none of them. After a main reset, and when
the lane's enable rises, every history value (x, y, the FIR's y history and the
peak finder's f history) is 0.

SHIFT brings a low-gain sample to high-gain units (a shift of up to 3 keeps
(s - PEDESTAL) << SHIFT within 16 bits), so the filter states never mix the scales
of the two gains. The baseline is kept in high-gain units for the same reason.

The pole uses truncation toward zero so that a tail decays to exactly zero from
either sign, for every POLE from -511 to 511 (POLE = -512 is p = -1, which never
decays). With truncation toward minus infinity, p = 480/512, y = -15 and u = 0
give a product of -14.06 that rounds to -15, and the state would never decay. The
zero uses the same rounding, so an undisturbed step gives u = 0 up to one unit.

Pole loop
~~~~~~~~~

The pole takes a new sample every cycle, so its loop can't be pipelined. POLE is
recoded into five radix-4 Booth digits when it is written, and the page stores the
digits. The loop then holds only the selection of five partial products of y, one
compressor tree over those five rows, u shifted left by 9, and the rounding row
c = 511 when POLE and y have opposite signs (with neither of them 0 this is the
sign of the product; when either is 0 the row adds nothing after the shift), one
carry-propagate adder, and the saturation multiplexer. The budget is clock-to-Q,
this logic and setup within 7.05 ns at the slow corner on the end-of-life library.

Stage timing
~~~~~~~~~~~~

The sample that is on the top's ``smp_data`` pins in cycle s moves through these
registers (the cycle in which each register holds it):

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - s+1
     - T0, the top's input register by the south pins
   * - s+2
     - L0, the lane's input register; the baseline SRAM is read at the address
       registered from ``smp_pos`` one cycle earlier
   * - s+3
     - L1, the baseline word registered beside the macro
   * - s+4
     - L2, x
   * - s+5
     - L3, u
   * - s+6
     - L4, y (the pole state)
   * - s+7
     - L5, the FIR products
   * - s+8
     - L6, f
   * - s+9
     - L7, the evaluation of the previous valid sample s-1 (f[s] at L6 is
       compared with the history f[s-1], f[s-2], which then takes f[s])
   * - s+10
     - L8, the lane output registers (``trg_*``) and the raw ring write, taken by
       the edge that ends this cycle
   * - s+11
     - the top's capture register, which masks disabled lanes
   * - s+12, s+13
     - energy sum and peak sort, two stages
   * - s+14
     - the frame register on ``prim_data``

The evaluation of sample s-1's peak is made when sample s reaches L7, so the frame
that sample s causes leaves 14 cycles after s and reports sample s-1. With
continuous valid samples a peak at sample s is reported 15 cycles after it, which
leaves one cycle of the specification's 16.

The raw samples, their gains and valid bits travel beside the filter in the same
pipeline, and the raw ring of every lane is written with the sample that was on the
pins in cycle s by the edge that ends cycle s+10 (the write stage). The write
address is the value of ``ring_wptr`` at the lane's port in cycle s+9. There is one
ring pointer, in the top. It advances every cycle, so every lane writes the same
sample at the same address.

Readout timing
~~~~~~~~~~~~~~

An accept on ``trg_accept`` in cycle a is registered by the east pins (cycle a+1).
The readout controller decides in that cycle and loads ``raw_rd``/``raw_addr`` for
window sample 0 (cycle a+2 at the lane's port), the lane registers them (cycle
a+3), and the macro takes the address at the end of cycle a+3. Window sample i
follows i cycles later, with no gaps, because ring reads never wait. Each read
returns on ``raw_data`` 4 cycles after ``raw_rd``. The read age at the macro is
TRG_LATENCY + PRE_SAMPLES - 7 cycles for every sample of the window, and the
register block keeps it within 1 to 255 (the interface document gives the rule).

Top units
---------

The top registers the samples once by the south pins and hands them to the four
lanes. It collects what the lanes report into one frame a cycle, runs the readout
of accepted events, and gives AHB access to every register. The ports and the
register map are in the Kostanay-TEP interface document. The table gives the
cycles that the sections Stage timing and Readout timing fix, where s is the cycle
of a sample on ``smp_data`` and a the cycle of an accept on ``trg_accept``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - cycles
     - work
   * - sample input
     - ``clk``
     - T0 in s+1
     - input registers by the south pins, each lane's LANE_EN bit beside the
       sample, fill position counter (``smp_pos``) and ring pointer
       (``ring_wptr``)
   * - capture and masking
     - ``clk``
     - s+11
     - registers every lane's ``trg_*`` outputs and clears those of disabled
       lanes
   * - energy sum
     - ``clk``
     - s+12, s+13
     - signed sum of the eight channels' f
   * - peak sort
     - ``clk``
     - s+12, s+13
     - the four largest peaks of eight, and the peak count
   * - frame builder
     - ``clk``
     - s+14
     - the frame register that drives ``prim_data`` and ``prim_valid``
   * - readout controller
     - ``clk``
     - a+1 to a+W
     - accept decision, drop counters, event header, ring reads
   * - derandomizer
     - ``clk``
     - one row a cycle in
     - ``u_derand_ram_0`` and ``u_derand_ram_1`` as one 256 x 128 row store,
       64-bit words out
   * - AHB slave
     - ``hclk``
     - ID with no wait state
     - AHB-Lite decode, wait states, ERROR responses
   * - register bridge
     - both
     - typically 5 to 12 ``hclk`` wait states
     - request and acknowledge over ``sync_2ff``, drives the lanes' ``cfg_*``
       bus
   * - top registers
     - ``clk``
     - 
     - CTRL, FILL_LENGTH, TRG_LATENCY, PRE_SAMPLES, WINDOW, status and counters
   * - pass-through
     - ``clk``
     - n+1, n+2
     - one flop stage by the west pins and one by the east pins, no reset

Fill position and ring pointer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The position counter holds 0 while it waits for the first valid sample of a run,
so in every cycle its register shows the position of the sample that is on the
pins. It drives ``smp_pos`` to the lanes straight from that register, while the
sample itself passes T0 first. This gives the one-cycle lead that the baseline
read needs. From the first cycle with ``smp_valid`` high after RUN rises, the
counter advances in every cycle, valid or not, and wraps from FILL_LENGTH-1 to 0.
It must not count valid samples only, because every gap in ``smp_valid`` would
then move the later samples onto the baselines of other slots. With FILL_LENGTH =
200, a sample 250 cycles after the first valid one is at position 50 whatever
``smp_valid`` did in between. RUN takes effect a few cycles after its AHB write,
so the digitizer holds ``smp_valid`` low from before that write until slot 0, and
FILL_LENGTH cannot be written during a run. The frame builder needs the position
of the evaluated sample, so the top delays the position beside the lane pipeline
and keeps that of the last valid sample.

The ring pointer is one 8-bit counter that advances in every cycle from the end
of a main reset. A lane registers ``ring_wptr`` at its port and writes the sample
at that address at the end of s+10, so the pointer's value at the lane port in
cycle s+9 is the ring address of sample s. The readout controller drives
``raw_addr`` from the same pointer, and because the pointer never stops, the read
address is simply the pointer less the read age, both taken at the lane port in
the same cycle:

    raw_addr = ring_wptr - (TRG_LATENCY + PRE_SAMPLES - 7), modulo 256

With the reset values (TRG_LATENCY = 128, PRE_SAMPLES = 4) the read age is 125
cycles. The largest allowed age, 255, is reached for example with TRG_LATENCY =
256 and PRE_SAMPLES = 6.

Trigger path
~~~~~~~~~~~~

LANE_EN applies per sample. The top registers each lane's bit beside the sample
at T0 and sends it on the lane's ``lane_en`` port with that sample, and the bit
then travels down the lane's pipeline and back to the top with the result. A
sample whose bit is 0 changes no filter state and gives no peak, and the first
sample with its bit at 1 after one at 0 starts from cleared history. The capture
register takes the lanes' results one cycle after they leave the lanes and masks
each lane with the copy of the bit that came with the sample, to f = 0 with no
peak. So a frame reports a lane as disabled exactly when the lane's bit was 0 in
the cycle its sample was on the pins.

The energy sum adds the eight 16-bit values of f in two stages. Eight values from
-2^15 to 2^15-1 sum to between -2^18 and 2^18-8, so the 20-bit ENERGY_SUM field
never overflows and no saturation is needed. The peak sort runs beside it, also
in two stages. It orders the channels with a peak by a key of energy and inverted
channel number, so that equal energies fall to the lower channel, and counts them
into PEAK_COUNT.

The frame register at s+14 drives ``prim_data`` and ``prim_valid`` with no logic
after it. ``prim_valid`` is the valid bit of sample s, carried down the same
pipeline, because the frame that sample s causes reports the evaluation of the
previous valid sample.

Readout and derandomizer
~~~~~~~~~~~~~~~~~~~~~~~~

The accept is registered by the east pins in cycle a+1, and the readout
controller decides in that cycle. It applies the three drop rules of the
interface document in their order (busy, early, full), gives the accept its event
number either way, and for an accepted event loads the first ring read. It then
loads one ring read a cycle, in cycles a+1 to a+W for a window of W samples, so
``raw_rd`` is at the lane ports in cycles a+2 to a+W+1. Window sample i comes back
on ``raw_data`` at the lane port in cycle a+6+i. The header row and the W sample
rows are written into the derandomizer in consecutive cycles, the header first.

An event holds the derandomizer's write port for W+1 cycles, one more than its
reads, so the window read counts as in progress for W+1 cycles. An accept W+1 or
more cycles after the previous accepted one is taken, and an earlier one is
dropped as busy. Otherwise two events of W = 1 accepted in consecutive cycles
would need the same write cycle. The event takes TRG_LATENCY, PRE_SAMPLES and
WINDOW as they stand in its decision cycle and keeps them for its reads, its rows
and its header, so a register write during an event affects only later events.

The derandomizer is a single-port store of 256 rows of 128 bits. The two macros
hold the upper and lower half of every row and share one address. A row write
always takes its cycle, and reads use the free cycles. Every macro read gives a
whole row, which leaves as two words, bits 127:64 first. An event of W samples
needs W+1 free rows, so the largest window of 255 samples fills the store exactly.
Free rows are counted as 256 less the rows stored and not yet fully read, less the
rows still owed by accepted events that are not completely written. Without the
second term, two short events accepted two cycles apart near a full store would
both be taken before either had written a row. The default window of 16 samples is
17 rows or 34 words, which leave in at most 68 cycles (0.49 us) while ``ro_ready``
is held high and no event is being written. DERAND_ROWS counts rows that have been
written and not yet fully read.

AHB slave and register bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave answers the ID register itself with no wait state and makes every
check that needs only the address phase: size, alignment, the address map and
read-only registers. It then hands the access to the bridge and holds
``ahb_readyout`` low. The checks on write data and on current register values
(the range rules and the LANE_EN rule for baseline accesses) are made on the main
side, which returns an error flag with the access.

The bridge crosses between ``hclk`` and ``clk`` with a four-phase request and
acknowledge. The ``hclk`` side starts a request only while its request and the
synchronized acknowledge are both low and the main domain is seen out of reset.
On that edge it loads its holding registers (address, direction and write data)
and raises the request. The main side sees the request through a ``sync_2ff`` on
``clk`` and copies the held address, direction and data once, into its own access
registers. A top register access takes one cycle. A lane access drives the lane's
``cfg_*`` bus and waits for ``cfg_ack``, which comes 2 to 8 cycles after
``cfg_sel``. The main side then loads its read-data and error holding registers
and raises the acknowledge. The ``hclk`` side sees it through a ``sync_2ff`` on
``hclk``, completes the AHB transfer and drops the request, and the main side
lowers the acknowledge when it sees the request low. Each side reads the other's
holding registers only while the handshake keeps them still. A transfer through
the bridge has typically 5 to 12 ``hclk`` cycles of wait states, because the
request and then the acknowledge must each pass a two-flop synchronizer before it
can complete.

Pass-through
~~~~~~~~~~~~

The first stage stands by the west pins at the mouth of the spine, and the second
by the east pins. The bus is exactly two cycles late at ``pt_out``. The flops have
no reset and no enable, so the bus keeps moving through either reset and through a
mode change.

Resets and mode changes
-----------------------

The two resets are independent, and each clears only its own clock domain.
Their minimum lengths are in the Kostanay-TEP interface document (section Resets):
100 ns for ``rst_n`` and 4 ``hclk`` cycles for ``hresetn``.

Main reset
~~~~~~~~~~

``rst_n`` enters one ``reset_sync`` in the top. Its output asserts with the pin,
asynchronously, and is released after two ``clk`` flops, so the main domain leaves
reset 2 or 3 cycles after ``rst_n`` rises. That output is the ``rst_n`` of every
lane, timed into the lanes as a synchronous input with recovery and removal
checks. A lane has no synchronizer of its own, so all four lanes and the top leave
reset on the same edge and their ring pointers and pipelines stay in step.

The main reset clears every ``clk`` register that has a reset: the lanes, the top
registers, the position counter and ring pointer, the readout controller, the
derandomizer pointers and the main side of the bridge. The output registers clear
with it, so ``prim_valid`` and ``ro_valid`` are low within one cycle. Nothing
resets the contents of the SRAMs. The pass-through and the whole ``hclk`` domain
keep running.

The AHB side learns of the main reset through a ``sync_2ff`` on ``hclk`` fed
from the ``rst_n`` pin. While it shows the main domain in reset, a transfer to a
main-domain register ends in ERROR without waiting, and a transfer that was
already waiting ends in ERROR and drops its request. A waiting transfer therefore
ends on whichever comes first, the acknowledge (the access was made) or the reset
(ERROR). The two pass separate synchronizers, so a reset that asserts within
about one ``hclk`` cycle after the acknowledge rose can still let the transfer
complete with OKAY and the result of the finished access.

After ``rst_n`` rises, the AHB side sees the main domain out of reset on the
second or third ``hclk`` edge, at least 25 ns and at most 75 ns later. The main
domain itself leaves reset within three ``clk`` edges (21.8 ns), so a request can
never reach it while it is still in reset. A transfer started in between ends in
ERROR. An access that starts 4 or more ``hclk`` cycles after ``rst_n`` rises
always completes normally.

The 100 ns minimum, which is 13.75 ``clk`` cycles and 4 ``hclk`` cycles, covers the
slower side. On ``clk`` the reset acts at once and the synchronizer needs two
cycles. On ``hclk`` the low pin spans four edges, and the AHB side sees the reset
at the latest on the third (75 ns) and drops any request there. The main domain
leaves reset no earlier than 100 ns plus two ``clk`` cycles (114.5 ns) after the
reset asserted, so its request synchronizer, held clear during the reset, then
samples a request that has been low for at least 39 ns. A main domain that left
reset before the AHB side had seen the reset could take a stale request.

AHB reset
~~~~~~~~~

``hresetn`` is released by the fabric on an ``hclk`` edge, as AHB-Lite expects, so
it is timed as an input and has no synchronizer. The slave leaves reset in the
same cycle as the master, and a transfer in the first cycle after the release is
taken. ``hresetn`` clears the AHB slave and the request of the bridge's ``hclk``
side, and nothing in the main domain.

The bridge's holding registers (address, direction, write data and read data)
have no reset. A request that was already in the ``clk`` synchronizer when
``hresetn`` asserted can still reach the main side, which then copies the address
and data that were held for it. If ``hresetn`` cleared those registers, the main
side could write a cleared or half-changed value into a live register, for
example into WINDOW during a run. The write therefore completes exactly as issued
or has no effect, and a read in flight is abandoned. When the main side sees the
request fall before its access is done, it still completes the access but does
not acknowledge it, so that its acknowledge can never complete a later request.

The two synchronizers of the ``hclk`` side, for the acknowledge and for the main
reset, have no reset either. They keep sampling through ``hresetn``, so the
``hclk`` side sees the main side's true state as soon as ``hresetn`` ends, and a
transfer in the first cycle after it goes ahead. Cleared to "in reset", the
main-reset synchronizer would fail a CTRL write in that first cycle. Cleared to
"out of reset" while ``rst_n`` is also low, it could let a write be made and then
answered with ERROR.

The 4-cycle minimum is what flushes them. Counting from an assertion on an
``hclk`` edge, the main side sees the request fall within three ``clk`` edges
(22 ns), and an acknowledge that was already up, or that a one-cycle access raises
in that time, falls within about five ``clk`` cycles (36 ns). The ``hclk`` edge at
50 ns captures the low acknowledge cleanly, and the synchronizer shows it from the
edge at 75 ns. The release comes no earlier than 100 ns, so the first decision
after ``hresetn``, on the edge at 125 ns, sees a low acknowledge. The slave's own
registers need a single edge.

What a transfer sees
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - result of the transfer
   * - access to ID (0x0000) while the main domain is in reset
     - OKAY with no wait state
   * - transfer to the main domain started while it is in reset
     - ERROR at once, without waiting for the bridge
   * - transfer waiting when ``rst_n`` asserts
     - ERROR, or OKAY if the main side had already completed it (a read then
       returns data read before the reset). A write may already have taken
       effect. The reset clears a register that it changed, but a BASELINE word
       being written is left undefined, and software writes the baseline table
       again.
   * - transfer starting 4 or more ``hclk`` cycles after ``rst_n`` rises
     - completes normally
   * - transfer started after the main domain leaves reset but before the AHB
       side has seen it
     - ERROR
   * - write whose request reached the main side before ``hresetn``
     - the write completes there as issued (the transfer itself is cut off by
       the reset)
   * - read in flight when ``hresetn`` asserts
     - abandoned
   * - write whose request had not reached the main side
     - no effect
   * - transfer in the first ``hclk`` cycle after ``hresetn`` or after the main
       domain is seen out of reset
     - taken, and completes normally (with wait states if a request is still in
       progress)

Mode changes
~~~~~~~~~~~~

RUN and LANE_EN changes are described in the interface document (sections Top
registers and Lane enable). A change of ``test_mode`` or ``scan_en`` is a change
of mode and is not made in functional operation. With ``test_mode`` at 1 the
output of ``reset_sync`` follows ``rst_n`` directly, bypassing its two flops, so
that the tester controls the reset of every main-domain register from the pin and
the synchronizer flops can stay in a scan chain. ``hresetn`` needs no bypass.

Clocks
------

``clk`` (137.5 MHz) runs the lanes and nearly all of the top. ``hclk`` (40 MHz)
runs the AHB slave and the ``hclk`` side of the bridge, and has its own small tree
at the west end. The two are asynchronous. Only the bridge's request and
acknowledge and the ``rst_n`` pin cross between them, each through a
``sync_2ff``. The holding registers are read across the boundary only while the
handshake keeps them still.

Clock gates
~~~~~~~~~~~

Every gate is a ``clock_gate`` wrapper on the kit's latch-based sg13g2_slgcp_1,
with ``scan_en`` on its test enable, so every gated flop shifts in scan mode.

.. list-table::
   :header-rows: 1

   * - gated group
     - gate open while
   * - each lane channel's filter pipeline
     - a sample with its LANE_EN bit at 1 is in the channel's pipeline (the raw
       ring and the lane's output registers are not behind this gate)
   * - each lane's register pages
     - a write to that page is being made
   * - the top's readout path
     - an event is being read from the rings, or the derandomizer is not empty

Clock tree
~~~~~~~~~~

The ``clk`` pin is on the south edge, where the lane block meets the logic region.
The trunk runs north to the spine and then along it, west to the lanes and east
into the logic region. The two lanes of a column face each other across the
spine with their clock pins in the middle of their spine edges, so one tap feeds
both. Further taps feed the logic region and both pass-through stages.

Every net above the leaf buffers, at both levels, is routed on Metal4 or Metal5 at
double width (0.40 um against the 0.20 um minimum), which lowers its resistance
and its current density. The rule is checked on each routed database by the
clock-trunk report, which allows other layers only for pin access.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
   * - insertion delay in the lane, clock pin to register
     - 2.0 ns
   * - insertion delay in the top, ``clk`` pin to lane clock pin or top register
     - 2.5 ns
   * - insertion delay through the hierarchy
     - 4.5 ns, within the specification's 5.1 ns
   * - skew over every main-clock register of both levels
     - 0.6 ns
   * - transition at every pin of the clock tree
     - 0.4 ns

The skew limit covers the lanes' registers and the top's together, so the top's
own registers are delayed to the lanes' latency of about 4.5 ns rather than
clocked early. The 0.4 ns transition limit is met at the slow corner by building
the tree for it, and is measured at every pin of the tree (buffers, gates and
clock pins) on the final layout at every corner and mode.

Release 1.0.1's tree builder put the kit's largest buffer, sg13g2_buf_16, on
every stage, on leaves that drive at most eight flops too, and added
latency-balancing delay cells and dummy loads; in the lane they took 7.30, 1.14
and 0.56 mW of the workload's 26.57 mW. Release 1.1 gives the leaves
sg13g2_buf_8 and keeps sg13g2_buf_16 on the root, the inner stages and the
delay cells, which balance the gated page clocks and the SRAMs against the
register tree and so serve the skew budget. It leaves the dummy loads out, and
the port skew (0.179 ns in the lane and 0.127 ns in the top, against 0.5 ns)
and the skew across both levels (0.494 ns) stay within their budgets without
them. In release 1.1 the lane's tree buffers take 5.06 mW and its 41 delay cells
1.02 mW of 23.53 mW, and the top's 621 tree buffers 7.55 mW and 23 delay cells
0.61 mW. In the latest build (03a4e76) the worst clock-tree pin slew at the slow
corner is 0.171 ns in the lane and 0.237 ns in the top, and the insertion delay
through the hierarchy 3.351 ns. Each derandomizer SRAM's clock pin joins, through
a buffer beside it, the net above the nearest register leaf whose net has room
under the fanout limit of 8, one buffer stage before the register leaves,
because the SRAM's read data goes straight to registers on a gated clock that
comes about 0.9 ns before the SRAM's at the slow corner. Its top's ECO puts one more sg13g2_buf_16 in
front of each lane's clock buffer, because the extracted lane taps came in
faster than the tree stage had estimated them and left the lanes' registers
0.69 ns ahead of the top's latest clock pin.
Leaves of sg13g2_buf_4 missed setup on the gated channel clocks, and a root of
sg13g2_buf_8 took antenna diodes on the lane's ``clk`` trunk
(``runs/lane_13_14_recovery.rst``, ``runs/release_1_1.rst``).

Floorplan
---------

The outlines below are planning figures, derived from about 14 um2 a cell with
scan flops and from the kit's SRAM sizes. The measured figures come from the
flow's runs.

Lane
~~~~

The lane is a 1.5:1 rectangle at 52% utilization. Its two SRAMs stand along one
long edge. ``u_raw_ram`` lies along that edge from the west corner with its pins
up, facing the core. ``u_baseline_ram`` is turned 90 degrees at the east end with
its pins facing west, 30 um from the raw ring. The row is then 702.8 + 30 + 118.8
= 852 um long.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area
   * - standard cells
     - 18,000 x 14 um2
     - 252,000 um2
   * - ``u_raw_ram`` (2P 256x32)
     - 702.83 x 136.97 um
     - 96,270 um2
   * - ``u_baseline_ram`` (1P 256x32)
     - 416.64 x 118.78 um
     - 49,490 um2
   * - total
     - 
     - 397,760 um2
   * - core at 52%
     - 1071 x 714 um (1.5:1)
     - 764,900 um2

The two SRAMs do not fit side by side unturned. Their row would need 702.8 + 30 +
416.6 = 1150 um, which makes the lane at least 1150 x 767 um (0.88 mm2), and the
same cells and macros fill only about 45% of it. Turned, the baseline SRAM reaches
417 um into the lane's 714 um height, and cell rows fill the rest of the east end.

The lane's signal pins are on the other long edge, which faces the spine, and its
clock pin is in the middle of that edge. There are 201 signal pins on 1071 um, one
every 5.3 um.

Top
~~~

The top is a 2:1 rectangle. The four lanes stand 2x2 at the west end, the lower
lanes (``u_lane_0`` SW, ``u_lane_2`` SE) in R0 and the upper lanes (``u_lane_1`` NW,
``u_lane_3`` NE) mirrored (MX). Their SRAMs line the die edges and their pins face
a horizontal spine between them. The vertical channel between the two columns of
lanes is at most 40 um wide and carries power only. The spine runs east into the
logic region, which holds the trigger path, the readout and derandomizer, the
register bridge's main side and the second pass-through stage. The AHB slave and
the first pass-through stage sit at the spine's west mouth.

Utilization is counted over the core, with the hardened lanes at their outline:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area
   * - four lanes
     - 4 x 0.765 mm2
     - 3.060 mm2
   * - standard cells
     - 12,500 x 14 um2
     - 0.175 mm2
   * - ``u_derand_ram_0``, ``u_derand_ram_1`` (1P 256x64)
     - 2 x 784.48 x 118.78 um
     - 0.186 mm2
   * - total
     - 
     - 3.421 mm2
   * - core at 52%
     - about 3630 x 1815 um (2:1)
     - 6.58 mm2

The lane block is 2 x 1071 + 40 = 2182 um wide, which leaves a logic region about
1450 um wide. The spine takes what the lanes leave of the height, 1815 - 2 x 714,
about 385 um. The logic region (about 2.6 mm2) holds only 0.36 mm2 of cells and
macros, about 14%, because the 2:1 outline is set by the lane block.

These figures count each lane at its core. The lane's flow puts the 1.5:1 ratio
on the die and adds a core margin of 10.08 um at the sides and 11.34 um at the top
and bottom, so the lane's outline is about 1099 x 733 um (0.806 mm2). Counted at
that outline, the four lanes grow the top's core to about 3710 x 1855 um, with a
logic region about 1475 um wide and a spine of about 390 um.

The derandomizer SRAMs stand back to back on the spine's axis in the east part of
the logic region, about 200 um from the east edge, where the readout leaves. The
lower one has its pins facing south and the upper one (MX) facing north, both into
the logic. Each is 784 um long, so the two would not fit end to end across the
1450 um region.

The east column of lanes starts a whole number of TopMetal1 strap pitches
(72.96 um) east of the west column, so that the lanes' straps line up with the
top's (section Power). The channel between the columns is what is left of that
step, and it must stay within 40 um. A lane's width must therefore lie within
40 um below a whole number of pitches, for example 1054.4 to 1094.4 um (15
pitches) or 1127.4 to 1167.4 um (16 pitches). The planned 1099 um falls between
the two and would leave a 68.6 um channel, so the lane's outline is brought into
the first range. As built, the lane's die is 1079.52 x 721.98 um and the channel
14.88 um, with the top's die at 3704.16 x 1852.20 um (lane run 12 and top run 12,
``scripts/check_floorplan.py``). These outlines are the specification's goals at
RTL freeze: at most 779,400 um2 for the lane and 6,860,900 um2 for the top.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
   * - south, logic region
     - ``smp_data``, ``smp_valid``, and ``clk`` 15 um east of the lane block
     - 106
   * - north, logic region
     - ``prim_data``, ``prim_valid``
     - 113
   * - east
     - ``trg_accept``, ``ro_*``, ``pt_out``
     - 195
   * - west, at the spine's mouth
     - ``ahb_*``, ``pt_in``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 245

Power
-----

The lane's grid has Metal1 rails along the cell rows and vertical TopMetal1
straps, which are the lane's supply pins. Over the SRAMs, Metal5 straps reach the
macros' Metal4 supply pins. Over ``u_raw_ram`` they run across its upright Metal4
pins, close enough (15.12 um) to cross both the VDD pins by the pin edge and the
array supply pins beyond them. ``u_baseline_ram`` is turned, so its Metal4 supply
pins run east-west, parallel to Metal5. There the Metal5 straps are stacked onto
the Metal4 lines along their length, and the TopMetal1 straps cross them.

The top's grid has the same Metal1 rails and TopMetal1 straps on the same pitch
and offset, counted from the west lanes' origin, and Metal5 straps across the
derandomizer SRAMs. Every lane's TopMetal1 pins therefore lie under the top's
straps of the same net. MX keeps the x position of vertical straps, so the upper
lanes line up as well. Nothing is drawn on TopMetal2, which belongs to the chip
grid. The chip feeds the top where its TopMetal2 straps cross the top's TopMetal1
straps.

The specification allows 2% static drop per rail. A lane is fed through the top's
grid, so the two drops add, and we share the limit out as 1.0% in the lane and
1.0% in the top (12 mV each at 1.20 V).

The sign-off command's workload power, on the bench's workload run at the
typical corner, is 23.53 mW a lane and 121.97 mW for the top with its four lanes
in the latest build, within its targets of 24.0 and 126.0 mW; release 1.0.1 had
26.57 and 138.98 mW. The top's own instances take 27.38 mW (32.71 mW in release
1.0.1), and the clock tree's buffers and delay cells 6.08 mW of a lane's and
8.16 mW of the top's own (release 1.1, df400ad). The static drop in the latest
build is 0.042% on VDD and 0.048% on VSS in the lane and 0.065% and 0.052% in
the top.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) on the end-of-life library,
with 5% OCV on every cell and net, early and late. Hold is checked with 50 ps of
uncertainty at the slow and the fast corner. Data nets have a 0.8 ns transition
limit.

The end-of-life library is made at build time by ``scripts/derive_eol_library.py``.
It raises every cell delay and output transition table of the kit's slow Liberty
by 6%, the three SRAMs' slow views included. It then checks that every such table
was raised by exactly that factor and that no other figure got smaller. Aging and
OCV together scale a path by 1.06 x 1.05 = 1.113.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - register to register
     - 7.05 ns
     - 7.2727 ns less 0.22 ns setup uncertainty
   * - pole loop
     - about 6.3 ns of kit-library delay
     - 7.05 / 1.113, clock-to-Q and setup included
   * - SRAM read
     - about 6.0 ns used
     - clock-to-DOUT 5.1 to 5.4 ns in the kit's slow library, x 1.113
   * - south input, pin to T0
     - 3.75 ns
     - 7.05 - 3.3 input delay
   * - north output, frame register to pin
     - 3.45 ns
     - 7.05 - 3.6 output delay
   * - east, in and out
     - 4.15 ns
     - 7.05 - 2.9
   * - pass-through, at each pin
     - 3.05 ns
     - 7.05 - 4.0
   * - pass-through, first stage to second
     - 7.05 ns over about 3.9 mm
     - one full cycle
   * - AHB, in and out
     - 14.8 ns
     - 25 - 0.22 - 10

The clock-to-DOUT figures hold for clock slews within the 0.4 ns limit and a
DOUT load below 10 fF, and the two-port macro is the slowest. The SRAM read leaves
about 1 ns of the cycle for the DOUT wire, the setup of the flop that takes it,
and any lag of the macro's clock behind that flop's clock. So DOUT goes straight
into a flop beside the macro, and the tree must not bring the macro's clock late.

Port budgets are counted from the mean clock arrival at each interface's port
registers, so the tree's insertion delay cancels out of them. Every port register
of an interface stays within 300 ps of that mean (500 ps where a macro is on the
path), because a register that strays spends its own budget. The integration
notes give the arrival for the chip.

The func mode times ``clk`` at 7.2727 ns and ``hclk`` at 25 ns, with
``test_mode`` and ``scan_en`` at 0. The shift mode runs both clock ports at 20 MHz
(50 ns) with ``test_mode`` at 1. It leaves ``scan_en`` free, so that its paths to
every scan enable and clock-gate test enable are timed at the shift clock for both
of its edges, as a scan test changes it between shift and capture cycles.

Scan
----

The design is full scan. Each lane has two chains, wired in the top's RTL straight
to ``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` for lane k. The top's own
``clk`` registers form chains 8 and 9 and its ``hclk`` registers chain 10, so no
chain mixes clocks. No chain ends on the first stage of a synchronizer, so that
the first stage never drives the long route to a scan output.

Sizing
------

``FIR_TAPS`` sets the lane's size. Each tap adds, per channel, one product of y by
a 10-bit coefficient, one more input to the adder tree, and its coefficient in
both gain pages. We plan 4 taps, and 3 to 5 are allowed once trial synthesis
gives the area. Throughput does not change with it, because the taps work in
parallel in L5 and L6 and the channel still takes one sample a cycle.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - synthesized cells
     - placed cells
     - placed cell area
   * - ``tep_lane`` (``FIR_TAPS`` = 4)
     - 4
     - about 18,000
     - 16,537
     - 20,737
     - 305,741 um2
   * - ``tep_top``, own logic
     - 1
     - about 12,500
     - 8,203
     - 16,467
     - 318,454 um2
   * - all
     - 
     - about 84,500
     - 74,351
     - 99,415
     - 1.541 mm2

The plan counted about 18,000 cells a lane and about 12,500 for the top's own
logic, 84,500 in all. As built, the block holds 99,415 standard cells, 18% over
the plan, and ten SRAMs (two in each lane and the two derandomizer macros). The
floorplan tables above keep the planned figures, because the outlines were sized
from them.

Placed cells are the standard cells of the final database without fill. The kit
needs no tap cells and the flow places no decap, so nothing else is left out. Tie
cells and antenna diodes are counted. Synthesized cells are the cell instances of
the synthesized netlist without the SRAMs and lanes. Note that the flow's own
report of the top gives 16,473 instances, because it counts the four lanes and
the two SRAMs as well.

``make cell-counts`` sorts every instance of each level's final database by the
step that added it (``scripts/count_cells.py``) and writes the tables below,
here from the databases of lane run 12 and of release 1.0.1's top. An
instance that no rule names fails the count.

.. list-table:: Lane cells by origin
   :header-rows: 1

   * - origin
     - synthesized
     - placed
     - placed area (um2)
   * - logic as synthesized
     - 15,572
     - 15,572
     - 239,350
   * - synthesis buffers, removed at the floorplan
     - 963
     - 
     - 
   * - synthesis tie cells, replaced at the floorplan
     - 2
     - 
     - 
   * - tie cells, one for each constant input
     - 
     - 1,372
     - 9,957
   * - scan port buffers
     - 
     - 4
     - 36
   * - port buffers
     - 
     - 196
     - 1,424
   * - repair in timing-driven global placement
     - 
     - 1,457
     - 12,347
   * - repair_design buffers
     - 
     - 381
     - 3,727
   * - repair_timing setup buffers
     - 
     - 371
     - 3,054
   * - clock tree buffers
     - 
     - 446
     - 20,231
   * - clock tree dummy loads
     - 
     - 138
     - 2,322
   * - clock delay buffers (latency balancing)
     - 
     - 45
     - 2,041
   * - hold cells
     - 
     - 656
     - 10,712
   * - antenna diodes
     - 
     - 99
     - 539
   * - total
     - 16,537
     - 20,737
     - 305,741

.. list-table:: Top cells by origin (own logic)
   :header-rows: 1

   * - origin
     - synthesized
     - placed
     - placed area (um2)
   * - logic as synthesized
     - 7,544
     - 7,544
     - 201,353
   * - synthesis buffers, removed at the floorplan
     - 657
     - 
     - 
   * - synthesis tie cells, replaced at the floorplan
     - 2
     - 
     - 
   * - tie cells, one for each constant input
     - 
     - 2,441
     - 17,716
   * - port buffers
     - 
     - 319
     - 2,823
   * - repair in timing-driven global placement
     - 
     - 2,925
     - 31,494
   * - repair_design buffers
     - 
     - 497
     - 9,881
   * - ECO slew buffers
     - 
     - 14
     - 330
   * - clock tree buffers
     - 
     - 694
     - 31,436
   * - clock tree dummy loads
     - 
     - 128
     - 2,335
   * - clock delay buffers (latency balancing)
     - 
     - 29
     - 1,315
   * - hold cells
     - 
     - 880
     - 14,348
   * - antenna diodes
     - 
     - 996
     - 5,421
   * - total
     - 8,203
     - 16,467
     - 318,454

Logic is counted by name, since synthesis names survive the flow. Resizing
changes a cell's master but adds no cell, and scan replacement swaps every flop
one for one for its scan twin (1,669 in the lane, 2,402 in the top), so these
stay in the logic row. The clock gates (38 in the lane, 8 in the top) are logic
too. Scan stitching adds only the lane's four buffers between its scan ports and
its chains, since no chain mixes clocks and so no lockup latch is needed. The
clock tree rows hold the tree builder's buffers, the top's buffers at its clock
ports, at the lanes' and SRAMs' clock pins, and the dummy loads with which the
tree builder balances its clusters. The delay rows hold the tree builder's
latency-balancing buffers. The top's hold cells are 737 from the flow's repair
and 143 from its ECO.

Most of the growth over the plan comes from three origins. Every constant input
gets its own tie cell. In the lane, 1,001 of its 1,372 tie cells hold the reset
pin of a flop without a reset high, because the kit's scan flop always has one,
and most of the rest tie the SRAMs' BIST and unused inputs. Timing-driven global
placement buffers the long nets, which adds 2,925 buffers in the top. The lane's
hold repair aims 0.15 ns over the limit, and its delay cells come in steps of
about 0.25 ns at the fast corner.

The specification's sizes are therefore corrected to the built figures: 20,737
placed cells a lane, 16,467 for the top's own logic and 99,415 in all, from
16,537 and 8,203 synthesized cells. Neither the design's function nor its
layout was changed to reach them.

Some of these cells serve no function that a check needs, and they are the next
area to recover:

- Hold cells beyond the hold limit. By an estimate on the final lane with
  sign-off's parasitics (``runs/sizing_as_built.rst``), 522 of the lane's 656 hold cells could go with hold
  still met at every corner in both modes (393 with 50 ps kept in hand). The
  estimate sets the removed cells' delays to zero in static timing and leaves out
  the load changes. The top's hold cells have not been analysed.
- Tie cells, one a pin. A tie cell can hold several nearby pins, so most of the
  lane's 1,372 and the top's 2,441 could be shared.

Release 1.1 as built
~~~~~~~~~~~~~~~~~~~~

The tables above are release 1.0.1's. Release 1.1 sets four targets on top of
everything that release 1.0.1 meets: at most 24.0 mW of workload power a lane
and 126.0 mW for the top with its four lanes, at most 19,300 placed cells a
lane and 14,500 in the top's own logic. They stand as goals in the sign-off
configurations, and the latest build (03a4e76) meets them with 23.53 mW and
19,062 cells a lane, and 121.97 mW and 14,331 cells at the top: 90,579 placed
standard cells in all (``runs/top_19_lane_output_diodes_and_sram_clock.rst``; df400ad had
121.50 mW and 14,177 cells at the top, ``runs/release_1_1.rst``). Its flow recovers:

- Tie cells: each tie cell takes the loads of the other tie cells of its kind
  within 50 um, up to the Liberty fanout limit of 8, which leaves 223 in the
  lane and 360 in the top. A shared tie net that reaches two or more macro pins
  gets an antenna diode, since the strict antenna deck counts the gate behind
  an SRAM pin against the metal that joins the pins.
- Hold cells: the lane repairs hold to 0.05 ns over the limit on every path and
  to 0.15 ns at the SRAMs' inputs alone. Sign-off read the worst hold slack
  0.012 to 0.024 ns below the flow's global-route estimate in three lane runs,
  which the 0.05 ns covers; the SRAMs' inputs keep the larger margin because
  the raw ring's read address missed hold at its macro by 0.034 ns after a
  repair with 0.05 ns. Each SRAM input with delay cells gets a buffer beside
  the pin after them. The lane's hold cells fall from 656 to 214.
- Antenna diodes at the top: one beside every lane input, since the router
  cannot see the gate behind it, but none of its own beside the gates that a
  lane output drives, which the router's antenna repair judges as if their net
  had no diffusion. The latest build's top holds 408 diodes at the lanes'
  inputs, 550 from the router's repair and 81 on shared tie nets, 1,039 in all
  (1,253 in top run 14, with 800 at the lanes' pins).
- Clock tree: see the section Clock tree.

.. list-table:: Release 1.1 cells by origin (``make cell-counts``)
   :header-rows: 1

   * - origin
     - lane: placed
     - lane: area (um2)
     - top: placed
     - top: area (um2)
   * - logic as synthesized
     - 15,572
     - 239,363
     - 7,544
     - 201,378
   * - scan stitching
     - 4
     - 36
     - 0
     - 0
   * - port buffers
     - 196
     - 1,424
     - 321
     - 2,914
   * - repair in timing-driven global placement
     - 1,456
     - 12,338
     - 2,893
     - 31,099
   * - repair_design buffers (the lane's SRAM-pin buffers on long nets among them)
     - 388
     - 3,743
     - 491
     - 9,747
   * - repair_timing setup buffers
     - 347
     - 2,881
     - 0
     - 0
   * - ECO slew buffers
     - 0
     - 0
     - 14
     - 330
   * - clock tree buffers
     - 447
     - 15,312
     - 621
     - 23,357
   * - clock delay buffers (latency balancing)
     - 41
     - 1,860
     - 23
     - 1,043
   * - hold cells (the lane's SRAM-pin buffers after delay cells among them)
     - 214
     - 3,226
     - 835
     - 13,468
   * - antenna diodes
     - 174
     - 947
     - 1,075
     - 5,851
   * - tie cells
     - 223
     - 1,618
     - 360
     - 2,613
   * - total
     - 19,062
     - 282,749
     - 14,177
     - 291,801

The buffers of the placement repair, repair_design and the setup repair stay
as the flow leaves them. ``make buffer-duty`` estimates what each serves on
the final databases: most hold a fanout limit or a long net, and 591 of the
lane's and 184 of the top's serve no fanout, timing, reach or port need by
that estimate. They were not taken out, since each removal needs a timing and
slew check and another route.
