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

<img src="doc/images/book_routed.png" width="520" alt="Routed book: eight partitions, the spine, the west and east columns">

The routed book, 662.9 x 265.1 um (runs 14 and 15). The partition's layout, with
its three SRAM banks, its logic and its pin strip, is in
[doc/images/expiry_routed.png](doc/images/expiry_routed.png), and the cells
that release 1.1 added in [doc/images/book_eco_cells.png](doc/images/book_eco_cells.png).

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and result format in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | ff17aed | 12 (repeated as run 13 on 8a373b5, and rebuilt inside run 14) | first release: both levels to GDS, signed off |
| 1.1 | e9614db | 14 (repeated as run 15 on e0f3afa, with the testbench's check of the `HALT` window tightened) | `HALT` at core address 0x084, made as a functional change on release 1.0's routed top: 341 cells added, 114 removed as dead, none moved or resized, 754 nets rerouted; the partition, its placements, the pin plan and the budgets are release 1.0's |

The tags `v1.0` and `v1.1` name these commits where they were made; a clone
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

## Status

Signed off: `signoff run` gives SIGNOFF PASS for the partition `expiry` (28
checks), release 1.0's top `book` (29) and release 1.1's top `book_eco` (30,
with the frozen table against 1.0's routed top and the change's goals), in
runs 14 and 15.

Open:

- The top's global route leaves spine gcells one track over the router's
  derated capacity: 4 at release 1.0's own global route, and 3 in a fresh
  global route of either routed top, the same three (design review finding
  R8). No gcell edge is short of physical tracks, and detailed routing and
  drc are clean there. Fourteen trials did not clear it (3 to 89 gcells).
  Both counts are listed in `signoff/pending`.
- The testbench refuses `HALT` masks that act 14, 16, 18, 20 or 40 cycles
  late, but passes masks 8 and 12 cycles late: its window ends up to one
  `ring_clk` period after the specification's ([runs/eco-halt.rst](runs/eco-halt.rst), "What
  was not done or stays open").
- The changed top's drc was run on three draws of 362 of its 1,809 windows,
  not on the whole die.
- The thinnest margins are at the fast corner: hold +5.8 ps at the top in
  sign-off, and +1.6 ps on one ring hop against the pair of partition
  budgets.

SRAM timing rests on a typical-only view and SRAM power on an estimate of 3
mW each.

## Targets

Release 1.1, run 15, commit e0f3afa. Every figure of sign-off and of the
project's reports below is also run 14's, on e9614db; the `HALT` window
cases, the further drc draws and CI are run 15's or later. The figures of release 1.0 beside them
are in [runs/eco-halt.rst](runs/eco-halt.rst), "Before and after".

| target | specification | measured | run |
|---|---|---|---|
| tick interval | 256 cycles | 256 | sign-off bench |
| tick latency, no writes | at most 281 cycles | 280 | sign-off bench |
| testbench | every run passes | 12 of 12 in Verilator, with the `HALT` cases in five of them; 24 of 24 gate-level runs at each level; a mask 20 cycles late and two windows narrower than the specification's refused | sign-off bench and gatesim; `make halt-window-cases` |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | sign-off mutants |
| mutants, partition | 26 of 30 and 14 of 20 caught | 30 of 30 and 17 of 20 | sign-off mutants |
| interface rules inside the book | hold in every run | 12 of 12 runs on the RTL, and on the synthesized and routed netlists of both levels, release 1.0's and 1.1's; the breaking cases refused | `make interface-rules`, `interface-rules-netlists`, `interface-rules-netlists-eco`, their `-cases` |
| size | about 224,500 cells | 215,606 as synthesized: 8 x 22,723 partition cells and 33,822 top cells, the top's count without the eight partition instances (sign-off's `synth_cells`; release 1.0: 33,627 top cells, 215,411 in all) | sign-off figures |
| partition outline | 53% utilization, at most 14,535 um2 | 130.032 x 111.780 um, 14,535 um2; 57.9% routed | sign-off |
| top outline | 2.5:1 | 662.904 x 265.140 um, 175,762 um2, 2.50:1; 70.2% | sign-off |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +9.8 ps (SS), hold +7.0 ps (FF) | `signoff run signoff/expiry.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +46.7 ps (SS), hold +5.8 ps (FF) | `signoff run signoff/book_eco.toml` |
| change on the routed top | no cell of 1.0 moved; at most 450 cells added and 1,600 nets rerouted | 0 moved, 0 resized, 341 added, 114 removed as dead, 754 nets rerouted | sign-off frozen and goals |
| equivalence of the changed top | proven | sign-off equiv and rtl pass; EQUIVALENT with the patched RTL | sign-off; `make eqcheck-book-eco` |
| power, workload run, typical corner | | 213.1 mW (book), 26.3 mW (partition) | sign-off |
| static IR drop | 2% top, 1% partition | 0.80% top, 0.46% partition | sign-off |
| drc | clean | pass on one draw of windows at each level (362 of 1,809 at the top, 36 of 168 in the partition); the changed top also on two further draws, and release 1.0 on two further draws at each level | sign-off; `make drc-seeds-eco` (run 15's build), `make drc-seeds` (release 1.0, runs 12 and 13) |
| flat timing, func, setup | no negative slack | +11.3 ps slow (inside the partitions, a pricing lane's weight to its vega register, equal in all eight); +250.8 ps fast | `make reports-eco` |
| flat timing, func, hold | no negative slack | +9.2 ps fast, +22.2 ps slow | `make reports-eco` |
| flat timing, shift, setup | no negative slack | +260.3 ps slow, +544.2 ps fast | `make reports-eco` |
| flat timing, shift, hold | no negative slack | +9.2 ps fast, +22.2 ps slow | `make reports-eco` |
| partition port budgets at all eight placements | met | worst pin +43.7 ps (`u_expiry6/sweep_ready`, slow), +3.8 ps (`u_expiry0/best_buy[95]`, fast hold); worst pair +149.7 ps (slow), +1.6 ps (fast) | `make reports-eco` |
| insertion, port to every core flop and SRAM clock pin | at most 595 ps | 405.3 to 436.2 ps (slow); 238.3 to 271.5 ps (fast), at 45,740 pins | `make reports-eco` |
| skew across both levels | at most 100 ps | 30.9 ps (slow), 33.2 ps (fast) | `make reports-eco` |
| SLVT share, routed | at most 28% per level | 14.0% top, 6.8% partition | `make reports-eco` |
| spine global route | no overflow | 3 gcells one track over in a fresh global route, as on release 1.0's routed top; open | `make book-eco-spine-overflow` |
| top floorplan | as planned | pass, and its 9 bad cases refused | `make book-check-floorplan` (release 1.0's floorplan, kept) |
| scan shift | every chain | 9 chains, 47,389 flops of the routed top | `make scan-shift-book-eco` |
| control outputs after reset | never unknown | known | `make reset-x-book-eco` |
| hand-off folders | complete for both levels | written, with manifests: the partition's of release 1.0, the changed top's | `make handoff-complete`, `make handoff-eco` |
| CI | passes | 14 passed, 0 failed, in 17 min, the `HALT` window cases among them | `.ci/run` with no home folder on a clean clone of b96fb25 (after it, only documents changed) |

Every own check has cases in `tests/cases` that it must refuse. Run 15 ran
those of flat timing, port budgets, the interface rules and the `HALT`
window on the RTL and on netlists; the cases of both floorplan checks, the scan shift and the reset
check were run on release 1.0's layouts in run 12. The run records are in
[runs/](runs/index.rst).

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
    make halt-window-cases     # release 1.1: the bench must refuse a HALT mask that acts late, and windows narrower than the specification's
    make reports-eco scan-shift-book-eco reset-x-book-eco book-eco-spine-overflow handoff-eco eqcheck-book-eco  # the checks above, on the changed top
    make signoff       # everything from a clean checkout, with each step's time in build/signoff-steps.txt

`build/` holds every result and is not committed; one `make` target rebuilds
each result from the committed files. `THREADS` sets the thread count
(default 8).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring node), `expiry/`, `book/` |
| `tb/` | the reference model, the top-level testbench and the SRAM simulation model |
| `eco/` | release 1.1's changes: the RTL patch and the testbench and model patch |
| `design.json`, `designs/` | sign-off's design files: the top (`design.json`), the partition and the changed top |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | flow settings and the team's Tcl hooks for both levels, and the change's script (`flow/scripts/book_eco.tcl`) |
| `scripts/` | the floorplan checks, the spine count and congestion map, flat timing, port budgets, the reports and the hand-off generators |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `tests/cases/` | inputs that the project's own checks must refuse |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tools/` | the team's tool-specific make rules and scripts |
