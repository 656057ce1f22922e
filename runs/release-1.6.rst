Release 1.6: four faults of the book mended in a new layout of the grade
========================================================================

Four faults lay in code that releases 1.0 to 1.5 share (Design Review,
section "Faults of releases 1.0 to 1.5"): a quote held at the top for a
credit was merged into a record written after it (R1), a ``RECORD_READ`` cut
by a core reset left the old staging (R2), a core reset changed the returned
data while the ring node could copy it (R3), and the ready and valid outputs
were high in the first cycle of a core reset at their registers (I1).
Release 1.6 mends them in the RTL (Specification, section "Repairs of
release 1.6") and lays the speed grade out again from synthesis of the
patched sources, as the levels ``expiry_1150_repair`` and
``book_1150_repair``, with the grade's floorplan, pins, budgets and
settings. Releases 1.0 to 1.5, their sources, scripts and layouts, do not
change.

Run 26 built the levels and ran their checks in the main build folder, on
the content of commits 9d71be9 to 093b0ff. Runs 27 and 28, release runs
from clean checkouts, were stopped before release 1.6's steps, run 29
ran release 1.6's steps from a clean checkout of d89de97, and run 30, from
a clean checkout of f41267d, ran 94 of the 96 steps of every release and
was stopped in the last two top sign-offs. Run 31, from a clean checkout of
f1ebbe5, ran to its end, but the kernel killed two of its top sign-offs for
lack of memory. Run 32, from a clean checkout of f80027d, is the release
run: every level of releases 1.0 to 1.6 gives SIGNOFF PASS in it (section
"Release runs").

The repairs
-----------

The RTL patch (``eco/repair_rtl.patch``) changes seven files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``rtl/book/book.sv``
     - marks each ``RECORD_WRITE`` frame for a partition that the top
       samples on ``ring_in`` (a toggle and two copies of its record,
       written in turn), and wires the regions' first reset stages to the
       ports' ready and valid registers
   * - ``rtl/book/quote_router.sv``
     - synchronizes the toggle and drops the quote in its input register if
       it is to the marked record; ``quote_ready`` is also cleared by the
       first reset stage
   * - ``rtl/common/ring_core_port.sv``
     - keeps a raised acknowledge through a core reset until the node's
       request falls, changes the returned data and load flag only while
       acknowledge is low, and acknowledges a request pending at the reset
       with data 0 and the load flag of the operation
   * - ``rtl/expiry/expiry.sv``
     - gives the core side that load flag (``request_load``, a
       ``RECORD_READ`` to an existing lane)
   * - ``rtl/book/reset_control.sv``
     - brings out the west and east columns' first reset stages
   * - ``rtl/book/tick_ingress.sv``, ``rtl/book/result_register.sv``
     - clear ``tick_ready`` and ``result_valid`` from the first stage too

The testbench patch (``eco/repair_tb.patch``) adds the runs of
Specification, section "Verification", and the bind files
``tb/handshake_rules.sv`` and ``tb/case_probes.sv``. On release 1.5's RTL,
at 870 ps and 940 ps:

.. code-block:: text

   quote_write_order  ERROR core cycle 2781: quote held for a credit: the tick at 2379 did not price expiry 5 lane 0 address 238 from the record write alone
   quote_write_order  ERROR core cycle 10501: quote on its way to the partition: the tick at 10099 did not price expiry 5 lane 0 address 220 from the record write alone
   record_read_reset  ERROR core cycle 2441: RECORD_READ with core_rst_n low from 6 cycles after its frame (cut 1): STAGE0 to STAGE7 hold a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5
   rdata_read_reset   ERROR core cycle 10500: read of SPOT with core_rst_n low from 6 cycles after its frame (cut 3): RDATA holds 0000
   reset_ready        ERROR core cycle 1801: idle book: tick_ready 1, quote_ready 1 and result_valid 0 in the first cycle of the core reset at their registers
   handshake_rules    ERROR: tb/handshake_rules.sv:42: book_tb.dut.u_expiry2.u_handshake_rules.held_while_acknowledged: return_data 111700190000600650110f80112ac74 and return_load 1 became 0 and 0 while acknowledge or the node's synchronized acknowledge was high

``core_reset`` fails there too, on the same first-cycle check and on the
assertion (six ``CONFIG`` writes cut by a reset). On release 1.6's RTL every
run passes at both periods, the twelve earlier ones included, with both
bind files.

A mutant that the partition's first sign-off left alive was in the new
code: bit 9 of the request's data stuck at 0 in the load flag, which takes a
``RECORD_READ`` of lane 3 (no partition has it) for lane 1, so that a
discarded one clears the staging. ``record_read_reset`` now also cuts reads
of lane 3 and requires the staging unchanged, and refuses that mutant at
both periods (7 discarded trials fail).

That run reads the design's probes, so it cannot stand in sign-off's
bench, whose twelve runs left the mutant alive in run 26. From commit
d89de97 ``core_reset``, one of the twelve, also cuts 12 reads of lane 3 at
expiry 0 by core resets from 4 cycles before the frame to 7 after, and
reads the staging back at the ports. It fails on the mutant with 9 errors
at 870 ps and at 940 ps:

.. code-block:: text

   ERROR core cycle 7820: RECORD_READ of lane 3 at expiry 0 with core_rst_n low from -4 cycles after its frame: STAGE0 to STAGE7 hold 00000000000000000000000000000000, expected them unchanged

With the probes bound, 8 of the 12 trials at 870 ps (9 at 940 ps) are
discarded before the core performs them. Sign-off's mutant check of the
partition then catches the mutant in ``core_reset`` (run 29).

Layout
------

Both levels were laid out with the grade's flow from synthesis of the
patched copy. Three layouts of the top were made; the partition's first
stands.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - layout
     - what happened
     - change that followed
   * - the grade's settings
     - sign-off's timing checks pass (slack 36 of 36), but the spare check
       finds ``u_merge_chain.g_chain[2].u_chain.sell[0]`` 30.02 um from its
       nearest cluster (reach 30 um); the spare stage had placed every
       register within 28.0 um after global placement, and the register
       moved 2.02 um after it
     - the spare lattice keeps 3 um of the reach (``SPARE_MARGIN = 3`` in
       ``flow/book_1150_repair/config.mk``)
   * - spare margin 3 um
     - every register within 27.22 um of a complete cluster; sign-off's
       electrical check fails on ``u_expiry7/scan_en``, 395 ps against the
       pin's 172 ps, and on its driver ``rebuffer482/Y``, 373 ps against 320
       ps. The buffer, added by timing-driven placement, drives 61 um of
       wire from a BUFx2. The flow holds ``scan_en`` at 0 by case analysis,
       and with it held OpenSTA reports no slew violation (0, against 2 with
       it free), so no repair saw the net
     - a stage on the routed top after the hold repair repairs the
       electrical limits with ``scan_en`` and ``test_mode`` free
       (``flow/scripts/book_1150_repair_eco.tcl``)
   * - with the stage
     - the hold repair adds one buffer; the electrical repair adds one
       buffer (``load_slew12935``, BUFx5) and resizes two cells, and leaves
       0 slew violations, setup +25.1 ps and hold +8.3 ps in the stage's own
       timing; router DRC 0
     - none

The stage's report:

.. code-block:: text

   round 1: register ends under the hold margin of 8 ps at the fast corner: 1
     u_tick_ingress.sequence_number[6]$_SDFFE_PP0P_/D             hold    5.1 ps  setup   84.7 ps
   after: 1 buffers, worst setup 25.1 ps (slow), worst hold 8.3 ps (fast), 0 ends under the margin
   electrical, with scan_en and test_mode free: 2 max slew violations
     rebuffer482 BUFx2_ASAP7_75t_SL
     rebuffer486 INVx1_ASAP7_75t_SL
     load_slew12935 BUFx5_ASAP7_75t_R
   electrical, after: 3 cells added or resized, 0 max slew violations, worst setup 25.1 ps (slow), worst hold 8.3 ps (fast)

Run 26
------

Run 26 is the build of both levels in the main build folder with
``THREADS=8``, and their sign-offs with ``--record`` (the partition with
``-j 4``, then the top with ``-j 12``), which wrote the levels' rows in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS expiry_1150_repair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book_1150_repair: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutants are 29 of 30 and 17 of 20 caught. Its survivor in new code, bit 9 of the request's data stuck at 0 in the load flag, is refused by the lane-3 trials of ``record_read_reset`` on a mutated copy at both periods, but that run reads the design's probes and is not in sign-off's bench. The top's are 29 of 30 and 20 of 20, and its survivor is release 1.5's (``block_count >= 3'd2`` in the tick ingress). The top's power is 225.2 mW and its static drop 0.84 %, the partition's 27.6 mW and 0.36 %.

The figures against release 1.4's grade (run 23) and release 1.5's top (run
24):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 23)
     - release 1.5 (run 24)
     - release 1.6 (run 26)
   * - sign-off, partition, setup (SS) and hold (FF)
     - +19.6 / +8.3 ps
     - as release 1.4
     - +8.0 / +7.2 ps
   * - sign-off, top, setup (SS) and hold (FF)
     - +16.7 / +8.9 ps
     - +19.6 / +8.9 ps
     - +31.8 / +6.1 ps
   * - flat timing, func, setup (slow) and hold (fast)
     - +9.7 / +8.9 ps
     - +12.1 / +8.9 ps
     - +9.4 / +8.9 ps
   * - flat timing, shift, setup (slow) and hold (fast)
     - +294.7 / +8.9 ps
     - +294.9 / +8.9 ps
     - +203.1 / +8.9 ps
   * - worst budget pin, slow and fast
     - +32.8 / +14.8 ps
     - as release 1.4
     - +22.3 / +12.4 ps
   * - worst budget pair, slow and fast
     - +86.3 / +13.6 ps
     - as release 1.4
     - +55.9 / +14.2 ps
   * - insertion (slow), skew
     - 462.1 to 519.6 ps, 57.4 ps
     - as release 1.4
     - 465.7 to 523.0 ps, 57.3 ps
   * - SLVT share, top and partition
     - 15.2 %, 9.2 %
     - as release 1.4
     - 14.3 %, 8.6 %
   * - spine gcells over, global route
     - 1
     - 2 (fresh global route)
     - 7
   * - spare clusters complete, worst register (partition, top)
     - 29, 45; 18.25 um, 28.24 um
     - 29, 43; 18.25 um, 38.83 um
     - 29, 45; 18.63 um, 27.22 um
   * - hold buffers on the routed top
     - 7
     - 7
     - 1, and the electrical repair's 1 buffer and 2 resized cells
   * - scan shift
     - 9 chains, 47,389 flops
     - 9 chains, 47,389 flops
     - 9 chains, 47,435 flops

The own checks of run 26 (``make repair-TARGET``), on the final layout:

.. code-block:: text

   repair-spare-list              pass
   repair-reports                 pass
   repair-scan-shift-expiry       pass
   repair-scan-shift-book         pass
   repair-reset-x                 pass
   repair-expiry-check-floorplan  pass
   repair-book-check-floorplan    pass
   repair-book-spine-overflow     fail   7 gcells over capacity, by up to 1 track
   repair-expiry-image            pass
   repair-book-image              pass
   repair-book-congestion-map     pass
   repair-handoff-complete        pass
   repair-interface-rules         pass   16 runs on the RTL
   repair-interface-rules-netlists  pass   12 and 12 runs on the synthesized and routed netlists
   repair-equiv-final             pass   EQUIVALENT for both levels
   repair-pins-equal              pass
   repair-spares-check            pass
   repair-spares-check-band       fail   spare_c26_nor0, spare_c26_xor, spare_c34_nand0 0.090 um deep
   repair-spares-images           pass

The two failures are listed in ``signoff/pending``
(``top_1150_repair_spine_overflow``, ``top_1150_repair_spare_band``).

Release runs
------------

Run 27 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
093b0ff, started at 11:43. It rebuilt release 1.0's synthesized netlists
and routed DEF of both levels byte for byte as the main build, and its
release 1.0 partition sign-off passed. At 12:25 the kernel ran out of
memory, with a CI run and run 26's top sign-off beside it, and killed the
sign-off of release 1.0's top. The run was stopped at 13:23, before any of
release 1.6's steps, to give the machine to run 26's recorded sign-offs.

Run 28 was the same command with ``THREADS=8 SIGNOFF_JOBS=4`` from a clean
clone of d732a88, started at 16:12, with RTL simulations of the bench
change (16:21 to 16:33), a partial sign-off of it (17:00 to 17:20) and run
29 (from 18:57) beside it. Releases 1.0 to 1.4 ran every step, and every
sign-off passed:

.. code-block:: text

   SIGNOFF PASS expiry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS book_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS expiry_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Their figures, rewritten by ``--record``, left ``runs/signoff.csv``
unchanged. Of the other steps only the listed ones failed: the three spine
counts and the grade's spare band. The three top sign-offs ran side by side
for 9,470 to 9,525 s each (5,050 to 5,346 s in run 23), and release 1.6's
steps waited behind release 1.1's, and release 1.5's behind the grade's
checks, so the run would have ended about seven hours after its start. It
was stopped at 20:28, once releases 1.0 to 1.4 had ended. Release 1.5's
top sign-off and its equivalence run had been stopped at 20:02 and 20:14 to
give the machine to run 29, so release 1.5's steps do not count, and
release 1.6's had not begun. ``make signoff`` now runs the
layouts and the partition sign-offs side by side, the five top sign-offs in
three slots and each release's checks beside the sign-offs that follow
(commit 0e540e2), which run 30 used.

Run 29 ran release 1.6's 24 steps from a clean clone of d89de97, after
release 1.0's three layout steps (release 1.6's pins are held to release
1.0's), with ``THREADS=8`` and ``--record``. The partition's sign-off ran
at ``-j 5`` and the own checks beside it, as ``make signoff`` now runs
them. The top's sign-off at ``-j 5``, beside a CI run, had 28 of its 362
drc windows done after 2,596 s and was stopped; it ran again alone at
``-j 12``, as in run 26. The synthesized netlists and the routed DEF, netlist and SPEF of both
levels are byte for byte run 26's, and so are the reports of flat timing,
insertion, port budgets and cell shares. Every step passed but the two
listed ones and the stopped first attempt at the top's sign-off:

.. code-block:: text

   SIGNOFF PASS expiry_1150_repair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book_1150_repair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone without the locked files beside
it; run 26 passed it at both levels. With the bench of d89de97 the
partition's mutants are 30 of 30 and 17 of 20 caught, and the three
survivors in control logic are release 1.0's (Specification, section
"Verification"). The top's are 29 of 30 and 20 of 20, with release 1.0's
survivor in the tick ingress. The other figures equal run 26's. A partial
sign-off of d89de97 (``--only lock,design,bench,coverage,mutants``, 17:00 to
17:20) had first given the partition's 30 of 30; the top's mutant check in
it stopped on an error of the command itself (``prlimit: failed to
execute ... test=clear.sh: Text file busy``), and it passed in run 29.

.. code-block:: text

   step                             result    start  seconds  peak_MB
   synth                            pass   18:57:23       55      648
   handoff-expiry                   pass   18:58:18      206     1006
   handoff-book                     pass   19:01:44      289     1850
   repair-synth                     pass   19:06:33       62      669
   repair-handoff-expiry            pass   19:07:35      255     1013
   repair-handoff-book              pass   19:11:50      365     1898
   repair-spare-list                pass   19:17:55       15      171
   repair-signoff-expiry-run        pass   19:18:11     2344     5365
   repair-signoff-book-run          fail   19:57:15     2596    13173
   repair-signoff-book-run          pass   20:40:44     3263    12838
   repair-reports                   pass   19:18:11      431     1484
   repair-scan-shift-expiry         pass   19:25:22        7      187
   repair-scan-shift-book           pass   19:25:28       37      566
   repair-reset-x                   pass   19:26:06        2      105
   repair-expiry-check-floorplan    pass   19:26:08       11      208
   repair-book-check-floorplan      pass   19:26:19       32      358
   repair-book-spine-overflow       fail   19:26:51        7      180
   repair-expiry-image              pass   19:26:58       12      235
   repair-book-image                pass   19:27:10       20      444
   repair-book-congestion-map       pass   19:27:29       14      297
   repair-interface-rules           pass   19:27:44      106      647
   repair-interface-rules-netlists  pass   19:29:30       80      562
   repair-equiv-final               pass   19:30:50       62     1345
   repair-pins-equal                pass   19:31:53        3      167
   repair-spares-check              pass   19:31:56       25      171
   repair-spares-check-band         fail   19:32:21       10      171
   repair-spares-images             pass   19:32:31       17      434
   repair-handoff-complete          pass   19:32:49       40      937

Run 30 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=4`` from a clean clone of f41267d with an empty build folder,
on the schedule of 0e540e2 and with nothing else on the machine. It started
at 22:22:47. By 02:38:12 it had ended 94 of its 96 steps, and the six
sign-offs among them passed:

.. code-block:: text

   SIGNOFF PASS expiry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS book_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS expiry_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS book_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS expiry_1150_repair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged. The
synthesized netlists and the routed DEF, netlist and SPEF of release 1.0's
and release 1.6's levels are byte for byte those in the main build folder,
where release 1.6's come from run 26. Of the 94 steps only the eight that check the listed pending items
failed: the spine counts of releases 1.0, 1.1, 1.4 and 1.6, the two of
release 1.5, and the spare bands of releases 1.4 and 1.6.

The longest steps:

.. code-block:: text

   step                       part            result    start  seconds  peak_MB
   signoff-book-eco-run       1.1-top         pass   23:09:37     9540    13789
   signoff-book-run           1.0-top         pass   23:09:37     9505    13136
   grade-signoff-book-run     grade-top       pass   23:25:37     9400    13210
   repair-signoff-expiry-run  1.6-partition   pass   22:39:11     2849     5371
   grade-signoff-expiry-run   grade-partition pass   22:38:33     2821     5368
   signoff-expiry-run         1.0-partition   pass   22:29:49     2388     5303
   equiv-book-eco             1.1-checks      pass   01:57:41     2379     3267
   grade-equiv-book-1150-eco  1.5-checks      pass   22:47:55     1872     3619

The first three top sign-offs ran side by side at ``-j 4`` for 9,400 to
9,540 s each, with the machine's load at about 12 of its 15 cores. The last
two, release 1.5's (``grade-signoff-book-1150-eco-run``) and release 1.6's
(``repair-signoff-book-run``), started at 01:48, and from 02:38 they ran
alone, with the load at 8. By 03:15 each had passed every check but drc and
the four that close a run (levels, goals, faults and record). At 03:50 they
had 220 and 205 of their 362 drc windows done, about 3 windows a minute
each in the last half hour, so they would have ended near 04:40, about six
hours and twenty minutes after the start. The run was stopped at 03:50, and
release 1.5's and release 1.6's top sign-offs do not count in run 30. Run
29 gives release 1.6's top SIGNOFF PASS on the same sources, and run 25
release 1.5's.

Run 31 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
clone of f1ebbe5 with an empty build folder, on the schedule of 88ef7b0
(the first three top sign-offs at ``-j 5``, the last two at ``-j 7``), with
nothing else on the machine. It started at 04:16:40 and ran to its end at
09:44:44, after 5 h 28 min. The layouts and the three partition sign-offs passed:

.. code-block:: text

   SIGNOFF PASS expiry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS expiry_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS expiry_1150_repair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.0's and release 1.1's top sign-offs started together at 05:08:06
and the grade's at 05:25:06. At 05:35:36 the kernel ran out of memory and
killed the sign-off of release 1.0's top (``signoff-book-run``, 1,652 s in,
its main process at 10.5 GB), and at 05:52:35 the grade's
(``grade-signoff-book-run``, 1,650 s in, 12.0 GB). Both had passed every
check that had ended (release 1.0's up to crossings, the grade's up to
macros). Release 1.5's top then started in release 1.0's slot at 05:35:37,
and release 1.6's in release 1.1's at 07:48:01. The other top sign-offs
passed:

.. code-block:: text

   SIGNOFF PASS book_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS book_1150_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS book_1150_repair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged. The synthesized netlists and the routed DEF, netlist and SPEF of release 1.0's and release 1.6's levels are byte for byte those in the main build folder. Release 1.6's top gives setup +31.8 ps and hold +6.1 ps, as in run 29. Of the other steps only the eight that check listed pending items
failed: the spine counts of releases 1.0, 1.1, 1.4 and 1.6, the two of release 1.5, and the spare bands of releases 1.4 and 1.6. The top and partition sign-offs and the longest
checks:

.. code-block:: text

   step                             part          result    start  seconds  peak_MB
   signoff-book-run                 1.0-top       fail   05:08:06     1652    12535
   signoff-book-eco-run             1.1-top       pass   05:08:06     9596    13596
   grade-signoff-book-run           grade-top     fail   05:25:06     1650    12604
   grade-signoff-book-1150-eco-run  1.5-top       pass   05:35:37     6974    13814
   repair-signoff-book-run          1.6-top       pass   07:48:01     7002    13343
   grade-signoff-expiry-run         grade-partition pass 04:34:38     3024     5365
   repair-signoff-expiry-run        1.6-partition pass   04:35:30     2967     5366
   signoff-expiry-run               1.0-partition pass   04:24:47     2599     5304
   equiv-book-eco                   1.1-checks    pass   07:59:26     2710     3180
   grade-equiv-book-1150-eco        1.5-checks    pass   04:44:19     1916     3441

The run is not a passing release run: two of its 96 steps were killed by
the kernel, not failed by a check. Release 1.0's top sign-off was run again
in the same build folder (``make signoff-book-run SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_JOBS=7``) from 07:32, beside release 1.6's: it gave SIGNOFF PASS (28 passed, the lock not applicable in the clone) in 7,024 s, with a peak of 13,074 MB in its largest process, and left ``runs/signoff.csv`` unchanged.
The grade's top sign-off was not run again; run 30 passed it on the same
sources.

From 05:56 the memory of each sign-off was sampled every 15 s (the form of
``scripts/signoff_memory.py`` that c56df4a adds to ``make signoff``; the
samples before 06:26 came from an earlier copy that wrote ``avail`` for
``available``). A top's process tree was largest in its first 2,000 s: up
to 17.5 GB at ``-j 7`` in its first checks (release 1.6's at 07:54, with 17
processes) and 21.0 to 23.2 GB between about 1,300 and 1,950 s, from bench
to lvs (release 1.5's at 06:04:53, release 1.0's rerun at 07:54:36, release
1.6's at 08:14:27, each with 5 processes). In its drc it held about 9 GB at
``-j 5`` and 10.5 GB at ``-j 7``. The least available memory was 9.4 GB, at
07:54:36, with release 1.0's rerun near its peak and release 1.6's top in
its first checks. Three tops that start within 17 minutes of each other
have their peaks together, which the machine's 47 GB does not hold.

Since c56df4a ``make signoff`` starts the top sign-offs one at a time, in
the order release 1.0, 1.6, 1.1, the grade and 1.5, at most three at once,
2,000 s apart and only with 25 GB available, so that only one is in its
first 2,000 s while the others are in their drc; the first three get
``-j 5`` and the last two ``-j 7``. Each release's checks run right after
its layouts, beside the partition sign-offs. The schedule was checked with
every step replaced by a stub; from the figures of runs 30 and 31 a whole
run should take about five and a quarter hours. Run 32 is the first run
made with it.

Run 32 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
clone of f80027d with an empty build folder, on the schedule of c56df4a,
with nothing else on the machine. It started at 10:23:48 and ran to its end
at 16:06:05, after 5 h 42 min. The layouts and the three partition sign-offs passed:

.. code-block:: text

   SIGNOFF PASS expiry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS expiry_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS expiry_1150_repair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The five top sign-offs started at 11:24:45 (release 1.0), 11:58:07 (release 1.6), 12:31:28 (release 1.1), 13:51:30 (the grade) and 14:25:09 (release 1.5), and none was
killed. Each passed:

.. code-block:: text

   SIGNOFF PASS book: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS book_1150_repair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS book_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS book_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS book_1150_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged. The synthesized netlists and the routed DEF, netlist and SPEF of
release 1.0's and release 1.6's levels are byte for byte those in the main
build folder. Release 1.6's top gives setup +31.8 ps and hold +6.1 ps and
its partition +8.0 ps and +7.2 ps, as in runs 29 and 31. Of the other steps only the eight that check listed pending
items failed: the spine counts of releases 1.0, 1.1, 1.4 and 1.6, the two of release 1.5, and the spare bands of releases 1.4 and 1.6. The top and partition sign-offs and the longest
checks:

.. code-block:: text

   step                             part            result  start     seconds  peak_MB
   signoff-book-run                 1.0-top         pass    11:24:45     8794    13015
   repair-signoff-book-run          1.6-top         pass    11:58:07     8634    13020
   signoff-book-eco-run             1.1-top         pass    12:31:28     9131    14642
   grade-signoff-book-run           grade-top       pass    13:51:30     6564    13435
   grade-signoff-book-1150-eco-run  1.5-top         pass    14:25:09     6056    14100
   signoff-expiry-run               1.0-partition   pass    10:33:24     3070     5299
   grade-signoff-expiry-run         grade-partition pass    10:45:19     3616     5366
   repair-signoff-expiry-run        1.6-partition   pass    10:46:34     3544     5366
   equiv-book-eco                   1.1-checks      pass    11:03:25     2795     3168
   grade-equiv-book-1150-eco        1.5-checks      pass    10:58:29     2186     3463

Each top's process tree peaked at 19.4 to 24.0 GB in its first 2,000 s
(release 1.1's at 12:57:32, 1,564 s in) and each partition's at 9.2 to
10.5 GB. The least available memory was 8.4 GB, at 12:57:32, with release
1.1's top at its peak and releases 1.0's and 1.6's in their drc. No step
was killed.

Run 32 is the release run of release 1.6: every level of releases 1.0 to
1.6 gives SIGNOFF PASS from one clean checkout, and the project's own checks
fail only on the listed items.

Not run, and open
-----------------

* 7 spine gcells one track over at the repaired top's global route, and 3
  spare cells 0.090 um inside the spine band (``signoff/pending``).
* The runs that read the design's probes and the handshake assertion run
  on the RTL only.
* The order of a forwarded quote and the partition's write rests on the
  ring period of 4 ns; the margin is two core cycles at 870 ps and 940 ps
  (Specification, section "Repairs of release 1.6"), and no bench run
  varies the ring period.
