# Quote-surface book

The book revalues every option series of one underlying on each tick of the
underlying price and reports the four best buy and four best sell edges to
order entry. It is built in ASAP7 for 1.064 GHz (940 ps) at the slow corner
(SS, 0.63 V, 100 C). Eight copies of one hardened partition, `expiry`, hold
the records of one expiry each in three 256 x 128 SRAM banks and price three
series per cycle. The top level, `book`, forms the price move, slides the
volatility surface to the new spot, feeds the partitions over a central spine
and merges their lists from west to east into a two-beat result. A control
ring on its own 250 MHz clock loads records and settings.

<img src="doc/images/book_routed.png" width="520" alt="Routed book: eight partitions, the spine, the west and east columns"> <img src="doc/images/expiry_routed.png" width="200" alt="Routed partition: three SRAM banks under the logic">

The book (left, 662.9 x 265.1 um) and one partition (right, 130.0 x 111.8 um),
as routed in run 12.

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and result format in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is commit ff17aed (tag `v1.0`). Its figures come from run 12, a
`make signoff` from a clean checkout of that commit with an empty build
folder: synthesis, both layouts, their hand-off views, the whole sign-off of
each level, and every check and report of the project's own
([runs/release-1.0.rst](runs/release-1.0.rst)). Run 12 rebuilt the layouts of
run 11 exactly (the same DEF of each level, and GDS equal shape for shape).
Run 13 repeated `make signoff` on a new machine, from a clean checkout of
8a373b5 (documents and the open list only changed since ff17aed) with
sign-off 1.6d: every step gave the same result and every figure below came
out the same, and the drc draws passed again on its GDS.

Signed off: both levels give SIGNOFF PASS, the partition `expiry` with 28
checks and the top `book`, with the partition's GDS merged in, with 29.

Open:

- The top's global route leaves 4 spine gcells one track over the router's
  derated capacity (design review finding R8). No gcell edge is short of
  physical tracks, and detailed routing and drc are clean there. Fourteen
  trials did not clear it (3 to 89 gcells).
- Two rules inside the book, the list hand-over at each partition's pins and
  the bank accesses at each SRAM's pins, can't be asserted in sign-off's
  bench, because its design check refuses a bench that binds into the
  design (tried again with sign-off 1.6d, refused the same way). The
  project's own runs check them on the RTL (`make interface-rules`), not on
  the netlists.
- The thinnest margins are at the fast corner: hold +6.1 ps at the top in
  sign-off, and +1.5 ps on one ring hop against the pair of partition budgets.

The first two are listed in `signoff/pending`. SRAM timing rests on a
typical-only view and SRAM power on an estimate of 3 mW each.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tick interval | 256 cycles | 256 | sign-off bench, run 12 | ff17aed |
| tick latency, no writes | at most 281 cycles | 280 | sign-off bench, run 12 | ff17aed |
| testbench | every run passes | 12 of 12 in Verilator and in the four-state simulator; 24 of 24 gate-level runs at each level | sign-off bench and gatesim, run 12; `make sim` in CI | ff17aed |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage, run 12 | ff17aed |
| mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | sign-off mutants, run 12 | ff17aed |
| mutants, partition | 26 of 30 and 14 of 20 caught | 30 of 30 and 17 of 20 | sign-off mutants, run 12 | ff17aed |
| interface rules inside the book | hold in every run | 12 of 12 runs on the RTL; both breaking mutants refused | `make interface-rules`, `-cases`, run 12 | ff17aed |
| size | about 224,500 cells | 215,419 as synthesized (8 x 22,723 and 33,635), three lanes | `make synth`, run 12 | ff17aed |
| partition outline | 53% utilization, at most 14,535 um2 | 130.032 x 111.780 um, 14,535 um2; 57.9% routed | sign-off, run 12 | ff17aed |
| top outline | 2.5:1 | 662.904 x 265.140 um, 175,762 um2, 2.50:1 | sign-off, run 12 | ff17aed |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +9.8 ps (SS), hold +7.0 ps (FF) | `signoff run signoff/expiry.toml`, run 12 | ff17aed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +46.7 ps (SS), hold +6.1 ps (FF) | `signoff run signoff/book.toml`, run 12 | ff17aed |
| power, workload run, typical corner | | 213.1 mW (book), 26.3 mW (partition) | sign-off, run 12 | ff17aed |
| static IR drop | 2% top, 1% partition | 0.80% top, 0.46% partition | sign-off, run 12 | ff17aed |
| drc | clean | pass at both levels on three draws of windows (362 of 1,809 at the top, 36 of 168 in the partition, each draw) | sign-off, run 12; `make drc-seeds` on the identical GDS of run 11, and again on run 13's GDS | ff17aed, 8a373b5 |
| flat timing, func, setup | no negative slack | +11.3 ps slow (inside `u_expiry5`, a pricing lane's weight to its vega register); +250.8 ps fast (`result_ready` to the result register's clock gate) | `make reports`, run 12 | ff17aed |
| flat timing, func, hold | no negative slack | +9.2 ps fast (`node_vector[37]` to `node_vector[38]` scan in); +22.2 ps slow (`node_vector[77]` to `node_vector[89]` scan in) | `make reports`, run 12 | ff17aed |
| flat timing, shift, setup | no negative slack | +260.3 ps slow, +544.6 ps fast (`core_rst_n` to the first stage of its synchronizer); every scan hop between partitions timed, worst +9,400.9 ps | `make reports`, run 12 | ff17aed |
| flat timing, shift, hold | no negative slack | +9.2 ps fast, +22.2 ps slow (as in func); worst scan hop between partitions +75.2 ps (fast) | `make reports`, run 12 | ff17aed |
| partition port budgets at all eight placements | met | worst pin +47.1 ps (`u_expiry6/sweep_ready`, slow), +4.1 ps (`u_expiry0/best_buy[95]`, fast hold); worst pair +150.0 ps (slow), +1.5 ps (fast) | `make reports`, run 12 | ff17aed |
| insertion, port to every core flop and SRAM clock pin | at most 595 ps | 404.3 to 435.9 ps, mean 417.0 ps (slow); 237.9 to 271.3 ps (fast), at 45,732 pins | `make reports`, run 12 | ff17aed |
| skew across both levels | at most 100 ps | 31.6 ps (slow), 33.4 ps (fast) | `make reports`, run 12 | ff17aed |
| SLVT share, routed | at most 28% per level | 13.9% top, 6.8% partition | `make reports`, run 12 | ff17aed |
| spine global route | no overflow | 4 gcells one track over; open | `make book-spine-overflow`, run 12 | ff17aed |
| top floorplan | as planned | pass, and its 9 bad cases refused | `make book-check-floorplan`, run 12 | ff17aed |
| scan shift | every chain | 9 chains, 47,381 flops of the routed book | `make scan-shift-book`, run 12 | ff17aed |
| control outputs after reset | never unknown | known at both levels | `make reset-x`, run 12 | ff17aed |
| hand-off folders | complete for both levels | written, with manifests | `make handoff-complete`, run 12 | ff17aed |
| CI | passes | 12 passed, 0 failed, in 11 min | `.ci/run` on a clean clone | ff17aed, 8a373b5 |

Every own check has cases in `tests/cases` that it must refuse. Run 12 ran
those of flat timing, port budgets and the interface rules, and the cases of
both floorplan checks, the scan shift and the reset check were run on the
layouts that it built; all were refused. The run records are in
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
    make signoff       # everything from a clean checkout, with each step's time in build/signoff-steps.txt

`build/` holds every result and is not committed; one `make` target rebuilds
each result from the committed files. `THREADS` sets the thread count
(default 8).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring node), `expiry/`, `book/` |
| `tb/` | the reference model, the top-level testbench and the SRAM simulation model |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | flow settings and the team's Tcl hooks for both levels |
| `scripts/` | the floorplan checks, the spine count and congestion map, flat timing, port budgets, the reports and the hand-off generators |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `tests/cases/` | inputs that the project's own checks must refuse |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tools/` | the team's tool-specific make rules and scripts |
