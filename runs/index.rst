Runs
====

Each row is a run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, from the flow's
report at the stage reached, and hold is at the fast corner once the clock
tree is built. Area is the placed standard-cell and macro area over the
core, or the outline. The sign-off history of each level is in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - Synthesis: threshold-voltage mix and effort
     - both
     - synthesis
     - +1 (top), 0 (partition)
     - 0
     - not run
     - not run
     - not run
     - 30,167 and 15,981 cells
   * - Synthesis: lane count
     - both
     - synthesis
     - +1
     - 0
     - not run
     - not run
     - not run
     - 211,951 cells in all with three lanes
   * - Placement: scan stitching and port timing
     - partition, two lanes
     - detailed placement
     - -120.9 to +0.5
     - 0 at the end
     - not run
     - not run
     - not run
     - 108.0 x 94.0 um
   * - Placement: pin strip and south margin
     - partition, two lanes
     - detailed placement
     - +11.3
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 56.8% placed
   * - Placement: three banks
     - partition, three lanes
     - detailed placement
     - +22.8
     - 0
     - not run
     - not run
     - not run
     - 130.0 x 111.8 um, 56.7% placed
   * - Top placement: floorplan, spine and first global route
     - top, two-lane partitions
     - global route
     - -14.2
     - -123.6
     - not run
     - 3 M4 tracks in the spine
     - not run
     - 552.9 x 221.1 um
   * - Top placement with three-lane partitions
     - top, three-lane partitions
     - global route
     - -36.4
     - -660.7
     - not run
     - 4 gcells, one M4 track each, in the spine
     - not run
     - 642.0 x 256.8 um, 74% with macros
   * - Top placement with three-lane partitions, spine count for three lanes
     - top, three-lane partitions
     - global route
     - -65.1
     - -1,116.9
     - not run
     - 5 gcells, one M4 track each, in the spine
     - not run
     - 642.7 x 257.0 um
   * - Routing: first layout and sign-off
     - partition, three lanes
     - GDS and full sign-off (FAIL, then two items open)
     - +29.2 slow, +144.3 fast
     - 0
     - +26.4 slow, +7.7 fast
     - 0
     - 0 judged markers
     - 57.9%
   * - Top: first route
     - both
     - GDS
     - -86.8 (top), +9.8 (partition)
     - -6,411 (top), 0 (partition)
     - +7.0 ps (partition, sign-off)
     - not counted
     - 10 (top), 0 (partition)
     - 642.654 x 257.040 um
   * - Top: interpolator in three stages
     - top, six runs
     - GDS
     - -40.5 to 0
     - -414.4 to 0
     - met in the flow
     - 679 to 5 spine gcells
     - 10 to 0
     - 662.904 x 265.140 um
   * - Top: first full sign-off
     - top, four runs
     - GDS and full sign-off (SIGNOFF PASS)
     - 0 (sign-off +28.4)
     - 0
     - +8.0 ps (sign-off)
     - 3 spine gcells, one track each
     - 0
     - 70.3%
   * - Top: hold padding and the spine's last gcells
     - top, run 11 and thirteen trials
     - GDS and full sign-off (run 11)
     - 0 (flow +39.9, sign-off +46.7)
     - 0
     - +6.1 ps (sign-off); 167 hold buffers
     - 4 spine gcells, one track each (3 to 89 in the trials)
     - 0
     - 70.2%
   * - Top: hold padding and the spine's last gcells, T14
     - top, one trial
     - GDS
     - 0 (flow +31.9)
     - 0
     - not signed off
     - 11 spine gcells, one track each
     - 0
     - 70.2%
   * - Closure: flat timing in both modes and the port budgets
     - both, run 11's layouts
     - flat timing and port budgets
     - flat +11.3 (func), +260.3 (shift)
     - 0
     - +9.2 ps flat; budgets +4.1 ps (pin), +1.5 ps (pair)
     - not run
     - not run
     - 70.2%
   * - Release 1.0: sign-off from a clean checkout
     - both, run 12 and the drc draws
     - GDS and full sign-off (SIGNOFF PASS at both levels)
     - 0 (sign-off +46.7)
     - 0
     - +6.1 ps (sign-off)
     - 4 spine gcells, one track each
     - 0
     - 70.2%
   * - Release 1.0: sign-off from a clean checkout
     - both, run 13 (new machine, sign-off 1.6d) and the drc draws
     - GDS and full sign-off (SIGNOFF PASS at both levels), figures equal
       to run 12's
     - 0 (sign-off +46.7)
     - 0
     - +6.1 ps (sign-off)
     - 4 spine gcells, one track each
     - 0
     - 70.2%
   * - Release 1.1: the halt mask as an ECO on the routed top
     - top, rounds 1 to 17 of the ECO script
     - GDS and sign-off's layout checks (round 17)
     - 0 (sign-off +46.7)
     - 0
     - +5.8 ps (sign-off)
     - 3 spine gcells, one track each, in a fresh global route
     - 0
     - 70.2%
   * - Release 1.1: the halt mask as an ECO on the routed top
     - both levels and the changed top, run 14 (make signoff from a clean
       checkout of e9614db)
     - GDS and full sign-off (SIGNOFF PASS for expiry, book and book_eco)
     - 0 (sign-off +46.7)
     - 0
     - +5.8 ps (sign-off)
     - 3 spine gcells, one track each, in a fresh global route (4 at
       release 1.0's own global route)
     - 0
     - 70.2%
   * - Release 1.1: the halt mask as an ECO on the routed top
     - both levels and the changed top, run 15 (make signoff from a clean
       checkout of e0f3afa, the bench's ``HALT`` window tightened, on a
       replaced machine) and two further drc draws of the changed top
     - GDS and full sign-off (SIGNOFF PASS for expiry, book and book_eco),
       figures equal to run 14's
     - 0 (sign-off +46.7)
     - 0
     - +5.8 ps (sign-off)
     - 3 spine gcells, one track each, in a fresh global route (4 at
       release 1.0's own global route)
     - 0
     - 70.2%
   * - Speed grade at 1.15 GHz: both levels at 870 ps
     - both, run 16 (trial with release 1.1's scripts at 870 ps)
     - GDS, flat timing and the project's reports; the partition's sign-off
     - +7.4 partition, +16.1 top (flow); flat +9.8
     - 0
     - +4.2 ps flat; budgets -5.9 ps (519 list pins over)
     - not counted
     - 0 (router)
     - 58.2% partition, 70.2% top
   * - Speed grade at 1.15 GHz: both levels at 870 ps
     - both, run 17 (budgets shared for hold, -15 ps minimum on partition
       outputs)
     - GDS and the partition's full sign-off (SIGNOFF FAIL for the locked
       bench's count and the missing record); the top's sign-off stopped in
       its drc, which run 18 completed
     - 0 (sign-off +7.3 partition, +21.3 top); flat +8.5
     - 0
     - +8.9 ps flat; budgets +6.7 ps (pin), +18.2 ps (pair)
     - 10 spine gcells, one track each
     - 0
     - 58.3% partition, 70.2% top
   * - Speed grade at 1.15 GHz: both levels at 870 ps
     - all levels, run 18 (make signoff from a clean checkout of 212df50:
       releases 1.0 and 1.1 rebuilt unchanged, and the grade)
     - GDS and full sign-off: SIGNOFF PASS for expiry, book and book_eco
       (book_eco's step repeated after the order fix), SIGNOFF OPEN for
       expiry_1150 and book_1150
     - 0 (grade sign-off +7.3 partition, +21.3 top; flat +8.5)
     - 0
     - +9.5 ps top, +6.3 ps partition (sign-off); +8.9 ps flat
     - 10 spine gcells at the grade, one track each (4 and 3 in releases
       1.0 and 1.1)
     - 0
     - 58.3% partition, 70.2% top
   * - Speed grade: the merge's clock
     - top of the grade, trials C1 to C3 and run 19 (C1's settings in
       ``build/1150``, on the partition of run 17)
     - GDS, hand-off views, flat timing and the project's checks; sign-off
       slack, electrical and clocks
     - 0 (sign-off +18.7; flat +7.2, merge chain +35.7)
     - 0
     - +7.6 ps (sign-off); +8.2 ps flat; budgets +3.8 ps (pin)
     - 4 spine gcells, one track each (C2 21, C3 23)
     - 0 (router)
     - 70.2%
   * - Release 1.3: the testbench at both clock ratios
     - all levels, run 20 (make signoff from a clean checkout of 319dba8:
       releases 1.0 and 1.1 and the grade's partition rebuilt as run 18,
       the grade's top as run 19), and two further drc draws of the grade
     - GDS and full sign-off: SIGNOFF PASS for expiry, book, book_eco,
       expiry_1150 and book_1150
     - 0 (grade sign-off +7.3 partition, +18.7 top; flat +7.2)
     - 0
     - +7.6 ps top, +6.3 ps partition (sign-off) at the grade; +8.2 ps flat
     - 4 spine gcells at the grade, one track each (4 and 3 in releases
       1.0 and 1.1)
     - 0
     - 58.3% partition, 70.2% top
   * - Speed grade: rail ends of the partition's grid
     - grade's partition, built from one netlist with and without the
       rail-end pairs
     - GDS, hand-off views and the floorplan check; sign-off layout and
       timing groups
     - 0 (sign-off +8.5; flow +10.4)
     - 0
     - +9.1 ps (sign-off); +9.5 ps (flow)
     - not counted
     - 0 (router)
     - 57.7% partition
   * - Speed grade: spare cells
     - both grade levels, with spares and the partition's rail-end pairs
       (run 21)
     - GDS, hand-off views with spare lists, sign-off of both levels
     - +5.4 (partition) and +0.6 (top) at global route; flat +9.7
     - 0
     - flat +6.0 ps (fast)
     - 1 spine gcell
     - 0 (router)
     - 493 and 765 spare cells, 58.5% and 70.3%
   * - Speed grade: hold repair on the routed top
     - grade's top, run 21's layout with the stage (run 22)
     - GDS, hand-off views, sign-off of the top
     - 0 (sign-off +16.7; flat +9.7)
     - 0
     - +8.9 ps (sign-off), +8.9 ps flat, +8.2 ps (flow), from -2.6, +6.0
       and -6.0 ps; 7 buffers
     - 1 spine gcell
     - 0 (router)
     - 44,893 standard cells
   * - Release 1.4: the speed grade with spare cells
     - every level, from a clean checkout (run 23)
     - GDS and full sign-off: SIGNOFF PASS for expiry, book, book_eco,
       expiry_1150 and book_1150
     - 0 (grade sign-off +19.6 partition, +16.7 top; flat +9.7)
     - 0
     - +8.9 ps top, +8.3 ps partition (sign-off) at the grade; +8.9 ps flat
     - 1 spine gcell at the grade, one track (4 and 3 in releases 1.0 and
       1.1)
     - 0
     - 493 and 765 spare cells; 44,893 standard cells at the grade's top
   * - Release 1.5: indicative ticks as a metal-only change
     - the grade's top after the change (run 24 in the main build, run 25 from
       a clean checkout, stopped by a full disk after its layouts)
     - GDS, hand-off views and sign-off of ``book_1150_eco``; frozen table
       and goals
     - 0 (sign-off +19.6; flat +12.1)
     - 0
     - +8.9 ps (sign-off), +8.9 ps flat
     - 2 spine gcells in a fresh global route, as release 1.4's routed top
     - 0 (router, the change's 21 nets)
     - 44,893 standard cells, none added; 12 spares used
   * - Release 1.6: four faults of the book mended in a new layout of the
       grade
     - both repaired levels (run 26 in the main build; runs 27, 28 and 30,
       release runs from clean checkouts, stopped; run 29, release 1.6's
       steps from a clean checkout; run 31, a release run to its end with
       two top sign-offs killed for lack of memory; run 32, the release run
       from a clean checkout, SIGNOFF PASS at every level)
     - GDS, hand-off views and sign-off of ``expiry_1150_repair`` and
       ``book_1150_repair``
     - 0 (sign-off +8.0 partition, +31.8 top; flat +9.4)
     - 0
     - +6.1 ps top, +7.2 ps partition (sign-off); +8.9 ps flat;
       1 hold buffer
     - 7 spine gcells, one track
     - 0 (router)
     - 493 and 765 spare cells, every cluster complete
