Synthesis: lane count
=====================

``LANES`` is set once from the first synthesis, to the value that brings the
whole design nearest 224,500 cells, counting the top as synthesized. The
partition was synthesized at ``LANES`` = 1, 2 and 3 by ``make synth-lanes``,
which passes the value to the synthesis top and leaves the RTL's default
alone. The top was synthesized once, with the partitions as black boxes.
Every run used the settings of the threshold-voltage record (slow corner,
RVT, LVT and SLVT, leak price 0.1, effort high).

Cells are standard cells as synthesized, buffers and ties included, SRAM
macros not. The top's own count leaves out the eight partitions.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - partition
     - top
     - 8 x partition + top
     - against 224,500
     - SRAMs
   * - 1
     - 9,999
     - 30,167
     - 110,159
     - -51 %
     - 8
   * - 2
     - 15,981
     - 30,167
     - 158,015
     - -30 %
     - 16
   * - 3
     - 22,723
     - 30,167
     - 211,951
     - -5.6 %
     - 24

``LANES`` = 3 comes nearest. The top's RTL fixes its lane count in a local
parameter, so its count above is that of two lanes. A copy of the RTL with
both defaults at 3 gave the top 30,434 cells (three lanes widen each series
number by one bit), and the whole 212,218.

Cells by unit
-------------

A unit is one module with all its instances. Synthesis optimizes across the
module borders and then groups the cells into the modules, so logic at a
border can land on either side. The SRAM wrapper, which holds only the macro
in the RTL, so takes the address and write-data selection of its bank.
Keeping the modules costs the partition nothing (a flat build gave the same
15,983 cells at two lanes). The top's seven merge nodes are then built once
for the worst of their places, which costs 2,230 cells and wins 30 ps: a flat
build of the top gave 27,945 cells, 29 ps late.

.. list-table::
   :header-rows: 1

   * - partition unit
     - ``LANES`` = 1
     - ``LANES`` = 2
     - ``LANES`` = 3
   * - ``pricing_lane``
     - 4,555
     - 8,364
     - 12,834
   * - ``edge_sorter``
     - 1,584
     - 2,329
     - 3,010
   * - ``expiry`` (input registers and glue)
     - 1,204
     - 1,874
     - 2,572
   * - ``record_bank``
     - 529
     - 1,055
     - 1,610
   * - ``ring_core_port``
     - 594
     - 629
     - 747
   * - ``sweep_params``
     - 620
     - 620
     - 620
   * - ``ring_node``
     - 553
     - 568
     - 573
   * - ``sram_256x128``
     - 180
     - 348
     - 549
   * - ``sweep_control``
     - 163
     - 178
     - 192
   * - ``sync_2ff``, ``clock_gate``
     - 17
     - 16
     - 16
   * - registers
     - 2,691
     - 3,802
     - 4,935
   * - SLVT share
     - 2.9 %
     - 3.8 %
     - 4.1 %
   * - slack by the estimate
     - +1 ps
     - 0 ps
     - +1 ps

.. list-table::
   :header-rows: 1

   * - top unit
     - instances
     - cells
   * - ``surface_interp``
     - 1
     - 13,231
   * - ``merge_node``
     - 7
     - 11,998
   * - ``book`` (spine registers and glue)
     - 1
     - 1,864
   * - ``tick_ingress``
     - 1
     - 735
   * - ``result_register``
     - 1
     - 647
   * - ``merge_chain``
     - 1
     - 524
   * - ``quote_router``
     - 1
     - 427
   * - ``clock_gate``
     - 143
     - 286
   * - ``ring_node``, ``ring_core_port``
     - 1 each
     - 416
   * - ``reset_control``, ``sync_2ff``
     - 1, 5
     - 39

The top holds 5,077 registers, 22.1 % SLVT, and meets 940 ps by 1 ps in the
estimate. Its count is nearly twice the 16,500 planned, because the
interpolator (13,231) and the seven merge nodes (about 1,700 each) are larger
than their estimates.

Caveats
-------

Three lanes give 24 SRAMs where the requirements count 16, and the
partition's area in synthesis, macros included, grows from 5,208 to
7,510 um2, so its outline must be drawn again. The count also grows in
layout (taps, repair and hold buffers, the clock tree), which carries three
lanes above 224,500 and brings two lanes nearer. Three lanes is the choice by
the synthesized count alone. The RTL was still changing while these runs were
made, and the figures above are from its last state.
