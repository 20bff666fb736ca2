Top run 7: SRAM registers at their pins, clock wires estimated as Metal4
========================================================================

Run 4 left the derandomizer SRAMs' data pins over their slew limit and under
their hold time, because the write data registers stood 100 to 900 um west of
the pins they drive. Its flat timing also put the main clock's skew over both
levels at 0.691 ns, set by the 64 ``u_derandomizer.low_word`` registers, which
arrived 0.39 ns before the top's mean. This run rebuilt the top from synthesis
(``make top-final TOP_LANE_STAGE=final TOP_CORES=8``) with three changes.

* Every register whose only loads are pins of one derandomizer SRAM is set
  FIRM in two rows just outside the SRAM's 20 um pin keep-out, under or over
  its pin, before global placement and scan stitching
  (flow/tep_top/sram_registers.tcl), and handed back to the legalizer before
  detailed placement (flow/tep_top/place_prepare.tcl). That took 122 registers,
  64 at ``u_derand_ram_0`` and 58 at ``u_derand_ram_1``.
* The tree builder estimates clock wires as Metal4 (flow/tep_top/cts_prepare.tcl).
  On run 4's tree, the platform's clock estimate read the low word's registers
  0.18 ns early against the top's mean, where sign-off read 0.39 ns. With the
  Metal4 estimate the same tree read 0.36 ns, and the tree builder balances on
  that estimate.
* A ``sg13g2_buf_16`` stands beside each lane's clk pin, 12 um beyond the lane's
  keep-out (flow/tep_top/clock_balance.tcl), and the net from the tree to those
  buffers carries the trunk rule, as do the four short nets to the pins. Run 4
  drove the four pins from one leaf net with 1,869 um of default-width wire on
  Metal2 and Metal3. The same file delays any clock gate whose registers arrive
  more than 0.15 ns before the mean. On this tree it found none.

Results
-------

Sign-off (``--out build/signoff/top_run7 -j 6 --record``)::

   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 29 pins over; worst u_derand_ram_0.u_macro/A_ADDR[1] 0.7485 ns (at most 0.5952), place11180/A 0.9403 ns (at most 0.8)
   OPEN  slack        40 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.016596 ns (at least 0), smp_data[40] to u_sample_input.sample_data[40]$_DFF_P_/D; 2 of 5352 endpoints miss, by 0.0281 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 187.83 ps (at most 150), u_derandomizer.ram_write_data[30]$_DFF_P_/CLK; 8 of 2402 pins over
   SIGNOFF FAIL tep_top (not signed off): 27 passed; failed: clocks, record; open: slack, electrical

DRC, LVS, antenna, routing and every other check passed. The SRAM data pins
now meet their slew limit and hold time. The record check failed only because
the pending row for the missing record had nothing left under it.

scripts/check_flat_timing.tcl on this layout, with the lane of lane run 9::

   PASS  skew/func/slow_1p08V_125C  0.504 ns (limit 0.6 ns), 2.968 ns at u_derand_ram_1.u_macro/A_CLK, 2.464 ns at u_derandomizer.low_word[15]$_DFF_P_/CLK
   PASS  hold/func/slow_1p08V_125C  WNS 0.041 ns, TNS 0.000 ns (limit 0)
   FAIL  hold/func/fast_1p32V_m40C  WNS -0.054 ns, TNS -0.217 ns (limit 0)

The new misses have three causes.

* The write data registers' clock leaves. Two leaf buffers of the write gate's
  tree stood 300 um from their four registers each, on the far side of both
  SRAMs, because the tree builder had set them over the SRAMs and the
  legalizer pushed them out to the north.
* Long top-level nets: an SRAM address net that runs round both SRAMs, lane
  outputs and output ports. The slew repair after detailed routing found 469
  violations on the global routes' estimate and fixed them, and 29 pins were
  still over on sign-off's extraction.
* Hold at the sample inputs, whose port budget counts from the tree's mean
  arrival, which this tree moved.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 7
   * - setup WNS, slow (ns)
     - +0.300
     - +0.211
   * - hold WNS, fast (ns)
     - -0.151 (SRAM data pins)
     - -0.017 (sample inputs)
   * - data pins over their slew limit, slow
     - 10 (SRAM data)
     - 29 (SRAM address, long nets)
   * - clock slew at registers, typical (ps)
     - 145.99
     - 187.83
   * - flat skew over both levels, slow (ns)
     - 0.691
     - 0.504
   * - top registers' clock skew (ns)
     - 0.670
     - 0.443
   * - placed cells, utilization
     - 16,131, 53.7%
     - 16,127, 53.6%

The three misses are taken up in top run 8. Not run on this layout: the
clock-trunk, clock-slew, TopMetal2 and scan shift checks, and the flat check's
shift mode and typical corner.
