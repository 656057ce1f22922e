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

Results
-------

Round 17, before the release run, gave these figures. The release run's
figures are in section "Release run".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 13)
     - after the change (round 17)
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - 
     - 341, 114, 0, 0 (goals 450 and 0)
   * - nets rerouted
     - 
     - under 1,600 (goal)
   * - setup slack, sign-off (SS)
     - +46.7 ps
     - +46.7 ps
   * - hold slack, sign-off (FF)
     - +6.1 ps
     - +5.8 ps
   * - flat timing, func, setup (slow, fast)
     - +11.3, +250.8 ps
     - +11.3, +250.8 ps
   * - flat timing, func, hold (fast, slow)
     - +9.2, +22.2 ps
     - +9.2, +22.2 ps
   * - flat timing, shift, setup (slow, fast)
     - +260.3, +544.6 ps
     - +260.3, +544.2 ps
   * - port budgets, worst pin (slow, fast hold)
     - +47.1, +4.1 ps
     - +43.7, +3.8 ps
   * - port budgets, worst pair (slow, fast)
     - +150.0, +1.5 ps
     - +149.7, +1.6 ps
   * - insertion and skew (slow)
     - 404.3 to 435.9 ps, 31.6 ps, at 45,732 pins
     - 405.3 to 436.2 ps, 30.9 ps, at 45,740 pins
   * - SLVT share of the top
     - 13.9%
     - 14.0%
   * - scan shift
     - 47,381 flops in 9 chains
     - 47,389 flops in 9 chains
   * - spine gcells over, fresh global route of the routed top
     - 3
     - 3
   * - equivalence with the patched RTL
     - 
     - sign-off ``equiv`` and ``rtl`` pass; the project's own proof
       (``make eqcheck-book-eco``) EQUIVALENT

The spine count is taken here from a fresh global route of each routed top
(``make book-eco-spine-overflow``), which gives 3 gcells one track over on
both; release 1.0's own figure of 4 comes from its flow's global route before
the clock tree. The change adds no congested gcell.
