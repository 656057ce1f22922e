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

![Routed top: eight partitions, the spine, the west and east columns (Top: hold padding and the spine's last gcells, run 11)](doc/images/book_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and result format in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen. From here on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. The freeze fixes the
partition outline at 130.032 x 111.780 um (14,535 um2), which its
synthesized cells and three banks fill to 52.8% against the planned 53%, and the top outline that follows from
it, 662.904 x 265.140 um (175,762 um2, 2.50:1), with a 41.04 um spine.

Both levels are signed off. The whole sign-off of the routed partition,
`expiry`, and then of the routed top, `book`, with the partition's GDS
merged in, each give SIGNOFF PASS. One target of the plan stays open: the
top's global route leaves 4 spine gcells one track over their derated
capacity (design review finding R8), although no gcell edge is short of
physical tracks and detailed routing is clean. It is listed in
`signoff/pending` and in the table below, and the map of the global route's
demand, drawn by `make book-congestion-map` from the router's guides, is in
[doc/images/book_congestion.png](doc/images/book_congestion.png).
The top's flow now adds 167 hold buffers, where runs 6 to 10 added 2,326 to
6,830, since its hold repair no longer pads ends that already meet the
margin.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tick interval | 256 cycles | 256 | `make function` (workload run), in CI | aaa2f47 |
| tick latency, no writes | at most 281 cycles | 280 | `make function` (workload run), in CI | aaa2f47 |
| testbench | every run passes | 12 of 12 in Verilator and in the four-state simulator; 24 of 24 gate-level runs in sign-off | `make function`, `make sim` (in CI), sign-off gatesim (run 11) | aaa2f47 |
| coverage | 90% lines and branches | pass at both levels | `make function`, in CI | aaa2f47 |
| mutants, top | 85% and 70% caught | 29 of 30 and 20 of 20 caught; the survivor is shown equivalent (Specification, Verification) | `signoff run signoff/book.toml` (run 11) | 37a3c65 |
| mutants, partition | 85% and 70% caught | pass; three survivors, shown equivalent or power-only (Specification, Verification) | sign-off mutants | 1154aa1 |
| size | about 224,500 cells | 215,419 as synthesized (8 x 22,723 and 33,635), three lanes | `make synth` | 0f99c0f |
| SRAMs | 16 | 24 (three lanes, from the cell-count rule) | Synthesis: lane count | df23e66 |
| partition outline | 53% utilization | 130.032 x 111.780 um, 14,535 um2; 57.9% routed | Routing: first layout and sign-off | eb48a13 |
| top outline | 2.5:1 | 662.904 x 265.140 um, 175,762 um2, 2.50:1 | Top: interpolator in three stages | f64f691 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks and the record written; setup +9.8 ps (SS), hold +7.0 ps (FF), 26.3 mW | `signoff run signoff/expiry.toml --record` | 37a3c65 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks and the record written; 213.1 mW, IR drop 0.80% | `signoff run signoff/book.toml --record` (Top: hold padding and the spine's last gcells, run 11) | 37a3c65 |
| top setup and hold | no negative slack | sign-off +46.7 ps setup (SS), +6.1 ps hold (FF); flow WNS 0 | run 11 | a0fe73e |
| top slew | at most 320 ps | pass in both modes at every corner | run 11 | a0fe73e |
| top routing | clean | router DRC 0; sign-off drc and lvs pass | run 11 | a0fe73e |
| spine global route | no overflow | 4 gcells one track over their derated capacity, none short of physical tracks; open | `make book-spine-overflow`, run 11 | a0fe73e |
| top floorplan: pin sides, keep-outs, clock port | as planned | pass; core_clk 0.012 um from the channel centre | `make book-check-floorplan`, run 11 | a0fe73e |
| flat timing, both levels | no negative slack, slow and fast | setup +11.3 ps (slow), hold +9.2 ps (fast) | `make reports`, run 11 | a0fe73e |
| insertion, top port to every core flop and SRAM clock pin | at most 595 ps | 435.9 ps (slow), 271.3 ps (fast) at 45,732 pins | `make reports`, run 11 | a0fe73e |
| skew across both levels | at most 100 ps | 31.6 ps (slow), 33.4 ps (fast) | `make reports`, run 11 | a0fe73e |
| SLVT share, routed | at most 28% per level | 13.9% top, 6.8% partition | `make reports`, run 11 | a0fe73e |
| partition insertion and skew | about 230 ps share, 100 ps skew | 162 to 183 ps, 21 ps | Routing: first layout and sign-off | eb48a13 |
| partition IR drop | 1% | 0.46% (VSS), 0.41% (VDD); SRAM power is an estimate | `signoff run signoff/expiry.toml` | bfaa261 |
| partition port buffers | a buffer at every port | pass (37 input buffers) | Top: first route | 71d1b52 |
| equivalence | final netlists equal RTL | sign-off equivalence passes at both levels; placed partition proved | `signoff run` (run 11), `make equivalence-placed` | 37a3c65 |
| constraints | early sign-off at both levels | PARTIAL with no failure | `make early` (in CI) | 1154da2 |
| scan shift | every chain at both levels | 9 chains, 47,381 flops of the routed top; 4,935 of the partition | `make scan-shift-book` (run 11), `make scan-shift-expiry` | a0fe73e |
| control outputs after reset | never unknown | known in all 1,300 samples at each level | `make reset-x`, run 11 | a0fe73e |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for both levels | written | `make handoff`, run 11 | a0fe73e |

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
    make book-check-floorplan  # the top's outline, partitions, channels and pin sides
    make book-spine-overflow   # congested spine gcells at the top's global route
    make book-congestion-map   # map of the global route's demand, from the router's guides
    make scan-shift-book  # shift through every chain of the routed top
    make reset-x       # control outputs known after reset, both levels
    make reports       # flat timing, insertion and skew, SLVT share and utilization
    make early         # sign-off's constraint and tap checks on both levels
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make signoff       # everything from a clean checkout, the whole sign-off of both levels and the layout checks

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
| `scripts/` | the floorplan checks of both levels, the spine count and congestion map, flat timing and the reports |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `tests/cases/` | inputs that the floorplan checks, the spine count and the scan shift must refuse |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tools/` | the team's tool-specific make rules and scripts |
