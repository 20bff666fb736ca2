Runs
====

The table lists the lane and top runs that decided something, failed ones
included.
Setup figures are at the slow corner on the end-of-life library, with scan
flops, 5% derates and 220 ps uncertainty. Before the clock tree the clock is
ideal and hold is not repaired. Each record gives the tool's lines, the
diagnosis and the change that followed. Every figure comes from the flow's
own estimates up to run 7. From run 8 on they come from sign-off on extracted
parasitics (max RC at the slow corner, min RC at the fast corner), and hold is
the worst of both modes at the fast corner. The top's rows give the flow's
figures up to top run 3, which estimate parasitics from placement or global
routes unless they say otherwise, and sign-off's from top run 4 on, except
where a row names the ECO's own estimate. The top's
instance counts include the four lanes, the two SRAMs and the antenna diodes.

.. list-table::
   :header-rows: 1

   * - run
     - design and settings
     - stage reached
     - cells
     - utilization
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
   * - `1 <lane_01_first_synthesis.rst>`__
     - first lane RTL, plain synthesis
     - placement, no repair
     - 18,677 synthesized
     - not counted
     - -3.747
     - -859.6
     - not run
     - not run
     - not run
   * - `1 <lane_01_first_synthesis.rst>`__
     - same, setup repair after placement
     - placement
     - not counted
     - 56%
     - -1.343
     - not read
     - not run
     - not run
     - not run
   * - `1 <lane_01_first_synthesis.rst>`__
     - same, ``synth -booth``
     - placement, no repair
     - 18,796 placed
     - 55%
     - -2.001
     - -466.95
     - not run
     - not run
     - not run
   * - `2 <lane_02_supply_pins.rst>`__
     - lane RTL with Booth multipliers, ci-flow
     - placement without repair, supply check failed
     - 18,625 placed
     - not read
     - -1.991
     - -464.8
     - not run
     - not run
     - not run
   * - `3 <lane_03_fir_taps.rst>`__
     - FIR_TAPS = 3
     - placement
     - 16,222 placed
     - not read
     - -0.172
     - -2.307
     - not run
     - not run
     - not run
   * - `3 <lane_03_fir_taps.rst>`__
     - FIR_TAPS = 4
     - placement
     - 19,000 placed
     - 55.5%
     - -0.527
     - -4.616
     - -0.589
     - not run
     - not run
   * - `3 <lane_03_fir_taps.rst>`__
     - FIR_TAPS = 5
     - placement
     - 21,252 placed
     - not read
     - -0.276
     - -1.290
     - not run
     - not run
     - not run
   * - `4 <lane_04_placement.rst>`__
     - repair before and after legalization
     - placement
     - 19,277 placed
     - 55.8%
     - -1.060
     - -13.407
     - -0.589
     - not run
     - not run
   * - `4 <lane_04_placement.rst>`__
     - timing-driven global placement
     - placement
     - 18,930 placed
     - 55.3%
     - -0.021
     - -0.048
     - -0.621
     - not run
     - not run
   * - `5 <lane_05_early_signoff.rst>`__
     - sign-off's early checks
     - placement
     - 18,930 placed
     - 55.3%
     - not judged
     - not judged
     - not judged
     - not run
     - not run
   * - `6 <lane_06_clock_tree_and_global_route.rst>`__
     - slew margin 20%, placement
     - placement
     - 18,961 placed
     - 55.3%
     - -0.060
     - -0.606
     - -0.621
     - not run
     - not run
   * - `6 <lane_06_clock_tree_and_global_route.rst>`__
     - clock tree
     - clock tree
     - 19,747 placed
     - 59.0%
     - -0.009
     - -0.017
     - +0.050
     - not run
     - not run
   * - `6 <lane_06_clock_tree_and_global_route.rst>`__
     - global route
     - global route
     - 20,256 placed
     - 59.9%
     - -0.376
     - -14.648
     - +0.042
     - 0
     - not run
   * - `7 <lane_07_detailed_route.rst>`__
     - detailed routing and fill
     - detailed route
     - 20,256 placed and 29,723 fill
     - 60%
     - not read
     - not read
     - not read
     - not run
     - 0 (router's own count)
   * - `8 <lane_08_first_signoff.rst>`__
     - run 7's layout, final stage and GDS, sign-off
     - sign-off, failed
     - 20,260 placed
     - 59.9%
     - +0.116
     - 0
     - -0.034
     - 0
     - 0
   * - `9 <lane_09_hold_margin_and_scan_ports.rst>`__
     - hold margin 0.15 ns, scan port buffers, antenna margin
     - sign-off, PASS once the bench caught the mutants
     - 20,635 placed
     - 60.8%
     - +0.086
     - 0
     - +0.050
     - 0
     - 0
   * - `10 <lane_10_trunk_layers.rst>`__
     - run 9 from the clock tree, trunk rule with wide Metal2 and Metal3
     - detailed route, trunk check failed (84 of 195 nets)
     - not counted
     - not read
     - not read
     - not read
     - not read
     - 0
     - 0 (router's own count)
   * - `10 <lane_10_trunk_layers.rst>`__
     - run 9's final database, trunks rerouted with Metal4 as lowest layer
     - detailed route stopped after 30 minutes
     - not counted
     - not read
     - not read
     - not read
     - not read
     - not run
     - 123 (router's count when stopped)
   * - `11 <lane_11_sram_diodes_and_trunk_guides.rst>`__
     - SRAM input diodes, trunk guides held to their pins
     - sign-off
     - 20,749 placed
     - 61.0%
     - +0.099
     - 0
     - +0.090
     - 0
     - 0
   * - `12 <lane_12_trunk_route.rst>`__
     - trunk pins clear of strap vias, guides lifted, guides followed in every
       routing iteration
     - sign-off
     - 20,737 placed
     - 60.9%
     - +0.078
     - 0
     - +0.126
     - 0
     - 0
   * - `top 1 <top_01_clock_tree.rst>`__
     - top on the routed lane's views, placement
     - placement
     - 13,486 instances
     - 52.8%
     - +0.91
     - 0
     - -0.44 (ideal clock)
     - not run
     - not run
   * - `top 1 <top_01_clock_tree.rst>`__
     - clock tree, SRAMs on the register tree, gates at their loads
     - clock tree
     - 14,331 before repair
     - 53.4%
     - +0.48
     - 0
     - -0.01
     - not run
     - not run
   * - `top 2 <top_02_global_route.rst>`__
     - lane pin diodes, SRAM clocks on leaf nets
     - global route
     - 15,936 before repair
     - 53.6%
     - -0.079 (global-route estimate)
     - -2.45
     - -0.01
     - 0
     - not run
   * - `top 2 <top_02_global_route.rst>`__
     - SRAM clocks one level up, repair after the diodes
     - global route
     - 15,936 before repair
     - 53.6%
     - no violating endpoint
     - 0
     - -0.01
     - 0
     - not run
   * - `top 3 <top_03_detailed_route.rst>`__
     - detailed route and fill
     - sign-off, electrical failed (29 slew pins)
     - 15,946
     - 53.6%
     - +0.34 (flow's report)
     - 0
     - passed in sign-off
     - 0
     - 0 (router's own count)
   * - `top 4 <top_04_signoff.rst>`__
     - slew repair after routing, 45% margin
     - sign-off, FAIL on slack, electrical and record
     - 16,131 placed
     - 53.7%
     - +0.300
     - 0
     - -0.151 (fast)
     - 0
     - 0 (main deck)
   * - `top 5 <top_05_hold_repair.rst>`__
     - run 4 with a 0.15 ns hold repair after the slew repair, rejected
     - sign-off, FAIL on antenna, slack, electrical and record
     - not counted
     - not read
     - -0.080
     - -0.080
     - no miss
     - 0
     - not read
   * - `top 6 <top_06_eco.rst>`__
     - run 4 rebuilt, then an ECO at the derandomizer SRAMs' pins (8 buffers, 18 delay cells)
     - sign-off's timing checks only, FAIL on parasitics (43 clock nets), hold open
     - not counted
     - not read
     - +0.324
     - 0
     - -0.004 (fast, ``smp_data[57]``)
     - not run
     - not run
   * - `top 7 <top_07_register_rows.rst>`__
     - SRAM registers at their pins, clock wires estimated as Metal4, lane clock buffers
     - sign-off, FAIL on clocks, OPEN on slack and electrical
     - 16,127 placed
     - 53.6%
     - +0.211
     - 0
     - -0.017 (fast, sample inputs)
     - 0
     - 0
   * - `top 8 <top_08_eco_reroute.rst>`__
     - leaf buffers at their registers, ECO on every register input, whole layout routed again
     - sign-off, OPEN on electrical (2 pins)
     - 16,185 placed
     - 53.6%
     - +0.224
     - 0
     - +0.028
     - 0
     - 0
   * - `top 9 <top_09_lane11_trunk_guides.rst>`__
     - on lane run 11, trunk guides, ECO with 20% slew margin
     - ECO, 2 pins over slew in its own figures, sign-off not run
     - not counted
     - not read
     - +0.219 (ECO's estimate)
     - 0
     - +0.038 (ECO's estimate)
     - 0
     - 0 (router's own count)
   * - `top 10 <top_10_signoff.rst>`__
     - ECO with 34% slew margin
     - sign-off, PASS
     - 16,279 placed
     - 53.7%
     - +0.215
     - 0
     - +0.068
     - 0
     - 0
   * - `top 11 <top_11_trunk_route.rst>`__
     - on lane run 12, trunk route of lane run 12, clk port on Metal4
     - sign-off, FAIL (2 pins over slew)
     - not counted
     - not read
     - +0.231
     - 0
     - +0.035
     - 0
     - 0
   * - `top 12 <top_12_trunks_closed.rst>`__
     - Metal5 tracks moved, antenna rounds and a second slew round in the ECO
     - sign-off, PASS
     - 16,536 instances
     - 53.8%
     - +0.078
     - 0
     - +0.049
     - 0
     - 0
   * - `top 13 <top_13_full_drc.rst>`__
     - the kit's extra DRC rules turned on, on top run 12's layout rebuilt from a72ba0f
     - drc alone, PASS (862 rules)
     - 16,536 instances
     - 53.8%
     - not run
     - not run
     - not run
     - 0
     - 0
   * - `release 1.0 <release_1_0.rst>`__
     - commit bbb49ce from a clean checkout: make signoff, make handoff, both levels with ``--release``
     - sign-off, PASS at both levels under the release bars
     - lane 20,737 placed; top 16,536 instances
     - 60.9% lane; 53.8% top
     - +0.078 lane; +0.078 top
     - 0
     - +0.126 lane; +0.049 top
     - 0
     - 0
   * - `repeatability <repeatability.rst>`__
     - why a clean rebuild of release 1.0 on a second machine routed the top differently, reproduced here at a longer path; fresh global routes after the incremental ones, and the reset bound ended at its checking pins
     - route stage alone at two paths, before and after the fix
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 1.0.1 <release_1_0_1.rst>`__
     - commit d25c37a from two clean checkouts at two paths: make signoff, make handoff, make build-checksums; both levels with ``--release``
     - sign-off, PASS at both levels under the release bars; 128 of 129 stage results the same bytes in both builds
     - lane 20,737 placed; top 16,467 placed
     - 60.9% lane; 53.7% top
     - +0.078 lane; +0.103 top
     - 0
     - +0.126 lane; +0.067 top
     - 0
     - 0
   * - `lane 13, 14 <lane_13_14_recovery.rst>`__
     - recovery trials (lane variant ``recovery``): tie cells shared within 30 um, leaf clock buffers sg13g2_buf_4 (13: inner stages buf_8), hold margin 0.05 ns with 0.15 ns at the SRAMs' inputs
     - 13: final, not signed off; 14: sign-off, FAIL (setup, two slews); 23.20 mW
     - 19,310; 19,225
     - 57.7%; 57.9%
     - 13: -0.062 (flow); 14: -0.078
     - 14: -0.872
     - 14: +0.064
     - 0
     - 0
   * - `lane 15 <lane_13_14_recovery.rst>`__
     - the recovery variant with leaf clock buffers sg13g2_buf_8
     - sign-off, every check but the record passes; 24.30 mW
     - 19,228
     - 58.1%
     - +0.072
     - 0
     - +0.038
     - 0
     - 0
   * - `lane 16 <release_1_1.rst>`__
     - release 1.1 flow of 78114ae without its rebuffer-chain step: tie cells shared within 50 um, root and delay cells sg13g2_buf_8, no dummy loads
     - sign-off, FAIL (setup on a chain of 29 rebuffer cells); 22.96 mW
     - 18,974
     - 57.2%
     - -0.187
     - -0.187
     - +0.045
     - 0
     - 0
   * - `lane 17 <release_1_1.rst>`__
     - lane 16 with the rebuffer chains taken out at global route (78114ae); the lane of the first release 1.1 candidate
     - sign-off, every check but the record passes; 22.95 mW; the clock-trunk check fails on ``clk``
     - 18,927
     - 57.2%
     - +0.112
     - 0
     - +0.033
     - 0
     - 0
   * - `release 1.1, first candidate <release_1_1.rst>`__
     - 547157f from a clean checkout: lane 17, the top with its ECO's antenna changes
     - sign-off of both levels: every check but the record; own checks FAIL (lane clk trunk, flat skew 0.603 ns, strict antenna deck on a shared tie net); top 120.66 mW
     - lane 18,927; top 14,307 placed
     - 
     - +0.112 lane; +0.123 top
     - 0
     - +0.033 lane; +0.055 top
     - 0
     - 0
   * - `release 1.1, second candidate <release_1_1.rst>`__
     - a418d57 from a clean checkout: root and delay cells back to sg13g2_buf_16, top dummy loads kept
     - lane sign-off, FAIL (one SRAM pin's slew 0.7 ps over); 23.52 mW; stopped before the top
     - lane 18,937
     - 
     - +0.014 lane
     - 0
     - +0.040 lane
     - 0
     - 0
   * - `release 1.1, third candidate <release_1_1.rst>`__
     - 7b57307 from a clean checkout: diodes on shared tie nets at macro pins, buffers at the SRAM pins after hold cells and on long nets, no dummy loads at the top
     - sign-off of both levels: the lane FAILs setup (13 endpoints), the top every check but levels and record; own checks FAIL (trunk jogs on one lane and three top nets, strict antenna deck 200.3 in the lane, the lane's setup in flat timing); 23.52 mW lane, 122.98 mW top, flat skew 0.553 ns
     - lane 19,056; top 14,111 placed
     - 
     - -0.042 lane; +0.256 top
     - -0.197 lane
     - +0.046 lane; +0.031 top
     - 0
     - 0
   * - `lane 18 <release_1_1.rst>`__
     - the third candidate's lane with setup repaired to 0.1 ns after the tree (fce41fc)
     - sign-off, every check but the record passes; 23.53 mW; clock-trunk check passes
     - 19,062
     - 57.8%
     - +0.176
     - 0
     - +0.044
     - 0
     - 0
   * - `release 1.1, fourth candidate <release_1_1.rst>`__
     - fce41fc, from a clean checkout: make signoff; the record written (021feb0, ce4ff7a); at ce4ff7a make signoff again, both levels with ``--release``, make handoff
     - sign-off, PASS at both levels under the release bars; the four goals met (lane 23.53 mW, 19,062 cells; top 121.50 mW, 14,162 cells); the strict antenna deck fails at the top (200.06 against 200)
     - lane 19,062 placed; top 14,162 placed
     - 57.8% lane
     - +0.176 lane; +0.217 top
     - 0
     - +0.044 lane; +0.086 top
     - 0
     - 0
   * - `release 1.1, fifth candidate <release_1_1.rst>`__
     - 48edea0 (the top ECO's last antenna rounds at 95% of the kit's ratio), from a fresh clone with ``build/`` empty: make signoff, both levels with ``--release``
     - sign-off, PASS at both levels under the release bars; the strict antenna deck passes; the clock-trunk check fails on one net of the top (2.88 um of Metal3)
     - lane 19,062 placed; top 14,177 placed
     - 57.8% lane
     - +0.176 lane; +0.212 top
     - 0
     - +0.044 lane; +0.085 top
     - 0
     - 0
   * - `release 1.1, latest build <release_1_1.rst>`__
     - df400ad (trunk repair in the same rounds), in the fifth candidate's checkout: make signoff, both levels with ``--release``, make handoff
     - sign-off, PASS at both levels under the release bars; the four goals met (top 121.50 mW, 14,177 cells); the clock-trunk check still fails on the same net
     - lane 19,062 placed; top 14,177 placed
     - 57.8% lane
     - +0.176 lane; +0.216 top
     - 0
     - +0.044 lane; +0.085 top
     - 0
     - 0
   * - `top 14 <top_14_views_and_scan_enable.rst>`__
     - e7465b3 (lane views at their corner's RC with derated check arcs, scan_en timed in shift, trunk check through clock gates, lane clock stage in the ECO), both levels in an empty build folder
     - sign-off, PASS at both levels (top with ``--record``); every trunk net on the rule (207 lane, 275 top); the flat timing check fails on hold (-0.081 ns at fast)
     - lane 19,062 placed; top 14,491 placed
     - 57.8% lane
     - +0.176 lane; +0.010 top
     - 0
     - +0.044 lane; +0.008 top
     - 0
     - 0
   * - `top 15 <top_15_flat_hold_and_sram_read.rst>`__
     - top 14's final database; ECO with 0.2 ns of hold margin behind clk input ports
     - sign-off slack group only: fails on setup at the SRAM read; flat hold passes (+0.020 ns at fast)
     - not counted
     - not counted
     - -0.010 top
     - -0.016
     - +0.054 top
     - not read
     - not run
   * - `top 16 <top_15_flat_hold_and_sram_read.rst>`__
     - as top 15, and a later clock (sg13g2_buf_4) for the SRAM read registers, 14 new trunk nets
     - sign-off slack group only: passes; flat timing passes; the ECO leaves two trunk nets with Metal3
     - not counted
     - not counted
     - +0.141 top
     - 0
     - +0.062 top
     - not read
     - not run
   * - `top 17 <top_15_flat_hold_and_sram_read.rst>`__
     - as top 16, with smaller leaf buffers in place of new trunks
     - stopped at the ECO's detailed route (DRT-0218)
     - not counted
     - not counted
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `top 18 <top_15_flat_hold_and_sram_read.rst>`__
     - as top 16, with one register left on each leaf net (5ece633)
     - sign-off FAIL on goals (14,590 placed cells against 14,500); flat timing passes; one trunk net with 3.3 um of Metal3; top 14's layout restored
     - top 14,590 placed
     - not counted
     - +0.034 top
     - 0
     - +0.040 top
     - not read
     - 0
   * - `top 19 <top_19_lane_output_diodes_and_sram_clock.rst>`__
     - top 14's placement; no diode beside the gates that lane outputs drive, both derandomizer SRAMs on the net above their leaves (nine loads), ECO with 0.2 ns of hold margin behind clk input ports; from the clock tree on
     - sign-off FAIL on electrical (fanout 9 on the clock net that took both SRAMs, at most 8); everything else passes, flat hold +0.024 ns at fast
     - top 14,249 placed
     - not counted
     - +0.127 top
     - 0
     - +0.069 top
     - 0
     - 0
   * - `top 20 <top_19_lane_output_diodes_and_sram_clock.rst>`__
     - as top 19, each SRAM above the nearest register leaf whose net has room under 8, leaves into clock gates left out (03a4e76)
     - sign-off, PASS (``--record``); every own check passes, flat timing at every corner and mode (hold +0.024 ns at fast, skew 0.494 ns); the latest build
     - top 14,331 placed
     - not counted
     - +0.150 top
     - 0
     - +0.073 top
     - 0
     - 0
