Release 1.3: the testbench at both clock ratios
===============================================

Release 1.2 laid out the 1.15 GHz speed grade in full, but its two levels
gave SIGNOFF OPEN in run 18: the testbench's run ``test=settings`` failed
at 870 ps on its own count of ``HALT`` trials (10 of 15), and coverage,
mutants and the gate-level runs of both grade levels fell with it. The RTL
did not change. The bench placed its ring-timed trials at fixed
``core_clk`` offsets tuned at 940 ps, while a frame's ten ring cycles are
42.6 core cycles at 940 ps and 46.0 at 870 ps. Release 1.3 makes the bench
independent of the clock ratio, checks the ``HALT`` window at each
period's bounds, clocks the grade's merge early in place of padding its
list capture registers, and signs every level off again in run 20.

The testbench at both ratios
----------------------------

The bench now makes both clocks in whole picoseconds, knows the core cycle
of every ring edge and checks it at each edge (Specification, section
"Ring timing in the testbench"). Every trial that waited a fixed number of
core cycles for something the ring times is placed from the ring edges
instead: the ``HALT`` trials, the ticks around the ``CLEAR`` requests, the
clears during a sweep, the surface writes around a transfer, the
``CONFIG`` writes cut by a core reset, the core reset with a record write
in flight and the ring resets. Each such group prints its count and fails
below its bound, so a run that misses its case fails. Two faults of the
old bench came out of the counts: the sixth of six record writes in a
sweep never fell inside it, since a partition's node takes one write about
every 12 ring cycles (the run now writes 1 to 4, each tick delayed by
exactly its writes), and the core resets lasted 10 and 12 cycles, under
the specified 24.

``y`` and ``x`` are now the core cycles in which the book samples the
frame on ``ring_in`` and drives the acknowledged frame on ``ring_out``, as
Interface, section "Halted expiries", defines them. The old bench took
both one ring edge later, so its window ended up to one ring period after
the specification's, and it passed masks 8 and 12 cycles late. The grade's
window was derived from the RTL's synchronizer and ring stages at 870 ps:
the mask changes 5 to 12 cycles after ``y`` at both periods, ``x - y`` is
38 or 39 cycles at 940 ps and 41 or 42 at 870 ps, so every tick
transferred in ``x - 301`` or later must use the new mask at 870 ps
(``x - 298`` at 940 ps), and every tick whose sell beat comes before ``y +
13`` the old one (Specification, section "Window of the halt mask"). No
bound or threshold at 940 ps was loosened.

Counts printed by ``+test=settings``, ``+test=core_reset``, ``+test=clear``,
``+test=ring_writes`` and ``+test=ring_reset`` in run 20, at 940 ps (the
bench of ``book_eco``) and at 870 ps (``book_1150``):

.. code-block:: text

   at 940 ps (book_eco)
   setting writes behind a transfer: 8 of 8 entered the ring after it
   surface writes around a transfer: 25 of 25 sampled in their planned cycle, 12 of them held by the interpolation
   record write on a buffered quote: quote taken 36 cycles after the sweep read its record, write at its node 91 cycles later and 130 cycles before the next sweep reads it
   halt trials: 30 of 30 ticks and writes in their planned cycles
   halt writes around the list capture: 15 ticks in a window, 6 with lists on both masks
   halt writes before the list capture: 15 ticks held to the new mask within 32 cycles of y, 15 transferred in x - 298, 11 of them with a list taken in y + 12
   halt writes behind the sell beat: 15 of 15 in their planned cycles, 5, 5 and 5 ticks with their sell beat in y + 11, y + 12 and y + 13
   halt writes held by an interpolation: 15 of 15 in their planned cycles, 15 ticks in x - 298 ahead of them held to the new mask, 11 of them with a list taken in y + 12
   config writes cut by a core reset: 8 of 8 in their planned cycles, 0 of them passed on, with the reset from -4 to 17 cycles after
   halt writes met by a core reset: 3 of 3 sampled 0 to 2 ring edges after it began, 3 of them taken and discarded
   halt write after a core reset: 3 of 3 ticks held to its mask
   clears meeting a tick: 9 ticks taken ahead of the clear, 4 behind it
   clears during a sweep: 80 of 80 requests reached their nodes while it ran
   record writes in a sweep: 4 of 4 ticks delayed by exactly their writes
   halted expiries made late: 2 of 2 ticks delayed by exactly their writes
   ring resets with a frame in the ring: 4 of 4 at their planned edges

   at 870 ps (book_1150)
   setting writes behind a transfer: 8 of 8 entered the ring after it
   surface writes around a transfer: 25 of 25 sampled in their planned cycle, 12 of them held by the interpolation
   record write on a buffered quote: quote taken 36 cycles after the sweep read its record, write at its node 96 cycles later and 125 cycles before the next sweep reads it
   halt trials: 30 of 30 ticks and writes in their planned cycles
   halt writes around the list capture: 15 ticks in a window, 6 with lists on both masks
   halt writes before the list capture: 15 ticks held to the new mask within 32 cycles of y, 15 transferred in x - 301, 9 of them with a list taken in y + 12
   halt writes behind the sell beat: 15 of 15 in their planned cycles, 5, 5 and 5 ticks with their sell beat in y + 11, y + 12 and y + 13
   halt writes held by an interpolation: 15 of 15 in their planned cycles, 15 ticks in x - 301 ahead of them held to the new mask, 10 of them with a list taken in y + 12
   config writes cut by a core reset: 8 of 8 in their planned cycles, 0 of them passed on, with the reset from -4 to 17 cycles after
   halt writes met by a core reset: 3 of 3 sampled 0 to 2 ring edges after it began, 3 of them taken and discarded
   halt write after a core reset: 3 of 3 ticks held to its mask
   clears meeting a tick: 9 ticks taken ahead of the clear, 4 behind it
   clears during a sweep: 80 of 80 requests reached their nodes while it ran
   record writes in a sweep: 4 of 4 ticks delayed by exactly their writes
   halted expiries made late: 2 of 2 ticks delayed by exactly their writes
   ring resets with a frame in the ring: 4 of 4 at their planned edges

The lead trials' line reads "of y" in run 20, while the count is taken
from the cycle in which the frame is driven (Design Review, B5); the label
was corrected after the run (efdab72) and the count is unchanged.

Before and after, on the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - ``test=settings`` at 870 ps
     - fails its own count, 10 of 15
     - passes, every count at its bound
   * - grade's bench, coverage, mutants and gate-level runs
     - open at both levels
     - pass at both levels: bench 16 of 16, coverage 100 % of lines and
       branches, mutants 29 of 30 and 20 of 20 (top), 30 of 30 and 17 of
       20 (partition), gate-level runs 24 of 24
   * - ``HALT`` trials in ``test=settings``
     - 30, at fixed core offsets
     - 60, placed from the ring edges: window, lead, sell-beat and held
   * - bounds checked
     - ``x - 298`` and ``y + 13``, with ``y`` and ``x`` one ring edge late
     - ``x - 298`` and ``y + 13`` at 940 ps, ``x - 301`` and ``y + 13`` at
       870 ps, at the book's own edges
   * - masks 8 and 12 cycles late
     - accepted at 940 ps
     - refused at 940 and 870 ps
   * - masks 1 and 2 cycles early, a held write dropped or 2 cycles late,
       writes ignored after a core reset
     - accepted (tried by hand)
     - refused at 940 and 870 ps
   * - cases of ``make halt-window-cases``
     - 3, at 940 ps
     - 12, each at 940 and 870 ps

Refused cases in run 20:

.. code-block:: text

   unedited sources, +test=core_reset at 0.94 ns: pass
   unedited sources, +test=settings at 0.94 ns: pass
   unedited sources, +test=core_reset at 0.87 ns: pass
   unedited sources, +test=settings at 0.87 ns: pass
   halt_window_held_dropped at 0.94 ns: refused (result differs from the model; BENCH FAIL with 80 errors)
   halt_window_held_dropped at 0.87 ns: refused (result differs from the model; BENCH FAIL with 80 errors)
   halt_window_held_late_2 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 10 errors)
   halt_window_held_late_2 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 10 errors)
   halt_window_lead_330 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 18 errors)
   halt_window_lead_330 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 18 errors)
   halt_window_mask_early_1 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 25 errors)
   halt_window_mask_early_1 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 25 errors)
   halt_window_mask_early_2 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 50 errors)
   halt_window_mask_early_2 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 50 errors)
   halt_window_mask_early_capture at 0.94 ns: refused (result differs from the model; BENCH FAIL with 25 errors)
   halt_window_mask_early_capture at 0.87 ns: refused (result differs from the model; BENCH FAIL with 25 errors)
   halt_window_mask_late_12 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 150 errors)
   halt_window_mask_late_12 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 150 errors)
   halt_window_mask_late_14 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 150 errors)
   halt_window_mask_late_14 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 150 errors)
   halt_window_mask_late_20 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 150 errors)
   halt_window_mask_late_20 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 150 errors)
   halt_window_mask_late_8 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 92 errors)
   halt_window_mask_late_8 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 89 errors)
   halt_window_reset_quiet_150 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 6 errors)
   halt_window_reset_quiet_150 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 6 errors)
   halt_window_trail_26 at 0.94 ns: refused (result differs from the model; BENCH FAIL with 263 errors)
   halt_window_trail_26 at 0.87 ns: refused (result differs from the model; BENCH FAIL with 263 errors)
   halt window cases: 24 passed, 0 failed, at 0.94 0.87 ns, 19 s

Review of the change
--------------------

The bench change was reviewed from the requirements, the specification and
the bench diff, by concrete cases at both periods (Design Review, section
"Review of the testbench at both periods"). The review showed five faults,
B1 to B5: nothing reached the old-mask bound, no write was held by an
interpolation, a write soon after a core reset switched the check off,
the core resets were shorter than specified, and ``HALT_NEAR`` had moved
from the cycle the frame is driven to ``y``. Each was fixed in the bench
and has a refused case or a counted trial.

The grade's top
---------------

Run 19 clocks the grade's merge early, the list capture registers most,
and takes every hold buffer off their data pins (255 in run 17). The
spine count fell from 10 to 4 gcells, and ``top_1150_spine_overflow``
stays listed with that figure after three trials (runs record "Speed grade:
the merge's clock", which also explains the partition's IR drop). Run 20
rebuilt the grade's top byte for byte as run 19.

Run 20
------

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 319dba8 (tag ``v1.3``) with an empty build folder and ``THREADS=8``,
``SIGNOFF_JOBS=4``. It started at 08:00:51 and its last step ended at
10:15:19 (134 minutes); its peak memory was 13.1 GB in one process, with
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

   step                       result     start  seconds  peak_MB
   signoff-expiry-run         pass    08:04:29     1131     5303
   grade-signoff-expiry-run   pass    08:09:11     1217     5302
   signoff-book-run           pass    08:23:20     5186    12617
   signoff-book-eco-run       pass    08:24:38     5232    13064
   grade-signoff-book-run     pass    08:29:27     5154    12429
   equiv-book-eco             pass    09:55:19     1181     3194

Every other step took under 130 s. Of the 57 steps only the three spine
counts failed, the listed items ``top_spine_overflow`` (4 gcells),
``top_eco_spine_overflow`` (3) and ``top_1150_spine_overflow`` (4).

The synthesized netlists of both levels and of the patched top, the routed
DEF, netlist and SPEF of release 1.0's partition and top, release 1.1's
change and the grade's partition are byte for byte run 18's, and the grade's
top is byte for byte run 19's. Sign-off's figures of releases 1.0 and 1.1
equal run 18's, slack, coverage and mutants included (top 29 of 30 and 20
of 20, partition 30 of 30 and 17 of 20, the same four survivors, which
Specification, section "Verification", shows to be invisible at the
ports). Only the power figures moved, by 0.01 % (``book`` 213.122 to
213.152 mW), because the workload run's activity comes from the new bench,
whose ring clock has another phase. The grade's top reads setup +18.7 ps
and hold +7.6 ps in sign-off (+21.3 and +9.5 ps in run 18), 226.0 mW and
0.85 % of IR drop; its partition is run 18's (+7.3 and +6.3 ps, 0.72 %).
``runs/signoff.csv`` changes in those power rows and the grade top's slack,
cell area and wire length, and in nothing else.

Further drc draws of the grade
------------------------------

``make drc-seeds-grade`` ran sign-off's drc with seeds 2 and 3 on the
grade's GDS of both levels, the top's byte for byte run 20's, beside the
draw of each sign-off run. Every draw passed: the partition on 36 of its
168 windows (441 s and 470 s), the top on 362 of its 1,809 (5,104 s and
4,988 s). The windows of the draws may overlap, and the others were not
run.

CI
--

``.ci/run`` on a clean clone of efdab72 with no home folder passed, 15 of
15, in 15 min 43 s, while run 20's last steps ran beside it. The three
releases' source sign-offs now run side by side, and the grade's bench and
coverage at 870 ps join every landing; the grade's mutants run in ``make
signoff`` only.

What failed or stays open
-------------------------

* The three spine counts, listed with their figures.
* The drc deck ran on three draws of windows at each level, not on the
  whole die.
* That a ``HALT`` write was held by an interpolation is not visible at the
  ports. It rests on probes in a copy of the bench, at both periods.
  ``halt_window_held_late_2`` is refused by the two held trials at each
  period whose tick is in ``y + 3`` where ``x - y`` is least, and no count
  guards that pair.
* The bench's counts of ``CONFIG`` and ``HALT`` frames passed on by a node
  that learns of a core reset early were never exercised (0 passed on),
  since the design's node takes them.
* The committed clock phase never makes the two clocks' edges meet. The
  rule for that case was tried only by moving the first ring edge in a
  copy of the bench (Design Review, section "Review of the testbench at
  both periods").
