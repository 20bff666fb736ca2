Top run 13: the kit's full DRC deck on the final top
====================================================

The top's sign-off configuration had always left out the kit's extra DRC rules
(``[decks] extra_rules = false``), so they had never run on the top's layout. The
lane's configuration keeps them on, and lane run 12's sign-off ran all 862
rules with no marker. This run turned them on for the top once, on the final GDS of top run 12
as ``make signoff`` rebuilt it from a clean checkout of commit a72ba0f, with the
lane as a black box that its own run had passed.

Command and result
------------------

A scratch copy of ``signoff/tep_top.toml`` with ``extra_rules = true``, the same
copy that ``make top-drc-full`` now writes::

   signoff run signoff/tep_top.toml --only drc -j 6 --out ...
   PASS  drc          3 of 3 items passed, 2304 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc
           note: black boxes, not checked inside: tep_lane (passed in build/signoff/tep_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

Every report (front end, back end, wells and the six parts of the extra rules)
holds no marker, so nothing needed a fix.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - main rules only, in top run 12's full sign-off
     - 590
     - 780 s, beside the other checks
     - 0
   * - main and extra rules, drc alone
     - 862
     - 2304 s (38 min), 4.2 GB
     - 0

Most of the added time is in the latch-up rules (LU.c, LU.c1), which the deck
runs flat on one thread: that part started after 3 minutes and ended after 38.

Decision
--------

The configuration keeps the extra rules off. With them the top's drc check takes
about three times as long, which would add some 25 minutes to every sign-off run
of the top, and a release run of a design of over 10,000 cells leaves them out
in any case. ``make top-drc-full`` runs them on the final GDS whenever the layout
changes, and the release procedure runs it beside the release sign-off.

Not checked: the kit's density rules, since the block draws no metal fill (the
integration notes give this to the chip).

The release run of commit bbb49ce ran ``make top-drc-full`` on its own rebuilt
top GDS: 862 rules, no marker, 1537 s beside the top's release run
(``runs/release_1_0.rst``).
