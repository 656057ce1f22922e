Release 1.0: sign-off from a clean checkout
===========================================

Run 12 is ``make signoff`` on a fresh clone of commit ff17aed with an empty
build folder and ``SIGNOFF_JOBS=6``, ``SIGNOFF_FLAGS=--record``. It took
4,028 s. Every step ran, and every step passed except the spine count, which
is listed in ``signoff/pending``. The layouts are those of run 11: both
levels' final DEF are byte for byte the same, and both GDS files compare
equal shape for shape (their headers carry the date of writing).

Steps
-----

Times and the peak memory of each step's largest process are from
``build/signoff-steps.txt``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
     - peak MB
   * - synth
     - pass
     - 23
     - 682
   * - handoff-expiry (partition flow to GDS, three timing views)
     - pass
     - 87
     - 1,004
   * - handoff-book (top flow to GDS, three timing views)
     - pass
     - 128
     - 1,852
   * - signoff-expiry-run
     - SIGNOFF PASS, 28 checks
     - 748
     - 5,303
   * - signoff-book-run
     - SIGNOFF PASS, 29 checks
     - 2,814
     - 13,136
   * - reports (flat timing, insertion, cell share, port budgets)
     - pass
     - 94
     - 1,473
   * - flat-timing-cases
     - pass, 2 cases refused
     - 15
     - 1,469
   * - port-budgets-cases
     - pass, 7 cases refused
     - 66
     - 1,374
   * - interface-rules
     - pass, 12 runs
     - 14
     - 702
   * - interface-rules-cases
     - pass, 2 cases refused
     - 1
     - 342
   * - scan-shift-expiry
     - pass, 9 chains, 4,935 flops
     - 0
     - 190
   * - scan-shift-book
     - pass, 9 chains, 47,381 flops
     - 3
     - 565
   * - reset-x
     - pass at both levels
     - 0
     - 88
   * - book-check-floorplan
     - pass
     - 3
     - 298
   * - book-spine-overflow
     - fail, 4 gcells one track over (pending)
     - 1
     - 182
   * - expiry-image, book-image, book-congestion-map
     - pass, pictures unchanged
     - 11
     - 435
   * - pin-plan-doc
     - pass, pin plans unchanged
     - 1
     - 15
   * - handoff-complete
     - pass, 12 files (partition) and 25 (book) with manifests
     - 16
     - 925

Sign-off lines of the top::

    PASS  slack        36 of 36 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  gatesim      24 of 24 items passed, 777 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1656 s
        note: survivor 12 (all): rtl/book/tick_ingress.sv:114: bit 0 of a constant inverted in 'block_count >= 3'd2'
    PASS  drc          3 of 3 items passed, 2808 s
        note: the deck ran on 362 of the die's 1809 windows; --seed draws others
    SIGNOFF PASS book: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS expiry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable because the run wrote its figures
(``--record``). They equal those of run 11, so ``signoff.csv`` is
unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
   * - sign-off setup and hold, top
     - +46.7 ps (SS), +6.1 ps (FF)
   * - sign-off setup and hold, partition
     - +9.8 ps (SS), +7.0 ps (FF)
   * - flat timing, func
     - setup +11.3 ps (slow), hold +9.2 ps (fast)
   * - flat timing, shift
     - setup +260.3 ps (slow), hold +9.2 ps (fast)
   * - port budgets, worst pin
     - +47.1 ps (slow), +4.1 ps (fast, hold)
   * - port budgets, worst pair
     - +150.0 ps (slow, func), +1.5 ps (fast)
   * - insertion and skew
     - 404.3 to 435.9 ps and 31.6 ps (slow), 237.9 to 271.3 ps and
       33.4 ps (fast)
   * - power and IR drop, top
     - 213.1 mW, 0.80 %
   * - mutants
     - top 29 of 30 and 20 of 20, partition 30 of 30 and 17 of 20
   * - SLVT share
     - 13.9 % top, 6.8 % partition
   * - spine gcells over
     - 4

The failing cases of the scan shift (3), the reset check (2), the
partition's floorplan check (7) and the top's floorplan check (9), which
``make signoff`` does not run, were run on run 12's build while its
top-level sign-off ran, and every case was refused.

DRC draws
---------

The drc deck checks a sample of each die's windows. ``make drc-seeds`` ran
the drc check of each level with seeds 2 and 3, each in a folder of its own,
on the GDS of run 11, which equals run 12's shape for shape.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
   * - book
     - run 12
     - 362 of 1,809
     - pass
   * - book
     - seed 2
     - 362 of 1,809
     - pass (4,504 s)
   * - book
     - seed 3
     - 362 of 1,809
     - pass (4,415 s)
   * - expiry
     - run 12
     - 36 of 168
     - pass
   * - expiry
     - seed 2
     - 36 of 168
     - pass (452 s)
   * - expiry
     - seed 3
     - 36 of 168
     - pass (462 s)

How far the three draws overlap was not measured, so the share of the die
that has been checked is not known beyond one draw's fifth.

A clean clone of ff17aed ran ``.ci/run`` with an empty home folder in 660 s:
12 passed, 0 failed.

Run 13: the same on a new machine
---------------------------------

The build folder of run 12 did not survive a change of machine. Run 13 is
``make signoff`` on a fresh clone of commit 8a373b5 (ff17aed with documents
and the open list brought to the release, no source, constraint, flow or
script changed) with an empty build folder, ``SIGNOFF_JOBS=6``,
``SIGNOFF_FLAGS=--record`` and sign-off 1.6d. It took 3,791 s. Every step
gave the result that it gave in run 12, and only the spine count failed:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
     - peak MB
   * - synth
     - pass
     - 24
     - 690
   * - handoff-expiry
     - pass
     - 74
     - 1,020
   * - handoff-book
     - pass
     - 109
     - 1,868
   * - signoff-expiry-run
     - SIGNOFF PASS, 28 checks
     - 711
     - 5,304
   * - signoff-book-run
     - SIGNOFF PASS, 29 checks
     - 2,668
     - 13,267
   * - reports
     - pass
     - 84
     - 1,473
   * - flat-timing-cases
     - pass, 2 cases refused
     - 14
     - 1,459
   * - port-budgets-cases
     - pass, 7 cases refused
     - 61
     - 1,368
   * - interface-rules
     - pass, 12 runs
     - 13
     - 627
   * - interface-rules-cases
     - pass, 2 cases refused
     - 1
     - 383
   * - scan-shift-expiry, scan-shift-book
     - pass
     - 4
     - 618
   * - reset-x
     - pass
     - 0
     - 98
   * - book-check-floorplan
     - pass
     - 3
     - 298
   * - book-spine-overflow
     - fail, 4 gcells one track over (pending)
     - 1
     - 182
   * - expiry-image, book-image, book-congestion-map
     - pass, pictures unchanged
     - 9
     - 435
   * - pin-plan-doc
     - pass, pin plans unchanged
     - 1
     - 16
   * - handoff-complete
     - pass, both folders with manifests
     - 14
     - 925

Every figure of the table above came out the same: sign-off setup and hold
+46.7 and +6.1 ps at the top and +9.8 and +7.0 ps in the partition, flat
timing (all eight reports), the port budgets, insertion and skew, 213.1 mW
and 0.80 %, the same mutant survivors, the SLVT shares and 4 spine gcells.
``--record`` left ``signoff.csv`` unchanged, and the committed pictures and
pin plans were rewritten byte for byte the same.

The partition's fast timing view, written in a session of its own, gives
the fast corner's clock-to-output (162 ps at ``best_valid`` against 271 ps
in the slow view, at the smallest load and slew), so the top's hold is not
read from slow delays.

``make drc-seeds`` ran seeds 2 and 3 of each level again, on run 13's GDS:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
   * - book
     - run 13
     - 362 of 1,809
     - pass
   * - book
     - seed 2
     - 362 of 1,809
     - pass (4,020 s)
   * - book
     - seed 3
     - 362 of 1,809
     - pass (3,946 s)
   * - expiry
     - run 13
     - 36 of 168
     - pass
   * - expiry
     - seed 2
     - 36 of 168
     - pass (365 s)
   * - expiry
     - seed 3
     - 36 of 168
     - pass (376 s)

How far the draws overlap is still not measured: the window files that the
check leaves do not give the windows' bounds plainly, so the share of each
die that has been checked is known only as one draw's fifth.

A clean clone of 8a373b5 ran ``.ci/run`` with an empty home folder in
643 s: 12 passed, 0 failed.
