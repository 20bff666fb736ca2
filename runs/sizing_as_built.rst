Sizing as built
===============

The specification planned about 18,000 cells a lane and 12,500 for the top's own
logic, about 84,500 placed cells in all. The run tables gave 20,737 a lane and
16,536 instances in the top, and the README added these up to 99,484. That sum
mixed two counts: the top's figure holds the four lanes and the two SRAMs as
instances. We wrote ``scripts/count_cells.py`` (``make cell-counts``) to sort
every instance of a final database by the flow step that added it, so that the
specification could be corrected to the built sizes.

What was run
------------

``make cell-counts`` on the final databases of the clean rebuild of commit
a72ba0f by ``make signoff``, whose figures equal lane run 12 and top run 12.
The lane's report begins::

   synthesized: 16539 instances, 16537 standard cells, 2 SRAM macros, 0 hardened lanes
   synthesized standard cells not in the database: 965 (buf 962, dlygate4sd2 1, tiehi 1, tielo 1)
   flops swapped one for one for their scan twins: 1669

and the top's::

   synthesized: 8209 instances, 8203 standard cells, 2 SRAM macros, 4 hardened lanes
   synthesized standard cells not in the database: 659 (buf 657, tiehi 1, tielo 1)
   flops swapped one for one for their scan twins: 2402

.. list-table::
   :header-rows: 1

   * - origin
     - lane
     - top
   * - logic as synthesized
     - 15,572
     - 7,544
   * - tie cells
     - 1,372
     - 2,441
   * - scan port buffers
     - 4
     - 0
   * - port buffers
     - 196
     - 319
   * - repair in timing-driven global placement
     - 1,457
     - 2,925
   * - repair_design buffers
     - 381
     - 497
   * - repair_timing setup buffers
     - 371
     - 0
   * - ECO slew buffers
     - 0
     - 15
   * - clock tree buffers, dummy loads, delay buffers
     - 446, 138, 45
     - 694, 128, 29
   * - hold cells
     - 656
     - 956
   * - antenna diodes
     - 99
     - 982
   * - standard cells without fill
     - 20,737
     - 16,530

Every instance matched exactly one rule. The first run on the top left eight
clock buffers unclassified, because ``insert_buffer`` appends a number to the
name that it is given, and the rules were widened to take the number. The
count is 99,478 standard cells in all (4 x 20,737 + 16,530), 18% over the plan,
and the specification's section Sizing now gives these figures.

Hold cells beyond the limit
---------------------------

The lane's hold repair aims 0.15 ns over the limit, and its delay cells add 0.23
to 0.35 ns each at the fast corner. We estimated how many could go, in OpenROAD
sessions outside the flow that read the final lane database, each corner's
Liberty (the end-of-life library at the slow corner), the sign-off command's
parasitics and both modes' constraints. For each of the 604 chains of hold cells
(572 single cells, 12 of two, 20 of three) cells were dropped, largest fast
delay first, while their summed delay stayed within the chain's worst hold slack
at every corner. The chosen set was then checked by setting those cells' delays
to zero and timing all three corners in both modes. The first choice left six
endpoints negative (down to -0.219 ns), on paths through two chains; the 14
cells on them were kept and the choice made again. The result is 522 of 656
cells, with worst hold +0.0012 ns fast, +0.054 ns typical and +0.109 ns slow,
and 393 cells with 50 ps kept in hand.

This is an estimate. It leaves out the load and slew changes of a removal,
legalization and rerouting. Its baseline fast hold was +0.093 ns against the
sign-off command's +0.126 ns, and the cause of the difference was not found.
The scripts of these sessions are not part of the repository, and the top's hold
cells were not analysed. Nothing was changed in the layout or the flow.
