# Kostanay-TEP

Kostanay-TEP is the calorimeter trigger energy processor of an on-detector
front-end ASIC. Every cycle of its 137.5 MHz clock it takes eight channels of
12-bit dual-gain samples, subtracts a baseline per fill position, cancels pile-up
tails with a zero and a recursive pole, filters with a four-tap FIR, finds peaks,
and sends one 112-bit trigger primitive frame. Accepted events are read back from
raw-sample rings through two derandomizer SRAMs to a 64-bit valid/ready readout,
and a 128-bit bus of the readout aggregator passes through on two flops. The
block is built in two levels on IHP SG13G2, closed on a derived end-of-life
library: four hardened lanes (`tep_lane`) and the top (`tep_top`), with ten
SRAMs.

![The routed top of the latest build, of 03a4e76 (make top-picture TOP_LANE_STAGE=final): four lanes 2x2 round the spine, the logic region and derandomizer SRAMs to the east](runs/top_routed.png)

**Status:** the latest build, of commit 03a4e76 (the lane and the top's
placement as built for e7465b3 in an empty build folder, the top again from its
clock tree on), is signed off by the sign-off command: SIGNOFF PASS at both
levels, with the four power and cell goals of release 1.1 met (section Latest
build). Every one of the project's own checks passes on it, the flat timing of
both levels among them (hold +0.024 ns at the fast corner) and the clock-trunk
check with every net into a clock gate judged as a trunk. Release 1.1 (power
and cell recovery) is not complete, and release 1.0.1 (commit d25c37a), whose
own checks all pass, stays buildable from its commit. The table below gives
release 1.0.1's measured figures and the run each comes from.

Release 1.0 (bbb49ce) repeated on this machine at the paths it was built at, but
a clean rebuild on a second machine of the same kind failed the top's record
check (`fail excepted_endpoints: 1054, recorded as 1056`). The cause was
OpenROAD's incremental global route, which took the changed nets in the order of
their memory addresses in the top's route stage and ECO, so that the top's
route followed the checkout path and the environment; a build here at a longer
path with a cleared environment reproduced that machine's top byte for byte.
The record's endpoint counts also included the antenna diodes on the reset
nets. Release 1.0.1 fixes both (`runs/repeatability.rst`).

## Targets and results

This table holds release 1.0.1's figures; the section Release 1.1 gives
release 1.1's main figures against them, and `runs/release_1_1.rst` the rest.
Figures come from the sign-off command's runs named in the last column.
"Lane run 12" is the lane's full sign-off on its final GDS, built again with
the same figures by releases 1.0 and 1.0.1. "Release 1.0.1" is the top's full
sign-off on its ECO layout in the two clean builds of d25c37a, built on lane run
12's views (`runs/release_1_0_1.rst`); the top of release 1.0 was top run 12.
Each run has its record under `runs/`. The project's own checks ran on the same layouts. Slow-corner
figures are on the derived end-of-life library with 5% OCV and 220 ps setup
uncertainty.

| target | specification | lane | top | from |
|---|---|---|---|---|
| main clock | 137.5 MHz (7.2727 ns) | met, setup WNS +0.078 ns at slow | met, setup WNS +0.103 ns at slow | lane run 12, release 1.0.1 |
| hold, fast corner | met | +0.126 ns | +0.067 ns | same |
| scan shift mode, 20 MHz | met | setup +42.8 ns, hold +0.126 ns | setup +3.60 ns, hold +0.067 ns | same |
| frames per cycle | 1.0 | 1.0 | 1.0 | bench workload run, both levels |
| sample to primitive latency | at most 16 cycles | 15 | 15 | bench workload run |
| pass-through | exactly 2 cycles | 2 | 2 | bench workload run |
| max transition, data | 0.8 ns, SRAM pins their own | met | met (0 pins over; worst 0.783 ns) | sign-off electrical |
| max transition, clock tree pins | 0.4 ns | 0.167 ns worst (slow), every corner and mode | 0.179 ns worst (slow), every corner and mode | scripts/check_clock_slew.py |
| clock insertion, through the hierarchy | at most 5.1 ns | | 3.31 ns flat at slow (2.04 typical, 1.46 fast) | scripts/check_flat_timing.tcl |
| clock skew, both levels | at most 0.6 ns | 0.337 ns inside the lane | 0.523 ns flat at slow (0.341 typical, 0.265 fast) | scripts/check_flat_timing.tcl, sign-off clocks |
| flat timing across the hierarchy | setup and hold met | | met in both modes: setup +0.086 ns at slow, hold +0.044 ns at fast | scripts/check_flat_timing.tcl |
| clock trunks on Metal4/Metal5 at double width | no wire off the rule beyond pin access | met: 0 of 195 trunk nets off the rule | met: 0 of 309 trunk nets off the rule | scripts/check_clock_trunks.py |
| static IR drop, per rail | 2% (1.0% a level) | 0.052% VDD, 0.052% VSS | 0.066% VDD, 0.120% VSS; with the lane 0.118% VDD, 0.172% VSS | sign-off ir, scripts/check_ir_sum.py |
| layers | Metal1 to TopMetal1, no TopMetal2 | met (routing check, TopMetal2 check) | met (routing check, TopMetal2 check) | sign-off routing, scripts/check_topmetal2.py |
| DRC, LVS, antennas | clean | 0 markers (862 rules, extra rules included), LVS pass, antenna pass, strict deck 0 markers | 0 markers (590 rules in sign-off; 862 with the extra rules by `make top-drc-full` on release 1.0.1's layout, as on release 1.0's), LVS pass, antenna pass, strict deck 0 markers | sign-off, `make top-drc-full`, scripts/check_antenna_strict.py |
| outline | lane 1.5:1, top 2:1, channels at most 40 um; die at most 779,400 and 6,860,900 um2 | 1079.52 x 721.98 um (1.495), 779,390 um2 | 3704.16 x 1852.20 um (2.000), 6,860,800 um2, channel 14.88 um | scripts/check_floorplan.py, sign-off goals |
| starting utilization | 52% | 51.8% at the floorplan, 60.9% final | 52.0% at the floorplan, 53.7% final | flow reports, ECO database |
| placed cells | about 84,500 in all (corrected to the built 99,415) | 20,737 a lane | 16,467 own; 99,415 with the four lanes | `make cell-counts` on the final databases |
| FIR taps | 3 to 5, planned 4 | 4 (16,222 / 19,000 / 21,252 placed cells for 3 / 4 / 5) | | runs/lane_03_fir_taps.rst |
| coverage | 90% of lines and branches | 100% lines, 100% branches (lane RTL, lane bench) | 99.8% lines, 99.6% branches (both levels' RTL, top bench) | sign-off coverage |
| mutants | 85% / 70% | 29 of 30, 19 of 20 | 30 of 30, 17 of 20 | sign-off mutants |
| power, workload | | 26.6 mW | 139.0 mW (lanes included) | sign-off power |

## Latest build

The latest build carries the four mends of the checks, views and constraints
behind the sign-off that top run 14 (e7465b3) brought in
(`runs/top_14_views_and_scan_enable.rst`):

- The clock-trunk check takes a net as a trunk when every load is a buffer,
  inverter, clock gate or antenna diode, as the flow's walk does, so the nets
  into clock gates are judged: 207 trunk nets in the lane (195 before) and 275
  in the top, none off the rule.
- The lane's Liberty views for the top are written at their corner's wire RC
  (before, the extraction was never read back, so the views had no wire RC),
  and every view's setup and hold arcs carry the 5% derates, which
  `write_timing_model` leaves out (`flow/tep_top/view_checks.tcl`). The top was
  built again on them.
- `scan_en` is left free in the shift mode of both levels, so sign-off times
  its paths to every scan enable and clock-gate test enable, and the flat timing
  check gives the window in which the tester may change it.
- `make handoff` writes the lane's two modes out flat and reads them back from
  the hand-off folder.

Two ECO steps came with them: every signal wire is taken up before the antenna
repair on the global routes, and an sg13g2_buf_16 stage goes in front of each
lane's clock buffer where the extracted layout leaves the lanes' clock more than
0.53 ns ahead of the top's latest clock pin. The ECO also moves the cell of a
pin beside which a trunk leaves its layers; it was not needed on this layout.
The take-up that it replaces, which the ECO ran from df400ad on, is kept out of
the build in `flow/tep_top/earlier/`.

The top's flow of 03a4e76 then closes the flat hold at the south sample inputs,
which top run 14 left at -0.081 ns, within the goal of 14,500 placed cells
(top runs 19 and 20, `runs/top_19_lane_output_diodes_and_sram_clock.rst`):

- A diode stands beside every lane input, and no longer beside every gate that
  a lane output drives; the router's antenna repair judges those nets as if
  they had no diffusion and gives them diodes where their ratio needs one
  (`flow/tep_top/route_prepare.tcl`). 392 fewer diodes at the lanes, 178 more
  from the router.
- Each derandomizer SRAM's clock joins the net above the nearest register leaf
  whose net has room under the fanout limit of 8, one buffer stage before the
  leaves (`flow/tep_top/cts_finish.tcl`), so that both SRAMs' read paths have
  their early clock: +0.150 ns of setup at sign-off on the worse one, where
  u_derand_ram_1's had +0.010 ns on a leaf.
- The ECO gives registers behind the clk input ports 0.2 ns of hold margin in
  its estimate (`flow/tep_top/eco.tcl`), because the flat timing counts their
  port budget from a mean arrival over the lanes' registers too, 0.089 ns
  earlier at the fast corner. Top runs 15 to 18 had tried that margin on top run
  14's database and run 18 went 90 cells over the goal; its ECO, which also
  gave the SRAM read registers later clocks, is kept in commit 5ece633.

| figure | release 1.1 (df400ad) | top run 14 (e7465b3) | latest build (03a4e76) | target |
|---|---|---|---|---|
| lane workload power, placed cells | 23.53 mW, 19,062 | the same | the same | 24.0 mW, 19,300 |
| top workload power with its four lanes | 121.50 mW | 121.94 mW | 121.97 mW | 126.0 mW |
| top placed standard cells, own logic | 14,177 | 14,491 | 14,331 | 14,500 |
| all placed standard cells | 90,425 | 90,739 | 90,579 | |
| top setup, hold at sign-off | +0.216, +0.085 ns | +0.010, +0.008 ns | +0.150, +0.073 ns | met |
| flat timing: setup at slow, hold at fast | +0.176, +0.024 ns | +0.010, -0.081 ns | +0.150, +0.024 ns | met |
| flat clock insertion, skew at slow | 3.140, 0.595 ns | 3.433, 0.583 ns | 3.351, 0.494 ns | 5.1, 0.6 ns |
| top port skew on clk at slow | | 0.337 ns | 0.127 ns | 0.5 ns |
| trunk nets off the rule, lane and top | 0 of 195, 1 of 236 | 0 of 207, 0 of 275 | 0 of 207, 0 of 275 | none |
| worst clock-tree pin slew at slow, lane and top | 0.171, 0.235 ns | 0.171, 0.241 ns | 0.171, 0.237 ns | 0.4 ns |

How it was built: the lane, the lane's views and the top up to its placement
are top run 14's, built for e7465b3 in an empty build folder with
`make TOP_LANE_STAGE=final lane-final top-eco` (`LANE_CORES=6 TOP_CORES=8`);
their flows did not change, so their stamps stand. `make top-eco
TOP_LANE_STAGE=final TOP_CORES=8` then built the top again from its clock tree,
and `signoff run signoff/tep_top.toml -j 8 --record` wrote its figures to
`runs/signoff.csv`. Each own check then ran by its own target, and
`make signoff` as one command ran every step on that build folder: the steps
that were built stood on their stamps, the lane's sign-off ran again (its stamp
holds `signoff/pending`, which changed), and all 10 steps
passed (lane 30 checks, top 31 with the record matching). `signoff run
--release` at both levels, each with its own `--out`, gave SIGNOFF PASS (30 and
31 checks), and `make handoff TOP_LANE_STAGE=final` wrote both levels' views
with their clock-trunk reports (0 of 207 and 0 of 275 nets off the rule). A second build of the
same commit, and a build of it in an empty build folder, were not made.

## Release 1.1

Release 1.1 keeps release 1.0.1's RTL, bench, outlines and locked limits, and
recovers power and cells that serve no check (`runs/release_1_1.rst`). It is
not complete: no build named release 1.1 has passed every one of the project's
own checks. Its last build is of df400ad (below); the first, ce4ff7a, was named
release 1.1 while its top failed the strict antenna deck. The latest build
(03a4e76, section Latest build) keeps its flow, meets its goals and passes
every check, but was not built from an empty build folder and is not named a
release. Release 1.1's flow:

- Tie cells shared: each tie cell takes the loads of the other tie cells of its
  kind within 50 um, up to the Liberty fanout limit of 8
  (`flow/common/share_ties.tcl`), and a shared tie net that reaches two or more
  macro pins gets an antenna diode.
- Clock tree sized to its loads: leaves sg13g2_buf_8 in place of sg13g2_buf_16;
  the root, inner stages and the tree builder's delay cells sg13g2_buf_16, since
  the delay cells balance the gated clocks and SRAMs against the register tree
  (the skew budget); no dummy loads (`CTS_ARGS`). The top's early-gate balance
  runs again after the tree's repairs.
- Hold: the lane repairs to 0.05 ns on every path, with 0.15 ns at the SRAMs'
  inputs alone (`flow/common/sram_hold.tcl`), where release 1.0.1 held 0.15 ns
  on every path; sign-off read hold 0.012 to 0.024 ns below the flow's
  global-route estimate. A buffer stands beside each SRAM input after its
  delay cells and on each long net into an SRAM.
- Setup: the lane repairs to a 0.1 ns margin after the tree; sign-off read
  setup up to 0.103 ns below the flow's final report.
- Chains of rebuffer cells that the setup repair strings at global route are
  taken out (`flow/common/rebuffer_chains.tcl`).
- The top's ECO places antenna diodes on its global routes and runs up to
  three more antenna rounds, which judge each metal layer's cumulative ratio
  against 95% of the kit's 200 (48edea0): the strict antenna deck read one
  gate of ce4ff7a's top at 200.06 where OpenROAD's checker read 199.37. The
  same rounds route again a clock trunk left off the trunk rule, with the
  other nets' wiring over its pin taken up (df400ad); on the top of df400ad
  that did not take the trunk off Metal3.
- The four targets stand as `[[goal]]`s in `signoff/tep_lane.toml` and
  `signoff/tep_top.toml`.

| figure | release 1.0.1 | release 1.1 | target of release 1.1 |
|---|---|---|---|
| lane workload power | 26.57 mW | 23.53 mW | at most 24.0 mW |
| top workload power with its four lanes | 138.98 mW | 121.50 mW | at most 126.0 mW |
| lane placed standard cells | 20,737 | 19,062 | at most 19,300 |
| top placed standard cells, own logic | 16,467 | 14,177 | at most 14,500 |
| all placed standard cells | 99,415 | 90,425 | |
| lane setup, hold at sign-off | +0.078, +0.126 ns | +0.176, +0.044 ns | met |
| top setup, hold at sign-off | +0.103, +0.067 ns | +0.216, +0.085 ns | met |
| flat timing across both levels: setup at slow, hold at fast | +0.086, +0.044 ns | +0.176, +0.024 ns | met |
| flat clock insertion, skew at slow | 3.312, 0.523 ns | 3.140, 0.595 ns | 5.1, 0.6 ns |
| worst clock-tree pin slew at slow, lane and top | 0.167, 0.179 ns | 0.171, 0.235 ns | 0.4 ns |
| clock tree buffers, delay cells, dummy loads in the lane | 7.30, 1.14, 0.56 mW | 5.06, 1.02, 0 mW | |
| tie cells, lane and top | 1,372 and 2,441 | 223 and 360 | |
| hold cells, lane and top | 656 and 880 | 214 and 835 | |
| static IR drop, lane and top, VDD | 0.052%, 0.066% | 0.042%, 0.064% | 1.0% each |

The release 1.1 column is df400ad's build, whose lane is the same as in every
build since fce41fc.

How it was built: a fresh clone of 48edea0, with `build/` empty, ran `make
signoff` (`LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6`). Both levels gave SIGNOFF
PASS with the record held (29 and 30 checks), the strict antenna deck passed
at both levels, and the own checks failed on one clock trunk of the top,
`clknet_5_10_0_clk_regs`, with 2.88 um of Metal3 beside `clkbuf_leaf_208_clk_regs/A`.
The same checkout, moved to df400ad, ran `make signoff` again: the top's ECO
and every later step ran anew, the earlier stages were up to date. Both levels
gave SIGNOFF PASS again, and `signoff run --release` at both levels, each with
its own `--out`, gave SIGNOFF PASS (29 and 30 checks passed). The own checks
failed on the same trunk (2.88 um of Metal3 again); every other own check
passed (the strict antenna deck at both levels, clock slew, flat timing,
TopMetal2, IR sum, scan shift, reset X, floorplan, and the checks' bad
inputs). `make handoff TOP_LANE_STAGE=final` wrote the views of df400ad's
build (GDS, LEF, netlist, Liberty and SPEF at each corner, constraints) and
then failed, as it is written to, on the clock-trunk check, before the trunk
reports joined the views. The commit after df400ad corrects the comment at the head of
`flow/tep_top/trunk_repair.tcl` and decodes wires there in one procedure in
place of two copies; on df400ad's ECO database the new procedures gave the same
shapes for the first 3,001 nets and the same trunk found off the rule. It
changes the content hash of the top's ECO stage, so `make` at a later commit
runs that stage again, and that run has not been made. `signoff lock` passes with the bench as released.

What stays open for release 1.1: the clock-trunk check at the top (one net of
236, whose 2.88 um of Metal3 reach 0.49 um past the 2 um of pin access); the trunk repair of
df400ad did not change that route, and two trials with the other nets taken
up did not either; a third trial with the trunk's double-width rule taken off
brought it straight down onto the pin, so a default-width last drop to the pin
is the next thing to try (`runs/release_1_1.rst`). The flat skew is 0.595 ns at the slow corner, 5 ps inside its 0.6 ns limit
(0.523 ns in release 1.0.1), set by the derandomizer's SRAM clock and its low
word's registers, so a small change of the top's tree can take it over, as in
the first candidate (0.603 ns). The lane's setup at sign-off varied by up to
0.15 ns between runs of the same kind before the setup margin. No buffer of the
placement, repair_design or setup classes was removed: `make buffer-duty`
finds, by estimate, 591 of the lane's and 184 of the top's serving no fanout,
timing, reach or port need.

## Release 1.0.1

Release 1.0.1 is commit d25c37a. It keeps release 1.0's RTL, bench, lane and
outlines, and changes three things (`runs/repeatability.rst`):

- The top's route stage (`flow/tep_top/route_repair.tcl`) and ECO
  (`flow/tep_top/eco.tcl`) give every net a fresh global route once their
  incremental global route ends. OpenROAD's incremental route takes the changed
  nets in the order of their memory addresses, so the top's route followed the
  checkout path and the environment. The top's layout therefore changed from the
  route stage on: setup +0.103 ns, hold +0.067 ns, 143 ECO delay cells instead
  of 219, 16,467 placed cells instead of 16,530.
- The main reset's bound and its false path end at the pins that check the reset
  (`constraints/tep_top_crossings.sdc`). Without `-to` they also ended at the
  antenna diodes on the reset nets, whose number follows the route, and the
  record counted them. The record's endpoint counts are now 12,172 and 1,040.
- The lane's global-route stage runs on one thread, which makes its database
  independent of thread scheduling.

How it was shown to repeat: two clean checkouts of d25c37a, one at a short path
with another `HOME`, one at a path of 105 characters with a cleared environment
(`LANG=C`, another time zone, another `HOME`, a long extra variable), each ran
`make signoff LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6` (10 of 10 steps passed)
and `make handoff`. Their sign-off figures are the same, every one at both
levels, and `make build-checksums` with `scripts/build_checksums.py compare`
found 128 of their 129 stage results the same bytes, the hand-off views
included. The one left is the lane's global-route database, which holds the
same design (the same DEF and routing guides) in other bytes, and every lane
result after it is the same. In build A, `signoff run --release` gave SIGNOFF
PASS at both levels (`runs/release_1_0_1.rst`). The same kind of build of
release 1.0's flow at the long path had given the second machine's top byte for
byte, so the difference seen there is the one fixed here; the fixed commit was
not built on that machine.

After d25c37a, `runs/signoff.csv` was written again from release 1.0.1's own
top (b3731a8); d25c37a's copy holds the top's figures of release 1.0's layout
under the fixed constraints, within whose bounds the release runs passed.
From 78114ae on, commits change the flow for release 1.1, so a clean checkout
of the head builds release 1.1: check out d25c37a for release 1.0.1 and follow
the same steps.

## Release 1.0

Release 1.0 is commit bbb49ce. It can be built again from that commit with the
steps below; at other checkout paths or on other machines its top may route
differently (`runs/repeatability.rst`). In a clean checkout of it, with `build/` empty,
we ran `make signoff` (`LANE_CORES=6 TOP_CORES=8 SIGNOFF_CORES=6`), then `make
handoff TOP_LANE_STAGE=final`, then `signoff run signoff/tep_lane.toml
--release` and `signoff run signoff/tep_top.toml --release`, and `make
top-drc-full` beside the top's release run (`runs/release_1_0.rst`).

- Signed off: both levels, SIGNOFF PASS under the release bars, with every own
  check passing. `make signoff` passed all 10 of its steps in 2 h 20 min, with
  the figures of lane run 12 and top run 12 in the table above.
- Hand-off: `make handoff` puts each level's GDS, LEF, Liberty at three corners,
  netlist, SPEF at three corners, SDC by mode and clock-trunk report under
  `build/handoff/tep_lane/` and `build/handoff/tep_top/`, and the lane's
  sign-off report beside them. The end-of-life library comes from
  `scripts/derive_eol_library.py` (`make eol`). The integration document gives
  the list, the corners and what the chip must do around the block.
- What the release run checked: every check of the sign-off command at both
  levels, with the kit's main DRC rules (590). The release bars leave the kit's
  extra DRC rules out at this size; they ran on the same layouts in `make
  signoff`'s lane sign-off and in `make top-drc-full` (862 rules, 0 markers at both levels).
  The kit's density rules did not run, because the block draws no metal fill.

The commits between bbb49ce and the work of release 1.0.1 changed only the
README, `doc/` and `runs/`.

## What is open

Both levels of the latest build are signed off by the sign-off command, and
every one of the project's own checks passes on it. `signoff/pending` lists one
item of the project's own, which no check of the command judges. What stays
short of the plan or was not run:

- `scan_en` reaches the top's far scan enables through a chain of about 60
  small buffers that placement strung for fanout, 27 ns at the slow corner, so
  the tester must change it early in the shift cycle (integration notes,
  section Scan). It meets the shift mode's budget with 4.6 ns to spare.
- The top's setup at sign-off is +0.150 ns, on u_derand_ram_0's read path into
  `u_derandomizer.row_buffer`, and the flat hold +0.024 ns at the fast corner
  on the south sample inputs, which the ECO repairs to 0.2 ns of its own
  estimate. The flat timing's port reference comes 0.089 ns before the top's
  sign-off reference at the fast corner, and in top run 14 the repaired inputs
  read, flat, within -0.03 to +0.08 ns of the ECO's estimate less those
  0.089 ns. The margin is therefore empirical: it gave +0.020 to +0.024 ns of
  flat hold in each of the five layouts on which the flat check ran with it
  (top runs 15, 16, 18, 19 and 20).
- Repeatability: the flow's own global-route stage (ORFS `global_route.tcl`)
  still ends its repairs with OpenROAD's incremental global route, whose order
  follows memory addresses. Its results were the same bytes in every build here
  and on the second machine, but another machine or path could still route them
  in another order (`signoff/pending`). The lane's global-route database differs
  in bytes between checkouts at paths of other lengths, with the same design in
  it. Release 1.0.1 was not built on the second machine.
- Release 1.1: not complete; see the open items at the end of its section,
  of which the clock-trunk miss is gone in the latest build.
- Size: 90,579 placed standard cells in all in the latest build (19,062 a lane
  and 14,331 in the top's own logic) against the planned about 84,500; release
  1.0.1 had 99,415. The specification's section Sizing gives release 1.1's
  (df400ad) by origin.
- Lane enable: the `lane_enable` run now toggles LANE_EN against live pulses at
  every phase on timed writes (review table, row R4), but always for all four
  lanes at once, since a held sample needs every enabled lane at rest. A toggle
  of one lane while another lane carries a pulse at the landing is not covered.
- Not run: the kit's metal density rules, since neither level draws metal fill
  (the integration notes give fill and density to the chip).
- The clock-trunk check took the pins' 2 um boxes one at a time until lane run
  12; it now takes them together, so that a wire between two abutting cells
  whose every point lies within 2 um of one of the two pins counts as pin
  access (doc/checks.rst, section Clock trunks). Under the old reading lane
  run 12 had one such net, `delaynet_24_clk` (2.9 um of Metal3).
- The top's ECO stage took about 66 minutes at 8 threads in the latest build,
  two rounds (70 to 95 minutes for one round in top runs 14 to 18), because
  each of its antenna rounds routes the whole layout again so that the trunks
  keep to their guides.
- The diodes at the lanes' outputs now come from the router's antenna repair,
  which judges each net on OpenROAD's reading of the kit's ratios with a 30%
  margin at global route; the lane's abstract still carries no antenna figures.
  The strict antenna deck and the command's antenna check passed on the latest
  build's top.

## RTL freeze

The RTL is frozen at commit bb461ef, the last commit that changed `rtl/`. Every
layout above was built from it, and no sign-off report, review or test since
has called for a change. A later RTL change needs a reason from a report, a
review or a failing test, and its commit says which.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source, bench and mutant checks on both levels,
the lane's flow through global placement with its constraint, macro and supply
checks, the early sign-off checks of both levels, the floorplan check, and the
project's checks on their bad inputs. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make` | the end-of-life library and the lane through detailed routing |
| `make lane-place`, `make top-place` | one level through placement |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make handoff TOP_LANE_STAGE=final` | GDS, LEF, Liberty, netlist, SPEF, SDC and the clock-trunk report of both levels under `build/handoff/`; without `TOP_LANE_STAGE=final` it builds the top again on the placed lane's views |
| `make top-picture TOP_LANE_STAGE=final` | the layout picture of the top's final GDS, `build/tep_top/top_routed.png`; without `TOP_LANE_STAGE=final` it too builds the top again on the placed lane's views |
| `make checks-cases` | each of the project's own checks on its bad input |
| `make top-drc-full` | the kit's full DRC deck, extra rules included, on the top's final GDS (about 40 minutes) |
| `make cell-counts` | each level's final cells by the flow step that added them, with their area and workload power from the sign-off run, under `build/checks/cell_counts/` |
| `make buffer-duty` | for each class of the flow's buffers on each level's final database, how many a fanout limit, setup timing, reach or a port needs, at sign-off's slow-corner parasitics (an estimate), under `build/checks/buffer_duty/` |
| `make build-checksums` | checksums of every stage result of this build, in `build/checks/build_checksums.txt`; `python3 scripts/build_checksums.py compare LIST_A LIST_B --build-a BUILD_A --build-b BUILD_B` compares two builds |

`build/` is expected to be a link to a folder outside the checkout (for example
`/var/cache/tep/build`); every generated file goes there.

## Tools the project needs

- `signoff`, the installed sign-off command, which is the project's sign-off: only
  its SIGNOFF PASS at both levels signs the design off. Its configurations are
  `signoff/tep_lane.toml` and `signoff/tep_top.toml`, which include the
  specification's locked limits.
- OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`), the IHP SG13G2
  PDK (`$PDK_ROOT`), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.
- Python 3 (standard library) for the model, the vector generator and the scripts.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocks, power and budgets.
- `doc/interface.rst`: ports, registers, formats and what is seen at them.
- `doc/design_review.rst`: the review table with each case's fix and test.
- `doc/verification.rst`: the testbench and its runs.
- `doc/checks.rst`: the project's own sign-off checks.
- `doc/integration.rst`: notes for chip integration.
- `runs/README.rst`: the table of runs and a record of each run that decided
  something.
