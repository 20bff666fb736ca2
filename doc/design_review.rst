Kostanay-TEP design review
==========================

The architecture of Kostanay-TEP was reviewed before design work began, and a
change to it gets the same review. The reviews work concrete cases through the
design (areas and pin counts against the floorplan, budgets across the boundaries
and corners, the clock and power plans, and the design's own hazards) and report
only faults they can show. Each row below gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it.

Rows DR1 to DR8 come from that first review, and DR9 to DR11 from a second review
of the architecture. Their fixes are in the Kostanay-TEP specification and
interface documents. Rows R1 onwards come from the review of the specification and
interface documents that settled DR9 to DR11. Where no fix has been decided yet
the row says "fix pending" and gives the fix that the review proposed. A serious
fault gives wrong results or loses data in normal use, and a minor one affects a
rare case, a margin or the wording of a rule. The last column names the testbench
run, sign-off step or flow check that covers the case, and says where nothing
covers it yet. Every bench run compares frames, readout words and register reads
with the reference model (Kostanay-TEP verification, section Bench structure).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The baseline was subtracted one position late. The lane registered
       ``smp_pos`` at L0 and the macro registered it again, so L2 used the word
       of the previous position. With a pedestal-only input and baselines of 100
       and 400 on alternate positions, x came out as -300 and +300 instead of 0.
     - serious
     - ``smp_pos`` leads its sample by one cycle, so L1 holds the word of the
       sample's own position.
     - The bench's ``baseline_table`` run, with baselines of 100 and 400 on
       alternate positions (and random words) over FILL_LENGTH = 37, pedestal-only
       input in both gains and gaps in ``smp_valid``. The generator requires x = 0
       for every sample and frames with zero energy and no peak, and the bench
       compares every frame and readout word with the model. The model's unit tests
       also work the case.
   * - DR2
     - The raw ring could not hold a sample for the 1.86 us trigger latency (256
       cycles). Written from L0 at edge 3 and read after a three-register accept
       path at edge 260, the sample had already been overwritten at edge 259. The
       refusal rule (age over 256) admitted age 256, where the read meets the
       write at one address.
     - serious
     - The ring is written from L8, with the raw samples carried down the
       pipeline. TRG_LATENCY is counted at the pins, up to 256. The register
       block refuses any setting whose read age at the macro leaves 1 to 255
       (TRG_LATENCY + PRE_SAMPLES outside 8 to 262). The RAM wrapper asserts
       that a read and a write never meet at one address.
     - The bench's ``readout`` run accepts events at TRG_LATENCY = 256 with
       PRE_SAMPLES = 6 (read age 255) and WINDOW = 200, at age 255 with
       WINDOW = 255, and at age 1, every row compared with the model.
       PRE_SAMPLES = 7, TRG_LATENCY = 257 and 0, PRE_SAMPLES = 200 and WINDOW = 0
       are refused there with ERROR and read back unchanged. The ring RAM wrapper's
       collision assertion stops any run in which a read meets a write.
   * - DR3
     - A gain switch mixed two scales in the filter states. A pulse of 2000 H,
       1500 L, 750 L, 2400 H, 800 H with a gain ratio of 8 gave FIR sums of 2000,
       28000 and 32767 against the true 2000, 14000 and 20000, and the peak one
       sample early. No per-gain coefficient page can correct this.
     - serious
     - L2 brings every sample to high-gain units with the pedestal and shift of
       its gain's page, and the baselines are kept in high-gain units. The pages
       keep only the pulse-shape coefficients.
     - The bench's ``gain_switch`` run, with 60 pulses that switch to low gain and
       back in mid-pulse, the first of them 2000 H, 1500 L, 750 L, 2400 H, 800 H.
       The generator requires exactly one peak per pulse and channel, and the bench
       compares every frame's energy and peaks with the model. The model's unit
       tests check the normalization of that pulse.
   * - DR4
     - Lanes could leave reset a cycle apart. With a reset synchronizer in each
       lane and one in the top, ``rst_n`` rising 100 ps before a clock edge at
       one synchronizer and after it at another left one lane a cycle ahead for
       the whole run. Its event samples were then a cycle older, and a read could
       reach its write address.
     - serious
     - One ``reset_sync``, in the top, whose output is timed into the lanes with
       recovery and removal checks. One ring pointer, in the top, sent to every
       lane as ``ring_wptr``.
     - The bench's ``reset_phase`` run, with six ``rst_n`` pulses of 100 to 400 ns
       released at random phases, each followed by a run with random TRG_LATENCY,
       PRE_SAMPLES and WINDOW, random samples and accepts. Every event row is
       compared with the model, so a lane a cycle out of step changes its column.
       Recovery and removal at the lanes' reset ports are left to sign-off timing
       and the flat timing check, which have not run on final netlists yet
       (Kostanay-TEP project checks, section Status).
   * - DR5
     - A transfer in the first cycle after ``hresetn`` was lost. A two-flop
       synchronizer on ``hresetn`` kept the slave in reset for two edges after the
       master had left it, so a NONSEQ write in that cycle was missed and
       answered with OKAY.
     - serious
     - The fabric releases ``hresetn`` on an ``hclk`` edge, as AHB-Lite expects,
       and it is timed as an input with no synchronizer.
     - The bench's ``resets`` run. After each of three ``hresetn`` pulses in
       mid-traffic, and after every other one of 15 minimum-length ``hresetn``
       steps, a read starts in the first ``hclk`` cycle after the release, and after
       the remaining steps a write does. Each must complete with OKAY, and the
       register must then hold the expected value.
   * - DR6
     - A disabled lane froze its outputs. The channel clocks stopped with
       ``trg_valid`` at 1 and an energy of 1500, so every later frame added 1500.
       The ring repeated the last sample as valid, and after the lane was enabled
       again a stale rising edge gave a peak at the wrong position.
     - serious
     - The top masks a disabled lane at its capture register with the enable bit
       carried with the sample (R4). The ring is still written, with VALID 0. The
       first enabled sample after a disabled one starts from cleared history, and
       samples already in the pipeline are not disturbed.
     - The bench's ``lane_enable`` run, with LANE_EN changed by CTRL writes during
       traffic, lanes disabled while their inputs carry pulses, and every lane
       turned off and on inside a gap right after a pulse with its histories live.
       While a single lane is off, one of its baseline words is rewritten and read
       back, and the samples at that position use it from the enable on. Frames,
       ring VALID bits and header LANE_EN are compared with the model.
   * - DR7
     - The lane could not start at 52% with both SRAMs side by side. Their row
       needs 1150 um, so a 1.5:1 lane is at least 1150 x 767 um and starts at
       about 45% with about 14 um2 a cell. The top's outline had been worked out
       over the die, which gives 53.9% over the core.
     - serious
     - ``u_baseline_ram`` is turned 90 degrees at the east end of the row, which
       shortens it to 852 um. The lane is sized at 52% from trial synthesis, and
       the top's core at 52% over the core.
     - Trial placement has run on both levels, the lane through detailed routing and
       the top through placement (the record of lane runs, and Kostanay-TEP project
       checks, section Status). The lane's outline script stops when the SRAM row
       does not fit. ``scripts/check_floorplan.py`` holds the outline ratio,
       utilization over the core, the SRAMs' pin sides, the lanes' orientations, the
       channel between the lane columns and the keep-outs. It is a CI step for the
       placed lane and a make target for the placed top, and no result of it is
       recorded yet for either level.
   * - DR8
     - The north, east and pass-through outputs were said to miss their budgets
       by the clock tree's insertion delay (``prim_data`` by about 0.95 ns).
     - not a fault
     - None needed, because the budgets count from the mean clock arrival at the
       port registers, so insertion delay cancels. Added: every interface's port
       registers stay within 300 ps of their mean arrival (500 ps where a macro is
       on the path), and the integration notes give that arrival.
     - Not run yet. Sign-off timing of the port budgets at every corner and mode,
       and the spread of each interface's port register arrivals, which the
       integration notes (section Clocks) give as not yet measured. No run has
       reached extraction or sign-off timing.
   * - DR9
     - The fill position had no defined start, so baselines could be subtracted
       from the wrong samples. With FILL_LENGTH = 200 and a free-running counter
       that starts 37 cycles before slot 0, every sample gets the baseline of a
       slot 37 places away. A counter of valid samples instead slips by one place
       on every invalid cycle.
     - serious
     - Position 0 is the first valid sample after RUN rises, and the counter then
       advances every cycle, valid or not. The digitizer raises ``smp_valid``
       first on slot 0.
     - The bench's ``fill_start`` run, with a baseline word of its own for each
       position. It checks position 0 while RUN is 0, the first valid sample after
       RUN rises at position 0, invalid cycles advancing the position, a restart,
       FILL_LENGTH = 1 and 256, and the position after a main reset. Every frame's
       POSITION and energy are compared with the model.
   * - DR10
     - An ``hresetn`` alone could write a wrong value into the running main
       domain. The bridge's held address and data were cleared while the request
       was already in the ``clk`` synchronizer, so the main side wrote a cleared
       or half-changed address and data into a live register (a WINDOW write).
     - serious
     - The bridge's address, direction, write-data and read-data holding registers
       have no reset and load only when the handshake allows. ``hresetn`` resets
       only the AHB slave and the request control of the ``hclk`` side.
     - The bench's ``resets`` run cuts a write to a baseline word of the disabled
       lane 3 with a minimum-length ``hresetn`` in each of 15 ``hclk`` cycles, and
       three more times in mid-traffic. It also cuts writes to two live registers
       while RUN is 1 and samples flow: WINDOW in each of 16 ``hclk`` cycles of the
       write and TAP[0] of a page of the enabled lane 1 in each of 18, with
       ``hresetn`` asserted at a random point of the cycle. After every cut a read
       in the first ``hclk`` cycle after the release must find the old or the new
       value, never another. The vectors hold the events and frames that follow
       for both values, and the bench compares those of the value that it found.
       Both seeds of the run meet both outcomes.
   * - DR11
     - Truncation in the recursive pole left a permanent negative offset. With
       p = 480/512, y = -15 and u = 0 the product is -14.06, which truncation
       toward minus infinity takes to -15, so the state never decays. Noise then
       builds a negative bias of about 0.5/(1-p) = 8 units.
     - serious
     - Truncation toward zero, with the rounding row 511 when POLE and y have
       opposite signs.
     - The bench's ``pole_decay`` run, with pulses of both signs through seven POLE
       values from -500 to 508 (480 among them) and TAP[0] = 256 alone, so that each
       frame's energy sum is the sum of the channels' y. The generator requires
       every tail to reach exactly 0 and stay there, and the bench compares every
       frame with the model. The run's Booth rounds then give every POLE digit
       pattern on large operands.
   * - R1
     - An event writes WINDOW+1 rows, but accepts WINDOW cycles apart are both
       taken. Event 2's header then needs the cycle of event 1's last row. With
       WINDOW = 1 and accepts in cycles 1000 and 1001, both events want one
       cycle, and the single-port store, fed by ring reads that never wait, loses
       a row.
     - serious
     - The window read counts as in progress for WINDOW+1 cycles, the cycles
       that the event holds the write port. The second of two accepts in
       consecutive cycles is dropped as busy for every WINDOW.
     - The bench's ``readout`` run, with accepts WINDOW and WINDOW+1 cycles apart
       for WINDOW = 8, 16 and 2 (dropped as busy, then taken) and WINDOW = 1 (in
       consecutive cycles and two apart). For WINDOW = 255 the accept 255 cycles
       after a taken one is dropped as busy, and the one 256 cycles after it is not
       busy and is dropped as full, because the first event fills the store. The
       counters and every row are compared with the model. The readout's assertion
       against a header and a sample row in one write slot is live in every run.
   * - R2
     - The room check counts written rows only. With WINDOW = 1, 254 rows held,
       ``ro_ready`` low and accepts in cycles 1000 and 1002, none of event 1's
       rows has been written when event 2 is decided, so both are taken. Four rows
       go into two free rows, and two unread rows are overwritten.
     - serious
     - Free rows are 256 less the rows stored and not yet fully read, less the
       rows still owed by accepted events that are not completely written.
     - The bench's ``readout`` run holds ``ro_ready`` low from the run start, so no
       row is freed. With 252 rows held, two events of WINDOW = 1 taken two cycles
       apart fill the store exactly while the first still owes its rows, and the
       next two accepts are dropped as DROP_FULL. With 227 rows held an event of
       WINDOW = 16 is taken and the next one, 17 cycles later, is dropped as full,
       which a count of written rows alone would take. With 222 rows held two
       events of WINDOW = 16 fill the store exactly. The run also fills the store
       with 16 events of WINDOW = 15 and requires DERAND_ROWS between 254 and 256.
       The counters and every word after the drain are compared with the model, and
       the derandomizer's assertion against a row write into a full store is live
       in every run.
   * - R3
     - WINDOW, PRE_SAMPLES and TRG_LATENCY are used live during an event, and no
       rule covers a write that lands in one. With WINDOW = 16 and 239 rows held
       an accept is taken. A write of WINDOW = 255 five cycles later would put
       256 rows into 17 free ones, and PRE_SAMPLES changed from 4 to 100 in mid
       event would take rows 8 to 15 from 96 samples earlier.
     - serious
     - Every event uses the TRG_LATENCY, PRE_SAMPLES and WINDOW values of its
       accept's decision cycle for its reads, its rows and its header. A later
       write affects only later events, and the rule is listed among the
       requests that meet.
     - The bench's ``readout`` run writes TRG_LATENCY 2 cycles into an event of
       WINDOW = 80, PRE_SAMPLES 8 cycles into the next and WINDOW 13 cycles into the
       third, then all three into one event of WINDOW = 200 (2, 70 and 140 cycles
       into it). Each write lands somewhere in the 64 cycles after it is issued, all
       inside the event. With 239 rows held and ``ro_ready`` low, WINDOW = 255 is
       written 5 cycles into an event of WINDOW = 16 that fills the store exactly.
       That event writes its 17 rows, and the next accept is dropped as full. Every
       header and row is compared with the model, which gives each event the
       settings of its decision cycle, so an event that took up a new value in
       flight changes its rows or its header. The run also writes WINDOW from 200
       to 100 during an event and PRE_SAMPLES from 6 to 2 during a run.
   * - R4
     - The lane and the capture register switch about nine samples apart when
       LANE_EN rises. The lane starts with the sample after its ``lane_en``
       register, while the capture register unmasks at once and so shows L8's
       output for about nine samples the lane never processed, possibly the
       energy and peak from before the disable (the failure of DR6). The ring's
       VALID bit and "the first frame after LANE_EN rises" are ambiguous over the
       same samples.
     - serious
     - LANE_EN applies per sample. The top registers it beside the sample at T0
       and sends it with the sample, and it travels with the sample through the
       lane and back to the capture register, which masks with that copy. The
       first enabled sample after a disabled one starts from cleared history. A
       channel clock stops only when every sample in its pipeline is disabled,
       and the ring and the output registers keep their clock.
     - The bench's ``lane_enable`` run toggles LANE_EN for one, two and all four
       lanes during traffic, including off and on inside one gap right after a
       pulse with every history live. Its second part times the CTRL writes to
       the sample, repeating a sample that changes no state until each
       write lands where the model put it. All four lanes are turned off 1, 2 or 3
       samples after the peak sample of a pulse (at 2 with the peak in the lane's
       output register), and on again at 17 phases of a fresh five-sample pulse,
       with the first enabled sample from two samples before its onset to 14
       samples after it. In 12 of them disabled pulse samples are still in L0 to
       L8 ahead of the first enabled sample. An event covers every landing, and
       the run compares frames, ring VALID bits and header LANE_EN with the
       per-sample model. With the first enabled sample not clearing history, or
       the capture register masking with the register's LANE_EN in place of the
       carried bit, or a channel clock stopped one stage early, in copies of the
       RTL outside the repository, the run fails (221, 68 and 17 errors); the
       first part alone misses the last two. Not covered: a toggle of one lane
       while another enabled lane carries a pulse at the landing, because the
       held sample needs every enabled lane at rest.
   * - R5
     - The sample-to-frame latency exceeds the specification's 16 cycles when
       ``smp_valid`` has gaps. With sample s valid, s+1 to s+3 invalid and s+4
       valid, the peak at s is evaluated when s+4 reaches L7, so its frame
       leaves at s+18.
     - serious
     - No design change. The interface document (section Primitive frame) states the
       limit of 16 cycles for continuous valid samples, which the digitizer sends
       while a fill is running, and that after a gap a peak is reported when the
       samples resume.
     - The frame checker expects the frame of every valid sample exactly 14 cycles
       after it, reporting the previous valid sample, and compares it with the model
       in every run. The ``workload`` run feeds continuous samples, prints
       ``FIGURE latency_cycles`` and fails if a peak comes at another latency. Runs
       with random gaps and peaks (``saturation``, ``resets`` and the Booth rounds
       of ``pole_decay``) check the report after a gap. The threshold steps of the
       ``gain_switch`` run put three invalid samples right after a pulse at and one
       above THRESHOLD on every page, so the peak, or its absence, is reported when
       the samples resume.
   * - R6
     - A FILL_LENGTH write during a run leaves the wrap undefined. With the
       position at 150 and a write of 100, a wrap on equality runs on to 255, so
       105 samples use baseline words 151 to 255.
     - minor
     - FILL_LENGTH writes are refused while RUN is 1.
     - The bench's ``registers`` run writes FILL_LENGTH while RUN is 1, expects
       ERROR and reads the old value back.
   * - R7
     - A digitizer that keeps ``smp_valid`` high through the RUN write starts
       position 0 on an arbitrary slot, because the bridge applies RUN a variable
       number of cycles after the AHB write. With baselines of 100 and 400 on
       alternate slots every x is then +300 or -300.
     - minor
     - The digitizer holds ``smp_valid`` low from before the RUN write until
       slot 0, which it may send once the write has completed. A stream that
       stays valid across the write gets position 0 on an arbitrary slot.
     - The bench's ``fill_start`` run keeps ``smp_valid`` high for 160 cycles
       across a RUN write issued in the 21st of them, with one baseline word for
       every slot. Every frame is compared with the model apart from POSITION, which
       must stay 0 until the run starts and then step by one modulo FILL_LENGTH = 5.
       Every other run writes RUN between streams with ``smp_valid`` low, and
       ``fill_start`` also checks that the first valid sample after the write is
       position 0.
   * - R8
     - The reset of the main-reset synchronizer on ``hclk`` was not stated. Reset
       to "in reset", it would end a CTRL write in the first cycle after
       ``hresetn`` in ERROR. Reset to "out", with both resets released 10 ns
       apart, a write could be made and still be answered with ERROR.
     - minor
     - Both synchronizers of the ``hclk`` side (acknowledge and main reset state)
       have no reset, and the minimum length of ``hresetn`` flushes them
       (Kostanay-TEP specification, section AHB reset).
     - The bench's ``reset_phase`` run asserts both resets together and releases
       ``rst_n`` from 24.5 ns before to 24.5 ns after the ``hclk`` edge that
       releases ``hresetn`` (16 offsets), with a CTRL write in the first ``hclk``
       cycle after ``hresetn`` rises. ERROR must leave CTRL at its reset value and
       OKAY at the new one. All 16 writes end in ERROR, because the AHB side has not
       yet seen ``rst_n`` high, so OKAY is not reached in this case. In the
       ``resets`` run every other one of the 15 minimum-length ``hresetn`` steps
       starts a write to a baseline word in the first ``hclk`` cycle after the
       release, which must complete with OKAY.
   * - R9
     - "Seen out of reset about two ``hclk`` cycles later" gave no bound, so a
       testbench could not tell a late ERROR from a fault.
     - minor
     - A transfer that starts 4 or more ``hclk`` cycles after ``rst_n`` rises
       completes normally, and one that starts earlier may end in ERROR. The AHB
       side sees ``rst_n`` high within three ``hclk`` edges (75 ns).
     - The bench's ``resets`` run starts a WINDOW write on each of the first 10
       ``hclk`` edges after a 100 ns ``rst_n`` of random phase. ERROR must leave the
       reset value and OKAY the new one, and ERROR fails the run for a transfer that
       starts 4 or more ``hclk`` cycles after the rise.
   * - R10
     - A transfer whose acknowledge has just been captured on ``hclk`` completes
       with OKAY even if ``rst_n`` falls a few nanoseconds later, because the
       reset takes its own synchronizer. The interface document says that a
       transfer waiting when the reset asserts ends in ERROR.
     - minor
     - A transfer waiting when ``rst_n`` asserts may end with OKAY if the main
       side had already completed it, and a read then returns data read before
       the reset.
     - The bench's ``reset_phase`` run asserts a minimum-length ``rst_n`` in each of
       44 ``clk`` cycles of a read of WINDOW, CTRL, a TAP or a POLE that holds a
       value other than its reset value. OKAY must return that value, and the
       register must then read its reset value. The run gets both responses (28 OKAY
       and 16 ERROR with seed 8). The ``resets`` run does the same over writes, 0 to
       43 ``clk`` cycles in, with ``hresetn`` as well in every fourth step, each from
       a random register state, and accepts either response.
   * - R11
     - "The reset clears a write that took effect" is false for BASELINE, because
       nothing resets the SRAM. A write of 400 over 100 that ends in ERROR
       because of ``rst_n`` leaves 400. If the macro's control flops reset
       asynchronously, a reset in the macro's setup window could also write a
       wrong word.
     - minor
     - A main reset during a baseline write leaves that word undefined, and software
       writes the baseline table again after a reset that may have met such a write
       (interface document, section Resets). Fix pending for the macro's control
       pins: a reset in the macro's setup window must not write another word
       (proposed: drive them from flops without asynchronous reset).
     - The bench's ``reset_phase`` run writes all 256 words of lane 3's baseline
       SRAM, cuts ten baseline writes with a minimum-length ``rst_n`` 9 to 24 ``clk``
       cycles after their address phase, and reads all 256 words back. The words
       being written may hold any value, and every other word must be unchanged. The
       ``resets`` run checks that word 100 of every lane keeps its value through
       main resets that meet no baseline write. Not covered: a reset in the macro's
       setup window, which RTL simulation with the kit's behavioural model cannot
       show, so the pending fix of the control pins has no test.
   * - R12
     - POLE = -512 (p = -1) is accepted, but then a tail never decays. With u = 0
       and y = 100 the state alternates between -100 and 100.
     - minor
     - No design change. The interface document states that tails decay to
       zero for POLE from -511 to 511, and that software must not use -512.
     - The bench's ``pole_decay`` run takes tails of both signs to exactly 0 for
       seven POLE values from -500 to 508, and for 511 and -511 on every page of
       every lane, every frame compared with the model. It writes POLE = -512 with
       three patterns of the unused bits and reads back 0xFFFFFE00. The other values
       of the range are reached only through the Booth rounds, which do not follow
       their tails to zero.
   * - R13
     - The address map gives the top registers as 0x0004 to 0x002C, but the
       register table ends at 0x028, so an access to 0x002C has no defined
       response.
     - minor
     - The top registers end at 0x0028, so 0x002C is unmapped and gets ERROR.
     - The bench's ``registers`` run writes and reads 0x002C, 0x0030 and other
       unmapped addresses, each answered with ERROR, and reads DROP_EARLY at 0x0028.
   * - R14
     - Some legal TRG_LATENCY and PRE_SAMPLES pairs cannot be reached in two
       writes. From (256, 6) to (1, 255) either order is refused on the way
       (sums of 7 and 511), so three writes through (7, 6) and (7, 255) are
       needed.
     - minor
     - No design change. The interface document states that the pair is
       checked after each single write and gives an order of writes for such a
       move.
     - The bench's ``registers`` run moves from (256, 6) through (7, 6) and
       (7, 255) to (1, 255), and back through (7, 255) and (7, 6) to (256, 6). The
       writes refused on the way (PRE_SAMPLES = 7, TRG_LATENCY = 1 and 8,
       PRE_SAMPLES = 0, and from (1, 255) TRG_LATENCY = 256 and PRE_SAMPLES = 6) get
       ERROR and leave both registers unchanged. The ``readout`` run reaches (4, 4).
   * - R15
     - The wrap of the 32-bit TIME field (2^32 cycles, 31.2 s) is not stated.
     - minor
     - TIME counts modulo 2^32.
     - Not covered: no pin or register can preset the TIME counter, and a run
       would need 2^32 cycles (31.2 s) to reach the wrap, far beyond the bench's
       time.

The same review found no fault in the position lead, the pole and zero rounding
and the FIR width, the latency with continuous samples, the energy sum and sort
widths, the ring ages and read address, the read side of the busy rule, a RUN
change during an event, the two minimum reset lengths, the register map ranges
and the readout rate. It simulated nothing. It checked the pole's rounding for
every POLE value, the sum ranges and the readout timing with a short script.
