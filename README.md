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

![Routed top: eight partitions, the spine, the west and east columns (Top: first route)](doc/images/book_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports, registers
and result format in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is complete at full size and passes its testbench, with mutants and
coverage in CI. Both levels have been taken through scan, clock tree, routing
and GDS. The partition passes sign-off's slack and electrical checks on its
routed layout, and a gate-level shift finds every scan flop of the routed top
in its nine chains. Flat timing across both levels meets hold, and the clock
insertion (457.4 ps) and skew (44.5 ps) meet their limits, but setup misses
by 86.8 ps in the top's interpolator. The router check of the top shows 10
spacing faults, and the top has had no full sign-off run. RTL freeze is not declared, so **the design is not
signed off**. Open items stand in `signoff/pending` and below.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| tick interval | 256 cycles | 256 | `make function` (workload run) | 38421cb |
| tick latency, no writes | at most 281 cycles | 280 | `make function` (workload run) | 38421cb |
| testbench | every run passes | 12 of 12 in Verilator and in the four-state simulator | `make function`, `make sim` | 38421cb |
| coverage | 90% lines and branches | pass at both levels | sign-off coverage run | 38421cb |
| mutants, top | 85% and 70% caught | pass, one survivor listed in the log | `make function` | 38421cb |
| mutants, partition | 85% and 70% caught | pass, six survivors listed in the log | `make function` | 38421cb |
| size | about 224,500 cells | 211,951 as synthesized, three lanes | Synthesis: lane count | df23e66 |
| SRAMs | 16 | 24 (three lanes, from the cell-count rule) | Synthesis: lane count | df23e66 |
| partition placed slack | within 5% of 940 ps | +22.8 ps | Placement: three banks | a488d37 |
| top placed slack | within 5% of 940 ps | -65.1 ps before the list capture registers | Top placement with three-lane partitions | 35c7eed |
| top routed slack | no negative slack | -86.8 ps WNS, -6,411 ps TNS (flow report); sign-off -76.9 ps setup, +5.5 ps hold; open | Top: first route | 4342141 |
| top slew | at most 320 ps | 14 pins over, worst 1.167 ns on the scan enable, open | Top: first route | 4342141 |
| top routing | clean | 10 M5 spacing faults at south-edge pins, open | Top: first route | 4342141 |
| partition outline | 53% utilization | 130.032 x 111.780 um, 57.9% routed | Routing: first layout and sign-off | eb48a13 |
| top outline | 2.5:1 | 642.654 x 257.040 um | Top placement with three-lane partitions | 35c7eed |
| spine global route | no overflow | 5 gcells one M4 track over, open | Top placement with three-lane partitions | 35c7eed |
| partition setup and hold | no negative slack | +9.8 ps (slow), +7.0 ps hold (fast), sign-off slack pass | Top: first route | 71d1b52 |
| partition insertion and skew | about 230 ps share, 100 ps skew | 162 to 183 ps, 21 ps | Routing: first layout and sign-off | eb48a13 |
| partition IR drop | 1% | 0.53% (SRAM power is an estimate) | Routing: first layout and sign-off | eb48a13 |
| partition DRC, LVS, routing | clean | clean | Routing: first layout and sign-off | eb48a13 |
| partition port buffers | a buffer at every port | pass (37 input buffers) | Top: first route | 71d1b52 |
| SLVT share, synthesized | at most 28% per level | 22.1% top, 4.1% partition | Synthesis: threshold-voltage mix and effort | df23e66 |
| equivalence | placed partition equals RTL | proved | `make equivalence-placed` | f192f98 |
| constraints | early sign-off at both levels | PARTIAL with no failure | `make early` | d42497f |
| scan shift | every chain at both levels | 9 chains, 46,836 flops of the routed top; 4,935 of the partition | `make scan-shift-book scan-shift-expiry` | b89e2d2 |
| control outputs after reset | never unknown | known in all 1,300 samples at each level | `make reset-x` | b89e2d2 |
| flat timing, both levels | no negative slack, slow and fast | setup -86.8 ps WNS, -6,411 ps TNS at 199 endpoints, open; hold +6.7 ps | `make reports` | 4342141 |
| insertion, top port to every core flop and SRAM clock pin | at most 595 ps | 457.4 ps (slow), 288.1 ps (fast) at 45,187 pins | `make reports` | 4342141 |
| skew across both levels | at most 100 ps | 44.5 ps (slow), 29.5 ps (fast) | `make reports` | 4342141 |
| SLVT share, routed | at most 28% per level | 18.6% top, 6.8% partition | `make reports` | 4342141 |
| top sign-off | SIGNOFF PASS | not run in full | | |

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
    make scan-shift-book  # shift through every chain of the routed top
    make reset-x       # control outputs known after reset, both levels
    make reports       # flat timing, insertion and skew, SLVT share and utilization
    make early         # sign-off's constraint and tap checks on both levels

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `tests/cases/` | inputs that the floorplan check must refuse |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, integration notes |
| `tools/` | the team's tool-specific make rules and scripts |
