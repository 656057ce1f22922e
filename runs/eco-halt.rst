Release 1.1: the halt mask as an ECO on the routed top
=======================================================

The trading side needs to leave one expiry out of the book-wide result while
its market is halted. Release 1.1 adds the ``HALT`` register (Interface,
section "Halted expiries") as a functional change to release 1.0's routed
top, so the partition, its eight placements, the pin plan and the budgets
stay as released. The plan of the change is in Specification, section "Halt
mask", and its review in Design Review, section "Review of the halt mask".

The patch
---------

``eco/halt_rtl.patch`` changes three files of the top (``book.sv``,
``merge_chain.sv`` and ``surface_interp.sv``): 23 lines added and 2
changed. ``eco/halt_tb.patch`` adds the cases to the testbench and the
reference model. ``make eco-sources`` applies both to copies of ``rtl/`` and
``tb/``, and ``make synth-eco`` synthesizes the patched top: 33,822 cells
against release 1.0's 33,627 (sign-off's ``synth_cells``, which leaves out
the eight partition instances). Compared register by register, only the
eight new flops, bits 7:0 of the core's return data and the 1,728 capture
bits have a new next-state function.

The script
----------

``flow/scripts/book_eco.tcl`` runs in the flow's variant ``eco`` on release
1.0's ``6_final.odb`` and writes ``6_1_fill.odb``, from which the flow's
last stage writes the DEF, netlist, SPEF and GDS. A run of the script takes
about 15 s, so each round ran it whole from release 1.0's database. It took
seventeen rounds to reach a clean result. Each failure was read from the log
or from sign-off's ``frozen`` and ``parasitics`` checks, and fixed in the
script.

.. list-table::
   :header-rows: 1

   * - rounds
     - what failed
     - cause and fix
   * - 1
     - no cell read from the resynthesized netlist
     - Tcl takes the greed of a whole regular expression from its first
       quantifier, so one match spanned the file. Statements are now split
       at semicolons first.
   * - 2
     - a partition's list pin had no driver
     - The netlist joins a bus pin to a list of nets, which is now read most
       significant bit first.
   * - 3
     - the sweep of dead logic read a removed net
     - Candidates are kept by name and looked up again.
   * - 4 to 7
     - the legalizer found no room, then moved 95 new cells up to 137 um
     - The centres counted the middle of a partition for its pins. Pins now
       count at their own place.
   * - 8, 9, 11
     - errors of the script itself
     - An option that the slack report lacks, a filler cell under
       dont_touch, and supply nets made dont_touch.
   * - 10, 12
     - 526 cells of release 1.0 moved (``cells_moved``) and 1,867 nets were
       rerouted
     - The repair legalized its buffers by moving old cells. Every old cell
       is now held from the start, and the repair may touch only the new
       cells and nets.
   * - 13
     - with the old cells held and the filler cells in place the repair
       found no room: 707 buffers, 1,819 failing ends, an illegal placement
     - The filler cells are taken out for the change and put back at its
       end, under names of their own.
   * - 14
     - sign-off's ``parasitics`` found 17 nets unrouted or open
     - New names were written with bare brackets, which the DEF reader takes
       as bus bits. Names are now escaped as the database keeps them. The
       ``HALT`` flops were made scan flops in the same round (review finding
       H7).
   * - 15, 16
     - a connection to the scan enable tree was refused, and a new flop was
       looked up by its escaped name
     - That tree is dont_touch in release 1.0, so the one connection opens
       it and closes it again.
   * - 17
     - none
     - 341 cells added, 114 removed, none moved or resized, 0 router DRC.

Release run
-----------

Run 14 is ``make signoff`` on a fresh clone of commit e9614db with an empty
build folder, ``SIGNOFF_JOBS=6``, ``SIGNOFF_FLAGS=--record`` and
``THREADS=8``, on a new machine with sign-off 1.6d. It rebuilt release 1.0's
two levels from ``rtl/`` and the layout scripts, ran their sign-off and the
project's checks, and then built and signed off the change on top of them.
Its steps took 9,085 s in all (``build/signoff-steps.txt``). Every step
passed except the two spine counts, which are listed in ``signoff/pending``.

Release 1.0 came out as in runs 12 and 13: SIGNOFF PASS at both levels (28
checks for the partition, 29 for the top), every figure that sign-off
records equal to those in ``signoff.csv``, and every figure of the project's
reports equal to run 12's.

.. list-table::
   :header-rows: 1

   * - step of the change
     - result
     - seconds
     - peak MB
   * - synth-eco (patched top, 33,822 cells)
     - pass
     - 9
     - 582
   * - book-eco (the script on release 1.0's ``6_final.odb``, final report,
       SPEF and GDS)
     - pass
     - 56
     - 1,951
   * - signoff-book-eco-run
     - SIGNOFF PASS, 30 checks
     - 2,957
     - 13,607
   * - reports-eco (flat timing, insertion, SLVT share, port budgets)
     - pass
     - 122
     - 1,473
   * - scan-shift-book-eco
     - pass, 9 chains, 47,389 flops
     - 5
     - 573
   * - reset-x-book-eco
     - pass
     - 0
     - 101
   * - book-eco-spine-overflow
     - fail, 3 gcells one track over (pending)
     - 9
     - 1,133
   * - book-eco-image
     - pass, picture unchanged
     - 6
     - 303
   * - handoff-eco
     - pass, 25 files with their manifest
     - 324
     - 1,853
   * - interface-rules-netlists-eco
     - pass, 12 of 12 runs on the synthesized and on the routed netlist
     - 32
     - 595
   * - equiv-book-eco
     - EQUIVALENT
     - 1,278
     - 5,372

Sign-off lines of the changed top::

    PASS  frozen       7 of 7 items passed, 153 s
        note: placement: frozen.except allows 114 changes
        note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        36 of 36 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  gatesim      24 of 24 items passed, 918 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 2950 s
        note: the deck ran on 362 of the die's 1809 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS book_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable because the run wrote its figures
(``--record``): the rows ``book_eco`` of ``signoff.csv`` are run 14's,
and run 15 wrote the same values.

``handoff-eco`` in run 14 also rebuilt release 1.0's top: it named the
changed top's reports folder by ``REPORTS_DIR``, which the flow's own make
reads too, and its rule asked for release 1.0's top first. The rebuilt top
was equal in content (the same ``6_final.odb`` checksum, netlist and SPEF,
and a GDS that differs only in its header's date), so no figure changed.
Commits f26b35b and 4a96107 take that prerequisite out of ``handoff-eco``,
which then took 50 s on run 14's build.

Before and after
----------------

Both columns come from run 14: release 1.0 as it rebuilt, and the change
made on that database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` added)
   * - cells added, removed, moved, resized (``frozen``)
     - 
     - 341, 114, 0, 0 (goals: at most 450 added, none moved)
   * - nets rerouted
     - 
     - 754 (goal: at most 1,600)
   * - synthesized cells of the top (``synth_cells``, without the eight
       partition instances)
     - 33,627
     - 33,822
   * - placed cells of the top, cell area, utilization
     - 42,465, 6,529.5 um2, 70.18 %
     - 42,692, 6,555.4 um2, 70.20 %
   * - wire length, vias
     - 734,931 um, 481,501
     - 758,396 um, 488,079
   * - setup slack, sign-off, func (SS)
     - +46.7 ps
     - +46.7 ps
   * - hold slack, sign-off, func (FF, SS)
     - +6.1 ps, +22.2 ps
     - +5.8 ps, +22.2 ps
   * - setup slack, sign-off, shift (SS)
     - +261.1 ps
     - +261.0 ps
   * - timed endpoints
     - 37,693
     - 37,725
   * - flat timing, func, setup (slow, fast)
     - +11.3, +250.8 ps
     - +11.3, +250.8 ps
   * - flat timing, func, hold (fast, slow)
     - +9.2, +22.2 ps
     - +9.2, +22.2 ps
   * - flat timing, shift, setup (slow, fast)
     - +260.3, +544.6 ps
     - +260.3, +544.2 ps
   * - flat timing, shift, hold (fast, slow)
     - +9.2, +22.2 ps
     - +9.2, +22.2 ps
   * - port budgets, worst pin (slow; fast, hold)
     - +47.1 ps (``u_expiry6/sweep_ready``); +4.1 ps
       (``u_expiry0/best_buy[95]``)
     - +43.7 ps (``u_expiry6/sweep_ready``); +3.8 ps
       (``u_expiry0/best_buy[95]``)
   * - port budgets, worst pair (slow, func; fast)
     - +150.0 ps; +1.5 ps
     - +149.7 ps; +1.6 ps
   * - insertion and skew, slow
     - 404.3 to 435.9 ps, 31.6 ps, at 45,732 pins
     - 405.3 to 436.2 ps, 30.9 ps, at 45,740 pins
   * - insertion and skew, fast
     - 237.9 to 271.3 ps, 33.4 ps
     - 238.3 to 271.5 ps, 33.2 ps
   * - SLVT share of the top
     - 13.9 % of 42,465 cells
     - 14.0 % of 42,692 cells
   * - power, workload run (typical corner), leakage
     - 213.12 mW, 0.088 mW
     - 213.14 mW, 0.090 mW
   * - static IR drop
     - 0.80 %
     - 0.80 %
   * - scan shift
     - 47,381 flops in 9 chains
     - 47,389 flops in 9 chains
   * - spine gcells one track over, fresh global route of the routed top
     - 3
     - 3
   * - gate-level runs, mutants, coverage
     - 24 of 24; 29 of 30 and 20 of 20; 100 % and 100 %
     - 24 of 24; 29 of 30 and 20 of 20; 100 % and 100 %
   * - tick interval, latency (sign-off bench)
     - 256, 280 cycles
     - 256, 280 cycles
   * - equivalence with the RTL
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` and ``rtl`` pass; ``make equiv-book-eco`` EQUIVALENT

The spine count of release 1.0 in this table comes from the same fresh
global route of its routed top: ``make book-eco-spine-overflow`` with
``BOOK_ECO_RESULTS``, ``BOOK_ECO_FLOW`` and ``BOOK_ECO_CONGESTION`` set to
release 1.0's results, flow and reports, run by hand on run 14's build. It
gave the same 3 gcells, with the worst at the same place (292.98, 115.71
um). Release 1.0's own figure of 4 comes from its flow's global route
before the clock tree (``make book-spine-overflow``, also 4 in run 14). The
change adds no congested gcell.

The fast-corner hold at the top moved from +6.1 to +5.8 ps, and the worst
port budget pin from +4.1 to +3.8 ps and from +47.1 to +43.7 ps; the paths
behind these moves were not traced.

The window check tightened, and run 15
--------------------------------------

Run 14's bench took the window of Interface, section "Halted expiries",
wider than the specification allows: it required the new mask only for
ticks transferred 250 cycles before the acknowledged frame, not 298, and the
old mask only for sell beats before the write's frame was driven, not up to
``y + 13``. A copy of ``merge_chain.sv`` in which each list takes the mask
as it was 8, 12, 20 or 40 cycles earlier passed its ``+test=settings`` in
all four cases. Two changes to ``eco/halt_tb.patch`` followed, with the RTL
patch unchanged:

* Commit 83212ed checks the window at the specification's bounds as the
  bench sees the ring: the new mask for ticks transferred 298 cycles or
  fewer before the cycle in which it samples the acknowledged frame, and the
  old mask for sell beats less than 17 cycles after the cycle in which it
  drives the frame (``y`` is 4 or 5 cycles later). Read from the bench, its
  window is wider than the specification's only by the ring clock's
  sampling: at most one cycle at its start and 4 or 5 at its end. It still
  passed all four late masks, since every one of its writes fell inside the
  window, where either mask may apply.
* Commit e0f3afa adds fifteen ticks whose writes come 242 to 246 cycles
  after the transfer, so that the new mask must apply to lists taken fewer
  than 32 cycles after the frame is driven, and fails the run unless all
  fifteen are so checked. Masks 14, 16, 18, 20 and 40 cycles late then fail
  the bench with results that differ from the model; masks 8 and 12 cycles
  late still pass it (below, "What was not done or stays open").

``make halt-window-cases``, in CI and in ``make signoff``, keeps three of
these as cases that must be refused while the unedited sources pass: the
bench with 330 in place of 298, the bench with 30 in place of 17, and the
mask 20 cycles late. The rule was seen to fail on two bad cases, one that
changed nothing and one that widened the bench's window (290 in place of
298), which the design passes.

Run 15 is ``make signoff`` on a fresh clone of commit e0f3afa with an empty
build folder, ``SIGNOFF_JOBS=6``, ``SIGNOFF_FLAGS=--record`` and
``THREADS=8``, on a replaced machine with sign-off 1.6d. Its steps took
9,468 s in all. Every step passed except the two spine counts (4 gcells at
release 1.0's global route, 3 in the fresh global route of the changed top,
both as in run 14). SIGNOFF PASS for the partition (28 checks), release
1.0's top (29) and the changed top (30, ``frozen`` 7 of 7 with the same 114
placement and 8 clock tree exceptions, ``goals`` 5 of 5, ``bench`` 16 of 16
with the new cases, ``gatesim`` 24 of 24, ``mutants`` 2 of 2). Sign-off's
``--record`` left ``signoff.csv`` unchanged: every figure it records for
the three levels equals run 14's. The project's reports of the changed top
equal run 14's as well (flat timing, port budgets, insertion and skew, SLVT
share, scan shift of 47,389 flops in 9 chains), ``equiv-book-eco`` gave
EQUIVALENT, ``interface-rules-netlists-eco`` passed its twelve runs on both
netlists with the new bench, and the committed pictures were redrawn
unchanged. ``signoff-book-eco-run`` took 3,299 s, since the two drc draws
below ran beside it.

Sign-off lines of the changed top in run 15 (excerpt)::

    PASS  frozen       7 of 7 items passed, 126 s
        note: placement: frozen.except allows 114 changes
        note: clock_tree: frozen.except allows 8 changes
    PASS  slack        36 of 36 items passed, 305 s
    PASS  bench        16 of 16 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 1051 s
    PASS  mutants      2 of 2 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 3291 s
        note: the deck ran on 362 of the die's 1809 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS book_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Further drc draws
-----------------

``make -j2 drc-seeds-eco DRC_JOBS=3`` on run 15's build ran sign-off's drc
on the changed top's GDS with seeds 2 and 3, beside the run's own draw.
Each draw covered 362 of the die's 1,809 windows and passed (3 of 3 items;
5,118 s and 5,022 s). As for release 1.0's draws, the windows of the three
draws may overlap, and the remaining windows were not run.

What was not done or stays open
-------------------------------

* The spine counts of both tops stay over (3 gcells on the changed top, as
  on release 1.0's routed top), listed in ``signoff/pending`` as
  ``top_eco_spine_overflow``.
* Sign-off's drc ran on three draws of 362 of the 1,809 windows of the
  changed top (run 15 and section "Further drc draws"), not on the whole
  die.
* The bench passes a mask that acts 8 or 12 cycles late (section "The
  window check tightened, and run 15"). Its window ends one ``ring_clk``
  period later than the specification's, and its early writes are checked
  on lists taken up to 32 cycles after the frame is driven, which a mask
  that changes that late can still reach. The specification's bound on the
  change itself (5 to 12 cycles after ``y``) is checked no closer than that.
  At the ports the design keeps some margin on the bound of ``x - 298``:
  with 302 in place of 298 the bench passes ``+test=settings``, and with
  304 to 310 its only error is its own count of ticks inside the window
  (318 gives a result that differs from the model). A mask 8 cycles late
  may therefore still meet that bound; one 12 cycles late was not shown to
  break it or to meet it.
  Release 1.3 closes this: its bench takes ``y`` and ``x`` at the book's
  own ring edges and refuses masks 8, 12, 14 and 20 cycles late at 940 and
  870 ps (runs record "Release 1.3: the testbench at both clock ratios").
* The surviving top mutant is release 1.0's (``block_count >= 3``), shown
  in Specification, section "Verification", to be invisible at the ports.
