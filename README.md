# Quote-surface book

The book revalues every option series of one underlying on each tick of the
underlying price and reports the four best buy and four best sell edges to
order entry. It is built in ASAP7 for 1.064 GHz (940 ps) at the slow corner
(SS, 0.63 V, 100 C). Eight copies of one hardened partition, `expiry`, hold
the records of one expiry each in three 256 x 128 SRAM banks and price three
series per cycle. The top level, `book`, forms the price move, slides the
volatility surface to the new spot, feeds the partitions over a central spine
and merges their lists from west to east into a two-beat result. A control
ring on its own 250 MHz clock loads records and settings. From release 1.1 a
core register, `HALT`, leaves any of the eight expiries out of the result
while its market is halted, without stopping its sweep or its quote writes.
Release 1.2 adds a speed grade of release 1.1 at 1.15 GHz (870 ps), laid out
in full from synthesis as the levels `expiry_1150` and `book_1150`, with the
outlines, placements and pins of release 1.0, so that it drops into the same
slot of the chip.

<img src="doc/images/book_routed.png" width="520" alt="Routed book: eight partitions, the spine, the west and east columns">

The routed book, 662.9 x 265.1 um (run 18). The partition's layout, with
its three SRAM banks, its logic and its pin strip, is in
[doc/images/expiry_routed.png](doc/images/expiry_routed.png), the cells
that release 1.1 added in [doc/images/book_eco_cells.png](doc/images/book_eco_cells.png),
and the speed grade's layouts in
[doc/images/book_1150_routed.png](doc/images/book_1150_routed.png) and
[doc/images/expiry_1150_routed.png](doc/images/expiry_1150_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and result format in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | ff17aed | 12 (repeated as run 13 on 8a373b5, and rebuilt inside run 14) | first release: both levels to GDS, signed off |
| 1.1 | e9614db | 14 (repeated as run 15 on e0f3afa, with the testbench's check of the `HALT` window tightened) | `HALT` at core address 0x084, made as a functional change on release 1.0's routed top: 341 cells added, 114 removed as dead, none moved or resized, 754 nets rerouted; the partition, its placements, the pin plan and the budgets are release 1.0's |
| 1.2 | 212df50 | 18 | the speed grade at 1.15 GHz (870 ps), levels `expiry_1150` and `book_1150`, with release 1.1's function, laid out from synthesis with release 1.0's scripts; the partition's budgets derived again for 870 ps; releases 1.0 and 1.1 rebuilt unchanged in the same run; not signed off (below) |

The tags `v1.0`, `v1.1` and `v1.2` name these commits where they were made; a clone
may come without them, and this table is the record. `rtl/` holds release
1.0's RTL, and release 1.1's changes are the patches in `eco/`
([runs/eco-halt.rst](runs/eco-halt.rst)).

Run 14 is `make signoff` from a clean checkout of e9614db with an empty build
folder: synthesis and both layouts of release 1.0, their hand-off views and
full sign-off, the project's own checks, and then the patched top's
synthesis, the change on 1.0's routed top, its full sign-off and the same
checks on it. Release 1.0 came out with every figure of run 12. Every step
passed except the two spine counts (below). Run 15 is the same on a clean
checkout of e0f3afa, whose testbench checks the `HALT` window at the
specification's bounds and with writes early enough that the new mask must
apply, on a replaced machine: every step passed but the same two, and every
figure equals run 14's.

Run 18 is `make signoff` from a clean checkout of 212df50 (release 1.2). It
builds release 1.0's layouts first, then runs release 1.0's sign-off and
checks, release 1.1's change and its checks, and the speed grade's two
levels with their sign-off and checks side by side, and records each step's
result, start, time and peak memory in `build/signoff-steps.txt`. Release
1.0's synthesized netlists, routed DEF, netlist and SPEF of both levels are
byte for byte run 15's, and the GDS the same layout, and the sign-off
figures of `expiry`, `book` and `book_eco` equal run 15's
([runs/grade-1150.rst](runs/grade-1150.rst), "Releases 1.0 and 1.1 in run
18"). Besides the three spine counts, two steps failed on faults of the
project's own rules, fixed after the run: release 1.1's top was signed off
before release 1.0's partition run stood, so its levels check failed (the
order is fixed in 98eee04, and the step was repeated in run 18's build,
SIGNOFF PASS), and three cases of the port budget check no longer matched
the constraints (fixed in f9bd546 and run again, all seven refused).

## Status

Signed off: `signoff run` gives SIGNOFF PASS for the partition `expiry`,
release 1.0's top `book` and release 1.1's top `book_eco` (with the frozen
table against 1.0's routed top and the change's goals), in runs 14, 15 and
18.

Not signed off: the speed grade. `expiry_1150` and `book_1150` give SIGNOFF
OPEN in run 18. Every check of layout, timing, power, equivalence and drc
passes, and so do the project's own checks of the grade but its spine
count. The open items:

- The locked testbench's run `test=settings` fails at 870 ps on its own
  count of `HALT` trials, 10 of 15, with no result that differs from the
  model. Its write offsets are core cycles tuned at 940 ps, and at 870 ps
  five of them land in the window where either mask may apply. Coverage,
  mutants and the gate-level runs of sign-off all start from this run, so
  they stay open with it. The RTL is release 1.1's, which passes the run
  at 940 ps, the grade's netlists are proven equal to it, and the grade's
  netlists pass all twelve runs in the simulator at the 940 ps clock ratio
  ([runs/grade-1150.rst](runs/grade-1150.rst), design review G1). The bench
  is locked for the grade, so no change was made.
- The top's global route leaves spine gcells one track over the router's
  derated capacity: 4 at release 1.0's own global route, 3 in a fresh
  global route of either routed top of releases 1.0 and 1.1, and 10 at the
  grade, whose top pads the list capture registers with hold buffers in the
  spine (design review finding R8). No gcell edge is short of physical
  tracks, and detailed routing and drc are clean there. Fourteen trials on
  release 1.0 did not clear it (3 to 89 gcells). The three counts are
  listed in `signoff/pending`.
- The testbench refuses `HALT` masks that act 14, 16, 18, 20 or 40 cycles
  late, but passes masks 8 and 12 cycles late: its window ends up to one
  `ring_clk` period after the specification's ([runs/eco-halt.rst](runs/eco-halt.rst), "What
  was not done or stays open").
- The changed top's drc was run on three draws of 362 of its 1,809 windows,
  and the grade's levels on one draw each, not on the whole die.
- The thinnest margins are at the fast corner. Release 1.1: hold +5.8 ps at
  the top in sign-off, and +1.6 ps on one ring hop against the pair of
  partition budgets. The grade: hold +9.5 ps at the top and +6.3 ps in the
  partition in sign-off, +8.9 ps in flat timing, and +6.7 ps at a list pin
  against the partition's budget.

SRAM timing rests on a typical-only view and SRAM power on an estimate of 3
mW each.

## Targets

Release 1.1 is run 15 on commit e0f3afa (every sign-off and report figure
also run 14's, and run 18's on 212df50); the `HALT` window cases, the
further drc draws and CI are run 15's or later. The speed grade is run 18 on
212df50, whose grade layouts are byte for byte run 17's. Release 1.0's
figures are in [runs/eco-halt.rst](runs/eco-halt.rst), "Before and after",
and a table of 940 ps against 870 ps in [runs/grade-1150.rst](runs/grade-1150.rst).
Where the grade's specification differs, the specification column gives
release 1.1's first and the grade's after the slash.

| target | specification | release 1.1 | speed grade | where measured |
|---|---|---|---|---|
| core clock | 940 / 870 ps at SS | 940 ps | 870 ps | sign-off `period_ns` |
| I/O delays | tick 420 / 390, quote 380 / 355, result 470 / 435 ps; ring 2.0 ns | met | met | sign-off slack and sdc |
| tick interval | 256 cycles | 256 | 256 | sign-off bench |
| tick latency, no writes | at most 281 cycles | 280 | 280 | sign-off bench |
| testbench | every run passes | 12 of 12 in Verilator, with the `HALT` cases in five of them; 24 of 24 gate-level runs at each level; a mask 20 cycles late and two windows narrower than the specification's refused | 11 of 12 at 870 ps: `test=settings` fails on its count of `HALT` trials (10 of 15), open; 22 of 24 gate-level runs at each level, the same run failing; 12 of 12 on both levels' synthesized and routed netlists in the simulator at 940 ps | sign-off bench and gatesim; `make halt-window-cases`; `make grade-interface-rules-netlists` |
| coverage | 90% lines and branches | 100% and 100% at both levels | not judged: the bench's failing run stops it, open | sign-off coverage |
| mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | not judged, open (same RTL as release 1.1) | sign-off mutants |
| mutants, partition | 26 of 30 and 14 of 20 caught | 30 of 30 and 17 of 20 | not judged, open (same RTL) | sign-off mutants |
| interface rules inside the book | hold in every run | 12 of 12 runs on the RTL, and on the synthesized and routed netlists of both levels, release 1.0's and 1.1's; the breaking cases refused | 12 of 12 on the grade's synthesized and routed netlists | `make interface-rules`, `interface-rules-netlists`, `interface-rules-netlists-eco`, their `-cases`; `make grade-interface-rules-netlists` |
| size | about 224,500 cells | 215,606 as synthesized: 8 x 22,723 partition cells and 33,822 top cells, the top's count without the eight partition instances (sign-off's `synth_cells`; release 1.0: 33,627 top cells, 215,411 in all) | 214,367 as synthesized: 8 x 22,557 partition cells and 33,911 top cells, counted as for release 1.1 | sign-off figures |
| partition outline | 53% utilization, at most 14,535 um2 | 130.032 x 111.780 um, 14,535 um2; 57.9% routed | the same outline; 58.3% routed | sign-off |
| top outline | 2.5:1 | 662.904 x 265.140 um, 175,762 um2, 2.50:1; 70.2% | the same; 70.2% | sign-off |
| pins of both levels | release 1.0's (name, layer, side, position) | release 1.0's | equal: 611 and 354 pins, no difference; a moved pin, a pin on another layer and a pin on another edge refused | `make grade-pins-equal`, `grade-pins-equal-cases` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS; setup +9.8 ps (SS), hold +7.0 ps (FF) | SIGNOFF OPEN, 23 checks passed, 4 open (the bench's run and the checks that start from it); setup +7.3 ps (SS), hold +6.3 ps (FF) | `signoff run signoff/expiry.toml`, `expiry_1150.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, with the frozen table and goals; setup +46.7 ps (SS), hold +5.8 ps (FF) | SIGNOFF OPEN, 23 checks passed, 5 open (the bench's run, the checks that start from it, and levels, which follows the partition's OPEN); setup +21.3 ps (SS), hold +9.5 ps (FF) | `signoff run signoff/book_eco.toml`, `book_1150.toml` |
| change on the routed top | no cell of 1.0 moved; at most 450 cells added and 1,600 nets rerouted | 0 moved, 0 resized, 341 added, 114 removed as dead, 754 nets rerouted | not an ECO: laid out from synthesis | sign-off frozen and goals |
| equivalence | proven | sign-off equiv and rtl pass; EQUIVALENT with the patched RTL | sign-off equiv and rtl pass at both levels; EQUIVALENT for both routed netlists, the top's with the patched RTL | sign-off; `make eqcheck-book-eco`, `make grade-eqcheck-final` |
| power, workload run, typical corner | | 213.1 mW (book), 26.3 mW (partition) | 224.9 mW (book), 27.7 mW (partition) | sign-off |
| static IR drop | 2% top, 1% partition | 0.80% top, 0.46% partition | 0.85% top, 0.72% partition | sign-off |
| drc | clean | pass on one draw of windows at each level (362 of 1,809 at the top, 36 of 168 in the partition); the changed top also on two further draws, and release 1.0 on two further draws at each level | pass on one draw of windows at each level (362 of 1,809 at the top, 36 of 168 in the partition), no violation | sign-off; `make drc-seeds-eco` (run 15's build), `make drc-seeds` (release 1.0, runs 12 and 13) |
| flat timing, func, setup | no negative slack | +11.3 ps slow (a pricing lane's weight to its vega register); +250.8 ps fast | +8.5 ps slow (the merge chain, `g_column[0]` to `g_chain[1]`); +225.0 ps fast | `make reports-eco`, `make grade-reports` |
| flat timing, func, hold | no negative slack | +9.2 ps fast, +22.2 ps slow | +8.9 ps fast (a quote input), +23.7 ps slow | as above |
| flat timing, shift, setup | no negative slack | +260.3 ps slow, +544.2 ps fast | +328.9 ps slow, +540.7 ps fast | as above |
| flat timing, shift, hold | no negative slack | +9.2 ps fast, +22.2 ps slow | +8.9 ps fast, +23.7 ps slow | as above |
| partition port budgets at all eight placements | met | worst pin +43.7 ps (`u_expiry6/sweep_ready`, slow), +3.8 ps (`u_expiry0/best_buy[95]`, fast hold); worst pair +149.7 ps (slow), +1.6 ps (fast) | budgets of 870 ps: worst pin +16.0 ps (`u_expiry7/node_vector[100]`, slow), +6.7 ps (`u_expiry5/best_buy[96]`, fast hold); worst pair +63.9 ps (slow), +18.2 ps (fast) | as above |
| insertion, port to every core flop and SRAM clock pin | at most 595 ps | 405.3 to 436.2 ps (slow); 238.3 to 271.5 ps (fast), at 45,740 pins | 438.7 to 473.0 ps (slow); 273.2 to 299.9 ps (fast), at 45,740 pins | as above |
| skew across both levels | at most 100 ps | 30.9 ps (slow), 33.2 ps (fast) | 34.3 ps (slow), 26.7 ps (fast) | as above |
| SLVT share, routed | at most 28% per level | 14.0% top, 6.8% partition | 15.0% top, 9.6% partition | as above |
| spine global route | no overflow | 3 gcells one track over in a fresh global route, as on release 1.0's routed top; open | 10 gcells one track over; open | `make book-eco-spine-overflow`, `make grade-book-spine-overflow` |
| floorplans | as planned | top pass, and its 9 bad cases refused | partition and top pass | `make book-check-floorplan`; `make grade-expiry-check-floorplan grade-book-check-floorplan` |
| scan shift | every chain | 9 chains, 47,389 flops of the routed top | 9 chains, 47,389 flops of the routed top | `make scan-shift-book-eco`, `make grade-scan-shift-book` |
| control outputs after reset | never unknown | known | known | `make reset-x-book-eco`, `make grade-reset-x` |
| hand-off folders | complete for both levels | written, with manifests: the partition's of release 1.0, the changed top's | written for both levels, with manifests and the budgets at 870 ps | `make handoff-complete`, `make handoff-eco`, `make grade-handoff-complete` |
| CI | passes within 20 minutes | 15 passed, 0 failed, in 18 min 54 s on a clean clone of 1c6a641 with no home folder, beside a running sign-off; the grade's configurations read (lock and design of both levels) | | `.ci/run` |

Every own check has cases in `tests/cases` that it must refuse. Run 18 ran
those of flat timing, port budgets, the interface rules, the `HALT` window
and the pin comparison; the cases of both floorplan checks, the scan shift
and the reset check were run on release 1.0's layouts in run 12, and run in
CI. The run records are in [runs/](runs/index.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator and Yosys. Synthesis, layout, four-state simulation and
equivalence run on the team's tools, which are named only in
[tools/](tools/README.rst).

## Use

    make ci            # what CI runs: sign-off of sources, simulation, placement checks, equivalence, early sign-off
    make function      # lock, design, testbench and mutants at both levels
    make sim           # every testbench run in the four-state simulator
    make synth         # both levels at the slow corner
    make expiry-place  # partition through detailed placement, with its checks
    make expiry-views  # partition LEF and timing views for the top
    make expiry-signoff  # partition through clock tree, routing and GDS, then its full sign-off
    make book-grt      # top through placement and one global route
    make book-final    # top through scan, clock tree, routing and GDS
    make book-check-floorplan  # the top's outline, partitions, channels and pin sides
    make book-spine-overflow   # congested spine gcells at the top's global route
    make book-congestion-map   # map of the global route's demand, from the router's guides
    make scan-shift-book  # shift through every chain of the routed top
    make reset-x       # control outputs known after reset, both levels
    make reports       # flat timing in both modes, insertion and skew, port budgets, SLVT share
    make interface-rules  # the twelve runs with the list and bank rule checkers bound
    make early         # sign-off's constraint and tap checks on both levels
    make handoff       # the hand-off folder of each level: views, SDC per mode, pin plan, budgets, reports, manifest
    make drc-seeds     # the drc check of each level on further draws of windows
    make drc-seeds-eco # release 1.1: the same draws on the changed top's GDS
    make eco-sources   # release 1.1: the patches in eco/ applied to copies of rtl/ and tb/ in build/eco/src
    make synth-eco     # release 1.1: synthesis of the patched top
    make book-eco      # release 1.1: the change on release 1.0's routed top, to GDS
    make signoff-book-eco-run  # release 1.1: full sign-off of the changed top (signoff/book_eco.toml)
    make halt-window-cases     # release 1.1: at 940 and 870 ps, the bench must refuse a HALT mask that acts late, and windows narrower than the specification's
    make reports-eco scan-shift-book-eco reset-x-book-eco book-eco-spine-overflow handoff-eco eqcheck-book-eco  # the checks above, on the changed top
    make grade-TARGET  # speed grade at 1.15 GHz: TARGET built for expiry_1150 and book_1150 in build/1150, e.g. grade-signoff-book-run, grade-reports
    make grade-pins-equal grade-eqcheck-final  # speed grade: pins against release 1.0's, equivalence of both routed netlists
    make signoff       # everything from a clean checkout, with each step's time and memory in build/signoff-steps.txt

`build/` holds every result and is not committed; one `make` target rebuilds
each result from the committed files. `THREADS` sets the thread count
(default 8).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring node), `expiry/`, `book/` |
| `tb/` | the reference model, the top-level testbench and the SRAM simulation model |
| `eco/` | release 1.1's changes: the RTL patch and the testbench and model patch |
| `design.json`, `designs/` | sign-off's design files: the top (`design.json`), the partition, the changed top and the grade's two levels |
| `constraints/` | SDC for both levels, both modes, both speed grades (`SPEED_GRADE`) |
| `flow/` | flow settings and the team's Tcl hooks for both levels, the change's script (`flow/scripts/book_eco.tcl`) and the grade's settings (`expiry_1150`, `book_1150`) |
| `scripts/` | the floorplan checks, the spine count and congestion map, flat timing, port budgets, the reports and the hand-off generators |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `tests/cases/` | inputs that the project's own checks must refuse |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tools/` | the team's tool-specific make rules and scripts |
