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

![The routed top: four lanes 2x2 round the spine, the logic region and derandomizer SRAMs to the east](runs/top_routed.png)

**Status:** both levels pass the sign-off command (SIGNOFF PASS on lane run 11 and
top run 10), with the top built on the signed-off lane. The project's own
checks pass except the clock-trunk rule, which one lane net and twelve top nets
still miss, and the strict antenna deck, which finds one top-level gate pair at
a ratio of 200.8 against 200. The table gives what has been measured and which run it comes from,
and the open items follow it.

## Targets and results

Figures come from the sign-off command's runs named in the last column.
"Lane run 11" is the lane's full sign-off on its final GDS, "top run 10" the
top's full sign-off on its ECO layout, built on lane run 11's views. Each run
has its record under `runs/`. The project's own checks ran on the same layouts. Slow-corner figures
are on the derived end-of-life library with 5% OCV and 220 ps setup
uncertainty.

| target | specification | lane | top | from |
|---|---|---|---|---|
| main clock | 137.5 MHz (7.2727 ns) | met, setup WNS +0.099 ns at slow | met, setup WNS +0.215 ns at slow | lane run 11, top run 10 |
| hold, fast corner | met | +0.090 ns | +0.068 ns | same |
| scan shift mode, 20 MHz | met | setup +42.8 ns, hold +0.090 ns | setup +3.71 ns, hold +0.068 ns | same |
| frames per cycle | 1.0 | 1.0 | 1.0 | bench workload run, both levels |
| sample to primitive latency | at most 16 cycles | 15 | 15 | bench workload run |
| pass-through | exactly 2 cycles | 2 | 2 | bench workload run |
| max transition, data | 0.8 ns, SRAM pins their own | met | met (0 pins over) | sign-off electrical |
| max transition, clock tree pins | 0.4 ns | 0.165 ns worst (slow), every corner and mode | 0.224 ns worst (slow), every corner and mode | scripts/check_clock_slew.py |
| clock insertion, through the hierarchy | at most 5.1 ns | 1.64 ns inside the lane | 3.15 ns flat at slow (1.91 typical, 1.36 fast) | scripts/check_flat_timing.tcl |
| clock skew, both levels | at most 0.6 ns | 0.33 ns inside the lane | 0.514 ns flat at slow (0.294 typical, 0.217 fast) | scripts/check_flat_timing.tcl |
| flat timing across the hierarchy | setup and hold met | | met in both modes: setup +0.099 ns at slow, hold +0.022 ns at fast | scripts/check_flat_timing.tcl |
| clock trunks on Metal4/Metal5 at double width | no wire off the rule beyond pin access | **1 of 195 trunk nets off the rule** | **12 of 228 trunk nets off the rule** | scripts/check_clock_trunks.py |
| static IR drop, per rail | 2% (1.0% a level) | 0.052% VDD | 0.064% VDD, 0.090% VSS; with the lane 0.117% VDD, 0.142% VSS | sign-off ir, scripts/check_ir_sum.py |
| layers | Metal1 to TopMetal1, no TopMetal2 | met (routing check, TopMetal2 check) | met (routing check, TopMetal2 check) | sign-off routing, scripts/check_topmetal2.py |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, antenna pass, strict deck 0 markers | 0 markers, LVS pass, antenna pass; **strict deck: one gate pair at ratio 200.8** | sign-off, scripts/check_antenna_strict.py |
| outline | lane 1.5:1, top 2:1, channels at most 40 um | 1079.52 x 721.98 um (1.495) | 3704.16 x 1852.20 um (2.000), channel 14.88 um | scripts/check_floorplan.py |
| starting utilization | 52% | 51.8% at the floorplan, 61.0% final | 52.0% at the floorplan, 53.7% final | flow reports, sign-off placement |
| placed cells | about 84,500 in all | 20,749 a lane | 16,279 own; 99,275 with the four lanes, over the plan | sign-off placement |
| FIR taps | 3 to 5, planned 4 | 4 (16,222 / 19,000 / 21,252 placed cells for 3 / 4 / 5) | | runs/lane_03_fir_taps.rst |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches (both levels' RTL, top bench) | | sign-off coverage |
| mutants | 85% / 70% | 29 of 30, 19 of 20 | 30 of 30, 17 of 20 | sign-off mutants |
| power, workload | | 26.6 mW | 136.8 mW (lanes included) | sign-off power |

## What is open

Both levels are signed off by the sign-off command. What stays open stands in
`signoff/pending`, with its figure and cause:

- Clock trunks (scripts/check_clock_trunks.py). The trunk guides held to the
  pins (lane run 11) brought the lane from 92
  failing nets to 1 and the top from 119 to 12. The lane's miss is a 19.6 um
  Metal3 jog. At the top, the clk pin's net and one net of the tree builder's
  delay chain keep their global routes' guides, which the detailed router
  rejects once cut to the pins (top run 9), two nets
  to the lanes' pins narrow to the default width 2.1 um from the lane's pin,
  and eight nets carry 5 to 69 um of Metal2 and Metal3 wire each, part of it
  beyond pin access.
- Strict antenna deck (scripts/check_antenna_strict.py) on the top's GDS: two
  gates of one top-level net at (2602.3, 1110.1) um reach a ratio of 200.8 on
  Metal4 and above, against the kit's 200. The lane's GDS has no marker since
  its SRAM inputs got diodes, and the kit's own deck and sign-off's antenna
  check pass both levels.
- Placed cells: 99,275 in all against the planned about 84,500, with 20,749 a
  lane (hold buffers from a 0.15 ns margin and 88 SRAM antenna diodes
  included) and 16,279 in the top.

Not run: the kit's metal density rules, which the sign-off configurations do
not turn on because neither level draws metal fill, and the kit's extra DRC rules on the
top, which its configuration leaves out as at a release of over 10,000 cells.

`make signoff` ran from a clean checkout of commit 2a2303e, whose ECO still
selected slew pins with 20% margin. It rebuilt both levels to GDS and reproduced
top run 9's layout, with the same two slew pins and the same trunk nets. Its
lane sign-off step failed at once on a missing `build/signoff` folder, which the
Makefile now creates, and without the lane's own run the top's sign-off also
failed on levels, record, LVS and DRC. `make signoff` then ran again in the same
checkout, pulled to commit 8985150, where it rebuilt the top's ECO stage and
passed 9 of its 10 steps: SIGNOFF PASS on both levels with the figures of lane
run 11 and top run 10 (the record check compared them), and every own check,
bad input and floorplan check passed except the clock-trunk and strict antenna
checks above. So `make signoff` does not pass end to end yet, for those two
checks alone.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make checks-cases` | each of the project's own checks on its bad input |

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
