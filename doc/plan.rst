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
     - about 224,500 cells as placed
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
     - as synthesized
   * - top
     - ``book``
     - 1
     - tick ingress, surface interpolator, spine registers, quote router and
       credit spine, merge chain, sequence and delivery spines, result
       register, ring node, reset control
     - 28,822 cells
   * - partition
     - ``expiry``
     - ``u_expiry0`` to ``u_expiry7``, one layout
     - input registers, two parameter copies and two node-vector copies,
       ``LANES`` banks and lanes, quote buffer, sorter, list output register,
       ring node
     - 22,723 cells and 3 SRAMs

The top's count is from "Top placement with three-lane partitions" and the
partition's from "Synthesis: lane count".

Lane count
~~~~~~~~~~

``LANES`` is the number of banks and pricing lanes in each partition (1 to
3). It is one constant of the package ``book_config``, which both levels
read, and it moves the size more than anything else while the sweep stays at
256 cycles. It was set from the first synthesis to the value that brings the
whole design nearest 224,500 cells, with the top counted as synthesized
("Synthesis: lane count"):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 8 x partition + top (cells)
     - SRAMs
   * - 1
     - 110,159
     - 8
   * - 2
     - 158,015
     - 16
   * - 3
     - 211,951
     - 24

``LANES`` is 3. Each partition therefore has three banks, three lanes and
three SRAMs, and the book has 24 SRAMs and 6,144 series. The requirements
count 16 SRAMs, which assumed two lanes. The larger count follows from the
cell-count rule above. At three lanes a series number is 13 bits, a partition
list entry is 27 bits (``{lane, address, edge}``), a result entry is 30 bits
and a result beat carries the low 8 bits of the tick's sequence number.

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

The two clocks are asynchronous. Only these signals cross between
them, each through the ``sync_2ff`` wrapper:

* the request of a core operation, from a ring node to its core side,
* the acknowledge, from the core side back to the ring node,
* the core reset, which each ring node must see to know whether its core is
  out of reset,
* from release 1.6, a toggle that marks each ``RECORD_WRITE`` frame that the
  top samples on ``ring_in``, to the quote router (section "Repairs of
  release 1.6").

The operation's address, data and staged record are held stable while the
request is high, and the read data that returns while the acknowledge is
high. From release 1.6 each copy of a record write's record is held for two
ring cycles after the toggle selects it. These held paths are constrained to one ``core_clk`` period in both
directions, which from core to ring is tighter than the receiving clock's
period, and the remaining paths between the clocks are cut as asynchronous.
The bound only has to keep the data from arriving later than the synchronized
request, which comes at least two receiving cycles after the request itself.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` each reach a ``sync_2ff`` in the top's reset
control and nothing else. All registers other than the synchronizers reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.

The synchronized core reset drives one register, whose output is the only
core reset net that runs along the die. That register feeds one register for
each partition's ``core_reset`` pin and a first stage for each of six regions
of the top (the west column, the four columns and the east column). Each
region's first stage drives a second one, which resets the region's logic.
From release 1.6 the first stage also clears ``tick_ready``, ``quote_ready``
and ``result_valid``, so that they are low in the first cycle of the reset.
Each partition registers its reset pin once more, so the top and all
partitions leave reset in the same cycle. The synchronized ring reset drives
the partitions' ``ring_reset`` pins through one register and the top's ring
node and ring output stage through two, which again matches the partition's
own register.

The SRAMs are not reset. Interface, section "Resets of one domain", gives
what each reset clears and what it does to work in flight.

Data path
---------

Top
~~~

The tick ingress registers the price and the low 8 bits of the sequence
number of each transferred tick. The next stage forms the move from the
reference spot, saturated to plus or minus 32,767 so that its square fits 30
bits, and registers the move and its magnitude. The stage after it registers
the square of the magnitude (15 by 15 bits, 30 bits unsigned).

The surface interpolator holds the surface, 8 expiries by 16 nodes of 12 bits
(1,536 flops). It has two halves of 16 interpolation units, one for the even
and one for the odd expiry of a pair, and computes the slide amount ``k`` and
the fraction ``f`` from the move itself. Because the node spacing is a power
of two, both are arithmetic shifts of the move and need no divider. ``k`` is
clamped to -16 to 15, which changes no clamped node index. The pair select,
``k`` and ``f`` registers are loaded together. ``k`` has a copy for each 6-bit
slice of a row and ``f`` one for each group of four units, to keep their
fan-out low. Each pair passes three registers. Its surface row is selected
and registered first, so the wires from the surface to the row select have a
cycle of their own. The registered row is then slid by ``k`` with its end
nodes repeated, which clamps node indices to 0 to 15, and registered with a
copy of ``f`` for each unit. In the third cycle each unit forms its value as
one sum of products, ``floor(((16 - f) a + f b) / 16)``, with no subtraction
ahead of the multipliers, into the pair register. The selects, ``k`` and
``f`` are loaded in the cycle of the tick register's output, from the move
that is formed in that cycle, one cycle ahead of the move register, so the
three stages end in the same cycle as two stages from the move register
would. The slide and the sum of products had shared one cycle, and the first
routed top missed setup there by 76.9 ps ("Top: interpolator in three
stages").

A surface, spot or spacing write that the core would perform in the six
cycles that follow a tick's transfer is held until the seventh, after the row
of pair 3 has been registered, so the expiries of one tick see the same
values. A core read of the surface passes through one half as a slide with
fraction 0, which takes two cycles more than other core operations, and waits
in the same way.

Two spine registers at the west end of the spine drive the partitions. The
sweep spine register carries ``sweep_start``, ``sweep_move`` and
``sweep_square`` (47 bits) to all eight partitions at once. The node spine
register carries one pair per cycle on the 384-bit node bus, the even expiry
in the low 192 bits and the odd expiry in the high 192 bits, with a
``node_load`` strobe for each partition.

The quote router takes a quote into its input register when the register is
empty and forwards it to partition ``quote_data[63:61]`` only while that
partition has a credit. It holds four credits for each partition. Quotes
travel on one 58-bit bus with a separate ``quote_valid`` for each partition.
A ``quote_credit`` pulse returns west through one register per column, so a
credit from column ``c`` reaches the router ``c + 1`` cycles after it leaves
the partition.

The top's ring node (hop 0) holds ``STAGE`` and ``RDATA`` and reaches the
core registers ``SURFACE``, ``SPOT``, ``SPACING``, ``CONFIG`` and, from
release 1.1, ``HALT``.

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

A record write stalls every bank of the partition for one cycle to keep the
lanes in step. Record writes come from three sources:

* A quote that hits during a sweep. The quote buffer (4 entries of lane,
  address, bid and ask) is looked up with the sweep's read address. On a hit
  the lane prices the record with the new bid and ask, and the merged word is
  written in the next cycle. Lanes that hit at the same address write their
  banks in the same cycle.
* A buffered quote with no sweep running, which is merged by a read in one
  idle cycle and a write in the next.
* A ring record write, which writes the whole word with the loaded bit set
  and removes any buffered quote for its lane and address.

A newer quote to a buffered lane and address replaces the older one, and
every quote that leaves the buffer returns its credit (Interface, section
"Quotes and credits").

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

The merge is a chain from west to east in which each node passes its list only
to its neighbour. Column ``c`` holds expiry ``2c`` in the south row and expiry
``2c+1`` in the north row.

* ``C_e`` is the capture register of expiry ``e``, placed by its pins. It
  takes the list when ``best_valid`` is high and it is empty, and then raises
  ``best_taken`` for one cycle. After a capture it ignores ``best_valid``
  until it has seen it low, because ``best_valid`` stays high at the pins for
  a few cycles after ``best_taken``. The path from a partition's list
  register thus ends at the top's pins, and the merge starts from a register.
* ``B_c`` merges ``C_2c`` (first) with ``C_2c+1``. It captures when both are
  full and it is empty.
* ``A_0`` is ``B_0``. ``A_c`` merges ``A_(c-1)`` (first) with ``B_c`` and
  captures when both are full and it is empty.
* ``A_3`` passes to the wire stage ``W`` and then to the result register,
  which offers the buy beat and then the sell beat.

Each merge register has a full flag, accepts only when empty and clears the
full flags of its inputs when it captures. No ready signal runs back along
the chain, and a bubble of one cycle costs nothing against one list per 256
cycles.

Columns 2 and 3 offer ``B_c`` to the chain one and two cycles after capturing
it, which is when ``A_2`` and ``A_3`` take it in a tick without record writes.
A partition whose list is ``n`` cycles late then delays the result by exactly
``n`` cycles in whichever column it stands.

From release 1.1 each capture register ``C_e`` also reads bit ``e`` of the
top's ``HALT`` register. While the bit is set, ``C_e`` loads the empty list
(edge -65,536 and series 0 in every entry) in place of the partition's list
and raises ``best_taken`` as before, so flow control, the full flags and the
schedule are unchanged. The empty entries lose every compare, so the halted
expiry drops out of the result (Interface, section "Halted expiries").

All series in a node's first list are lower than those in its second list.
The merge therefore takes the first list's entry when its edge is greater
than or equal to the second's, and compares only the 17-bit signed edges. An
empty entry has the lowest edge and always loses.

The sequence number runs east from the tick register through one register
per column and is written into the four-entry sequence FIFO of the result
register, which takes it out with each list. Results leave in tick order. The
delivery of each sell beat is registered and returns west in the same way to
the in-flight count in the tick ingress, which it reaches five cycles after
the sell beat's transfer. The count rises at each tick transfer. Because it
falls late, it can only hold ticks back.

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
   * - saturated move and its magnitude, pair select, ``k`` and ``f``
     - ``T+1``
     - west column
   * - surface row of pair ``j``
     - ``T+1+j``
     - west column
   * - square
     - ``T+2``
     - west column
   * - slid row of pair ``j``
     - ``T+2+j``
     - west column
   * - sweep spine register
     - ``T+3``
     - spine, west end
   * - interpolated pair ``j``
     - ``T+3+j``
     - west column
   * - partition input registers (sweep)
     - ``s = T+4``
     - all partitions
   * - node spine register, pair ``j``
     - ``T+4+j``
     - spine, west end
   * - sequence FIFO write
     - ``T+5``
     - east column
   * - node-vector copy, column ``j`` (``node_load`` at the pins in
       ``T+5+j``)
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
   * - ``C_0`` to ``C_7``
     - ``T+272``
     - spine, at each partition's pins
   * - ``B_0`` to ``B_3``
     - ``T+273``
     - spine, each column
   * - ``A_1``, ``A_2``, ``A_3``
     - ``T+274``, ``T+275``, ``T+276``
     - spine, columns 1 to 3
   * - wire stage ``W``
     - ``T+277``
     - east column
   * - result register, buy beat (offered in ``T+279``)
     - ``T+278``
     - east column
   * - result register, sell beat (offered in ``T+280``)
     - ``T+279``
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
   * - capture register ``C_e``
     - 1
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
     - 280

The limit of 281 cycles leaves one cycle of margin. A tick that meets ``n``
record writes in one partition takes 280 + ``n`` cycles, wherever that
partition stands.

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

The limit of four accepted ticks without a result (Interface, section "Top
ports") matches the sequence FIFO. With ``result_ready`` low, the ticks in
flight wait in the result register and the merge chain, which hold the four
that the book admits, so every list is still taken on time and none is
overwritten.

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
becomes armed once it has seen the request low. Releases 1.0 to 1.5 return
the read data 0 without the load flag, so ``STAGE0`` to ``STAGE7`` keep their
contents after a discarded ``RECORD_READ`` (section "Repairs of release
1.6"). This keeps an operation that
was taken before the reset from being replayed after it.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition outline is set by its utilization. With ``A_cells`` the cell
area of one partition and ``A_sram`` = 16.72 um x 84 um = 1,404.5 um2 for each
bank, the core area at 53 % is

::

   A_p = (A_cells + LANES x A_sram) / 0.53

The partition height ``H_p`` and width ``W_p`` follow from the top's 2.5:1
ratio. With the spine ``S`` taken as 34 um, the west and east columns as
81 um together and three channels of 12 um,

::

   2.5 x (2 H_p + S) = 81 + 3 x 12 + 4 A_p / H_p
   H_p = (32 + sqrt(1024 + 80 A_p)) / 10
   W_p = A_p / H_p

The three-lane netlist has 3,382.2 um2 of cells and 4,213.4 um2 of banks, so
``A_p`` is 14,331 um2 and the formula gives 110.3 um by 129.9 um, a height
over width of 0.85. The floorplan takes that ratio, rounds the width to
0.432 um (the common step of sites and M5 tracks) and the core height up to
pairs of rows, and adds one row below the core and a pin band of three rows
above it. The spine and the east column of the built top differ from the
values taken here, and the east column absorbs the difference (section "Top
outline").

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 130.032 um x 111.780 um
   * - core height
     - 110.700 um
   * - utilization, synthesized and placed
     - 52.8 % and 56.7 %

The figures are from "Placement: three banks".

The three banks stand on the south edge of the core. The west bank is
mirrored about the y axis (MY) and lies flush with the west edge, and the
east bank (R0) lies flush with the east edge. The middle bank is mirrored
(MY) and stands one third of the way across the free width between the outer
banks (x = 44.800 um). Its pins face the wider east region (51.8 um, against
28.1 um to its west), which it shares with the east bank next to the sorter
and the list pins. Of the five positions tried for it, this one gave the
shortest wire and the best worst-case slack at global placement.

A strip of 25.6 um between the banks and the pin edge holds the input and
output registers during global placement and is released before repair and
legalization. The sorter is left to the placer, which puts it just below the
strip, and only its list registers are held in the strip. Holding the whole
sorter there left -20.9 ps after detailed placement.

Top outline
~~~~~~~~~~~

The top lies between the market-data decoder to the west and order entry to
the east. Two rows of four partitions face a central spine. The north row is
mirrored about the x axis (MX), which turns the pin edges of both rows toward
the spine and keeps the pin order from west to east the same in both rows.
The partitions stand on the north and south edges of the core, which is one
row (0.27 um) inside the die. Column ``c`` holds ``u_expiry(2c)`` in the south
row and ``u_expiry(2c+1)`` in the north row.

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
                ring, ring_clk, resets,               ^                                  scan_out
                scan_in, scan_en, test_mode       core_clk

The die height is the sum of two partition heights, the spine and two margin
rows (2 x 111.780 + 41.04 + 2 x 0.27 = 265.140 um), and the die is 2.5 times
as wide, rounded up to whole sites. The west
column (50.0 um) and the channels (12.0 um) are fixed, and the east column
takes the rest of the width (56.236 um). The floorplan gives the following
("Top: interpolator in three stages").

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - region
     - x (um)
     - y (um)
     - contents
   * - die
     - 0 to 662.904
     - 0 to 265.140
     - a 2.50:1 outline
   * - west column
     - 0 to 50.016
     - whole height
     - tick ingress, interpolator and surface, quote router, ring node,
       reset synchronizers, ``tick_ready`` and in-flight count
   * - column ``c``
     - 50.016 + 142.032 ``c`` to 180.048 + 142.032 ``c``
     - 0.270 to 112.050 (R0), 153.090 to 264.870 (MX)
     - partitions ``2c`` and ``2c+1``
   * - spine
     - 50.016 to 606.144
     - 112.050 to 153.090
     - spine registers at the west end, ``B_c``, ``A_c`` and the spine
       stages at each column, buses and repeaters
   * - channels
     - 180.048 + 142.032 ``c`` to 192.048 + 142.032 ``c``, ``c`` = 0 to 2
     - as the partitions
     - wires only, under a placement blockage
   * - east column
     - 606.144 to 662.904
     - whole height
     - wire stage, result register, sequence FIFO

The top's signals route on M2 to M7 in the columns, spine and channels, and
only on M7 above the partitions. All east-west buses run in the spine.
Because rows as short as a channel get no well taps, the channels carry wires
only. The interpolator is held to the west column during global placement
and released before repair and legalization.

Spine
~~~~~

The spine height is set by the wires that cross the cut between columns 0 and
1, where the merged list joins the buses from the west column. Each bus
crosses a cut once. The spine registers stand at the west end and each bus
runs east from there. ``best_valid``, ``best_taken`` and the partition lists
stay within their column.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - wires crossing the cut between columns 0 and 1
     - wires
   * - node bus
     - 384
   * - ``node_load``, one per partition east of the cut
     - 6
   * - sweep bus
     - 47
   * - quote bus
     - 58
   * - ``quote_valid``, one per partition east of the cut
     - 6
   * - ``quote_credit`` from the credit spine
     - 6
   * - ``sweep_ready``, one per partition east of the cut
     - 6
   * - merged list (8 x 30 bits), full flag and capture
     - 242
   * - sequence number (8 bits) and its valid, delivery pulse
     - 10
   * - ring, out and back (2 x 33)
     - 66
   * - scan chains out and back, ``scan_en``, ``test_mode``
     - 20
   * - partition ``core_reset`` and ``ring_reset``
     - 12
   * - ``core_clk``, ``ring_clk``
     - 2
   * - total
     - 865

East-west wires use M4 and M6, with 20.8 and 15.6 tracks per um. The top's
M6 straps (a VDD and a VSS strap of 0.288 um every 8.64 um) cost 8.1 % of M6,
and the router keeps a quarter of every layer back, which leaves 26.39 usable
tracks per um. The spine also holds the spine registers, the list capture
registers, the merge nodes and the buffers that repair gives them, and their
own wires need tracks that the buses cannot use. A spine of exactly the bus
count (32.94 um) had 679 gcells over capacity after the first routing of the
top, all beside the merge logic of columns 1 to 3 ("Top: first route"), so a
fifth of the tracks is kept for that logic. The floorplan takes the list width
from the partition's ``best_buy`` and ``best_sell`` pins and counts the 865
wires of the table, so the spine needs 865 / (26.39 x 0.8) = 40.97 um and is
built 41.04 um high, rounded up to whole rows.

Global route also uses M2 in the spine, which the sizing leaves out. It
counts these nets across the cuts, from west to east ("Top placement with
three-lane partitions"):

.. list-table::
   :header-rows: 1

   * - cut
     - west / 0
     - 0 / 1
     - 1 / 2
     - 2 / 3
     - 3 / east
   * - nets
     - 727
     - 824
     - 808
     - 788
     - 146

Every cut has spare tracks. The counts above are from the 32.94 um spine
before its widening. On the routed top with the 41.04 um spine, the flow's
global route leaves 3 to 12 spine gcells one track over their derated
capacity from run to run (4 in runs 11 and 12), within 9 um of the south row and
over a south partition's list or ring pins, where those nets turn to reach
their capture registers. No gcell edge is short of physical tracks, no other
gcell overflows, detailed routing is clean, and no top wire runs below M7
over a partition. Neither a taller spine (43.74 and 46.98 um), other strap
pitches, ``node_vector`` trunks moved off the spine's edges nor a second
quote bus register for the north row took the count to zero ("Top: hold padding and the spine's last gcells"). The target
of no overflow in the spine is not met.

Spare cells
~~~~~~~~~~~

The speed grade's levels, ``expiry_1150`` and ``book_1150``, carry spare
cells, so that a small functional fix found after tape-out can be made by
changing metal and via masks only. Releases 1.0 and 1.1 have none. The
spares stand in clusters, each a complete set of the cells that one fix
needs, spread so that every register has a cluster within a fixed reach.

The cluster is derived from the fixes that a metal-only change must be able
to make in this design. Each fix below is built from the cells of one
cluster.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fix
     - cells
   * - gate a valid, ready or enable with a new condition
     - NAND2 and INV for an AND term, NOR2 and INV for an OR term, two
       cells in series
   * - invert a polarity
     - INV
   * - add a register on one bit
     - scan flop, clocked from a leaf net whose clock gate is open in every
       cycle in which the register must capture
   * - add a sticky status bit with a clear
     - scan flop, NAND2 (set or hold, from QN and the inverted set), INV,
       NOR2 (clear), where the bit reaches a register that is already read
   * - select between two values on a bit
     - AOI22 and two INV (the select's complement and the output), or OAI22
   * - change one bit of a comparison
     - XOR2 or XNOR2 on that bit, NAND2 or NOR2 to join it to the result
   * - repair a setup path
     - BUFx4 to split a load or drive a long wire, or a gate of the cluster
       in place of a weaker one
   * - repair a hold path
     - BUFx2, or a pair of INV, as a delay

The largest fix, a sticky bit with a clear, takes one flop, one NAND2, one
NOR2 and two INV. A cluster holds enough for that and one more small fix
beside it. A sticky bit is of use only where its value can be read, and no
spare path reaches a read port: the top reads its core registers over the
ring from the return data in the west column, and its unused addresses read
as 0 with no multiplexer input to rewire. A sticky bit at the top is
therefore limited to bits within reach of that return data, and a reserved
status address whose read inputs are tied is left to a future revision of
the RTL (Design Review, row S1). A register added on a gated leaf captures
only while its gate is open. In the top's east column every leaf within
15 um of the result register is gated, and the nearest ungated sink was 58
um away in the layout that the review read, so a new register there needs its set and clear in the gate's
enable as well, which takes a second cluster.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - role
     - cell
     - inputs tied to
   * - ``inv0``, ``inv1``
     - INVx1, LVT
     - ``tie0``
   * - ``inv2``
     - INVx2, LVT
     - ``tie0``
   * - ``nand0``, ``nand1``
     - NAND2x1, LVT
     - ``tie0``
   * - ``nor0``, ``nor1``
     - NOR2x1, LVT
     - ``tie0``
   * - ``xor``, ``xnor``
     - XOR2x1 and XNOR2x1, LVT
     - ``tie0``
   * - ``aoi``, ``oai``
     - AOI22x1 and OAI22x1, LVT
     - ``tie1``
   * - ``buf0``, ``buf1``
     - BUFx2 and BUFx4, LVT
     - ``tie1``
   * - ``flop0``, ``flop1``
     - SDFHx1, RVT (D, SI, SE and CLK)
     - ``tie1``
   * - ``tie0``, ``tie1``
     - TIELOx1, RVT
     -

The flops are the scan flop that every register of both levels uses, in the
threshold flavour of most of them (RVT). The gates are LVT, because a fix
adds a cell and two wires to a path at 870 ps. No cluster holds SLVT cells,
so the SLVT share of each level does not grow, and no clock gate: a new
gated branch of the clock tree cannot be balanced with metal alone, and an
enable is made with the AOI22 as a hold multiplexer in front of the flop.
The recipe stands in ``flow/spares/cluster.txt``, which the placement stage
and the checks both read.

Reach
^^^^^

Every standard-cell register of the partition must lie within 20 um
(Manhattan, from the register's centre to the centre of the nearest complete
cluster), and every register of the top within 30 um. A fix through one
spare then needs two wires of that length, one from the net into the spare
and one from the spare to its load. On M2 to M4 a wire of 20 um adds about 3.5 fF and one
of 30 um about 5.2 fF (the kit's per-layer values, with a pin of 0.6 fF). At
the slow corner a fix through one spare adds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - added to a path
     - partition (20 um)
     - top (30 um)
   * - spare NAND2x1 or AOI22x1 driving its wire
     - 37 ps
     - 47 ps
   * - spare XOR2x1 driving its wire
     - 42 ps
     - 52 ps
   * - RC of the wire to the load
     - 2 ps
     - 3 ps
   * - the existing driver's extra load
     - about 10 ps
     - about 12 ps
   * - total, against the 870 ps period
     - about 50 ps (6 %)
     - about 65 ps (7.5 %)

An AND or OR term takes two cells in series. Gating the partition's
``quote_valid_in`` with ``u_sweep_control.clear_running`` through
``spare_c07_nand0`` and ``spare_c07_inv0`` took its slack from +79.2 to
+23.2 ps, 56 ps (Design Review, row S3). A gating fix also needs a wire from
the condition's register, whose length is bounded only by the distance
between the two registers, not by the reach. A fix on a path with less
slack than this must also use the cluster's BUFx4 or a gate of higher
drive.

The clusters are placed on a checkerboard lattice of the free rows whose
pitch p is the reach less 2 um (18 um and 28 um). Nodes lie p apart along
each row of nodes and the rows are offset by p, so that every point lies
within p (Manhattan) of a node. The 2 um leave room for the legalizer, which
moves clusters and registers by a fraction of a micron on average. A node
that falls where no cluster fits moves to the nearest free place within p/2,
or is dropped. Nodes that no register needs are dropped, and where a
register still lies beyond p, a cluster is added at the free place within p
of it that brings the most registers inside p.

The free rows exclude:

- the SRAMs and the partitions with their halos, where the rows end,
- the channels under their placement blockages,
- a band of 5 um along every edge that carries signal pins, where the port
  wires reach their pins,
- at the top, the spine band over the south row's list pins, from the
  partitions' pin edge 9 um into the spine and 9 um beyond the pins on each
  side, where the global route is tightest (section "Spine"). A band of
  15 um left 14 spine gcells over capacity at global route against 8
  (runs record "Speed grade: spare cells"). The spare check holds every
  spare out of this band; in release 1.4, 7 spare cells stand 0.090 um
  inside it, in the row across its edge (Design Review, row S4).

The partition's strip of port registers is 25.6 um deep (section "Partition
outline"), and its registers stand up to 0.3 um from the pin edge, farther
than 20 um from any place below it. The clusters are therefore kept out of
the 5 um band at the pins only, not out of the whole strip.

Amount
^^^^^^

The reach sets the count, which comes to 1.84 % of the partition's
standard cells and 1.70 % of the top's, inside the 1 % to 2 % that is usual
for spares. The spares are reported beside the synthesized size and are not
counted in it. The figures are those of run 21 (runs record "Speed grade:
spare cells").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``expiry_1150``
     - ``book_1150``
   * - lattice nodes, clusters added for reach, clusters kept
     - 18, 12, 29
     - 44, 12, 45
   * - spare cells
     - 493
     - 765
   * - standard cells of the routed level, spares included
     - 26,727
     - 44,886
   * - registers, worst distance to a cluster
     - 4,935, 18.25 um
     - 7,909, 28.24 um

The lattice over the partition's core has about 22 nodes, of which 18 find
free rows within half a pitch, and over the top's core about 112, of which
44 fall in the west column, the spine and the east column. The nodes serve
an ideal plane, and the columns between the banks and the partitions are
narrower than a pitch, so a further 12 clusters at each level bring every
register within reach.

Layers and ties
^^^^^^^^^^^^^^^

A metal-only fix is planned on M1 to M4 and the vias V1 to V3, at both
levels. Cell pins are on M1, so every connection to a spare starts there,
and M2 to M4 carry the new wires over the reach. M5 and M6 of the partition
and M5 to M7 of the top, which carry the straps, the clock trunks and the
long buses, stay unchanged, as do M8 and M9.

Every spare input is tied to one of its cluster's two TIELO cells, never
straight to a rail, and every output is left open. The tie nets
(``spare_cNN_low0`` of ``tie0`` and ``spare_cNN_low1`` of ``tie1``) are
routed within the cluster on M1 to M4 only. A cluster is placed 4.3 um wide
and two rows tall, and after legalization spans at most 4.9 um and five
rows in the partition and 7.1 um and nine rows at the top (run 21). Both
tie cells give a constant 0, so a constant 1 costs a tie's output through a
spare inverter. A fix cuts the tie at the spare's pin on those layers and wires the pin to
its new net. The spare flops have D, SI, SE and CLK on a tie net, so they
are in no scan chain and no clock tree. The gates and the tie nets are
held by dont_touch through repair and placement, and the tie cells, which
no repair step touches, are not (Design Review, row S6). The flops are
left free, since the tree builder stops on a flop held by dont_touch, and
the spare check finds each of them complete in the routed level.

Every spare is named ``spare_cNN_ROLE``, ``NN`` being the cluster and
``ROLE`` the recipe's role, so that a fix script finds the nearest spare of
a kind by query. The hand-off folder of each grade level holds the list of
its spares (``spares.csv``: instance, cell, cluster, x and y of the cell's
origin in um).

The checks tell spares from functional cells by name and by their ties
together. ``make grade-spares-check`` holds each routed level to this
section: the count of each cell type, every cluster complete, every input on
its own cluster's tie, every output open, no spare in a chain or tree, the
reach of every register, and the tie nets on M1 to M4. Its cases in
``tests/cases`` (a cluster short of a cell, a register out of reach, a
floating spare input, a spare flop in a chain) must be refused. The
placement report excuses from the unclocked registers only a spare flop
whose clock is on its own cluster's tie.

Pin plan
--------

All 609 signal pins of the partition lie on the north edge (in the master
orientation), on M5, and no pin lies within 1 um of a corner. The clock and
reset pins stand at the middle of the edge within a span of 16 M5 tracks. The
groups west and east of them are spread evenly over each half, 344 pins on
the west half and 261 on the east half, so neighbouring pins are at least
three M5 tracks (0.144 um) apart. The order from west to east is:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - order
     - group
     - pins
   * - 1
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 11
   * - 2
     - ``ring_in_valid``, ``ring_in_data``
     - 33
   * - 3
     - ``sweep_start``, ``sweep_move``, ``sweep_square``, ``node_load``,
       ``node_vector``
     - 240
   * - 4
     - ``quote_valid``, ``quote_data``, ``quote_credit``
     - 60
   * - 5
     - ``core_reset``, ``core_clk``, ``ring_clk``, ``ring_reset``
     - 4
   * - 6
     - ``best_valid``, ``best_taken``, ``best_buy``, ``best_sell``,
       ``sweep_ready``
     - 219
   * - 7
     - ``ring_out_valid``, ``ring_out_data``
     - 33
   * - 8
     - ``scan_out``
     - 9

The ring and scan chains enter at the west end and leave at the east end, in
the direction in which they run along the spine. The sweep, node and quote
inputs from the west column lie west of the clocks, and the lists, which go
to the column's merge node and then east, lie east of them. Each group keeps
to its span, and no two buses cross between the spine and the pins, as in
bus-driven floorplanning with fixed pins on block boundaries (Jiang,
Fixed-Outline Bus-Driven Floorplanning, sections 2.3.2 and 3.7).

The top's pin sides are given in Integration Notes, section "Outline and
pins".

Partition port budgets
----------------------

Each partition input is registered next to its pin and each output is
driven by a register, so one budget set holds for all eight placements. The
budgets count from the mean clock arrival at the partition's registers, and
all minimum delays are 0. ``scan_en`` and ``test_mode`` carry the core
inputs' 650 ps, but they are held by case analysis in both modes and are not
timed as data.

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
     - 650 ps
     -
   * - ``sweep_ready``, ``quote_credit``, ``best_valid``, ``best_buy``,
       ``best_sell``
     - ``core_clk``
     -
     - 680 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_reset``
     - ``ring_clk``
     - 2.5 ns (6 ns in ``shift``)
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 3.0 ns (7 ns in ``shift``)
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``core_clk``
     - 650 ps
     - 680 ps
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``ring_clk``
     - 2.5 ns
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 6 ns
     - 7 ns

An input keeps 290 ps, less the 30 ps of uncertainty, for a pin buffer and the
register's setup. The top's 650 ps cover the spine register's clock-to-output
and about 450 um of spine to column 3. An output keeps 260 ps for its
register's clock-to-output and the buffer at the pin. The top's 680 ps cover
the wire to the spine and the merge node's compare and select ahead of its
list register, or the run of ``sweep_ready`` from column 3 to the west
column.

A ring frame or a scan bit passes from one partition's register to the next
partition's pin with no register in the top, so the output budget of one
partition and the input budget of the next must leave time for that wire. The
pairs above leave 1.5 ns of the 4 ns ring cycle (on the ring and on chain 8),
390 ps of a core cycle on chains 0 to 7 in ``func``, and 3 ns of the 10 ns
shift cycle on the ring and on every chain.

Clock tree
----------

The ``core_clk`` port lies on the south edge at the middle of the channel
between columns 1 and 2 (x = 328.092 um), which is also the midpoint between
the centres of columns 0 and 3. An unbuffered trunk on M5 runs up the channel
to the first buffer at the centre of the spine. From there the tree runs
along the spine to the clock pin at the middle of each partition's pin edge
and to the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - segment
     - budget
     - as built, slow corner (run 12)
   * - port to each partition clock pin
     - at most 330 ps, the eight pins within 20 ps of one another
     - 221.8 to 228.9 ps, within 7.1 ps
   * - partition clock pin to its flops and SRAM clock pins
     - at most 230 ps, spread at most 60 ps
     - 206.8 to 207.0 ps to the latest sink, spread 22.3 ps
   * - top's registers
     - balanced to the partitions' flops
     - 404.3 to 425.6 ps
   * - margin
     - 35 ps
     - 159.1 ps
   * - total
     - 595 ps
     - 435.9 ps at most, skew 31.6 ps

The top's registers are balanced to the partitions' flops, which means the
top's tree must allow for the partition's internal insertion. All arrivals
across both levels then lie between 480 ps (310 + 170) and 560 ps
(330 + 230), a skew of 80 ps against the limit of 100 ps. As built they lie
between 404.3 and 435.9 ps at the slow corner and between 237.9 and 271.3 ps
at the fast one, from flat timing of both levels (``make reports``, run 12).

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
     - vertical straps in the top's regions, a pair every 5.4 um as in the
       partition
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

Each M5 pair of the top drops a stack of vias to every M2 rail, and the
stacks take about a third of the M4 tracks in the gcell column beneath it,
so the top keeps the partition's 5.4 um pitch rather than a closer one.

VDD and VSS bumps are taken to lie 50 um apart for each rail, and each bump
is modelled as feed points on the M9 strap beneath it across the width of its
pad. The 3 % static drop is shared as 1 % from a partition's M6 pins to its
cells and SRAMs, and 2 % from the bumps to the partition pins and the top's
cells, because the drops of the two levels add. Each SRAM is counted at 3 mW,
which is an estimate. Cell power comes from the workload run of the
testbench.

In the speed grade's partition every M2 rail is fed by vias within 1.0 um of
both of its ends. Its rows end at the SRAM halos and at the core's east edge
in the pin strip, and with the pairs of the pitch alone their rails ran up to
5.15 um past the last via, so the drop at a cell depended on where it was
placed along such a stub. Where no pair of the pitch lies within 1.0 um of a
row end, the grade's grid adds an M5 pair of the same width and spacing at
least 0.05 um inside the end, which drops a via stack to every rail it
crosses and meets the M6 straps. The partition has five such pairs. After
pdngen the flow measures each rail end against the vias on its M2 rail and
stops if one lies farther than 1.0 um. The figures below are the sign-off's
static drop on the grade's partition built without and with the pairs
(record "Speed grade: rail ends of the partition's grid").

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - pitch only
     - with rail-end pairs
   * - rail ends over 1.0 um from a via
     - 1,359 of 1,454
     - 0
   * - longest stub
     - 5.15 um
     - 0.78 um
   * - worst drop on VDD
     - 0.72 % (5.02 mV) at ``clkbuf_leaf_0_core_clk``
     - 0.33 % (2.28 mV) at ``clkbuf_leaf_92_core_clk``
   * - worst drop on VSS
     - 0.62 % (4.35 mV) at ``clkbuf_leaf_0_core_clk``
     - 0.32 % (2.26 mV) at ``clkbuf_3_8__f_core_clk``

Scan
----

Each level has nine chains, chains 0 to 7 on ``core_clk`` and chain 8 on
``ring_clk``. Top chain ``j`` runs from ``scan_in[j]`` through the top's
segment ``j`` and then through chain ``j`` of ``u_expiry0`` to ``u_expiry7``
in turn, to ``scan_out[j]``. Within a level the eight ``core_clk`` chains are
balanced in length. In the placed partition each ``core_clk`` chain holds 593
flops and the ``ring_clk`` chain 191 ("Placement: three banks").

The RTL has the scan ports at both levels, with ``scan_out`` held low. Flops
are swapped to scan flops after the floorplan and stitched by location after
the first global placement. The ASAP7 scan flop has only a QN output, so data
is inverted at each flop of a chain, and the shift simulation expects that.
A synchronizer's first stage may lie inside a chain but not at its end.
``scan_en`` is driven through a buffer tree and timed in shift mode. Each
chain has a trunk buffer and a buffer for every 24 flops. At the top the
port drives one buffer, which feeds a row of repeaters along the spine, one
for every 80 um strip of the die, and each repeater drives the trunks and
partition pins of its strip. At the top the flops behind each clock gate
follow one another in a chain, since a hop between two gated branches of
the tree needs hold buffers for their skew.

The floorplan check of each level traces every chain from ``scan_in[j]`` to
``scan_out[j]`` on the placed layout. Every scan flop of the level must lie on
exactly one chain of its own clock, and at the top every chain must pass all
eight partitions. The shift simulation expects the chains to hold all scan
flops of the netlist.

The speed grade's levels also hold spare clusters, placed after stitching.
Each cluster has two spare scan flops, ``spare_cNN_flop0`` and
``spare_cNN_flop1``, with D, SI, SE and CLK on the net of the cluster's tie
cell and QN open, so they lie in no chain and no clock tree. Both floorplan
checks and the shift simulation leave such flops out of the chained set and
count them apart (``spare_scan_flops``). A flop is taken as a spare only by
its name together with its tied inputs. A flop that has a spare's name but
any input off its cluster's tie net is held to a chain like any other, and a
spare met on a chain is a fault that names it.

Halt mask
---------

Release 1.1 adds the ``HALT`` register (Interface, sections "Top registers"
and "Halted expiries") as a functional change to the routed top of release
1.0. The partition, its eight placements, the pin plan and the budgets stay
as released. The change is a patch to the RTL, applied to a copy, and a
script that edits release 1.0's routed top database.

Logic
~~~~~

``HALT`` is eight flops beside the top's other core registers in the surface
interpolator, written and read through the same core operation as ``SPOT``,
so a write waits for the interpolation like the other settings. The mask
leaves the register block as eight wires. In the capture registers the data
input of every bit is already an AND of the list bit with the column's
inverted reset. The patch replaces that enable with one per expiry,
``!(column_reset | halt[e])``, so the 26 bits of each entry that are 0 in an
empty entry need no new gate. Bit 16 of each edge, which is 1 in an empty
entry, becomes ``!column_reset & (halt[e] | bit)``. The read mux of the
core's return data gains the ``HALT`` address for bits 7:0.

Resynthesis of the patched RTL gives 33,827 cells against 33,632 (the
partitions' instances left out of both counts), and its netlist is the
reference for the change. Comparing the two netlists register by register,
only these registers have a new next-state function: the eight ``HALT``
flops (new), bits 7:0 of the core's return data, and the 1,728 bits of the
sixteen capture registers.

Cells and placement
~~~~~~~~~~~~~~~~~~~

The change brings these cells from the resynthesized netlist:

.. list-table::
   :header-rows: 1

   * - logic
     - cells
     - placed
   * - ``HALT`` flops
     - 8
     - west column, beside the core registers
   * - their next-state logic (address decode, hold and load)
     - 38
     - west column
   * - read mux of return data 7:0
     - 90
     - west column, by the core port
   * - enable of each expiry's capture register
     - 8 AND gates and 8 inverters
     - in the spine, at the centre of the expiry's capture register
   * - bit 16 of each captured edge
     - 64 OA21 gates
     - beside the gate that each replaces
   * - total from the netlist
     - 216
     -

Registers keep their names. Synthesis numbers gates and nets afresh, so the
copied gates and nets take the resynthesized netlist's names with the prefix
``eco_``, because those names can already stand for other cells of release
1.0. The 1,663 AND gates of the other capture bits whose input is still the
partition's pin keep their cells and places, and only their enable pin moves
to the new net of their expiry. What loses its last load is removed: the AND
gates of bit 16, the buffers of the column reset enables, and the parts of
the old read mux that nothing else reads. The sign-off configuration of the
change names each removed cell, as the change's own report lists them.

The new cells are placed at the centre of the pins that they connect to,
with every cell of release 1.0 held, and the legalizer moves them into the
nearest free sites. The ``HALT`` flops stand beside the configured bit, so
only the eight mask wires run along the spine, east to the capture registers
of columns 0 to 3. The cut between columns 0 and 1 then carries 871 wires
against the 866 tracks of section "Spine", and the six come out of the fifth
of the tracks that was kept for the spine's own logic. The enables of the
south row fan out over the band next to the south partitions where release
1.0 has four gcells over, so the change must leave no more gcells over in the
spine than release 1.0.

Each new enable drives 208 gates and the mask wire of column 3 runs about
550 um, so buffering adds cells. Allowing 20 buffers for each of the eight
new enables, 24 for the mask wires and 30 for hold and setup repair, the
change adds at most 216 + 214 = 430 cells, and the goal ``cells_added`` is
at most 450. The nets whose pins change are the new nets (about 430), the
register outputs that the new logic reads (about 80), the 64 list bits and 64
capture inputs of bit 16, the 8 return data inputs, the nets of the replaced
read mux (about 75), the column enable trees (about 50) and the clock leaf
net of the new flops, about 780 in all. The router may move as many
neighbours again, so ``nets_rerouted`` is bounded at 1,600. No cell of
release 1.0 may move (``cells_moved`` = 0) or change its size.
In run 14 the change added 341 cells, removed 114, rerouted 754 nets and
moved or resized none (runs record "Release 1.1: the halt mask as an ECO on
the routed top").

The eight ``HALT`` flops are scan flops on ``core_clk``, hung on the clock
leaf of the configured bit. Flop ``e`` is stitched at the end of the top's
segment of chain ``e``, ahead of the gate that holds the first partition's
scan input at 0 outside shift, so each of the eight ``core_clk`` chains is
one flop longer and they stay equal.

Speed grade at 1.15 GHz
-----------------------

The speed grade is the book of release 1.1, ``HALT`` included, for a
``core_clk`` of 870 ps (1.15 GHz) at the slow corner. It drops into the same
slot of the chip: the partition outline, the top outline, the eight
partition placements and the pins of both levels are release 1.0's, so an
integrator exchanges the views without touching the neighbours. Its levels
are ``expiry_1150`` and ``book_1150``. They are laid out in full from
synthesis of the locked RTL (the top's patched as in section "Halt mask"),
with the scripts of release 1.0, in a build folder of their own. Releases 1.0
and 1.1 stay as they are and are rebuilt from the same checkout.

The constraints of both levels read the speed grade (``SPEED_GRADE``, 1064
for releases 1.0 and 1.1, 1150 for the grade) and take from it the core
period, the interface delays and the partition's budgets. Nothing else in
the constraints differs. The partition's flow settings add the outline of
release 1.0, which the floorplan then takes as given, and the grid's rail-end
pairs (section "Power grid").

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - releases 1.0 and 1.1
     - speed grade
   * - ``core_clk`` at SS
     - 940 ps
     - 870 ps
   * - tick input, ``tick_ready``
     - 420 ps
     - 390 ps
   * - quote input, ``quote_ready``
     - 380 ps
     - 355 ps
   * - result output, ``result_ready``
     - 470 ps
     - 435 ps
   * - ring, scan shift, uncertainty, OCV, insertion, skew, SLVT, IR drop,
       layers, latency
     - as in section "Targets"
     - the same

Period budget by interface
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the book's ports the neighbours keep their proportional share of the
shorter period, so the book loses 40 ps at the tick port, 45 ps at the quote
port and 35 ps at the result port. Inside the book every register-to-register
path loses the whole 70 ps, and at the partition boundary the top's share
takes all of it (section "Partition port budgets at 870 ps"). The table gives
what each path leaves inside the book at 870 ps after the 30 ps of setup
uncertainty, and the slack of its worst path at the slow corner in flat
timing. Release 1.1 is run 15. The trial, run 16, used release 1.1's scripts
unchanged at the new period, and run 17 is the grade as built. The figures
come from ``scripts/path_classes.tcl``, which files each endpoint's worst path
under the first class that matches it.

.. list-table::
   :header-rows: 1
   :widths: 34 21 15 15 15

   * - path
     - inside the book at 870 ps
     - release 1.1, 940 ps
     - trial
     - grade
   * - tick port to the tick register (west column)
     - 450 ps less setup
     - +112.4 ps
     - +34.1 ps
     - +55.5 ps
   * - quote port to the router's input register
     - 485 ps less setup
     - +164.6 ps
     - +141.2 ps
     - +146.1 ps
   * - result register (east column) to the east edge
     - 405 ps
     - +143.0 ps
     - +115.3 ps
     - +115.8 ps
   * - ``result_ready`` to the result register
     - 405 ps less setup
     - +99.3 ps
     - +66.4 ps
     - +80.0 ps
   * - spine register to a partition input register
     - 840 ps, the top's share 580 ps
     - +176.8 ps
     - +97.7 ps
     - +95.3 ps
   * - partition list register to the merge's capture register
     - 840 ps, the top's share 610 ps
     - +220.1 ps
     - +184.5 ps
     - +131.6 ps
   * - merge node to merge node along the spine
     - 840 ps
     - +65.0 ps
     - +46.7 ps
     - +8.5 ps
   * - interpolator, one stage
     - 840 ps
     - +39.9 ps
     - +16.0 ps
     - +16.0 ps
   * - pricing lane, weight to vega register
     - 840 ps
     - +11.3 ps
     - +9.8 ps
     - +15.2 ps
   * - pricing lane, other stages
     - 840 ps
     - +18.9 ps
     - +17.0 ps
     - +9.3 ps
   * - edge sorter, compare and shift
     - 840 ps
     - +101.6 ps
     - +73.5 ps
     - +56.1 ps
   * - SRAM read (typical view, 10 % derate) to the lane's record register
     - 840 ps
     - +540.5 ps
     - +472.6 ps
     - +475.0 ps
   * - ring hop between partitions (4 ns)
     - 1.5 ns
     - +1,281.9 ps
     - +1,285.4 ps
     - +1,258.0 ps
   * - crossings, bounded by one ``core_clk`` period
     - 870 ps
     - +401.8 ps
     - +365.8 ps
     - +367.7 ps

Every class passed in the trial, so no class of paths needed a change of
RTL. The lanes and the merge chain are the worst classes at both periods,
and the router's repair closes them by sizing and by swapping cells to a
lower Vt on the paths that miss. The merge chain is the top's worst class at
placement (-64.8 ps in the trial, -37.1 ps in release 1.0) and is closed by
the repair after the clock tree. The cost is a higher SLVT share (section
"SLVT and hold at the fast corner").

Partition port budgets at 870 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps its own share of every core cycle at its edge, 290 ps
for an input and 260 ps for an output, so the top's share shrinks by the
whole 70 ps. The maximum ring and shift delays do not depend on ``core_clk``
and are release 1.0's. Every output now also carries a minimum delay of
-15 ps, explained below.

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - ports
     - clock
     - input delay
     - output delay
   * - ``sweep_start``, ``sweep_move``, ``sweep_square``, ``node_load``,
       ``node_vector``, ``quote_valid``, ``quote_data``, ``best_taken``,
       ``core_reset``
     - ``core_clk``
     - 580 ps, min 0
     -
   * - ``sweep_ready``, ``quote_credit``, ``best_valid``, ``best_buy``,
       ``best_sell``
     - ``core_clk``
     -
     - 610 ps, min -15 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_reset``
     - ``ring_clk``
     - 2.5 ns (6 ns in ``shift``), min 0
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 3.0 ns (7 ns in ``shift``), min -15 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``core_clk``
     - 580 ps, min 0
     - 610 ps, min -15 ps
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``ring_clk``
     - 2.5 ns, min 0
     - 3.0 ns, min -15 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 6 ns, min 0
     - 7 ns, min -15 ps

The top's 580 ps carry the spine register's clock-to-output and about 450 um
of spine to column 3. In run 17 that took 564 ps to ``u_expiry7``, the worst
of the eight placements. The 610 ps of an output cover the wire to the
capture register in the spine, or the run of ``sweep_ready`` to the west
column. On the chains the two budgets of a hop leave 320 ps of a core cycle
for the wire in ``func``.

In release 1.0 every minimum delay is 0, so the top must meet hold at a
partition output on its own, counted from the partition's mean clock
arrival, and the partition promises nothing beyond that arrival. In the
trial the top did not. The merge's capture registers of the list bits hang
behind clock gates and were clocked 20 to 40 ps after the partition's list
registers at the fast corner, and their data pass one AND gate from the pin.
519 pins of ``best_buy`` and ``best_sell`` in columns 1 to 3 missed the
budget by up to 5.9 ps (``u_expiry3/best_buy[90]``), while flat timing of the
same path held by 24.6 ps, because the partition's own clock-to-output lies
in between. The grade's budgets therefore share hold as they share setup:
each partition output holds its value for 15 ps after the partition's mean
clock arrival, and the top may require up to 15 ps at the pin. The partition
keeps the promise with its output register's clock-to-output (27 to 31 ps
for ``SDFHx1`` at FF) and its pin buffer, and where they are short its flow
pads the output as it pads any hold path: in run 17 the partition has 38
more hold buffers than in the trial. Its sign-off times the promise as
output hold at the fast corner in both modes. Padding the top instead would
have put about 500 hold buffers into the spine beside the south partitions'
list pins, where the spine's overflow lies (section "Spine").

Clock tree at 870 ps
~~~~~~~~~~~~~~~~~~~~

The grade's top clocks the registers of the merge ahead of the rest of its
tree, in steps along the merge, so that hold from the partitions' list pins
is met without hold buffers in the spine. These registers are not balanced
to the partitions' flops (section "Clock tree"). The tree builder is given a
latency for the clock pins behind each clock gate, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - registers, by their clock gate
     - latency
   * - capture registers of the lists and of the quote port (``u_held_gate``)
     - -45 ps
   * - column nodes (``g_column[c].u_column.u_list_gate``)
     - -30 ps
   * - chain nodes (``g_chain[c].u_chain.u_list_gate``)
     - -20 ps
   * - wire stage (``u_wire_gate``)
     - -10 ps

Each step takes from the hold of the link into the next stage what it gives
to that link's setup. In run 17 every link of the merge had at least 19 ps
of hold at the fast corner in flat timing, and the merge chain's setup
gains. The builder makes the steps by clocking the rest of the top and the
partitions' pins later, so the tree is deeper than release 1.0's. In run
19 the capture registers are clocked 27 to 43 ps ahead of their partition's
list registers at the fast corner, and all arrivals lie between 443.8 and
512.3 ps at the slow corner, a skew of 68.5 ps.

SLVT and hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels may use up to 28 % SLVT cells. The repair reaches for faster
cells only on paths that miss, so the grade's share stays well below the cap:
9.6 % in the partition and 15.0 % at the top in run 17, against 6.8 % and
14.0 % in release 1.1. A faster cell is also faster at the fast corner, so
hold slack shrinks on paths whose launch and capture share little of the
tree. The flow repairs hold with a margin of 10 ps in its own timing of each
level, the top with the partition's timing views, and flat timing of both
levels can read less. In run 17 the worst flat hold slack is +8.9 ps at the
fast corner, at a quote input (+13.4 ps in release 1.1), and the partition
has 1,732 hold buffers (1,495 in release 1.0) and the top 494 (167).

Hold repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's hold repair before detailed routing pads only the register inputs
that miss its margin at that stage. An input that met it then can lose its
margin to the routed wires, and at the grade's top the tick ingress's inputs
from the ``tick_data`` ports did (runs record "Speed grade: spare cells"). The
grade's top therefore has a stage of its own between routing and the final
report (``flow/scripts/book_1150_hold_eco.tcl``):

* it reads the routed and filled top, extracts it and reads the parasitics
  for each corner on its own, as sign-off does;
* each register input under 8 ps of hold slack at the fast corner gets a
  buffer (``BUFx2`` in RVT) in front of its data pin, placed beside the pin,
  if its setup slack at the slow corner is at least 50 ps; an output port
  under the margin, or an input with less setup slack, stops the stage;
* only the new buffers are legalized, every other cell is held, only the
  nets that the buffers split are routed again, and the filler cells are
  placed again;
* an input still under the margin gets a second buffer in a second round, up
  to three rounds; the stage fails if the router leaves a violation, a net
  stays unrouted, or any hold is still missed at the end.

The result is the routed top from which the final report, the GDS and the
hand-off are made. Release 1.0's top has no such stage and does not change.

Indicative ticks
----------------

Release 1.5 makes the change of Interface, section "Indicative ticks", on
release 1.4's routed top of the speed grade, as a metal-only change. The
partition, its placements, the pins, the budgets, every cell and fill, the
base layers and every shape above M4 stay as in release 1.4. The spare cells
that release 1.4 placed (section "Spare cells") are wired in on M1 to M4 and
the vias V1 to V3. The level is ``book_1150_eco``, and its start is release
1.4's routed top after its hold repair and fill, which make rebuilds byte
for byte.

Logic
~~~~~

The RTL patch applies after release 1.1's. It adds the port
``tick_indicative`` to the tick ingress and an ``accepted`` term, the
transfer of an ordinary tick. Only two registers get a new next state:
``sequence_valid``, which starts the sweep and carries the sequence to the
result, takes ``accepted`` in place of the transfer, and the in-flight count
``in_flight[2:0]`` counts accepted ticks. The spacing count, ``tick_ready``
and the capture of price and sequence keep the transfer. The capture stays
for timing: its enable lies on the path from ``tick_valid``, whose slack at
``price[23]`` was +22.7 ps at SS in release 1.4, and an AND term of spares
in that enable costs two cells, about 100 ps with their wires (section
"Reach").

The patch is mapped onto the routed top by hand, since no tool computes a
functional patch. The transfer net (``u_tick_ingress._0413_``) runs on M5
and M6 from the AND gate of ``tick_valid`` and ``tick_ready`` to the count,
so the change neither adds a load to it nor takes one away. Its complement
(``net6096``, one INVx1) also drives the capture's hold terms, and a wire of
20 um from it to a cluster left ``price[7]`` 4.1 ps short at SS in a first
trial. The flag therefore enters the count where the transfer meets another
input:

* each term of the count that takes the transfer also takes the delivery,
  so its delivery input becomes ``delivered & !flag``;
* each term that takes the transfer's complement takes ``accepted_n``, made
  from the transfer behind its first hold buffer (``hold11085``);
* bit 0 is a full adder's sum of the count, the delivery's complement and the
  transfer, whose input from the transfer also runs on M5, so an indicative
  transfer is cancelled in the other input:
  ``carry_in = !delivered ^ (transfer & flag)``;
* ``sequence_valid`` takes ``start = held & !flag`` between its two hold
  buffers, which keep their delay.

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - net
     - function
     - spare
     - cluster
   * - ``eco_flag_port``
     - ``tick_data[56]``, the port's first cell
     - ``buf0`` (BUFx2)
     - c04
   * - ``eco_flag``
     - the flag, delayed by an inverter pair for hold at FF and driven over
       about 50 um to c15
     - ``inv0``, ``inv1``, ``buf1`` (BUFx4)
     - c04
   * - ``eco_flag_n``
     - ``!flag``
     - ``inv0``
     - c15
   * - ``eco_delivered_ordinary``
     - ``delivered & !flag`` = NOR2(``!delivered``, ``flag``)
     - ``nor0``
     - c15
   * - ``eco_accepted_n``
     - ``!(transfer & !flag)`` = NAND2(held transfer, ``!flag``)
     - ``nand0``
     - c15
   * - ``eco_dropped``
     - ``transfer & flag``, the AOI22 used as a NAND2 with B1 and B2 on
       its tie, then an inverter
     - ``aoi``, ``inv2``
     - c15
   * - ``eco_carry_in``
     - ``!delivered ^ dropped``
     - ``xor``
     - c15
   * - ``eco_start``
     - ``held & !flag`` = INV(NAND2(held, ``!flag``))
     - ``nand1``, ``inv1``
     - c15

Cluster c04 stands at (11.0, 144.1) um, 13 um (Manhattan) from the
``tick_data[56]`` pin on the west edge, and c15 at (54.6, 126.2) um, 62 um
from c04, 11 um from the transfer's AND gate and 22 to 24 um from the count.
The flag's wire from c04 to c15 is 64 um long, twice the wire of the fix
that section "Reach" costs, which is why the BUFx4 drives it. The cluster's XNOR2 would have saved the
inverter, but its output has no access point that the held wires leave
free, so the XOR2 and ``inv2`` do its work. Twelve of the 34 cells of the
two clusters are used. The routed netlist is proven equal to the patched
RTL by sign-off's equiv and rtl checks, against the resynthesized netlist
and the RTL, and by the project's own equivalence run (runs record
"Release 1.5: indicative ticks as a metal-only change").

Nets and layers
~~~~~~~~~~~~~~~

The change touches 22 nets: the port's net, twelve new nets, the four tie
nets of c04 and c15, and four nets of release 1.4, ``net6096``, ``net8464``
(the delivery's complement), ``net10999`` (the held transfer) and
``net13142`` (between ``sequence_valid``'s hold buffers), all 21 routed
again, and ``net9722`` (the delivery), which runs on M5 to M7 from the east
and only loses its two pins at the count. A net whose
wires lie on M1 to M4 loses them and is routed again. A net with wires
above M4 may only lose pins, and keeps its wires but for the branches that
led to those pins, which lie on M2 to M4. The goal ``nets_rerouted`` is at
most 30, ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0, and the frozen table holds every layer from M1 to
M9 with the 22 nets excepted.

The router moves neighbours and rips up what it likes among regular nets.
The change is therefore routed in a session of its own, read from the DEF,
in which every other net becomes a special net with its own shapes, which
the router keeps as they are. Only the 21 nets of the change are routed, on
M2 to M4 with V1 to V3, and their wiring is spliced into the edited top's
DEF, whose other lines stay as they are. The flow's final report and GDS
merge then run on the result.

Timing
~~~~~~

At SS the flag arrives at the port 390 ps after the clock's mean arrival at
the registers, and the tick ingress is clocked early, so its paths are the
tightest that the change makes. To ``sequence_valid`` it passes eight cells
(the four of c04, then ``inv0``, ``nand1`` and ``inv1`` of c15 and the
second hold buffer), and to ``in_flight[1]`` ten (the four of c04, ``inv0``
and ``nand0`` of c15, and four cells of the count). By the 50 to 65 ps per
spare of section "Reach" the six spares on the path to the count would take
300 to 390 ps and miss setup, but the measured cost is less, because the
flag's wire is driven by the BUFx4 and the spares of c15 drive short wires.
At FF the flag arrives with no delay. The tick ingress is clocked some 54 ps
after the clock's mean arrival at FF, so hold at its registers needs the
inverter pair in c04, and the shortest path is the one to
``sequence_valid``.

The paths from ``tick_valid`` gain ``nand0`` behind a hold buffer into the
count, and ``inv1`` and ``nand1`` before ``sequence_valid``'s second hold
buffer. The path from the delivery to the count gains ``nor0``, or
``xor`` with the inverter and their wires of 22 um each way. ``net6096``
loses two loads, so the capture's paths from ``tick_valid`` gain 4 ps.
Flat timing of both levels on these paths, in run 24 (release 1.5) against
release 1.4's routed top (``make grade-changed-paths-1150-eco``):

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 10 10 10

   * - from
     - to
     - setup SS, 1.4
     - setup SS, 1.5
     - hold FF, 1.4
     - hold FF, 1.5
   * - ``tick_data[56]``
     - ``sequence_valid``
     - no path
     - +155.5
     - no path
     - +25.4
   * - ``tick_data[56]``
     - ``in_flight[1]``
     - no path
     - +19.4
     - no path
     - +61.7
   * - ``tick_data[56]``
     - ``in_flight[0]``
     - no path
     - +58.8
     - no path
     - +46.2
   * - ``tick_valid``
     - ``sequence_valid``
     - +135.9
     - +71.2
     - +45.7
     - +74.2
   * - ``tick_valid``
     - ``in_flight[1]``
     - +92.9
     - +37.6
     - +27.7
     - +31.5
   * - ``tick_valid``
     - ``in_flight[0]``
     - +138.0
     - +49.1
     - +27.6
     - +34.4
   * - ``delivered_spine``
     - ``in_flight[1]``
     - +171.6
     - +81.4
     - +172.4
     - +197.9
   * - ``tick_valid``
     - ``price[7]``
     - +9.7
     - +13.8
     - +89.4
     - +86.0

The figures are ps. The worst setup of the top stays elsewhere, and sign-off
of the changed top gives +19.6 ps at SS and +8.9 ps at FF, against +16.7 and
+8.9 ps for release 1.4.

Spare cells after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clusters c04 and c15 are no longer complete. The spare check counts the used
cells out of their clusters (``make grade-spares-check-eco``) and reports 43
complete clusters of 45, and 92 of the 7,909 registers beyond 30 um of a
complete cluster, the worst ``u_tick_ingress.sequence_valid`` at 38.83 um
from c16. Taking c15 alone out costs 91 of them (the tick ingress, the
surface interpolator's spot, spacing and pair registers, and node vector
registers of the spine), and c04 alone one. The rule of section "Reach"
therefore holds for release 1.4's top and not for release 1.5's: a second
fix to the tick ingress has no complete cluster within 30 um, and must use
the free cells of c15 and c04 or a cluster farther away. The next layout of
the grade's top is to place a cluster for the tick ingress again (Design
Review, row I2). The hand-off's spare list holds only the 753 free spares,
the 22 free cells of c04 and c15 among them.

Repairs of release 1.6
----------------------

Release 1.6 lays the speed grade out again from synthesis, with release
1.5's function and the four repairs below, which mend code that releases 1.0
to 1.5 share (Design Review, section "Faults of releases 1.0 to 1.5"). Its
levels are ``expiry_1150_repair`` and ``book_1150_repair``. The RTL and
testbench patches apply after release 1.5's. The grade's floorplan, pins,
budgets, clock tree and spare recipe are used as they are, so the ports and
pins are release 1.0's. The top has two settings of its own (section
"Layout of release 1.6").

Quotes against record writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record write removes the buffered quotes for its record when it writes
the bank. A quote that was still in the quote input register, waiting for a
credit, when the write's frame was sampled on ``ring_in`` entered the buffer
after the write and was merged into the new record. In release 1.6 the top
marks each ``RECORD_WRITE`` frame for a partition (hop 1 to 8) that it
samples on ``ring_in``. A toggle changes, and the frame's expiry, lane and
address go into one of two copies, written in turn, so that each copy holds
still for two ring cycles. The quote router synchronizes the toggle, copies
the record in the cycle after the synchronized toggle has changed, and in
the next cycle drops the quote in its input register if it is to that
record. The dropped quote is never forwarded and takes no credit. A ring
reset clears the toggle and both copies, and the change of the toggle that
it may cause carries no record.

A quote that the router forwarded before the drop is in the partition's
buffer before the partition's core searches it, so the write removes it
there. Let ``e1`` be the first core edge after the ring edge at which the
top samples the frame, and ``ek = e1 + (k - 1) T`` with ``T`` the core
period. The synchronized toggle changes at ``e2`` or ``e3``, so the router
drops the quote in the cycle from ``e4`` at the latest. A quote forwarded
in an earlier cycle, from ``e3`` at the latest, passes the quote bus
register, the partition's input register and the buffer's insert, and is in
the buffer from ``e1 + 5T``. The partition's node samples the frame at a
ring edge at least 4 ns later. Its request passes the core side's
``sync_2ff`` by the second core edge after that ring edge (``f2``, with
``f1`` the first), the operation register by ``f3`` and the write's waiting
register by ``f4``, and the write searches the buffer in the cycle from
``f4``. Since ``f1`` lies more than ``4 ns - T`` after ``e1``, and ``4 ns -
T`` exceeds ``3T`` at 870 ps and at 940 ps, ``f1`` is at least ``e1 + 4T``
and ``f4`` at least ``e1 + 7T``, two cycles after the quote's arrival. The
run ``+test=quote_write_order`` checks the outcome in both cases, with the
quote held for a credit and with a credit returned just before the write.

The router drops a quote to the record that is in its input register in the
cycle of the drop, whether it has waited for its credit since before the
frame or was transferred up to three cycles after it, also where the
partition's node passes the frame on with acknowledge 0. A waiting quote
whose credit returns before the drop goes to the partition, and the sweep
merges it there if the node refused the write. The ring master sends the
write again, which replaces the quote in either case.

Core operations across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side of the ring handshake (``ring_core_port``) cleared its
acknowledge, returned data and load flag with the core reset, and
acknowledged a request that was pending at the reset with the
load flag cleared. A ring node then kept its old ``STAGE0`` to ``STAGE7``
after a discarded ``RECORD_READ``, and a reset that came while the node was
copying the returned data changed the data under the copy. In release 1.6:

* the core reset keeps a raised acknowledge until the node's request falls,
  since the node may be copying the data,
* the returned data and load flag change only while the acknowledge is low,
  so they are stable whenever the node can see the acknowledge high,
* a request pending when the core leaves reset is acknowledged with the
  returned data 0 and the load flag that the operation would have had
  (set for a ``RECORD_READ`` to an existing lane), so the node loads 0 into
  ``STAGE0`` to ``STAGE7``, and ``RDATA`` takes 0 as before,
* a read that the core completed before the reset returns its data.

The crossing's waiver in both levels' sign-off configuration rests on the
second point. The testbench's ``tb/handshake_rules.sv`` asserts it in every
run on the RTL.

Ready and valid in the first reset cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tick_ready``, ``quote_ready`` and ``result_valid`` are registers that the
region's second reset stage cleared at the end of the first cycle in which
the reset reaches their logic, so each could be high in that cycle. In
release 1.6 the region's first stage (``west_reset_early`` and
``east_reset_early``) clears them as well, so they are low from that cycle
on. A transfer in the cycle before is taken and then discarded by the
reset, like any other work in flight.

Layout of release 1.6
~~~~~~~~~~~~~~~~~~~~~

Both levels are synthesized from the patched copy of the sources (``make
repair-synth``) and laid out with the grade's settings in a build folder of
their own (``make repair-TARGET``). The top's own settings
(``flow/book_1150_repair``) differ from the grade's in two points:

* the spare lattice keeps 3 um of the 30 um reach for the moves after
  global placement, not 2 um (section "Reach"). With 2 um, one register of
  the repaired netlist moved 2.02 um after the spare stage and ended 30.02
  um from its nearest cluster,
* the stage on the routed top after the hold repair also repairs the
  electrical limits of the nets that case analysis holds constant
  (``scan_en`` and ``test_mode``), which the flow does not judge and
  sign-off does. A buffer that timing-driven placement had added drove
  61 um of wire to ``u_expiry7/scan_en`` from a BUFx2, a slew of 395 ps
  against the pin's limit of 172 ps. The stage lifts the case analysis,
  runs the design repair with every other cell held, and routes the
  changed nets anew. It added one buffer and resized two cells.

The hold repair added one buffer (``u_tick_ingress.sequence_number[6]``,
5.1 ps at FF before it). The partition's cells and the top's spares are
placed afresh, so the clusters and the figures of section "Spare cells
after the change" do not apply to release 1.6: every cluster is complete,
and the worst register lies 18.63 um (partition) and 27.22 um (top) from
one. The runs record "Release 1.6: four faults of the book mended in a new
layout of the grade" gives the figures of run 26.

Verification
------------

The top-level testbench (``book_tb``) drives the book from its ports and
checks every result beat against the reference model. It also checks the
latency of each tick whose record writes it can bound, against 280 cycles
plus those writes. Outputs are ignored until the reset has acted, so the
runs also pass from a random power-up state. It has twelve runs, each selected by ``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - exercises
   * - ``workload``
     - twelve back-to-back ticks on a loaded book, with the interval and
       latency of every tick checked
   * - ``quotes``
     - quotes ahead of and behind the read position, replacement of a
       buffered quote, quotes to unloaded records, a quote before a
       ``CLEAR``, ``result_ready`` low for 5,000 cycles with four ticks
       pending, a full quote buffer holding up the port, quote streams
       with no sweep running, and five quotes to one lane during a sweep
       whose addresses differ in one bit
   * - ``ring_writes``
     - 1 to 4 record writes inside one sweep, each tick delayed by exactly
       its writes, 60 quote writes during a tick
       with the next tick right behind it, record reads, merges in the
       last reads of a sweep, and a second record read 1 to 12 ring cycles
       behind the first, checked through the ``STAGE`` registers
   * - ``core_reset``
     - a core reset with ticks, quotes and ring writes in flight, the later
       write taken by its node 2 cycles before the reset, ``CONFIG`` frames
       cut by core resets from 4 cycles before the frame is sampled to 17
       after, and the first record of lane 0 read back after a core reset.
       Every core reset lasts the specified 24 cycles
   * - ``ring_reset``
     - ring resets with a record write in flight, just after an acknowledged
       write, with a staging frame in the ring and with a core read taken by
       the top's node, each first seen at a planned ring edge of its frame
   * - ``extremes``
     - saturated moves, the surface at its limits, moves that run off both
       ends of the nodes, saturated and empty entries, and equal edges
       across all eight partitions
   * - ``settings``
     - surface, spot and spacing writes around a tick's transfer, surface
       writes sampled from 9 cycles before the transfer to 6 after it,
       ``CONFIG`` cleared during ticks, a record write that reaches its node
       while a quote to its record is buffered, and the register map
   * - ``clear``
     - clears during back-to-back ticks, ticks offered from 3 cycles before
       to 9 after the clear requests reach their nodes, and clears whose
       requests reach their nodes at stepped cycles of a sweep
   * - ``sorter``
     - each partition in turn made to lead the book's result through its
       surface, so that its own sorted lists show, with fixed cases and
       random edges with many ties, and at the end eight ticks offered with
       ``result_ready`` held low for 1,500 cycles, of which exactly four
       must be accepted
   * - ``lanes``
     - a book with eight records that give candidates, so that every edge
       shows, with greeks and moves over their full range
   * - ``random``
     - random ticks, quotes, record writes and reads, surface and spot
       writes, and ``result_ready`` held low at random, with seeds 2 and 3

From release 1.1 the testbench and the model are patched for ``HALT``
(``eco/halt_tb.patch``). The model replaces a halted expiry's list with the
empty list, and for a tick inside a write's window it accepts either bit of
each changed expiry. The bench takes ``y`` and ``x`` as Interface, section
"Halted expiries", defines them, from the ring edges at which the book
samples the frame and drives the acknowledged frame (section "Ring timing in
the testbench"), and checks the window at that section's bounds for the
period it runs at: ``x - 298`` and ``y + 13`` at 940 ps, ``x - 301`` and ``y
+ 13`` at 870 ps. Every run fails at any other period. Section "Window of
the halt mask" gives the derivation, the trials and the late masks they
refuse. ``make halt-window-cases`` runs ``+test=settings`` or
``+test=core_reset`` at 940 and 870 ps on twelve copies of the patched
sources, each of which must fail at both periods with a result that differs
from the model, while the unedited sources pass at both: the bench with its
new-mask bound 32 cycles wider (``x - 330`` at 940 ps, ``x - 333`` at 870
ps), the bench with its old-mask bound 13 cycles wider (``y + 26``), the RTL
with every list taking the mask as it was 8, 12, 14 or 20 cycles earlier,
the RTL with a mask that acts 1 or 2 cycles early or that loads from the
captured operation, the RTL that drops a write held by an interpolation or
loads it 2 cycles late, and the RTL that ignores writes for 150 cycles after
a core reset. All twelve are refused at both periods. A case may leave out a
period only with a reason written in its file, and none does. The target
also fails when a case changes nothing or fails for another reason, and when
a run did not have the core period it was given, as reported by a probe
bound to the book (``tests/benches/clock_periods.sv``). The bench of release
1.1's run 15 counted ``y`` and ``x`` at the ring edges next to the book's,
so its window ended up to one ``ring_clk`` period late, and it passed masks
8 and 12 cycles late. The cases join existing runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - ``HALT`` case
   * - ``workload``
     - two expiries and the mask cleared again during the twelve ticks, with
       interval and latency unchanged
   * - ``settings``
     - a write with data 15:8 set read back through ``RDATA``, fifteen ticks
       with the mask's earliest change stepped across the takes of late
       lists, fifteen transferred in ``x - 298`` (``x - 301`` at 870 ps)
       exactly, where the new mask must apply, a bit cleared again, fifteen
       ticks with their sell beat in ``y + 11`` to ``y + 13``, and fifteen
       writes held by the interpolation of a tick, each behind a tick
       transferred in ``x - 298`` (``x - 301``)
   * - ``ring_writes``
     - a halted expiry, and then all eight, that are late with 3 and 4
       record writes in the sweep, each tick delayed by exactly its writes
   * - ``core_reset``
     - a core reset in the middle of halted ticks, after which the mask reads
       0 and every expiry is back in the result, three writes sampled 0, 1
       and 2 ring edges after a core reset begins, which leave the mask at
       0, and a write 20 cycles after a reset that holds the next three
       ticks to its mask
   * - ``extremes``
     - all eight bits set, with both beats empty for three ticks

All twelve runs pass on the RTL in the sign-off tool's Verilator run and in
the four-state simulator (``make sim``). Sign-off records a tick interval of
256 cycles (``bench_tick_interval_cycles``) and a latency of 280 cycles
(``bench_tick_latency_cycles``), and the runs together reach 100 % of the
RTL's lines and branches (run 12). Design Review maps each finding to the runs
that cover it.

Sign-off's mutants pass at both levels (run 12). At the top 29 of 30 mutants drawn
over all modules and 20 of 20 in control logic are caught, and at the
partition 30 of 30 and 17 of 20. Four mutants survive, one at the top and
three in the partition, and by the cycle-by-cycle reasoning below none of
them can be seen at the book's ports, so no run can catch them:

* the core-write hold after a tick's transfer ending one cycle early
  (``block_count >= 3``). The tick reads spot and spacing in ``T+1`` and
  the surface rows in ``T+1`` to ``T+4``, and a write in ``T+6`` shows
  from ``T+7``, so only the acknowledge of that write comes one cycle
  sooner.
* the partition's buy list register loading on every cycle. The list
  differs only after the first cycle of ``best_valid``, and the top's capture
  register always takes it in that first cycle. It breaks the list hand-over
  at the partition's pins (Interface, section "Sweep schedule").
* lane 1's bank enabled when idle. The extra cycles are reads, and every
  user of the read data samples it only after a read that was enabled
  anyway, so only the power differs. The extra reads break both bank rules
  at the macro's pins (Interface, section "Bank accesses"): with the
  partition idle the bank reads one address in every cycle, and when another
  bank's write stalls a sweep it reads the sweep's next address twice.
* the sorter's list move ignoring ``best_valid``. It differs only when a new
  list is ready while the previous one still waits at the partition's pins,
  and the previous list would then have waited for a whole sweep. The top's
  capture register takes a list in its first cycle of ``best_valid`` unless
  it still holds the partition's previous list. The merge and the result
  register have room for the four ticks that the book admits while results
  wait, and the capture register waits for the other lists of a tick only as
  long as record writes delay their partitions. The ``sorter`` run holds
  ``result_ready`` low for 1,500 cycles with eight ticks offered, and the
  book accepts four. A copy of the testbench with probes inside the
  partitions found, in that run and in the eleven others, no list that
  waited longer than three cycles at its pins and no new list that was
  ready while another waited.

Sign-off's bench does not check the two rules that the second and third
mutants break, because its design check refuses a ``bind`` to ``expiry`` or
to the SRAM macro as reaching inside the design (a design check with sign-off 1.6d
refused it the same way). ``make interface-rules``
runs the twelve runs in the four-state simulator with checkers of both rules
bound to every partition and every bank macro, and all pass on the RTL.
``make interface-rules-cases`` applies each of the two mutants to a copy of
the RTL, and the checkers refuse both in the ``workload`` run. The checkers
do not run on the netlists, and the rules stay open as a sign-off item.

From release 1.5 the testbench and the model are patched for indicative ticks
(``eco/indicative_tb.patch``, applied after release 1.1's patches). Ordinary
ticks keep flag bit 0 clear and draw bits 1 to 7 at random. The model treats
a transfer with the bit set as indicative: it is held to the same ready
rules, restarts the spacing, gives no result and never counts among the ticks
that await their result, and a result beat with a recent indicative tick's
sequence, or an ordinary tick priced from an indicative tick's move, fails.
The cases join existing runs. ``workload`` has five indicative ticks in a row
9 cycles apart, an indicative tick 256 cycles after every third ordinary tick
with a large move and its own sequence, an ordinary tick with flags ``0xFE``
behind one, and indicative ticks accepted while ``result_ready`` is low with
three ordinary ticks waiting, a third one held while four wait.
``core_reset`` has an indicative tick transferred 2 cycles before
``core_rst_n`` falls in mid-traffic and one offered from the first cycle
after the reset ends. ``random`` mixes indicative ticks into its traffic.
The interval figure counts only pairs of ordinary ticks with no indicative
tick between them. Seven broken copies of the change were each refused by a
new check (runs record "Release 1.5: indicative ticks as a metal-only
change"). In the testbench of release 1.5 no run lands a transfer in the
cycle in which a core reset reaches the tick register (Design Review, row
I1).

From release 1.6 the testbench is patched once more (``eco/repair_tb.patch``,
applied after release 1.5's). The design files keep their twelve runs, since
sign-off's design check allows no more, and ``core_reset`` also offers a
tick, a quote and a waiting result beat in the first cycle in which a core
reset reaches their registers. It also cuts 12 ``RECORD_READ`` frames of
lane 3, which no partition has, at expiry 0 by core resets that begin from
4 cycles before the frame is sampled to 7 after, and requires ``STAGE0`` to
``STAGE7`` as they were staged. At both periods the first eight are
discarded before the core performs them, as the probes show in a run with
them bound. The check reads only the ports, so it holds on the netlists
too. Four runs stand beside them, which ``make
repair-interface-rules`` runs on the RTL at 870 ps with the rule checkers
bound:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - exercises
   * - ``quote_write_order``
     - the quote held for a credit when a ``RECORD_WRITE`` frame for its
       record is sampled (Design Review, row R1), and 11 trials in which the
       merge that returns the credit lands from 10 cycles before to 5 after
       the partition's write, so that on release 1.5's RTL the quote is on
       its way to the partition at the write; each written record is read
       back as the write alone, and the next tick prices it so
   * - ``record_read_reset``
     - a ``RECORD_READ`` of lane 1 with ``core_rst_n`` falling at stepped
       offsets after the frame, sorted by the probes into cuts before the
       core took the read, while it ran, after it raised acknowledge and
       after the node copied the record; ``STAGE0`` to ``STAGE7`` must read
       0 or the record, never the old staging (row R2), and a read of lane
       3, which no partition has, must leave them as they were
   * - ``rdata_read_reset``
     - a core read of ``SPOT`` cut the same way, read back from ``RDATA``
   * - ``reset_ready``
     - the ports' first reset cycle (row I1) on an idle book and with a buy
       beat waiting, as in ``core_reset``

The first three read probes of the design (``tb/case_probes.sv``) to show
that each trial met its case, and sign-off also runs the design files' runs
on the netlists, where the probes find nothing, so they stand outside those
files. ``tb/handshake_rules.sv`` asserts in every run on the RTL that the
returned data and load flag of each core side do not change while its
acknowledge or the node's synchronized acknowledge is high (row R3). Each
of the four runs fails on release 1.5's RTL at 870 ps and 940 ps, and the
assertion fails there in both read-reset runs and in ``core_reset``. On
release 1.6's RTL the held-for-credit case can no longer put a quote on its
way at the write, since the router drops it, so that trial counts the
merge's timing rather than an arrival.

Ring timing in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench makes both clocks in whole picoseconds, ``core_clk`` from
``+period_ns`` and ``ring_clk`` at 4 ns with its first rising edge at
3.337 ns, so it knows the core cycle of every ring edge in advance, and it
checks that cycle at each ring edge. A ring edge is counted in the first
core cycle whose rising edge comes with it or after it. Where the two edges
meet, the core's flops still take what the ring's flops held before the
edge, so a change launched at that ring edge reaches the core one cycle
later than from an edge just before it. The phase of the two clocks repeats
every 47 ring cycles (188 ns) at 940 ps and every 87 (348 ns) at 870 ps. At
the bench's phase a ring edge comes within 7 ps (940 ps) or 2 ps (870 ps)
of a core edge but never on it.

The bench notes the ring edge at which it drives each frame on
``ring_in``. The book samples the frame at the next edge, node ``h`` takes
it ``h`` edges after that, the book drives it on ``ring_out`` nine edges
after sampling it, and the bench reads it back one edge later. Ten ring
cycles are 42.6 core cycles at 940 ps and 46.0 at 870 ps, so a wait counted
in core cycles from a frame falls 3.4 cycles earlier against the ring at
870 ps. Every trial that aims at a cycle timed by the ring is therefore
placed from the ring edges. A tick is offered while ``core_clk`` is low, so
that it is transferred in a planned cycle, and an operation is queued while
``ring_clk`` is low, so that it goes out at a planned edge. Each group
prints its count and fails below its bound (``T`` is the transfer, ``y``
the core cycle in which the book samples the frame, and ``r`` the core
cycle in which the nodes sample the eight ``CLEAR`` frames):

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - run
     - trials
     - placed
     - count, both periods (bound)
   * - ``clear``
     - 13 ticks around eight ``CLEAR`` frames sent from the last partition
       back on consecutive edges, so that all requests reach their nodes
       at one edge
     - ``T`` from ``r - 3`` to ``r + 9``
     - 9 ticks taken ahead of the clear, 4 behind it (each tick one or the
       other, at least one of each)
   * - ``clear``
     - 80 clears during ten sweeps
     - request of expiry ``e`` in trial ``k`` at its node from
       ``T + 50 + 13e + 2k`` on
     - 80 requests at their nodes inside the sweep (80)
   * - ``settings``
     - 8 setting writes behind a transfer
     - queued 0 to 7 cycles after ``T``
     - 8 entered the ring after ``T`` (8)
   * - ``settings``
     - 25 surface writes around a transfer
     - ``T - y`` of -3, 1, 5 and 9, then -6 to 7 and -3 to 3
     - 25 in their planned cycles (25), 12 of them reaching the core during
       the interpolation, ``T - y`` from -2 to 3 (at least 1)
   * - ``settings``
     - 60 ``HALT`` trials
     - section "Window of the halt mask"
     - as given there
   * - ``core_reset``
     - a core reset with a record write in flight
     - 2 cycles after the later write's node samples it
     - 2, with the write still in the ring
   * - ``core_reset``
     - 8 ``CONFIG`` writes cut by a core reset
     - reset from ``y - 4`` to ``y + 17``, every 3 cycles
     - 8 in their planned cycles, taken, or passed on where the reset
       began first (8)
   * - ``core_reset``
     - 3 ``HALT`` writes met by a core reset
     - sampled 0, 1 and 2 ring edges after the reset began
     - 3 in their planned edges (3), all 3 taken and discarded
   * - ``core_reset``
     - a ``HALT`` write of ``8'hff`` behind a core reset
     - queued 20 cycles after the reset ends
     - 3 ticks held to its mask alone (3)
   * - ``ring_writes``
     - 1 to 4 record writes in one sweep, and 3 and 4 in the sweep of a tick
       with a halted expiry
     - queued 16 cycles after ``T``
     - 4 and 2 ticks delayed by exactly their writes (4 and 2)
   * - ``settings``
     - a record write to a record whose quote came after the sweep read it
     - queued 4 cycles after the quote
     - 1, the write at its node 130 (940 ps) or 125 (870 ps) cycles before
       the next sweep reads the record (1)
   * - ``ring_reset``
     - 4 ring resets, with a record write sampled and not yet at its node,
       after an acknowledged write, with a staging frame and with a core read
       in the ring
     - in ring edges after the frame was driven: 4, 12, 2 and 3 (allowed 2
       to 5, 11 to 13, 2 to 7 and 2 to 10)
     - 4 at their planned edges (4)

A partition's node takes the next record write only once the core has
completed the last one, about 12 ring cycles later, so no more than four
writes to one partition fit in a sweep from ``T + 16`` at either period.
Release 1.0's run wrote up to six, and the sixth fell after the sweep.

Settings are taken for a tick once every frame driven on ``ring_in`` up to
``SETTING_LEAD`` (6) cycles before its transfer has returned, and a result is
checked once every frame driven up to ``T + 400`` has returned, in place of
fixed waits of 60 and 460 cycles. The bounds that the bench keeps in core
cycles hold at both periods. A setting is performed 4 cycles after ``y`` and
never during an interpolation, so a write sampled on ``ring_in`` fewer than 4
cycles before a transfer is not seen by it (Interface, section "Requests that
meet"). A frame is sampled 4 or 5 cycles after it is driven at either period,
so a write driven fewer than 6 cycles before a transfer is sampled within that
bound, and the bench counts it as not seen.

Window of the halt mask
~~~~~~~~~~~~~~~~~~~~~~~

The core's side of a ``HALT`` write counts in core cycles from ``y``. The
first stage of the core's synchronizer takes the node's request at the
rising edge of ``y``, the operation is captured in ``y + 2`` and pending in
``y + 3``, and the mask register loads in ``y + 4``, so a list taken in
``y + 5`` or later uses the new bit. At a ring edge that meets the rising
edge of ``y`` the synchronizer takes the request one edge later. A write
that comes while the interpolation of a tick transferred in ``T`` holds the
core registers (``T + 1`` to ``T + 6``) loads in ``T + 7`` and is used from
``T + 8``, no later than ``y + 12``. A list is taken in ``T + 272`` plus its
expiry's write cycles, and the sell beat follows the last take by at least
8 cycles.

``x - y`` is the number of core edges in the nine ring periods (36 ns) after
the sampling edge, ``ceil((36 ns - d) / P)``, where ``d``, from 0 to ``P``,
is the time from the sampling edge to the rising edge of ``y``. It is 38 or
39 cycles at 940 ps and 41 or 42 at 870 ps, the lower figure where ``d`` is
at least 280 ps (940 ps) or 330 ps (870 ps). With the latest change in
``y + 12``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - 940 ps
     - 870 ps
   * - mask changes after ``y``
     - 5 to 12 cycles
     - 5 to 12 cycles
   * - ``x - y``
     - 38 or 39 cycles
     - 41 or 42 cycles
   * - mask changes before ``x``, at least
     - 26 cycles
     - 29 cycles
   * - new mask for every tick transferred in
     - ``x - 298`` or later
     - ``x - 301`` or later
   * - old mask for every tick whose sell beat comes before
     - ``y + 13``
     - ``y + 13``

A tick transferred in ``x - 301`` at 870 ps has its lists taken from
``x - 29`` on, which is ``y + 12`` or later, and a sell beat before
``y + 13`` follows takes no later than ``y + 4``. A copy of the bench with
probes on the RTL wrote the mask 90 times at 15 phases of the sampling edge,
with transfers from 8 cycles before ``y`` to 3 after it, at both periods:
the mask changed in ``y + 5`` when no interpolation held the write and in
``T + 8`` (``y + 6`` to ``y + 11``) when one did, and ``x - y`` was 38 or 39
and 41 or 42. With the first ring edge moved to 3.335 ns, where edges meet
at 870 ps, the mask changed in ``y + 6`` at the meeting edges.

``+test=settings`` places the sampling edge of each of its 60 trials in
another fifteenth of the core period, counted from the rising edge of
``y``, and transfers each tick in a planned cycle. The upper expiries
rewrite their markers during the sweep, so the lists of expiries 2 to 7 are
taken 1 to 3 cycles late while expiry 0's is taken in ``T + 272``, and the
mask changes between ``8'h33`` and ``8'h56``, which changes expiry 0's bit.
The fifteen window trials place the mask's earliest change, ``y + 5``, from
3 cycles after expiry 0's take to 6 before it, which keeps each tick between
the bounds. The fifteen lead trials transfer their tick in ``x - 298``
(``x - 301``) exactly, so that expiry 0's list is taken in ``x - 26``
(``x - 29``), which is ``y + 12`` where ``x - y`` is least.

Two further groups of fifteen follow, with no marker rewritten, so that all
eight lists are taken in ``T + 272`` and the sell beat comes in ``T + 280``.
The sell-beat trials put that beat in ``y + 11``, ``y + 12`` and
``y + 13``, five of each. The first two must keep the old mask, and a mask
that changes one cycle early reaches the takes of ``y + 12``, two cycles
early those of ``y + 11`` as well. The held trials transfer a tick in
``y - 2`` to ``y + 3``, whose interpolation holds the write until the mask
changes in ``T + 8`` (``y + 6`` to ``y + 11``), and a tick ahead of it in
``x - 298`` (``x - 301``) that must take the new mask. That tick comes at
least 280 cycles after the one before, because the partitions drop
``sweep_ready`` while they hand over a tick's lists. A probe on the RTL saw
the change in ``y + 5`` in every sell-beat trial and in ``T + 8`` in every
held trial, at both periods. The run fails below the bounds of this table:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - count printed
     - 940 ps
     - 870 ps
     - bound
   * - trials whose tick and frame came in their planned cycles
     - 30
     - 30
     - 30
   * - ticks in a window
     - 15
     - 15
     - 15
   * - of these, ticks whose lists used both masks
     - 6
     - 6
     -
   * - ticks held to a new mask within 32 cycles of the cycle in which the
       write's frame is driven
     - 15
     - 15
     - 15
   * - ticks transferred in ``x - 298`` (``x - 301``)
     - 15
     - 15
     - 15
   * - of these, ticks with expiry 0's list taken in ``y + 12``
     - 11
     - 9
     - 5
   * - sell-beat trials in their planned cycles
     - 15
     - 15
     - 15
   * - ticks with their sell beat in ``y + 11``, ``y + 12`` and ``y + 13``
     - 5, 5, 5
     - 5, 5, 5
     - 5 each
   * - held trials in their planned cycles
     - 15
     - 15
     - 15
   * - ticks in ``x - 298`` (``x - 301``) ahead of a held write, on the new
       mask
     - 15
     - 15
     - 15
   * - of these, ticks with expiry 0's list taken in ``y + 12``
     - 11
     - 10
     - 5

A copy of the patched ``merge_chain.sv`` in which every list takes the mask
as it was ``N`` cycles earlier (the edit of
``tests/cases/halt_window_mask_late_20.sv.sed`` with ``N`` in place of 20)
fails ``+test=settings`` at both periods with results that differ from the
model for ``N`` of 8, 12, 14 and 20. For ``N = 8`` these are the 11 and 9
ticks whose list is taken in ``y + 12``. With ``N = 7`` the mask still
changes by ``y + 12``, and the run passes. Masks that act early are refused
by the sell-beat trials: ``halt_window_mask_early_1`` (the lists take the
mask register's next value) by the five sell beats in ``y + 12``, and
``halt_window_mask_early_2`` (the register also loads from the captured
operation, past the pending stage) by those in ``y + 11`` and ``y + 12``.
Before these trials the bench accepted both at both periods.
``halt_window_mask_early_capture`` loads the register from the captured
operation without the bypass, and the sell beats in ``y + 12`` refuse it.
The held trials refuse ``halt_window_held_dropped``, which drops a write
held by an interpolation (8 results differ), and
``halt_window_held_late_2``, which loads it 2 cycles late (2 results
differ, from the trials with the tick in ``y + 3`` where ``x - y`` is
least).

A core reset clears the mask, and the bench enters it in the log one cycle
after its fall, so that a write sampled in that cycle comes first. An
acknowledged write sampled at one of the first three ring edges after the
fall is discarded (Interface, section "Resets of one domain"), and any
other acknowledged write is held to its bounds like one without a reset.
The trials of ``+test=core_reset`` find all three writes sampled 0 to 2
edges after the fall taken and discarded at both periods, and
``halt_window_reset_quiet_150`` fails the three ticks behind the write that
follows a reset. The bench before these trials marked every write within
40 cycles of a reset as unsure, which left the mask free for the rest of
the run, and it accepted that case at both periods.

Status
------

The RTL is frozen. An RTL change from here on needs a reason from a report, a
review or a failing test, named in its commit. The partition outline is
130.032 um by 111.780 um (14,535 um2), and the top outline 662.904 um by
265.140 um (175,762 um2).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - stage reached
     - sign-off
   * - partition
     - GDS
     - SIGNOFF PASS: setup +9.8 ps at SS, hold +7.0 ps at FF (run 12,
       "Release 1.0: sign-off from a clean checkout")
   * - top
     - GDS
     - SIGNOFF PASS: setup +46.7 ps at SS, hold +6.1 ps at FF (run 12)

Release 1.0 is the layout of run 12, which a clean checkout rebuilds exactly.
Release 1.1 is release 1.0 with the change of section "Halt mask" made on its
routed top. In run 14, a clean checkout's ``make signoff``, its top gives
SIGNOFF PASS with the frozen table and goals: setup +46.7 ps at SS, hold
+5.8 ps at FF. Run 15 repeats it with the bench of section "Verification"
and gives the same figures. The following are open:

* the spine overflow of section "Spine", four gcells one track over at the
  top's global route (run 12).
* in release 1.1, three spine gcells one track over in a fresh global route
  of the changed top, the same three as on release 1.0's routed top (run 14).

Release 1.2 adds the speed grade of section "Speed grade at 1.15 GHz". In
run 18 its levels gave SIGNOFF OPEN, because the testbench's run
``test=settings`` failed at 870 ps on its own count of ``HALT`` trials
(Design Review, G1). Release 1.3 makes the testbench hold at both core
periods (section "Verification") and clocks the grade's merge early
(section "Clock tree at 870 ps"). In run 20, a clean checkout's ``make
signoff``, every level gives SIGNOFF PASS: the partition and top of release
1.0, release 1.1's top, and both levels of the grade (setup +7.3 and +18.7
ps at SS, hold +6.3 and +7.6 ps at FF). Releases 1.0 and 1.1 were rebuilt
byte for byte. The following are open:

* the spine overflow of section "Spine", four gcells one track over at the
  top's global route (run 12), three in a fresh global route of release
  1.1's top (run 14), and four at the grade's (run 19).

Release 1.4 adds the spare cells of section "Spare cells" to both grade
levels, the rail-end pairs of section "Power grid" to the grade's
partition, and the hold repair of section "Hold repair on the routed top"
to the grade's top. In run 21 the top missed hold by 2.6 ps at FF on one
tick ingress input; the stage added 7 buffers on the routed top. In run 23,
a clean checkout's ``make signoff``, every level gives SIGNOFF PASS, the
grade's levels at setup +19.6 and +16.7 ps at SS and hold +8.3 and +8.9 ps
at FF, and releases 1.0 and 1.1 were rebuilt byte for byte. The following
are open:

* the spine overflow of section "Spine", four gcells one track over at the
  top's global route (run 12), three in a fresh global route of release
  1.1's top (run 14), and one at the grade's (run 21).
* 7 spare cells of the grade's top 0.090 um inside the spine band of
  section "Spare cells" (Design Review, row S4).
* the spare review's open rows S1 and S6.

Release 1.5 adds section "Indicative ticks" as a metal-only change on release
1.4's routed grade top (level ``book_1150_eco``): 12 spare cells wired in, 22
nets changed on M1 to M4, nothing else changed. In run 24 the changed top gives SIGNOFF PASS with its frozen table and
goals, setup +19.6 ps at SS and hold +8.9 ps at FF. The following
are open:

* 2 spine gcells one track over in a fresh global route of the changed top,
  the same 2 as release 1.4's routed top.
* the first cycle of a core reset at the tick register, and the spare reach
  after the change (Design Review, rows I1 and I2).
* the 7 spare cells inside the spine band, which stand in release 1.5's top
  as in release 1.4's.

Release 1.6 adds section "Repairs of release 1.6" and lays the grade out
again from synthesis (levels ``expiry_1150_repair`` and
``book_1150_repair``). In run 26 every sign-off check of both levels passes,
and every own check passes but the two listed below. Run 32, the release
run from a clean checkout, gives SIGNOFF PASS at every level of releases 1.0
to 1.6. The following are open:

* 7 spine gcells one track over at the repaired top's global route.
* 3 spare cells of the repaired top 0.090 um inside the spine band (Design
  Review, row S4).

The list hand-over and bank access rules inside the book are checked by the
project's own runs on the RTL and on the synthesized and routed netlists of
both levels, not by sign-off's bench, which sees only the top's ports
(section "Verification").

Figures that depend on the SRAM timing rest on its typical-only view and are
estimates. The runs are recorded in ``runs/``.
