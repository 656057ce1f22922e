Specification
=============

The book revalues every option series of one underlying on each tick of the
underlying price and reports the four best buy edges and the four best sell
edges. It is built in ASAP7 for a 940 ps clock at the slow corner. Eight
copies of one hardened partition, ``expiry``, each hold the records of one
expiry in SRAM and price them. The top level, ``book``, forms the price move,
slides the volatility surface to the new spot, feeds the partitions over a
central spine and merges their lists into one result. The ports, registers,
formats, pricing arithmetic and the outcome of requests that meet are given in
Interface, which this document follows.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - ``core_clk``
     - 940 ps (1.064 GHz), timed at the slow corner (SS, 0.63 V, 100 C) and
       the fast corner (FF, 0.77 V)
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
   * - scan shift
     - 10 ns (100 MHz) on both clocks
   * - clock uncertainty
     - 30 ps for setup and 8 ps for hold, in both modes and at both corners
   * - insertion delay
     - at most 595 ps from the ``core_clk`` port to each ``core_clk`` flop
       and SRAM clock pin, across both levels
   * - skew
     - at most 100 ps across both levels
   * - latency
     - at most 281 cycles for a tick during which no record is written
   * - throughput
     - one tick per 256 cycles
   * - size
     - about 224,500 cells and 16 SRAMs as placed
   * - partition utilization
     - 53 % when the partition outline is fixed
   * - SLVT cells
     - at most 28 % at each level
   * - static IR drop
     - 3 % of the supply per rail, 1 % inside a partition and 2 % at the top
   * - routing layers
     - partition M1 to M6, top signals up to M7, M8 and M9 for power only
   * - channels between partitions
     - at most 12 um wide
   * - top outline
     - a 2.5:1 rectangle

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 36 20

   * - level
     - module
     - instances
     - contents
     - estimate before synthesis
   * - top
     - ``book``
     - 1
     - tick ingress, surface interpolator, quote router, merge chain, result
       port, sequence FIFO, ring node, reset pipeline
     - 16,500 cells besides the partitions, about 20,000 once rebuilt from
       the datapath
   * - partition
     - ``expiry``
     - ``u_expiry0`` to ``u_expiry7``, one layout
     - input registers with two parameter copies and two node-vector copies,
       ``LANES`` banks and lanes, quote buffer, sorter, list output register,
       ring node
     - 26,000 cells and 2 SRAMs

``LANES`` is the one parameter of the partition (1 to 3, default 2). It moves
the size more than anything else, while the sweep stays at 256 cycles. Its
value is chosen after the first synthesis as the one that brings the whole
design nearest 224,500 cells, with the top counted as synthesized. It is then
written as the partition's default, and the top instantiates the partition
without an override. The cell counts behind the choice are recorded in
``runs/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - func
     - shift
     - reaches
   * - ``core_clk``
     - 0.94 ns
     - 10 ns
     - the datapath, SRAMs, sorters, merge, result port and the core side of
       each ring crossing
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - the ring nodes and ring registers of both levels

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - ``func``
     - 0
     - 0
     - both clocks at their functional periods
   * - ``shift``
     - 1
     - 1
     - shift paths on both clocks

Clock gates are instantiated only through the ``clock_gate`` wrapper. Its
``test_enable`` is tied to ``scan_en`` or ``test_mode``, and the gates are open
in shift mode.

Crossings
~~~~~~~~~

The two clocks are asynchronous. Only three kinds of signal cross between
them, each through the ``sync_2ff`` wrapper:

* the request of a core operation, from a ring node to its core side,
* the acknowledge, from the core side back to the ring node,
* the core reset, which each ring node must see to know whether its core is
  out of reset.

The operation's address, data and staged record, and the read data that
returns, are held stable while the request or acknowledge that goes with them
is high. These held paths are constrained to one period of the receiving
clock, and the remaining paths between the clocks are cut as asynchronous. The
bound only has to keep the data from arriving later than the synchronized
request, which comes at least two receiving cycles after the request itself.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` each reach a ``sync_2ff`` at the top and
nothing else. The synchronized reset then passes a fixed pipeline of
registers to the top's logic and to the ``core_reset`` and ``ring_reset``
pins of the eight partitions. The pipeline has the same depth to all
destinations, and the whole book leaves each reset in one cycle. All registers
other than the synchronizers reset synchronously, because no ASAP7 scan flop
has an asynchronous reset.

A core reset clears the surface, spot, spacing and configured bit, the quote
credits and buffers, running sweeps, sorters, lists, the merge chain, the
result register, the sequence FIFO and the in-flight count. A ring reset
clears the ring registers and frames. The SRAMs are not reset. Interface,
section "Resets of one domain", gives what each reset alone does to work in
flight.

Data path
---------

Top
~~~

The tick register takes ``tick_data`` on each transfer. The next stage forms
the move from the reference spot, saturated to the range that Interface gives
so that its square fits 30 bits. The stage after it forms the square (16 by 16
bits signed, 30 bits unsigned), the node shift ``k`` and the fraction ``f``.
Because the node spacing is a power of two, ``k`` and ``f`` are arithmetic
shifts of the move and need no divider.

The interpolator holds the surface, 8 expiries by 16 nodes of 12 bits (1,536
flops). It has 32 interpolation units, enough for one pair of expiries, and
registers pair ``j`` (expiries ``2j`` and ``2j+1``) ``j + 1`` cycles after
``k`` and ``f``. Node indices are clamped to 0 to 15. Writes to the surface,
spot and spacing that the core performs from a tick's transfer until pair 3
has been read are held until then, and the expiries of one tick see the same
values.

Two spine registers drive the partitions. The sweep spine register carries
``sweep_start``, ``sweep_move`` and ``sweep_square`` (47 bits) to all eight
partitions at once. The node spine register carries one pair per cycle on the
384-bit node bus, the even expiry in the low 192 bits and the odd expiry in
the high 192 bits, with a ``node_load`` strobe for each partition.

The quote router takes a quote into its input register when the register is
empty and forwards it to partition ``quote_data[63:61]`` only while that
partition has a credit. It holds four credits for each partition. Quotes
travel on one 58-bit bus with a separate ``quote_valid`` for each partition,
and ``quote_credit`` pulses return the credits.

The top's ring node (hop 0) holds ``STAGE`` and ``RDATA`` and reaches the
core registers ``SURFACE``, ``SPOT``, ``SPACING`` and ``CONFIG``.

Partition
~~~~~~~~~

Each input is registered next to its pin. A sweep binds to one of two
parameter copies (move and square) when it starts, and the node vector that
follows it goes into the matching one of two node-vector copies. Records in
the lane pipeline carry their copy index, which lets the last records of one
sweep share the lanes with the first records of the next.

Each bank is one ``sram_256x128``. A read presents the address in one cycle
and gives the word in the next, and a write returns the old word. Because the
macro has no write mask, a quote is merged into a whole word. The banks are
addressed together, and lane ``i`` prices the word from bank ``i``. A sweep
reads address 0 to 255 in 256 consecutive cycles unless a record write stalls
it.

A record write stalls both banks for one cycle to keep the lanes in step.
Record writes come from three sources:

* A quote that hits during a sweep. The quote buffer (4 entries of lane,
  address, bid and ask) is looked up with the sweep's read address. On a hit
  the lane prices the record with the new bid and ask, and the merged word is
  written in the next cycle. If both lanes hit at one address, both banks
  write in that cycle.
* A buffered quote with no sweep running, which is merged by a read in one
  idle cycle and a write in the next.
* A ring record write, which writes the whole word with the loaded bit set
  and removes any buffered quote for its lane and address.

A newer quote to a buffered lane and address replaces the older one. A quote
whose lane is ``LANES`` or more is dropped. Each quote that leaves the buffer
for any of these reasons returns its credit.

``RECORD_READ`` does not stall a sweep. During a sweep it takes the word when
the sweep reads that address, and with no sweep running it uses one idle bank
cycle. ``CLEAR`` waits until no sweep is running and then writes zero to all
256 addresses of each bank in 256 cycles. It discards the buffered quotes
and any quote that arrives while it runs, returning their credits.

The lane first computes everything that needs only the record and the
parameter copy, in the two stages after the SRAM output register (the delta
and gamma products, the theo sum and the bases of the bid and ask
subtractions). The node-dependent part takes five stages from the node select
to the registered edges. A valid bit travels with each record, and a stall
leaves a bubble that gives no candidate.

The sorter keeps four buy and four sell entries and takes ``LANES`` candidates
per side in each cycle. The candidate-order stage ranks the candidates of one
cycle against each other. The insert stage then compares each candidate with
the four entries and shifts once, which is the loop that pipelining cannot
split. A higher edge ranks first, and equal edges rank by the lower series
``{lane, address}``. The sorter has to compare series on ties because a later
record of another lane can have a lower series number. At the end of a sweep
the list moves to the list output register and the sorter returns to empty
entries for the next sweep.

The list output register drives ``best_valid``, ``best_buy`` and
``best_sell`` and holds the list until ``best_taken`` is seen.

Merge and result
~~~~~~~~~~~~~~~~

The merge is a chain from west to east. Column ``c`` holds expiry ``2c`` in
the south row and expiry ``2c+1`` in the north row.

* ``B_c`` merges the list of expiry ``2c`` (first) with that of expiry
  ``2c+1``. It captures when both partitions of its column show
  ``best_valid`` and it is empty, and then raises ``best_taken`` to both for
  one cycle. After a capture it ignores a partition's ``best_valid`` until it
  has seen it low, because ``best_valid`` stays high at the pins for a few
  cycles after ``best_taken``.
* ``A_0`` is ``B_0``. ``A_c`` merges ``A_(c-1)`` (first) with ``B_c`` and
  captures when both are full and it is empty.
* ``A_3`` passes to the wire stage ``W`` and then to the result register,
  which offers the buy beat and then the sell beat.

Each merge register has a full flag, accepts only when empty and clears the
full flags of its inputs when it captures. No ready signal runs back along
the chain, and a bubble of one cycle costs nothing against one list per 256
cycles.

All series in a node's first list are lower than those in its second list.
The merge therefore takes the first list's entry when its edge is greater
than or equal to the second's, and compares only the 17-bit signed edges. An
empty entry has the lowest edge and always loses.

The sequence FIFO holds four entries of the low 12 bits (8 with three lanes)
of the tick's sequence number. It is written in the west column at each tick
transfer and read at the result register in the east column. Results leave
in tick order. The in-flight count rises at each tick transfer and falls when
a sell beat is transferred.

Schedule
--------

Cycle ``T`` is the cycle in which a tick is transferred at the top port, and
``s = T + 4`` is the cycle in which ``sweep_start`` is at the partition pins.
A register listed at cycle ``X`` is loaded at the rising edge that ends cycle
``X``, and its value is at the next pins in cycle ``X + 1``. The figures hold
for a tick during which no record is written. Each record write in a
partition during the sweep delays everything after it in that partition by
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - register
     - loaded at the end of
     - place
   * - tick register
     - ``T``
     - west column
   * - saturated move
     - ``T+1``
     - west column
   * - square, ``k`` and ``f``
     - ``T+2``
     - west column
   * - sweep spine register
     - ``T+3``
     - spine, west end
   * - partition input registers (sweep)
     - ``s = T+4``
     - all partitions
   * - interpolated pair ``j``
     - ``T+3+j``
     - west column
   * - node spine register, pair ``j``
     - ``T+4+j``
     - spine, west end
   * - node-vector copy, column ``j``
     - ``T+5+j``
     - partitions ``2j`` and ``2j+1``
   * - SRAM, read of record ``k`` (address presented in ``s+1+k``)
     - ``s+1+k``
     - each bank
   * - SRAM output register, record ``k``
     - ``s+2+k``
     - each lane
   * - first and second pre-node stage
     - ``s+3+k``, ``s+4+k``
     - each lane
   * - node select, record ``k``
     - ``s+5+k``
     - each lane
   * - edges, record ``k``
     - ``s+9+k``
     - each lane
   * - candidate order, record 255
     - ``s+265``
     - sorter
   * - sorter insert, record 255
     - ``s+266``
     - sorter
   * - list output register (``best_valid`` at the pins in ``s+268``)
     - ``s+267``
     - each partition
   * - ``B_0`` to ``B_3``
     - ``T+272``
     - spine, each column
   * - ``A_1``, ``A_2``, ``A_3``
     - ``T+273``, ``T+274``, ``T+275``
     - spine, columns 1 to 3
   * - wire stage ``W``
     - ``T+276``
     - east column
   * - result register, buy beat (offered in ``T+278``)
     - ``T+277``
     - east column
   * - result register, sell beat (offered in ``T+279``)
     - ``T+278``
     - east column

The node vector of pair 3 reaches its copy at the end of ``s+4``, one cycle
before the node select of record 0. The two pre-node stages fill that gap, so
the interpolation adds nothing to the latency.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - section
     - cycles
   * - move, square, sweep spine register, partition input register
     - 4
   * - record 0 read, SRAM output register, two pre-node stages
     - 4
   * - lane, node select to edges
     - 5
   * - records 1 to 255 behind record 0
     - 255
   * - candidate order, sorter insert, list output register
     - 3
   * - column node ``B_c``
     - 1
   * - chain nodes ``A_1`` to ``A_3``
     - 3
   * - wire stage ``W``
     - 1
   * - result register
     - 1
   * - buy beat, then sell beat
     - 2
   * - total, tick transfer to sell-beat transfer
     - 279

The limit of 281 cycles leaves two cycles of margin. A tick that meets ``n``
record writes in one partition takes 279 + ``n`` cycles.

Admission and throughput
~~~~~~~~~~~~~~~~~~~~~~~~

The top ANDs the eight ``sweep_ready`` outputs into one spine register and
then a ``tick_ready`` register. ``tick_ready`` in cycle ``c + 2`` thus
reflects ``sweep_ready`` in cycle ``c``, and the earliest tick it admits has
its ``sweep_start`` at the pins in cycle ``c + 6``. A partition raises
``sweep_ready`` in cycle ``c`` only if, with no further record writes, the
last read of its running sweep falls in cycle ``c + 6`` or earlier. The next
sweep then reads its record 0 right after the last read of the running one,
and back-to-back ticks are accepted at intervals of 256 cycles.

A partition drops ``sweep_ready`` from the second cycle after a
``sweep_start``, which is cycle ``T + 6``, and the top sees that in cycle
``T + 8``. The top therefore holds ``tick_ready`` low for 8 cycles after each
transfer. ``sweep_ready`` is also low while the list output register waits
for ``best_taken``, while a ``CLEAR`` is pending or running, and during core
reset.

The top also holds ``tick_ready`` low while four accepted ticks await their
results, while the configured bit is 0, and during core reset. The limit of
four matches the sequence FIFO. With ``result_ready`` low, the ticks in
flight wait in the result register, the merge chain, the list output
registers and the running sweep, and none is overwritten.

Ring
----

Each ring node has one frame register on ``ring_clk``, and the same node
module serves both levels. Each node decrements the hop count modulo 16 and
acts on a frame whose hop count is 0. The partitions' ring registers are
``STAGE0`` to ``STAGE7`` (128 bits), and the top's are ``STAGE`` and
``RDATA`` (16 bits each).

The ring side of a node works as follows.

#. It takes a core operation only when it is idle (request low and
   synchronized acknowledge low) and the core is out of reset as seen through
   its ``sync_2ff``. It sets the frame's acknowledge bit when it takes one.
#. It raises the request and holds the address, data and staging stable while
   the request is high.
#. When the synchronized acknowledge is high, it copies any read data from
   the core's held registers (into ``RDATA``, or into the ``STAGE`` registers
   after ``RECORD_READ``) and drops the request.
#. When the synchronized acknowledge is low again, it is idle.

After a ring reset a node stays busy until its synchronized acknowledge is
low.

The core side works as follows.

#. In the cycle it sees the synchronized request, it copies the operation
   into its registers, provided its previous operation is complete and it
   is armed.
#. It performs the operation and then raises the acknowledge. For a write the
   acknowledge waits until the write is complete, which for ``CLEAR`` is after
   all 256 words. After a read it holds the read data stable while the
   acknowledge is high.
#. It drops the acknowledge when the synchronized request is low.

After a core reset the core side is not armed. A request that is already high
is acknowledged without being performed (read data 0), and the core side
becomes armed once it has seen the request low. This keeps an operation that
was taken before the reset from being replayed after it.

Floorplan
---------

Top outline
~~~~~~~~~~~

The top is a 2.5:1 rectangle between the market-data decoder to the west and
order entry to the east. Two rows of four partitions face a central spine. The
north row is mirrored about the x axis (MX), which turns the pin edges of both
rows toward the spine and keeps the pin order from west to east the same in
both rows. Partitions lie flush with the north and south die edges. Column
``c`` holds ``u_expiry(2c)`` in the south row and ``u_expiry(2c+1)`` in the
north row.

::

               +------+-------------+--+-------------+--+-------------+--+-------------+------+
               |      |  u_expiry1  |  |  u_expiry3  |  |  u_expiry5  |  |  u_expiry7  |      |
               |      |    (MX)     |  |    (MX)     |  |    (MX)     |  |    (MX)     |      |
               |      +----pins-----+  +----pins-----+  +----pins-----+  +----pins-----+      |
      tick  -> | west |    B0 ------------> B1 A1 ---------> B2 A2 ---------> B3 A3 ->W| east | -> result
      quote -> |      | spine: node, sweep and quote buses, ring, scan, resets         |      |
               |      +----pins-----+  +----pins-----+  +----pins-----+  +----pins-----+      |
               |      |  u_expiry0  |  |  u_expiry2  |  |  u_expiry4  |  |  u_expiry6  |      |
               |      |    (R0)     |  |    (R0)     |  |    (R0)     |  |    (R0)     |      |
               +------+-------------+--+-------------+--+-------------+--+-------------+------+
                ring, ring_clk, resets, scan          ^
                                                  core_clk

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - region
     - x (um)
     - y (um)
     - contents
   * - west column
     - 0 to 50
     - 0 to 234
     - tick ingress, interpolator and surface, quote router and credits, ring
       node, reset synchronizers, ``tick_ready``, in-flight count, sequence
       FIFO write
   * - column ``c``
     - 50 + 129 ``c`` to 167 + 129 ``c``
     - 0 to 100, 134 to 234
     - partitions ``2c`` (R0) and ``2c+1`` (MX)
   * - spine
     - 50 to 554
     - 100 to 134
     - spine registers at the west end, ``B_c`` and ``A_c`` at each column,
       buses and repeaters
   * - channels
     - 167 + 129 ``c`` to 179 + 129 ``c``, ``c`` = 0 to 2
     - 0 to 100, 134 to 234
     - wires only, under a placement blockage
   * - east column
     - 554 to 585
     - 0 to 234
     - wire stage, result register, sequence FIFO read

The figures follow from the estimated partition outline below. The west and
east column widths (50 um and 31 um) are estimates until the first synthesis
of the top. The top's signals route on M2 to M7 in the columns, spine and
channels, and only on M7 (north and south) above the partitions. All
east-west buses run in the spine.

Channels are 12 um wide. Because rows as short as a channel get no well taps,
the channels carry wires only, under placement blockages.

Spine
~~~~~

The spine height is set by the wires that cross the cut between two columns.
Each bus crosses a cut once. The spine registers stand at the west end of
the spine and each bus runs east from there. The lists run east along the
merge chain. ``best_valid``, ``best_taken`` and the partition lists stay
within their column.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - wires crossing the cut
     - west / 0
     - 0 / 1
     - 1 / 2
     - 2 / 3
     - 3 / east
   * - node bus
     - 384
     - 384
     - 384
     - 384
     - 0
   * - ``node_load``, one per partition
     - 8
     - 6
     - 4
     - 2
     - 0
   * - sweep bus
     - 47
     - 47
     - 47
     - 47
     - 0
   * - quote bus
     - 58
     - 58
     - 58
     - 58
     - 0
   * - ``quote_valid``, one per partition
     - 8
     - 6
     - 4
     - 2
     - 0
   * - ``quote_credit``, one per partition
     - 8
     - 6
     - 4
     - 2
     - 0
   * - ``sweep_ready``, one per partition
     - 8
     - 6
     - 4
     - 2
     - 0
   * - merged list (8 x 29 bits), full and clear
     - 0
     - 234
     - 234
     - 234
     - 234
   * - sequence number, its strobe, sell-beat pulse
     - 14
     - 14
     - 14
     - 14
     - 14
   * - ring, out and back (2 x 33)
     - 66
     - 66
     - 66
     - 66
     - 0
   * - scan chains out and back, ``scan_en``, ``test_mode``
     - 20
     - 20
     - 20
     - 20
     - 20
   * - ``core_reset``, ``ring_reset``
     - 2
     - 2
     - 2
     - 2
     - 1
   * - ``core_clk``, ``ring_clk``
     - 2
     - 2
     - 2
     - 2
     - 1
   * - total
     - 625
     - 851
     - 843
     - 835
     - 270

East-west wires use M4 and M6. The technology LEF gives them pitches of
0.048 um and 0.064 um, which is 20.8 and 15.6 tracks per um, 36.5 in total. A
quarter of these tracks is left to the power grid's via stacks, the pin access
of the spine's cells and detours, which leaves 27.3 usable tracks per um. The
worst cut, between columns 0 and 1, needs 851 tracks and so 31.1 um. The
spine is 34 um, which gives about 930 usable tracks and about 80 spare. With
three lanes a series is 13 bits and the worst cut rises to 859 wires, which
still fits.

Partition outline
~~~~~~~~~~~~~~~~~

The partition outline is set by its utilization. With ``A_cells`` the cell
area of one partition and ``A_sram`` = 16.72 um x 84 um = 1,404 um2 for each
bank, the core area at 53 % is

::

   A_p = (A_cells + LANES x A_sram) / 0.53

The partition height ``H_p`` and width ``W_p`` follow from the top's 2.5:1
ratio. With the spine ``S`` = 34 um, the west and east columns adding up to
81 um and three channels of 12 um,

::

   2.5 x (2 H_p + S) = 81 + 3 x 12 + 4 A_p / H_p
   H_p = (32 + sqrt(1024 + 80 A_p)) / 10
   W_p = A_p / H_p

Before synthesis a partition is taken as 26,000 cells of about 0.13 um2 on
average, so ``A_cells`` is about 3,390 um2, ``A_p`` about 11,700 um2, and the
outline is 117 um x 100 um. The top is then 4 x 117 + 3 x 12 + 81 = 585 um by
2 x 100 + 34 = 234 um. The outline is fixed from the cell area that the trial
synthesis reports, rounded up to whole rows (0.270 um) and sites (0.054 um),
and ``runs/`` records both figures.

Inside the partition the banks (pins on one long edge) stand flush with the
south edge, one against the west edge and one against the east edge. The west
bank is mirrored about the y axis (MY) to turn both pin edges toward the lanes
between them. This leaves an area of 83.6 um by 84 um for the lanes and bank
control, and a band of 16 um along the pin edge for the input and output
registers, the quote buffer, the sorter and the ring node. With one or three
lanes the banks keep the same rule, flush with the south edge and with their
pins facing the lane that reads them.

Pin plan
--------

All partition pins lie on the north edge (in the master orientation), on
M5. The clock pins stand at the middle of the edge. The groups west of them
and east of them are spread evenly over each half, no closer than three M5
tracks (0.144 um). The order from west to east is:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - order
     - group
     - pins (two lanes)
   * - 1
     - ``ring_in_valid``, ``ring_in_data``
     - 33
   * - 2
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 11
   * - 3
     - ``sweep_start``, ``sweep_move``, ``sweep_square``, ``sweep_ready``
     - 48
   * - 4
     - ``node_load``, ``node_vector``
     - 193
   * - 5
     - ``core_clk``, ``ring_clk``, ``core_reset``, ``ring_reset``
     - 4
   * - 6
     - ``quote_valid``, ``quote_data``, ``quote_credit``
     - 60
   * - 7
     - ``best_valid``, ``best_taken``, ``best_buy``, ``best_sell``
     - 210
   * - 8
     - ``scan_out``
     - 9
   * - 9
     - ``ring_out_valid``, ``ring_out_data``
     - 33

The ring and scan chains enter at the west end and leave at the east end, in
the direction in which they run along the spine. Inputs from the west column
lie west of the clocks, and the lists, which go to the column's merge node and
then east, lie east of them. Each group keeps to its span, and no two buses
cross between the spine and the pins, as in bus-driven floorplanning with
fixed pins on block boundaries (Jiang, Fixed-Outline Bus-Driven
Floorplanning, sections 2.3.2 and 3.7).

The top's pin sides are given in Integration Notes, section "Pins".

Partition port budgets
----------------------

Each partition input is registered next to its pin and each output is
driven by a register, so one budget set holds for all eight placements. The
budgets count from the mean clock arrival at the partition's registers, and
all minimums are 0.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - ports
     - clock
     - input delay
     - output delay
   * - ``sweep_start``, ``sweep_move``, ``sweep_square``, ``node_load``,
       ``node_vector``, ``quote_valid``, ``quote_data``, ``best_taken``,
       ``core_reset``
     - ``core_clk``
     - 600 ps
     -
   * - ``sweep_ready``, ``quote_credit``, ``best_valid``, ``best_buy``,
       ``best_sell``
     - ``core_clk``
     -
     - 600 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_reset``
     - ``ring_clk``
     - 2.0 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 2.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (shift only)
     - both
     - 5.0 ns
     - 5.0 ns

The top's share of 600 ps covers a register's clock-to-output and the longest
spine run, up to about 500 um from the west end of the spine to column 3. The
partition keeps 340 ps, less the uncertainty, between its pin and the register
beside it.

Clock tree
----------

The ``core_clk`` port lies on the south edge at the middle of the channel
between columns 1 and 2 (x = 302 um), which is also the midpoint between the
centres of columns 0 and 3. An unbuffered trunk on M5 runs up the channel to
the first buffer at the centre of the spine. From there the tree runs along
the spine to the clock pin at the middle of each partition's pin edge and to
the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - segment
     - budget
   * - port to each partition clock pin
     - at most 330 ps, the eight pins within 20 ps of one another
   * - partition clock pin to its flops and SRAM clock pins
     - at most 230 ps, spread at most 60 ps
   * - margin
     - 35 ps
   * - total
     - 595 ps

The top's registers are balanced to the partitions' flops, which means the
top's tree must allow for the partition's internal insertion. All arrivals
across both levels then lie between 480 ps (310 + 170) and 560 ps
(330 + 230), a skew of 80 ps against the limit of 100 ps.

The SRAM clock pins hang on the same tree as the flops of their partition, so
the banks are clocked with the lanes that read them. The top is balanced
against the routed partition's timing view. ``ring_clk`` enters on the south
edge in front of the west column and follows the ring along the spine. It has
no insertion limit.

Power grid
----------

The book has one supply (VDD and VSS). The SRAMs block M1 to M4 only, and
the partition's straps pass over them on M5 and M6.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - layer
     - partition
     - top
   * - M1, M2
     - rails along the rows
     - rails along the rows of the top's regions
   * - M5
     - vertical straps, joined to the SRAM supply stripes on M4
     - vertical straps in the top's regions
   * - M6
     - horizontal straps, which are the supply pins
     - horizontal straps in the top's regions
   * - M7
     - not used
     - vias from M8 to the partitions' M6 pins
   * - M8
     - not used
     - horizontal straps over the whole die
   * - M9
     - not used
     - vertical straps under the bumps

VDD and VSS bumps are taken to lie 50 um apart for each rail, and each bump
is modelled as feed points on the M9 strap beneath it across the width of its
pad. The 3 % static drop is shared as 1 % from a partition's M6 pins to its
cells and SRAMs, and 2 % from the bumps to the partition pins and the top's
cells, because the drops of the two levels add. Each SRAM is counted at 3 mW,
which is an estimate. Cell power comes from the workload run of the
testbench.

Scan
----

Each level has nine chains, chains 0 to 7 on ``core_clk`` and chain 8 on
``ring_clk``. Top chain ``j`` runs from ``scan_in[j]`` through the top's
segment ``j`` and then through chain ``j`` of ``u_expiry0`` to ``u_expiry7``
in turn, to ``scan_out[j]``. Within a level the eight ``core_clk`` chains are
balanced in length.

The RTL has the scan ports at both levels, with ``scan_out`` held low. Flops
are swapped to scan flops after the floorplan and stitched by location after
the first global placement. The ASAP7 scan flop has only a QN output, so data
is inverted at each flop of a chain, and the shift simulation expects that.
A synchronizer's first stage may lie inside a chain but not at its end.
``scan_en`` is driven through a buffer tree and timed in shift mode.

Measured figures
----------------

Cell counts, the partition outline, the wires and overflow in the spine,
insertion delay and skew, SLVT share, power and IR drop come from the
synthesis, layout and sign-off runs, and ``runs/`` records them. Figures that
depend on the SRAM timing rest on its typical-only view and are estimates.
