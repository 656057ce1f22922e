Release 1.4: the speed grade with spare cells
=============================================

Release 1.3 signed every level off in run 20, but neither level of the
1.15 GHz speed grade had a spare cell. Release 1.4 gives both grade levels
clusters of spare cells (Specification, section "Spare cells"; record
"Speed grade: spare cells"), adds rail-end pairs to the grade partition's
grid (record "Speed grade: rail ends of the partition's grid"), and pads
the grade top's register inputs that lost their hold margin in routing by a
stage on the routed top (Specification, section "Hold repair on the routed
top"; record "Speed grade: hold repair on the routed top"). The RTL, the
testbench, ``eco/`` and every limits file did not change, and neither did
release 1.0's or 1.1's hooks and settings.

Run 23
------

Run 23 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 02655a9 (tag ``v1.4``) with an empty build folder, ``THREADS=8`` and
``SIGNOFF_JOBS=4``. It started at 16:58:48 and its last step ended at
19:28:42 (150 minutes); its peak memory was 13.4 GB in one process, with
three sign-offs of a top running side by side. Every level gives SIGNOFF
PASS:

.. code-block:: text

   SIGNOFF PASS expiry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS book_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS expiry_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The longest steps:

.. code-block:: text

   step                       part   result    start  seconds  peak_MB
   signoff-expiry-run         1.0    pass   17:03:48     1634     5304
   grade-signoff-expiry-run   grade  pass   17:12:37     1922     5366
   signoff-book-run           1.0    pass   17:31:02     5325    12639
   signoff-book-eco-run       1.1    pass   17:32:53     5346    13409
   grade-signoff-book-run     grade  pass   17:44:39     5050    12227
   equiv-book-eco             1.1    pass   19:05:32     1372     3178
   grade-handoff-book         grade  pass   17:07:22      308     1894

Every other step took under 180 s. Of the 57 steps only the three spine
counts failed, the listed items ``top_spine_overflow`` (4 gcells),
``top_eco_spine_overflow`` (3) and ``top_1150_spine_overflow`` (1).

Rebuilt unchanged
-----------------

The synthesized netlists of both levels and of the patched top, and the
routed DEF, netlist and SPEF of release 1.0's partition and top and of
release 1.1's change are byte for byte run 20's. Sign-off's figures of
releases 1.0 and 1.1 in ``runs/signoff.csv`` are unchanged. The grade's
synthesized netlists and routed DEF, netlist and SPEF of both levels, and
the top's result of the hold repair stage, are byte for byte run 22's (the
main build folder, record "Speed grade: hold repair on the routed top").

The speed grade
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (release 1.3)
     - run 23 (release 1.4)
   * - sign-off, partition, setup (SS) and hold (FF)
     - +7.3 / +6.3 ps
     - +19.6 / +8.3 ps
   * - sign-off, top, setup (SS) and hold (FF)
     - +18.7 / +7.6 ps
     - +16.7 / +8.9 ps
   * - flat timing, func, setup (slow) and hold (fast)
     - +7.2 / +8.2 ps
     - +9.7 / +8.9 ps
   * - worst budget pin, slow and fast
     - +18.3 / +3.8 ps
     - +32.8 / +14.8 ps
   * - worst budget pair, slow and fast
     - +42.9 / +17.4 ps
     - +86.3 / +13.6 ps
   * - insertion at the slow corner, skew
     - 443.8 to 512.3 ps, 68.5 ps
     - 462.1 to 519.6 ps, 57.4 ps
   * - SLVT share, partition and top
     - 9.6 % and 16.0 %
     - 9.2 % of 26,727 and 15.2 % of 44,893 standard cells
   * - spare cells, partition and top
     - none
     - 493 in 29 clusters (1.84 %) and 765 in 45 (1.70 %); worst register
       18.25 um and 28.24 um from its cluster (reach 20 and 30 um); 58 and
       90 tie nets on M1 to M4
   * - hold repair buffers on the routed top
     - none
     - 7
   * - IR drop, partition and top
     - 0.72 % and 0.85 %
     - 0.32 % and 0.85 %
   * - power, workload run, typical corner, top and partition
     - 226.0 and 27.7 mW
     - 225.3 and 27.7 mW
   * - spine gcells over capacity at global route
     - 4
     - 1

The top's setup is 2.0 ps under run 20's, and the worst ring pair 3.8 ps;
both are explained from their paths in record "Speed grade: spare cells".
Every other margin is kept or improved. ``runs/signoff.csv`` changes in the
grade top's hold slack, cell area and wire length against run 21's rows.

Every own check of the grade passed in run 23: the spare list in each
hand-off folder, the spare check, flat timing and budgets, scan shift of
both levels, reset-x, both floorplan checks, the pictures, hand-off
complete, the interface rules on the grade's netlists, equivalence of both
routed netlists, and pins equal to release 1.0's (611 and 354) with their
cases.

CI
--

``.ci/run`` on a clean clone of d0c6a75 (run 23's sources with the record
of run 22) with no home folder passed, 16 of 16, in 867 s (14 min 27 s),
while run 23's last steps ran beside it.

Further drc draws of the grade
------------------------------

``make drc-seeds-grade`` (seeds 2 and 3) ran sign-off's drc on run 22's GDS
of both grade levels, which equals run 23's in every record but the dates
of the library and its cells. Every draw passed: the partition on 36 of its
168 windows (433 s and 463 s), the top on 362 of its 1,809 (5,674 s and
5,547 s). The draws may overlap each other and the sign-off run's, and the
other windows were not run.

The spine band in the spare check
---------------------------------

After run 23 the spare check learnt the top's spine band over the south
row's list pins (Specification, section "Spare cells"): from the grade top's
``SPARE_LIST_BAND`` (``best_*`` pins, 9 um) and the partition's abstract, it
measures the band over each unmirrored partition and refuses a spare that
enters it. ``make grade-spares-check-band`` on run 22's routed top, byte for
byte run 23's, fails:

::

    FAULT spare_c22_aoi lies in the list band over u_expiry0, 0.090 um deep
    FAULT spare_c22_buf0 lies in the list band over u_expiry0, 0.090 um deep
    FAULT spare_c22_buf1 lies in the list band over u_expiry0, 0.090 um deep
    FAULT spare_c22_flop0 lies in the list band over u_expiry0, 0.090 um deep
    FAULT spare_c42_buf0 lies in the list band over u_expiry6, 0.090 um deep
    FAULT spare_c42_buf1 lies in the list band over u_expiry6, 0.090 um deep
    FAULT spare_c42_flop0 lies in the list band over u_expiry6, 0.090 um deep
    spares book: list band of 9 um over the best_* pins of 4 block instances: u_expiry0 u_expiry2 u_expiry4 u_expiry6
    spares book: FAIL, 7 faults

The band ends at 121.05 um, 9 um above the south partitions' top edge at
112.05 um, inside the row from 120.96 to 121.23 um. The placement stage
blocks the bins that the band touches, and the legalizer put these cells of
two clusters into the row across its edge. The same check passes with a
depth of 8.9 um, and with the seven cells moved one row up in a copy of the
DEF; without the partition's abstract it fails, since the band cannot be
measured. The spine's one overfull gcell lies at x 308.9 um, away from both
clusters (x 167 to 172 um and 575 to 578 um). The miss is listed as
``top_1150_spare_band``; the fix, blocking whole rows up to the band's edge,
needs a new layout of the grade's top and was not made in this release.

What failed or stays open
-------------------------

* The three spine counts, listed with their figures.
* The drc deck ran on draws of windows, not on the whole die: three draws at
  each level (above for the grade; releases 1.0 and 1.1 from earlier runs
  on the same layouts).
* 7 spare cells 0.090 um inside the top's spine band (above), listed.
* The open rows of the spare review (Design Review, rows S1 and S6): a
  spare flop at the top cannot be read as a sticky bit, and the tie cells
  are not dont_touch.
