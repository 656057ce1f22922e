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
slot of the chip. Release 1.3 signs the grade off: the testbench holds at
every ratio of the core clock to the ring clock and checks the `HALT`
window at each period's bounds, and the grade's top clocks its merge early
in place of hold buffers at the list capture registers. Release 1.4 gives
both grade levels clusters of spare cells, so that a functional fix after
tape-out needs new metal and vias only, feeds every rail end of the grade
partition's grid, and pads the grade top's register inputs that lost their
hold margin in routing by a stage on the routed top. Release 1.5 accepts and
drops indicative ticks (flag bit 0, `tick_data[56]`, set by the market-data
decoder during auctions): a metal-only change on release 1.4's routed grade
top, level `book_1150_eco`, that wires 12 of its spare cells into the tick
ingress on M1 to M4 and leaves every cell, the base layers and every shape
above M4 as they were. Release 1.6 mends four faults that releases 1.0 to
1.5 share and lays the speed grade out again from synthesis of the mended
sources, with release 1.5's function, as the levels `expiry_1150_repair`
and `book_1150_repair` (faults and releases under "Status").

<img src="doc/images/book_1150_repair_routed.png" width="520" alt="Routed book: eight partitions, the spine, the west and east columns">

The routed top of release 1.6, 662.9 x 265.1 um (run 26). Release 1.0's top is in
[doc/images/book_routed.png](doc/images/book_routed.png). The partition's layout, with
its three SRAM banks, its logic and its pin strip, is in
[doc/images/expiry_routed.png](doc/images/expiry_routed.png), the cells
that release 1.1 added in [doc/images/book_eco_cells.png](doc/images/book_eco_cells.png),
and the speed grade's layouts in
[doc/images/book_1150_routed.png](doc/images/book_1150_routed.png) and
[doc/images/expiry_1150_routed.png](doc/images/expiry_1150_routed.png),
with their spare cells marked in
[doc/images/book_1150_spares.png](doc/images/book_1150_spares.png) and
[doc/images/expiry_1150_spares.png](doc/images/expiry_1150_spares.png).

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and result format in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | ff17aed | 12 (repeated as run 13 on 8a373b5, and rebuilt inside run 14) | first release: both levels to GDS, signed off |
| 1.1 | e9614db | 14 (repeated as run 15 on e0f3afa, with the testbench's check of the `HALT` window tightened) | `HALT` at core address 0x084, made as a functional change on release 1.0's routed top: 341 cells added, 114 removed as dead, none moved or resized, 754 nets rerouted; the partition, its placements, the pin plan and the budgets are release 1.0's |
| 1.2 | 212df50 | 18 | the speed grade at 1.15 GHz (870 ps), levels `expiry_1150` and `book_1150`, with release 1.1's function, laid out from synthesis with release 1.0's scripts; the partition's budgets derived again for 870 ps; releases 1.0 and 1.1 rebuilt unchanged in the same run; not signed off |
| 1.3 | 319dba8 | 20 | the testbench and model hold at both core periods, with ring-timed trials placed from the ring's edges, counted and bounded, and the `HALT` window checked at each period's bounds; the grade's top with its merge clocked early (run 19), its partition, pins and outline unchanged; every level signed off again, releases 1.0 and 1.1 rebuilt byte for byte |
| 1.4 | 02655a9 | 23 | the grade's spare cells, 29 clusters (493 cells) in each partition and 45 (765) at the top; the grade partition's rail-end pairs; a hold repair stage on the grade's routed top (7 buffers); every level signed off again, releases 1.0 and 1.1 rebuilt byte for byte as run 20 |
| 1.5 | aee2871 | 25 (the change first built and checked in run 24) | indicative ticks dropped, as a metal-only change on release 1.4's routed grade top: 12 spare cells of clusters c04 and c15 wired in, 22 nets changed on M1 to M4 and V1 to V3, no cell added, removed, moved or resized, nothing above M4 changed; the RTL and bench patches in `eco/` after release 1.1's; release 1.4's levels rebuilt byte for byte as its start |
| 1.6 | f80027d | 32 (the release run from a clean checkout; the levels first built as run 26 on 093b0ff and their steps run from a clean checkout of d89de97 as run 29) | four faults of releases 1.0 to 1.5 mended (below); the speed grade laid out again from synthesis, levels `expiry_1150_repair` and `book_1150_repair`, with release 1.5's function, the grade's floorplan and settings and release 1.0's pins; the RTL and bench patches `eco/repair_*.patch` after release 1.5's |

The tags `v1.0` to `v1.6` name these commits where they were made; a clone
may come without them, and this table is the record. `rtl/` holds release
1.0's RTL, release 1.1's changes are the patches `eco/halt_*.patch`
([runs/eco-halt.rst](runs/eco-halt.rst)), release 1.5's are
`eco/indicative_*.patch`, applied after them
([runs/release-1.5.rst](runs/release-1.5.rst)), and release 1.6's are
`eco/repair_*.patch`, applied after those
([runs/release-1.6.rst](runs/release-1.6.rst)). Release 1.5's change
scripts (`flow/book_1150_eco`, `flow/scripts/book_1150_eco.tcl` and the
scripts that it sources) build release 1.5 only, as at aee2871; release 1.6
does not use them.

Each release run is `make signoff` from a clean checkout with an empty
build folder: synthesis and every layout, the hand-off views, sign-off of
every level and the project's own checks, with each step's result, start,
time and peak memory in `build/signoff-steps.txt`. Run 23
([runs/release-1.4.rst](runs/release-1.4.rst)) rebuilt release 1.0's
netlists and routed DEF, netlist and SPEF of both levels and release 1.1's
change byte for byte as run 20, and the grade's levels byte for byte as run
22. Every step passed but the three spine counts (below). From release 1.6
the run also builds and checks release 1.6's levels. It runs each
release's layouts, checks and partition sign-off side by side, then starts
the five top sign-offs one at a time, in the order release 1.0, 1.6, 1.1,
the grade and 1.5, at most three at once, 2,000 s apart and only with 25 GB
of memory available, so that only one top is in its first and largest
2,000 s, and writes the memory of each sign-off, sampled every 15 s, to
`build/signoff-memory.txt`. Run 32, from a clean checkout of f80027d,
ran to its end in 5 h 42 min and gave SIGNOFF PASS at every level of releases
1.0 to 1.6, with `runs/signoff.csv` unchanged; of the project's own checks
only the eight on listed items failed. Its least available memory was
8.4 GB, at 12:57:32. Run 30 before it was stopped in the last two top sign-offs,
and run 31 lost two top sign-offs to the kernel's out-of-memory killer
([runs/release-1.6.rst](runs/release-1.6.rst)).

## Status

Run 32, `make signoff` from a clean checkout of f80027d, gives SIGNOFF
PASS for every level of releases 1.0 to 1.6: `expiry`,
`book`, `book_eco`, `expiry_1150`, `book_1150`, `book_1150_eco`,
`expiry_1150_repair` and `book_1150_repair`, with `runs/signoff.csv`
unchanged. Release 1.6's top gives setup +31.8 ps and hold +6.1 ps, its
partition +8.0 and +7.2 ps, as in runs 26 and 29. Every own check passes
but the spine counts of releases 1.0, 1.1, 1.4, 1.5 and 1.6 and the spare
bands of releases 1.4 and 1.6, which stand in `signoff/pending` (below),
so the design is not signed off in full. Runs 23 and 28
gave the same verdicts for releases 1.0 to 1.4, and runs 24 and 25 for
release 1.5's top.

Four faults break the requirements or the interface's rules in every
release before 1.6 (Design Review, sections "Review of the indicative
ticks" and "Faults of releases 1.0 to 1.5"):

| fault | releases that carry it | mended in |
|---|---|---|
| a quote held at the top for a credit is merged into a record written after it (R1) | 1.0 to 1.5 | 1.6 |
| a `RECORD_READ` cut by a core reset leaves the old `STAGE0` to `STAGE7` (R2) | 1.0 to 1.5 | 1.6 |
| a core reset changes the returned data while the ring node can copy it (R3) | 1.0 to 1.5 | 1.6 |
| `tick_ready`, `quote_ready` and `result_valid` high in the first cycle of a core reset at their registers (I1) | 1.0 to 1.5 | 1.6 |

Open, and listed in `signoff/pending`:

- The top's global route leaves spine gcells one track over the router's
  derated capacity: 4 at release 1.0's own global route, 3 in a fresh
  global route of release 1.1's routed top, and 1 at the grade with its
  spare cells (4 in release 1.3, 10 in release 1.2,
  [runs/grade-clock.rst](runs/grade-clock.rst),
  [runs/grade-spares.rst](runs/grade-spares.rst)). No
  gcell edge is short of physical tracks, and detailed routing and drc are
  clean there. Fourteen trials on release 1.0 and three on the grade did
  not clear it.
- A fresh global route of release 1.5's changed top leaves 2 spine gcells
  one track over, the same 2 as the same global route of release 1.4's
  routed top, so the change adds none.
- 7 spare cells of the grade's top, in clusters c22 and c42, stand 0.090 um
  inside the 9 um spine band over the south row's list pins that spares
  must keep out of, in the row across the band's edge: `make
  grade-spares-check-band` fails on release 1.4's routed top (checked
  after run 23, on its byte-equal layout). The placement stage blocks bins,
  not rows; it is to block whole rows in the next layout (Design Review,
  row S4). Release 1.5's top keeps every cell of release 1.4, so the miss
  stands there too: metal cannot mend it, and it is fixed in the next
  layout of the grade's top, not in this change.
- Release 1.6's top, laid out again with the grade's floorplan and
  settings, leaves 7 spine gcells one track over at its global route
  (`make repair-book-spine-overflow`), and 3 of its spare cells stand 0.090
  um inside the spine band (`make repair-spares-check-band`): release 1.6
  carries only the four repairs, and its spares are placed by the grade's
  stage, which blocks bins, not rows.

Weaknesses that stay, with no failing check:

- Release 1.6 orders a quote against a record write by dropping, at the
  top, a quote that still waits for its credit when the write's frame is
  sampled on `ring_in`. Quotes forwarded before that reach the partition's
  buffer two core cycles before the write can search it; the margin rests
  on the ring period of 4 ns (Specification, section "Repairs of release
  1.6"). A quote still in the input register in the cycle of the drop is
  dropped also where the node passes the frame on with acknowledge 0
  (Interface, the row for a quote and a record write).
- On release 1.6's RTL the second case of `quote_write_order` can no longer
  put a quote on its way to the partition at the write, so it counts the
  timing of the merge that frees the credit; the case hit quotes in flight
  only on release 1.5's RTL.
- The runs that read the design's probes, and the handshake assertion, run
  on the RTL only (`make repair-interface-rules`), not in sign-off's bench
  or on the netlists.
- One mutant of the top survives in every release: bit 0 of the constant
  in the tick ingress's settings hold (`block_count >= 3'd2`) inverted,
  which ends the hold of a settings write one cycle early. The tick has
  read `SPOT`, `SPACING` and its surface rows by then, so by the
  Specification's reasoning (section "Verification") no behaviour that the
  interface states changes. The sixteen runs of release 1.6 on the RTL at
  870 ps pass with the mutant and print the same lines as without it.
- After release 1.5's change, 92 registers of the grade's top, the tick
  ingress among them, have no complete spare cluster within 30 um (worst
  38.83 um), so a further fix there must use the free cells of clusters
  c04 and c15 or a farther cluster (Design Review, row I2). Release 1.6's
  top, placed afresh, has every register within 27.22 um of a cluster.

- The drc deck runs on draws of windows, not on the whole die: three draws
  at each level of every release (362 of 1,809 windows at the top, 36 of
  168 in the partition).
- The `HALT` trials cannot see at the ports that a write was held by an
  interpolation; that rests on probes in a copy of the bench. The case of a
  held write loaded 2 cycles late is refused by two trials at each period,
  with no count that guards that pair.
- A spare flop at the top can be set as a sticky bit but not read: the
  top's core registers are read over the ring from the west column, and
  its unused addresses read as 0 with no input left to rewire (Design
  Review, row S1). A register added far from an ungated clock leaf must
  take a gated one (row S2). The spare tie cells are not held by
  dont_touch (row S6).
- The thinnest margins are at the fast corner. Release 1.1: hold +5.8 ps at
  the top in sign-off, and +1.6 ps on one ring hop against the pair of
  partition budgets. The grade: hold +8.9 ps at the top and +8.3 ps in the
  partition in sign-off, +8.9 ps in flat timing, and +13.6 ps on a ring hop
  against the pair of partition budgets (run 23). Release 1.6: hold +6.1 ps
  at the top and +7.2 ps in the partition in sign-off, +8.9 ps in flat
  timing, and +12.4 ps on a partition pin against its budget (run 26).
- The grade top's hold repair on the routed top pads register inputs only;
  an output port under its margin would stop the stage, and none was
  ([runs/grade-hold.rst](runs/grade-hold.rst)).

SRAM timing rests on a typical-only view and SRAM power on an estimate of 3
mW each.

## Targets

Every figure is run 23 on commit 02655a9 (release 1.4) unless another run
is named; release 1.1's layouts are byte for byte those of runs 14, 15, 18
and 20, and the grade's those of run 22. Release 1.0's figures are in
[runs/eco-halt.rst](runs/eco-halt.rst), "Before and after", and tables of
940 ps against 870 ps in [runs/grade-1150.rst](runs/grade-1150.rst) and
[runs/grade-clock.rst](runs/grade-clock.rst). Where the grade's
specification differs, the specification column gives release 1.1's first
and the grade's after the slash.

| target | specification | release 1.1 | speed grade | where measured |
|---|---|---|---|---|
| core clock | 940 / 870 ps at SS | 940 ps | 870 ps | sign-off `period_ns` |
| I/O delays | tick 420 / 390, quote 380 / 355, result 470 / 435 ps; ring 2.0 ns | met | met | sign-off slack and sdc |
| tick interval | 256 cycles | 256 | 256 | sign-off bench |
| tick latency, no writes | at most 281 cycles | 280 | 280 | sign-off bench |
| testbench | every run passes | 12 of 12 in Verilator, at 940 ps, with the `HALT` cases in six of them and every ring-timed trial counted; 24 of 24 gate-level runs at each level; 12 window cases refused (bounds widened, masks 8 to 20 cycles late and 1 or 2 early, held writes dropped or late, writes ignored after a reset) | 12 of 12 at 870 ps, the window at the grade's bounds (`x - 301`, `y + 13`); 24 of 24 gate-level runs at each level; the same 12 cases refused at 870 ps | sign-off bench and gatesim; `make halt-window-cases`; `make grade-interface-rules-netlists` |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | sign-off coverage |
| mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | sign-off mutants |
| mutants, partition | 26 of 30 and 14 of 20 caught | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | sign-off mutants |
| interface rules inside the book | hold in every run | 12 of 12 runs on the RTL, and on the synthesized and routed netlists of both levels, release 1.0's and 1.1's; the breaking cases refused | 12 of 12 on the grade's synthesized and routed netlists | `make interface-rules`, `interface-rules-netlists`, `interface-rules-netlists-eco`, their `-cases`; `make grade-interface-rules-netlists` |
| size | about 224,500 cells | 215,606 as synthesized: 8 x 22,723 partition cells and 33,822 top cells, the top's count without the eight partition instances (sign-off's `synth_cells`; release 1.0: 33,627 top cells, 215,411 in all) | 214,367 as synthesized: 8 x 22,557 partition cells and 33,911 top cells, counted as for release 1.1; beside them, not counted, 493 spare cells in 29 clusters per partition (1.84% of its 26,727 routed standard cells) and 765 in 45 clusters at the top (1.70% of 44,893) | sign-off figures; `make grade-spares-check` |
| partition outline | 53% utilization, at most 14,535 um2 | 130.032 x 111.780 um, 14,535 um2; 57.9% routed | the same outline; 58.3% routed | sign-off |
| top outline | 2.5:1 | 662.904 x 265.140 um, 175,762 um2, 2.50:1; 70.2% | the same; 70.2% | sign-off |
| pins of both levels | release 1.0's (name, layer, side, position) | release 1.0's | equal: 611 and 354 pins, no difference; a moved pin, a pin on another layer and a pin on another edge refused | `make grade-pins-equal`, `grade-pins-equal-cases` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS; setup +9.8 ps (SS), hold +7.0 ps (FF) | SIGNOFF PASS; setup +19.6 ps (SS), hold +8.3 ps (FF) (+7.3 and +6.3 ps in run 20) | `signoff run signoff/expiry.toml`, `expiry_1150.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, with the frozen table and goals; setup +46.7 ps (SS), hold +5.8 ps (FF) | SIGNOFF PASS; setup +16.7 ps (SS), hold +8.9 ps (FF), with 7 hold buffers added on the routed top (+18.7 and +7.6 ps in run 20; -2.6 ps at FF in run 21, before the hold repair) | `signoff run signoff/book_eco.toml`, `book_1150.toml` |
| change on the routed top | no cell of 1.0 moved; at most 450 cells added and 1,600 nets rerouted | 0 moved, 0 resized, 341 added, 114 removed as dead, 754 nets rerouted | not an ECO: laid out from synthesis | sign-off frozen and goals |
| equivalence | proven | sign-off equiv and rtl pass; EQUIVALENT with the patched RTL | sign-off equiv and rtl pass at both levels; EQUIVALENT for both routed netlists, the top's with the patched RTL | sign-off; `make equiv-book-eco`, `make grade-equiv-final` |
| power, workload run, typical corner | | 213.1 mW (book), 26.3 mW (partition) | 225.3 mW (book), 27.7 mW (partition) (226.0 and 27.7 mW in run 20) | sign-off power |
| static IR drop | 2% top, 1% partition | 0.80% top, 0.46% partition | 0.85% top, 0.32% partition (0.85% and 0.72% in run 20) | sign-off |
| drc | clean | pass on three draws of windows at each level (362 of 1,809 at the top, 36 of 168 in the partition): the sign-off run's and seeds 2 and 3 | pass on three draws at each level, as release 1.1: the sign-off run's and seeds 2 and 3 on the same layouts ([runs/release-1.4.rst](runs/release-1.4.rst)) | sign-off; `make drc-seeds-grade`, `make drc-seeds-eco` (run 15's build), `make drc-seeds` (release 1.0, runs 12 and 13)
| flat timing, func, setup | no negative slack | +11.3 ps slow (a pricing lane's weight to its vega register); +250.8 ps fast | +9.7 ps slow; +221.0 ps fast | `make reports-eco`, `make grade-reports` |
| flat timing, func, hold | no negative slack | +9.2 ps fast, +22.2 ps slow | +8.9 ps fast, +26.2 ps slow | as above |
| flat timing, shift, setup | no negative slack | +260.3 ps slow, +544.2 ps fast | +294.7 ps slow, +519.8 ps fast | as above |
| flat timing, shift, hold | no negative slack | +9.2 ps fast, +22.2 ps slow | +8.9 ps fast, +26.2 ps slow | as above |
| partition port budgets at all eight placements | met | worst pin +43.7 ps (`u_expiry6/sweep_ready`, slow), +3.8 ps (`u_expiry0/best_buy[95]`, fast hold); worst pair +149.7 ps (slow), +1.6 ps (fast) | budgets of 870 ps: worst pin +32.8 ps (`u_expiry6/node_vector[99]`, slow), +14.8 ps (`u_expiry1/node_vector[92]`, fast hold); worst pair +86.3 ps (slow), +13.6 ps (fast, a ring hop, 3.8 ps below run 20, runs record "Speed grade: spare cells") | as above |
| insertion, port to every core flop and SRAM clock pin | at most 595 ps | 405.3 to 436.2 ps (slow); 238.3 to 271.5 ps (fast), at 45,740 pins | 462.1 to 519.6 ps (slow); 280.8 to 325.3 ps (fast), at 45,740 pins; the merge clocked 10 to 45 ps early | as above |
| skew across both levels | at most 100 ps | 30.9 ps (slow), 33.2 ps (fast) | 57.4 ps (slow), 44.5 ps (fast) | as above |
| SLVT share, routed | at most 28% per level | 14.0% top, 6.8% partition | 15.2% top, 9.2% partition | as above |
| spine global route | no overflow | 3 gcells one track over in a fresh global route, as on release 1.0's routed top; open | 1 gcell one track over (4 in run 20, 10 in release 1.2); open | `make book-eco-spine-overflow`, `make grade-book-spine-overflow` |
| floorplans | as planned | top pass, and its 9 bad cases refused | partition and top pass | `make book-check-floorplan`; `make grade-expiry-check-floorplan grade-book-check-floorplan` |
| scan shift | every chain | 9 chains, 47,389 flops of the routed top | 9 chains, 47,389 flops of the routed top, the 90 spare flops of the top and 58 of each partition left out | `make scan-shift-book-eco`, `make grade-scan-shift-book` |
| control outputs after reset | never unknown | known | known | `make reset-x-book-eco`, `make grade-reset-x` |
| hand-off folders | complete for both levels | written, with manifests: the partition's of release 1.0, the changed top's | written for both levels, with manifests, the budgets at 870 ps and the spare list `spares.csv` | `make handoff-complete`, `make handoff-eco`, `make grade-handoff-complete` |
| spare cells | grade only: every register within 20 um (partition) and 30 um (top) of a complete cluster, inputs tied, outputs open, no spare in a chain or tree | none | 29 and 45 clusters complete; worst register 18.25 um (partition) and 28.24 um (top); 58 and 90 tie nets on M1 to M4; 4 bad cases refused; 7 cells 0.090 um inside the top's spine band, open (checked after run 23) | `make grade-spares-check`, `grade-spares-check-cases`, `grade-spares-check-band` |
| CI | passes within 20 minutes | 17 passed, 0 failed, in 23 min 43 s on a clean clone of 3590d2b with no home folder, alone on the machine: over the 20 minutes (15 min 2 s on b2c0590 before release 1.6); 17 passed in 27 min on 0e540e2, beside a top's sign-off; the three releases' source sign-offs side by side, the bench and coverage of the grade's levels, of release 1.5's top and of release 1.6's levels at 870 ps, release 1.6's sixteen runs on the RTL with the handshake checker, and the grade's partition placed with its spares and the four spare cases refused | | `.ci/run` |

### Release 1.5

Every figure is run 24 (the change built and checked in the main build
folder, on the content of commits 1e69c77 to b2c0590) unless another run is
named, and run 25 (a clean clone of aee2871) gave the same layout byte for
byte and the same verdicts; release 1.4's are run 23's
([runs/release-1.5.rst](runs/release-1.5.rst)).

| target | specification | release 1.5 (`book_1150_eco`) | where measured |
|---|---|---|---|
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; setup +19.6 ps (SS), hold +8.9 ps (FF), against +16.7 and +8.9 ps in release 1.4 | `signoff run signoff/book_1150_eco.toml` |
| metal-only change | 0 cells added, removed, resized or moved; at most 30 nets rerouted; only M1 to M4 and V1 to V3 change | 12 spares of clusters c04 and c15 used; cells added, removed, resized and moved 0, nets rerouted 22 (goals 8 of 8); frozen passes on every layer up to M9 with the 22 nets excepted | sign-off frozen and goals; `make grade-book-1150-eco` |
| function | indicative ticks dropped; ordinary ticks as in release 1.4 | 12 of 12 bench runs pass at 870 ps with the indicative cases; interval 256, latency 280 cycles; 7 broken copies of the change refused | sign-off bench; `runs/release-1.5.rst` |
| equivalence | the final netlist equals the patched RTL | sign-off equiv and rtl pass; EQUIVALENT | sign-off; `make grade-equiv-book-1150-eco` |
| the flag's input, 390 ps budget | met at SS and FF | +19.4 ps setup (SS, into `in_flight[1]`), +25.4 ps hold (FF, into `sequence_valid`) | `make grade-changed-paths-1150-eco` |
| flat timing, func | no negative slack | +12.1 ps setup (SS), +8.9 ps hold (FF) | `make grade-reports-1150-eco` |
| flat timing, shift | no negative slack | +294.9 ps setup (SS), +8.9 ps hold (FF) | as above |
| port budgets at all eight placements | met | worst pin +32.8 ps (SS), +14.8 ps (FF hold); worst pair +86.3 ps (SS), +13.6 ps (FF), as release 1.4 | as above |
| insertion and skew | at most 595 ps and 100 ps | 462.1 to 519.6 ps, 57.4 ps (SS), as release 1.4 | as above |
| SLVT share | at most 28% | 15.2% top, 9.2% partition | as above |
| spine global route | no overflow | 2 gcells one track over in a fresh global route, the same 2 as release 1.4's routed top; open | `make grade-book-1150-eco-spine-overflow`, `grade-book-1150-routed-spine-overflow` |
| scan shift, control outputs after reset | every chain; never unknown | 9 chains, 47,389 flops; known | `make grade-scan-shift-book-1150-eco`, `grade-reset-x-book-1150-eco` |
| spare cells after the change | used cells counted out of their clusters | 43 of 45 clusters complete; 92 of 7,909 registers beyond 30 um of a complete cluster (worst 38.83 um); 753 free spares in the hand-off list; 4 bad cases refused | `make grade-spares-check-eco`, `grade-spares-check-eco-cases` |
| hand-off folder | complete, LEF unchanged | written with its manifest; LEF byte-equal to release 1.4's | `make grade-handoff-1150-eco` |
| drc | clean | pass on the sign-off draw (362 of 1,809 windows), which holds 13 of the 14 windows with changed wiring; seed 2 (`make drc-seed-book_1150_eco-2`) passes and checks the 14th, at the flag's pin, so all 14 are checked; the rest of the die on two draws | sign-off; `make drc-windows-1150-eco` |

### Release 1.6

Every figure is run 29 (release 1.6's steps from a clean checkout of
d89de97), whose layouts, reports and sign-off figures equal those of run 26
(the levels first built in the main build folder, on the content of commits
9d71be9 to 093b0ff) and of run 32 (the release run from a clean checkout of
f80027d). Release 1.4's figures are run 23's
([runs/release-1.6.rst](runs/release-1.6.rst)).

| target | specification | release 1.6 (`expiry_1150_repair`, `book_1150_repair`) | where measured |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed and the lock not applicable in the clone (28 with the lock in run 26); setup +8.0 ps (SS), hold +7.2 ps (FF) | `signoff run signoff/expiry_1150_repair.toml` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed and the lock not applicable in the clone (29 with the lock in run 26); setup +31.8 ps (SS), hold +6.1 ps (FF) | `signoff run signoff/book_1150_repair.toml` |
| function | the four faults mended; every earlier run passes | the 12 runs of the design files pass at 870 ps in sign-off's bench (the ports' first reset cycle checked in `core_reset`) and on the synthesized and routed netlists (gatesim); the four runs of release 1.6 and the handshake assertion pass on the RTL, and each fails on release 1.5's RTL; interval 256, latency 280 cycles | sign-off bench and gatesim; `make repair-interface-rules` |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20; partition 30 of 30 and 17 of 20 (29 of 30 in run 26, before `core_reset` cut reads of lane 3) | sign-off mutants |
| equivalence | proven | sign-off equiv and rtl pass at both levels; EQUIVALENT for both routed netlists | sign-off; `make repair-equiv-final` |
| flat timing, func | no negative slack | +9.4 ps setup (slow), +8.9 ps hold (fast) | `make repair-reports` |
| flat timing, shift | no negative slack | +203.1 ps setup (slow), +8.9 ps hold (fast) | as above |
| port budgets at all eight placements | met | worst pin +22.3 ps (`u_expiry6/node_vector[12]`, slow), +12.4 ps (`u_expiry0/quote_credit`, fast hold); worst pair +55.9 ps (slow), +14.2 ps (fast, a ring hop) | as above |
| insertion and skew | at most 595 ps and 100 ps | 465.7 to 523.0 ps, 57.3 ps (slow); 280.4 to 325.9 ps, 45.5 ps (fast) | as above |
| SLVT share | at most 28% | 14.3% top, 8.6% partition | as above |
| size | about 224,500 cells | 218,527 as synthesized: 8 x 23,021 partition cells and 34,359 top cells, counted as for the grade; beside them, not counted, 493 spare cells in 29 clusters per partition and 765 in 45 at the top | sign-off figures |
| pins | release 1.0's | equal | `make repair-pins-equal` |
| spare cells | every register within 20 um (partition) and 30 um (top) of a complete cluster | 29 and 45 clusters complete (493 and 765 cells); worst register 18.63 um and 27.22 um; 3 cells 0.090 um inside the spine band, open | `make repair-spares-check`, `repair-spares-check-band` |
| spine global route | no overflow | 7 gcells one track over; open | `make repair-book-spine-overflow` |
| scan shift, control outputs after reset | every chain; never unknown | 9 chains, 47,435 flops; known | `make repair-scan-shift-book`, `repair-reset-x` |
| interface rules inside the book | hold in every run | 12 of 12 on the synthesized and routed netlists of both levels, 16 of 16 on the RTL | `make repair-interface-rules-netlists`, `repair-interface-rules` |
| hand-off folders | complete for both levels | written, with manifests and spare lists | `make repair-handoff-complete` |

Every own check has cases in `tests/cases` that it must refuse. Run 23 ran
those of flat timing, port budgets, the interface rules, the `HALT` window
and the pin comparison; the cases of both floorplan checks, the scan shift
and the reset check were run on release 1.0's layouts in run 12, and run in
CI, as are the spare check's. The grade top's hold repair stage refused three
bad settings on run 21's routed top ([runs/grade-hold.rst](runs/grade-hold.rst)).
The run records are in [runs/](runs/index.rst).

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
    make book-check-floorplan  # the top's outline, partitions, channels, pin sides and scan chains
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
    make drc-seeds-grade  # the speed grade: the same draws on both levels' GDS
    make eco-sources   # release 1.1: the patches in eco/ applied to copies of rtl/ and tb/ in build/eco/src
    make synth-eco     # release 1.1: synthesis of the patched top
    make book-eco      # release 1.1: the change on release 1.0's routed top, to GDS
    make signoff-book-eco-run  # release 1.1: full sign-off of the changed top (signoff/book_eco.toml)
    make halt-window-cases     # release 1.1: at 940 and 870 ps, the bench must refuse a HALT mask that acts late, and windows narrower than the specification's
    make reports-eco scan-shift-book-eco reset-x-book-eco book-eco-spine-overflow handoff-eco equiv-book-eco  # the checks above, on the changed top
    make grade-TARGET  # speed grade at 1.15 GHz: TARGET built for expiry_1150 and book_1150 in build/1150, e.g. grade-signoff-book-run, grade-reports
    make grade-pins-equal grade-equiv-final  # speed grade: pins against release 1.0's, equivalence of both routed netlists
    make grade-spares-check  # speed grade: the spare clusters of both routed levels, their tie nets' layers and the reach of every register
    make grade-spares-check-band  # speed grade: the same on the routed top, with no spare in the spine band over the south row's list pins
    make grade-spares-check-placed grade-spares-check-cases  # speed grade: the same on the placed levels, and the cases it must refuse
    make grade-spare-list  # speed grade: spares.csv in each level's hand-off folder, which the grade's hand-off must hold
    make grade-spares-images  # speed grade: both routed levels with their spare cells marked, in doc/images
    make grade-book-hold-eco  # speed grade: the hold repair on the routed top, which grade-book-final runs before the final report
    make grade-indicative-sources  # release 1.5: the patches in eco/, release 1.1's and then its own, applied to copies in build/1150/indicative/src
    make grade-book-1150-eco  # release 1.5: the change for indicative ticks on release 1.4's routed grade top, to GDS
    make grade-signoff-book-1150-eco-run  # release 1.5: full sign-off of the changed top (signoff/book_1150_eco.toml)
    make grade-reports-1150-eco grade-changed-paths-1150-eco  # release 1.5: flat timing, budgets, insertion, SLVT, and the changed paths
    make grade-spares-check-eco grade-handoff-1150-eco grade-equiv-book-1150-eco  # release 1.5: spare check, hand-off folder, equivalence
    make drc-windows-1150-eco drc-seeds-1150-eco  # release 1.5: the drc windows that hold changed wiring, and further draws
    make repair-sources  # release 1.6: the patches in eco/, release 1.5's and then its own, applied to copies in build/repair-src
    make repair-TARGET   # release 1.6: TARGET built for expiry_1150_repair and book_1150_repair in build/repair, e.g. repair-signoff-book-run, repair-reports, repair-spares-check
    make repair-interface-rules  # release 1.6: its sixteen runs on the RTL with the rule and handshake checkers bound
    make signoff       # everything from a clean checkout, with each step's time and memory in build/signoff-steps.txt

`build/` holds every result and is not committed; one `make` target rebuilds
each result from the committed files. `THREADS` sets the thread count
(default 8).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring node), `expiry/`, `book/` |
| `tb/` | the reference model, the top-level testbench and the SRAM simulation model |
| `eco/` | release 1.1's changes (`halt_*`), release 1.5's (`indicative_*`) and release 1.6's (`repair_*`): the RTL patches and the testbench and model patches |
| `design.json`, `designs/` | sign-off's design files: the top (`design.json`), the partition, the changed tops, and the grade's and release 1.6's two levels |
| `constraints/` | SDC for both levels, both modes, both speed grades (`SPEED_GRADE`) |
| `flow/` | flow settings and the team's Tcl hooks for both levels, the change's script (`flow/scripts/book_eco.tcl`), the grade's settings (`expiry_1150`, `book_1150`), its spare cluster (`flow/spares/cluster.txt`) and its top's hold repair on the routed top (`flow/scripts/book_1150_hold_eco.tcl`), release 1.5's change (`flow/book_1150_eco`, `flow/scripts/book_1150_eco.tcl` and the scripts that route its nets with every other net held), and release 1.6's top settings (`flow/book_1150_repair`) with its stage on the routed top (`flow/scripts/book_1150_repair_eco.tcl`) |
| `scripts/` | the floorplan checks, the spine count and congestion map, flat timing, port budgets, the spare check, the reports and the hand-off generators |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `tests/cases/` | inputs that the project's own checks must refuse |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tools/` | the team's tool-specific make rules and scripts |
