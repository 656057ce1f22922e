Interface
=========

The book is one SystemVerilog module, ``book``, that contains eight copies of
the hardened partition ``expiry`` (``u_expiry0`` to ``u_expiry7``, one per
expiry). This document gives what is seen at the ports of both levels, the
register map of the control ring and the result format. The behaviour that it
states is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``core_clk``
     - datapath clock, 940 ps period (1.064 GHz)
   * - ``ring_clk``
     - control ring clock, 4.0 ns period, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, active low, for everything on ``core_clk``
   * - ``ring_rst_n``
     - asynchronous, active low, for everything on ``ring_clk``

Each reset enters its own two-stage synchronizer and then a fixed pipeline,
so that the top and all eight partitions leave reset in the same cycle. All
registers reset synchronously. The book's logic leaves core reset at most
8 ``core_clk`` cycles after ``core_rst_n`` is sampled high, and ring reset at
most 4 ``ring_clk`` cycles after ``ring_rst_n`` is sampled high.
``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles and
``core_rst_n`` for at least 24 ``core_clk`` cycles. The longer core reset
covers the ring nodes' view of it, which arrives up to three ring cycles late
(see `Resets of one domain`_).

The ring reset reaches the ring logic in the cycle after the fourth
``ring_clk`` edge at which ``ring_rst_n`` is sampled low, counting the first
such edge, and ``ring_out_valid`` is low from the end of that cycle. After
the release, a frame sampled on ``ring_in`` at the ninth ``ring_clk`` edge
at which ``ring_rst_n`` is sampled high, counting the first, or later finds
its node idle, unless the core is still completing an operation that the
node had taken. An earlier frame can return with acknowledge 0.

The SRAMs are not reset. They power up with random contents, so the book must
be cleared (``CLEAR`` in every partition) before records are loaded.

Top ports
---------

All ports other than the clocks and resets are synchronous to ``core_clk``,
except the ring ports, which are synchronous to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tick_valid``
     - in
     - 1
     - a tick is offered
   * - ``tick_data``
     - in
     - 64
     - price in ticks (23:0, unsigned), sequence (55:24), flags (63:56)
   * - ``tick_ready``
     - out
     - 1
     - the book accepts a tick in this cycle
   * - ``quote_valid``
     - in
     - 1
     - a quote update is offered
   * - ``quote_data``
     - in
     - 64
     - see `Quote format`_
   * - ``quote_ready``
     - out
     - 1
     - the book accepts a quote in this cycle
   * - ``result_valid``
     - out
     - 1
     - a result beat is offered
   * - ``result_data``
     - out
     - 128
     - see `Result format`_
   * - ``result_ready``
     - in
     - 1
     - order entry accepts the beat
   * - ``ring_in_valid``
     - in
     - 1
     - a ring frame is offered (``ring_clk``)
   * - ``ring_in_data``
     - in
     - 32
     - see `Ring frames`_
   * - ``ring_out_valid``
     - out
     - 1
     - a ring frame returns (``ring_clk``)
   * - ``ring_out_data``
     - out
     - 32
     - the returned frame
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode; clock gates are transparent
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs; held low in the RTL, driven once the chains are stitched

A transfer on the tick, quote and result ports takes place on a rising edge of
``core_clk`` at which both valid and ready are high. Once ``result_valid`` is
high, it and ``result_data`` hold until the beat is transferred. The ready
outputs do not depend on the valid inputs in the same cycle. The book ignores
the tick flags and all sequence bits above those that the result carries,
except flag bit 0 (``tick_data[56]``) from release 1.5 on (see `Indicative
ticks`_).

``tick_ready`` is high only when all of these hold: the book is out of core
reset, the configured bit is set, every partition can start the tick's sweep
without waiting, fewer than four accepted ticks still await their result, and
no tick was transferred in the last 8 cycles. An accepted tick is an ordinary
tick that was transferred. From release 1.5 an indicative tick is transferred
but not accepted (see `Indicative ticks`_). When nothing stalls and no
indicative tick is offered, ticks are accepted every 256 cycles.

``quote_ready`` is high when the book is out of core reset and its quote input
register is empty. A quote waits in that register until its partition has a
credit, so quotes to a partition whose buffer is full hold up the port.

Sizes and the lane parameter
----------------------------

``LANES`` (1 to 3) is the number of pricing lanes and SRAM banks in each
partition. Each bank holds 256 series records, so the book holds
256 x ``LANES`` x 8 series. ``LANE_BITS`` is 1 for one or two lanes and 2 for
three.

A series is numbered ``{expiry[2:0], lane[LANE_BITS-1:0], address[7:0]}``,
12 bits with one or two lanes and 13 with three. A lower number is a lower
series.

Records
-------

Each record is one 128-bit SRAM word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - type
   * - 127:104
     - reference theo
     - unsigned, ticks
   * - 103:88
     - delta
     - signed, 2^-15 per tick
   * - 87:72
     - gamma
     - signed, 2^-25 per tick squared
   * - 71:57
     - vega
     - signed, 2^-8 ticks per node-shift unit
   * - 56
     - loaded
     - set only by a ring record write
   * - 55:32
     - best bid
     - unsigned, ticks; 0 means no bid
   * - 31:8
     - best ask
     - unsigned, ticks; 0 means no ask
   * - 7:4
     - strike node
     - 0 to 15
   * - 3:0
     - fraction
     - sixteenths of a node

Pricing
-------

The top holds the reference spot (24 bits, unsigned), the node spacing
exponent ``e`` (4 bits, spacing 2^(e+4) ticks) and, for each expiry ``x``,
sixteen node shifts ``s[x][0..15]`` (12 bits, signed). On each tick with
price ``p``:

#. ``move = p - spot``, saturated to -32,767 ... 32,767, and
   ``square = move * move`` (30 bits, unsigned).
#. ``k = floor(move / 2^(e+4))`` and ``f = floor(move / 2^e) mod 16``.
#. For each expiry ``x`` and node ``i``: ``a = clamp(i + k)`` and
   ``b = clamp(i + k + 1)``, where ``clamp`` limits to 0 ... 15, and
   ``v[x][i] = s[x][a] + floor(f * (s[x][b] - s[x][a]) / 16)``.

For each record of expiry ``x`` with strike node ``n`` and fraction ``g``:

#. ``n1 = min(n + 1, 15)`` and ``w = 16 * v[n] + g * (v[n1] - v[n])``.
#. ``theo = ref_theo + floor(delta * move / 2^15)
   + floor(gamma * square / 2^26) + floor(vega * w / 2^12)``.
#. ``buy_edge = theo - ask`` and ``sell_edge = bid - theo``, each saturated
   to -65,535 ... 65,535.
#. A loaded record with a non-zero ask gives a buy candidate, and a loaded
   record with a non-zero bid gives a sell candidate. An unloaded record gives
   none.

``floor`` rounds toward minus infinity, which is an arithmetic right shift in
hardware. Every intermediate result is exact.

Each side keeps the four candidates with the highest edges. Equal edges rank
by the lower series number. The book-wide result for a tick is the top four
buy and top four sell candidates over all 256 x ``LANES`` x 8 records (6,144
with three lanes), ranked the same way. Where a side has fewer than four
candidates, the remaining entries are empty: edge -65,536 and series 0. A
real edge is never -65,536, so an empty entry is always last and cannot be
mistaken for a series.

Quote format
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - expiry
   * - 60:59
     - lane
   * - 58:51
     - bank address
   * - 50:48
     - reserved, write 0
   * - 47:24
     - new best bid
   * - 23:0
     - new best ask

A quote rewrites the bid and ask of one record and leaves its other fields,
the loaded bit included, as they are. A quote to an unloaded record updates
its prices, and the record still gives no candidate. A quote whose lane is
``LANES`` or more is accepted and discarded.

Result format
-------------

Each tick gives one result of two beats: the buy side first, then the sell
side. Both beats carry the low bits of the tick's sequence number. Results
leave in the order in which their ticks were accepted.

.. list-table::
   :header-rows: 1

   * - bits (one or two lanes)
     - bits (three lanes)
     - field
   * - 127:116
     - 127:120
     - tick sequence, low 12 (or 8) bits
   * - 115:87
     - 119:90
     - entry 3 (fourth best)
   * - 86:58
     - 89:60
     - entry 2
   * - 57:29
     - 59:30
     - entry 1
   * - 28:0
     - 29:0
     - entry 0 (best)

An entry is ``{series, edge[16:0]}``, with the edge signed in its low 17 bits.

Latency and throughput
----------------------

Latency is counted from the cycle of a tick's transfer to the cycle of the
transfer of its sell beat, with ``result_ready`` high. A tick during which no
partition writes a record has a latency of exactly 280 cycles. Otherwise the
latency lies between 280 and 280 + n cycles, where n is the largest number of
write cycles that one partition spends from the tick's transfer until the
last record read of the tick's sweep. A write cycle writes merged quotes or a
ring record. Quotes of different banks merged at one address share one write
cycle, and a write that falls before the sweep's first read, with no earlier
sweep still running, delays nothing. Write cycles in the last reads of the
previous sweep count for the new tick, because they delay its sweep. The
limit is 281 cycles for ticks without writes.

With ``tick_valid`` and ``result_ready`` held high, no record writes and no
indicative ticks, ticks are accepted every 256 cycles.

Halted expiries
~~~~~~~~~~~~~~~

``HALT`` leaves expiries out of the book-wide result while their markets are
halted. A halted expiry is swept, priced and written as usual: its sweep,
quote writes, credits and ``sweep_ready`` are unchanged, and its list is
taken into the merge as before. The top replaces that list, as it takes it,
with a list of four empty entries (edge -65,536 and series 0) on each side,
which is exactly the list of an expiry with no loaded records. The result is
therefore the top four of the expiries that are not halted, and with all
eight bits set both beats carry only empty entries. Latency and the tick
interval do not change, and the merge still waits for every expiry's list.

Each list uses the bit of its expiry that is in force in the cycle in which
the top takes the list. That cycle is 272 cycles after the tick's transfer,
plus the write cycles of that expiry (see `Latency and throughput`_), whatever
``result_ready`` does, because the merge and the result register hold every
tick that the book admits. The sell beat follows the cycle in which the last
of the tick's eight lists is taken by 8 cycles, or later while
``result_ready`` is low.

A taken ``HALT`` write changes the mask 5 to 12 ``core_clk`` cycles after the
``ring_clk`` edge at which the frame is sampled on ``ring_in``, and at least 26
cycles before the frame leaves ``ring_out``. A write that reaches the core
while a tick is interpolated waits for the interpolation to end, and its
change still comes within these 12 cycles. For a write whose frame is sampled on ``ring_in`` in
cycle ``y`` and whose acknowledged frame is on ``ring_out`` from cycle ``x``
(both counted in ``core_clk`` cycles):

* Every tick transferred in cycle ``x - 298`` or later uses the new mask for
  all eight expiries. The first such tick is the first whose result surely
  reflects the write.
* Every tick whose sell beat is transferred before cycle ``y + 13`` uses the
  old mask for all eight expiries.
* For a tick in between, the order is free: each of its eight lists uses
  either the old or the new bit of its own expiry, chosen independently of
  the other expiries. Bits that the write leaves unchanged apply as before.

A ``ring_clk`` edge is counted in the first ``core_clk`` cycle whose rising
edge comes with it or after it. Where the two edges meet, the core's flops
take what the ring's flops held before the edge.

The figures above are those of a 940 ps ``core_clk``. The mask's change is
counted in ``core_clk`` cycles, while the ring's nine stages from the
sampling edge to ``ring_out`` take 38 or 39 ``core_clk`` cycles at 940 ps
and 41 or 42 at 870 ps. For the speed grade's 870 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - 870 ps
   * - a taken ``HALT`` write changes the mask after ``y``
     - 5 to 12 cycles, a write held by an interpolation included
   * - and before the frame leaves ``ring_out``, at least
     - 29 cycles
   * - every tick uses the new mask for all eight expiries if transferred in
     - cycle ``x - 301`` or later
   * - every tick uses the old mask for all eight expiries if its sell beat is
       transferred before
     - cycle ``y + 13``

A read of ``HALT`` returns the mask in data 7:0 and zero in data 15:8. Data
bits 15:8 of a write are ignored.

Indicative ticks
~~~~~~~~~~~~~~~~

From release 1.5 (the speed grade's top, level ``book_1150_eco``), a tick
with flag bit 0 set (``tick_data[56]`` = 1) is indicative: a price published
during an opening or closing auction, which must not be quoted against. The
book transfers it at the port and then drops it, so it is never an accepted
tick. Releases 1.0 to 1.4 ignore the bit and price
such a tick as any other.

An indicative tick is offered and transferred exactly as an ordinary one.
``tick_ready`` follows the rule of `Top ports`_ unchanged and does not
depend on ``tick_data``, so an indicative tick waits for ``tick_ready`` as
an ordinary tick does, although it needs no sweep. Once transferred, it:

* starts no sweep, produces no result beat and does not count among the
  accepted ticks that await their result, so any number of indicative ticks
  in a row never holds ``tick_ready`` low on that count;
* restarts the spacing: ``tick_ready`` is low for the 8 cycles that follow
  every transfer, indicative or not, so two transfers of either kind are at
  least 9 cycles apart;
* holds a core write of ``SURFACE``, ``SPOT``, ``SPACING`` or ``HALT`` that
  arrives in the 6 cycles after its transfer until those cycles end, as an
  ordinary tick's transfer does;
* leaves no trace in any result or read. The tick register takes the price
  and sequence of every transfer, but the move, the square, the
  interpolation and the sequence that travels with the result are taken from
  it only in the cycle after an ordinary transfer, and the next ordinary
  tick overwrites it first.

An ordinary tick (``tick_data[56]`` = 0) is handled exactly as in release
1.4: the same result, a latency of 280 cycles without writes and an interval
of 256 cycles between two ordinary ticks with nothing stalled and no
indicative tick between them. Flag bits 1 to 7 stay ignored. The ordinary
ticks' sequence numbers in the results are those of the ordinary ticks
alone, in order. Because ``tick_ready`` does not look at the flag, an
indicative tick takes a slot in which an ordinary tick could have been
transferred.

An ordinary tick can follow an indicative one 9 cycles after its transfer at
the earliest. Another condition of ``tick_ready`` can hold it longer. The
hand-over of an ordinary tick's lists holds ``tick_ready`` low up to cycle
``T + 276`` of that tick, plus its write cycles. Behind an ordinary tick
transferred in ``T`` and indicative ticks transferred in ``T + 256`` and
``T + 265``, the next ordinary tick is therefore transferred in ``T + 277``
at the earliest.

The core reset reaches the tick register in the cycle after the fifth
``core_clk`` edge at which ``core_rst_n`` is sampled low, counting the first
such edge. ``tick_ready`` is low from that cycle until ``CONFIG`` is set
again, and the reset clears the spacing with the other core registers. A
tick transferred earlier is lost with the rest of the core's work if it is
ordinary, and leaves nothing to clear if it is indicative. In releases 1.0
to 1.5 ``tick_ready`` can still be high in that cycle, and a tick transferred
in it, indicative or ordinary, is dropped (see `Resets of one domain`_).

Ring frames
-----------

The ring is 32 bits wide with a valid, on ``ring_clk``. It enters at the top's
node and then passes the eight partitions in order, ``u_expiry0`` first, and
leaves on ``ring_out``. Each node has one register stage, and the top adds one
more before ``ring_out``, so every frame leaves exactly 10 ``ring_clk`` cycles
after it enters. Frames keep their order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - acknowledge; sent as 0
   * - 30:27
     - hop count
   * - 26
     - read (1) or write (0)
   * - 25:16
     - register address
   * - 15:0
     - data

Every node decrements the hop count by one (modulo 16). A node acts on a frame
that reaches it with a hop count of 0, so the top's node is hop 0 and partition
``u_expiryN`` is hop N+1. A frame with a hop count above 8 is taken by no
node and returns with its hop count decreased by 9 (modulo 16).

Addresses below 0x200 are core registers, which are reached through a
request and acknowledge crossing into ``core_clk``. Addresses from 0x200 up
are ring registers, in the node itself.

A node is busy from the moment it takes a core operation until the core has
completed it and the handshake has returned to idle. It is idle again at
most 10 ``ring_clk`` cycles after the core has completed the operation.

.. list-table::
   :header-rows: 1

   * - frame reaching its node
     - node idle, core out of reset
     - node busy, or core in reset
   * - core write
     - taken: acknowledge set, the core performs the write
     - passed on with acknowledge 0
   * - core read
     - taken: acknowledge set, the core's value is later held in ``RDATA``
     - passed on with acknowledge 0
   * - ring register write
     - performed, acknowledge set
     - passed on with acknowledge 0
   * - ring register read
     - data replaced by the register, acknowledge set
     - passed on with acknowledge 0

Apart from the hop count, the acknowledge bit and the data of a ring register
read, a frame returns as it was sent. A frame that returns with acknowledge 0
was not taken, and the ring master sends it again. A taken write other than
``CLEAR`` is complete in the core at the latest 20 ``core_clk`` cycles after
its frame leaves ``ring_out``. A ``CLEAR`` first waits for a running sweep to
end, which can take up to 270 cycles, and then runs for 256 cycles. A core
read is complete when a read of ``RDATA`` (or of the ``STAGE`` registers
after ``RECORD_READ``) is acknowledged, because the node stays busy until the
value has arrived.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000 to 0x07F
     - ``SURFACE``
     - core, R/W
     - node shift of expiry ``x`` and node ``i`` at ``16x + i``, data 11:0, signed
   * - 0x080
     - ``SPOT``
     - core, R/W
     - write: spot = ``{STAGE[7:0], data}``; read: spot 15:0
   * - 0x081
     - ``SPOT_HIGH``
     - core, R
     - spot 23:16 in data 7:0; writes have no effect
   * - 0x082
     - ``SPACING``
     - core, R/W
     - node spacing exponent ``e``, data 3:0
   * - 0x083
     - ``CONFIG``
     - core, R/W
     - data 0 is the configured bit
   * - 0x084
     - ``HALT``
     - core, R/W
     - halt mask, data 7:0, bit ``e`` for ``u_expiry<e>`` (release 1.1 on)
   * - 0x200
     - ``STAGE``
     - ring, R/W
     - 16-bit staging register for ``SPOT``
   * - 0x201
     - ``RDATA``
     - ring, R
     - the value of the last core read

Other core addresses of the top read as 0 and ignore writes. Other ring
addresses, and writes to ``RDATA``, are taken: reads return 0 and writes have
no effect. Read data is zero-extended to 16 bits. All core registers reset
to 0.

Partition registers (hop 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``RECORD_WRITE``
     - core, W
     - writes ``STAGE7`` ... ``STAGE0`` as a record to lane data 9:8,
       address data 7:0, with the loaded bit set
   * - 0x001
     - ``RECORD_READ``
     - core, W
     - reads the record at lane data 9:8, address data 7:0 into
       ``STAGE7`` ... ``STAGE0``
   * - 0x002
     - ``CLEAR``
     - core, W
     - writes zero to every word of every bank
   * - 0x200 to 0x207
     - ``STAGE0`` to ``STAGE7``
     - ring, R/W
     - record staging, ``STAGE7`` holds bits 127:112 and ``STAGE0`` bits 15:0

A core read of a partition, a write to another core address, and a record
operation whose lane is ``LANES`` or more are taken and have no effect. Other
ring addresses are taken: reads return 0 and writes have no effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a quote and the sweep on one series
     - A quote transferred at least 8 cycles before a tick's transfer is used
       by that tick, provided that, at its transfer, fewer than four earlier
       quotes to its partition still held their credits. A quote transferred
       after a tick's transfer is used by that tick, under the same proviso,
       if it is transferred at least 13 cycles before the sweep reads its
       record (cycle ``T + 5 + address``, plus that partition's write cycles
       before the read). Otherwise the order is free, and every later tick
       uses the quote.
   * - two quotes to one series
     - The later one wins. A newer quote replaces an older one that is still
       buffered, and the older one's credit is returned.
   * - a quote and a ring record write on one record
     - The later one wins. The record write removes any buffered quote for
       its record. A quote transferred before the cycle ``y`` in which the
       record write's frame is sampled on ``ring_in`` is lost; one transferred
       more than 20 cycles after the acknowledged frame leaves ``ring_out`` is
       applied to the new record. In between the order is free. Whether or not
       the node takes the frame, a quote to that record that is in the quote
       input register (``quote_ready`` low since its transfer) in cycle
       ``y + 2`` or ``y + 3`` can be lost. Releases 1.0 to 1.5 break this
       rule: a quote transferred before ``y`` that is still waiting for a
       credit at the top can be applied after the write (Design Review, row
       R1).
   * - a quote and a ``CLEAR`` of its partition
     - The clear discards every quote that its partition holds when it starts
       or receives while it runs, and returns their credits. A quote
       transferred more than 600 cycles after the acknowledged ``CLEAR``
       frame leaves ``ring_out`` is applied.
   * - a tick and a ``CLEAR``
     - The clear waits for running sweeps to end, and no sweep starts while
       it runs (``tick_ready`` is low). Each tick sees every record of a
       partition either before or after the clear.
   * - a tick and a ring record write
     - The write stalls every bank of its partition for one cycle. The tick
       sees either the old or the new record.
   * - a ``SURFACE``, ``SPOT`` or ``SPACING`` write and a tick
     - Each tick uses, for all eight expiries, the values in force at its
       transfer. A write that the core performs during a tick's interpolation
       is held until the interpolation ends. A write whose acknowledged frame
       left ``ring_out`` at least 20 cycles before a tick's transfer is used
       by that tick, and a write whose frame was sampled on ``ring_in`` fewer
       than 4 cycles before the transfer (cycle ``y``, counted as in
       `Halted expiries`_) is not.
   * - a tick while the parameter copies are full
     - ``tick_ready`` stays low until every partition can start the tick's
       sweep without waiting.
   * - a result while ``result_ready`` is low
     - The result waits. Lists wait in the merge chain and the result
       register, and ``tick_ready`` falls once four accepted ticks await their
       results. No result is lost or mixed with another tick.
   * - a ``RECORD_READ`` and a buffered quote to its record
     - The order is free. The read returns the record either with or without
       the buffered quote's prices.
   * - two ring operations to one node
     - The node is busy with the first until it is idle again (see `Ring
       frames`_), and passes the second on with acknowledge 0.
   * - ``CONFIG`` cleared
     - ``tick_ready`` falls. Ticks already accepted give their results.
   * - a ``HALT`` write and a tick
     - See `Halted expiries`_: the tick uses the new mask if it was
       transferred no earlier than 298 cycles (301 at 870 ps) before the
       write's acknowledged frame leaves ``ring_out``, and the old mask if its sell
       beat was transferred less than 13 cycles after the frame was sampled
       on ``ring_in``. Otherwise each list uses the old or the new bit of its
       expiry, and the order is free.
   * - a ``HALT`` write and a record write, quote or ``CLEAR`` in a halted
       expiry
     - Each proceeds as without ``HALT``. A record write still stalls the
       halted expiry's banks, so its list can be taken late and the result
       waits for it, and the list taken is replaced by the empty list if the
       bit is set in the cycle in which it is taken.
   * - an indicative and an ordinary tick
     - Each transfer restarts the 8-cycle spacing. An ordinary tick can
       follow an indicative one 9 cycles after its transfer at the earliest,
       and later where another condition of ``tick_ready`` holds it (see
       `Indicative ticks`_). An indicative tick offered behind an ordinary
       one waits, as an ordinary tick would, until every partition can start
       another sweep, which is 256 cycles after the ordinary tick's transfer
       when nothing stalls. The ordinary tick's result, latency and sequence
       are those it has with the indicative tick absent, in either order, and
       the indicative tick gives nothing.
   * - an indicative tick and a ``SURFACE``, ``SPOT``, ``SPACING`` or
       ``HALT`` write
     - The write waits as for an ordinary tick's transfer, at most 6 cycles.
       The next ordinary tick uses the values that the rows above give for
       it.
   * - an indicative tick while four ticks await their results
     - ``tick_ready`` is low, as for an ordinary tick. Indicative ticks never
       add to the four.
   * - a core reset and ``HALT``
     - The reset clears the mask with the other core registers. A result in
       flight is lost as with any core reset, whatever its mask. The ring
       master writes ``HALT`` again, like the other settings, before it sets
       ``CONFIG``.

Resets of one domain
--------------------

A core reset alone clears the surface, spot, spacing, halt mask and
configured bit, the quote buffers and credits, running sweeps, sorter lists, the merge and any
result in flight. Ticks and quotes that were accepted and results that were
not delivered are lost. SRAM contents are kept, and a record write is either
done in full or not at all. After the reset ``tick_ready`` stays low until a
ring write sets the configured bit, so the ring master repeats the setup,
``SURFACE``, ``SPOT``, ``SPACING`` and ``HALT``, and the records if it cleared them,
before it sets ``CONFIG``. On the ring side, frames for core registers pass
with acknowledge 0 while the core is in reset. A core operation that was taken
but not completed when the core reset began is discarded (a discarded read
returns 0), and is not performed when the core leaves reset. A read that
the core completed before the reset returns its data. In releases 1.0 to 1.5
a discarded ``RECORD_READ`` leaves ``STAGE0`` to ``STAGE7`` as they were, and a
core reset while a node copies returned data can change the data under the
copy (Design Review, rows R2 and R3). A ``CLEAR``
cut by a core reset leaves any part of its partition's words cleared. A ring
node learns of a core reset up to three ring cycles after it begins, and an
operation that it takes in that time is discarded in the same way, provided
that the reset lasts its minimum of 24 cycles. Ring registers keep their
values.

A ring reset alone clears every ring register, ``STAGE`` and ``RDATA``
included, and every frame in the ring. ``ring_out_valid`` is low during the
reset. The core completes an operation that it had already taken. A ring
reset leaves no taken operation half done, and an operation whose
acknowledged frame left ``ring_out`` before the reset began is always
completed. After the reset a node takes no core operation until the core has
finished the previous handshake. Ticks, quotes and results continue.

No port accepts a transfer while the logic behind it is in reset:
``tick_ready`` and ``quote_ready`` are low and ``result_valid`` is low during
core reset, from the first cycle in which the reset reaches their registers,
and no frame is taken or returned during ring reset. In releases 1.0 to 1.5
the three outputs are registers that the reset clears at the end of that
first cycle, so in that one cycle each can still be high, and a tick or
quote transferred then is dropped (Design Review, row I1).

Partition ports
---------------

Every partition pin lies on one edge. Every input is registered next to its
pin and every output is driven from a register. Cycles below are those in
which a signal is at the partition's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_reset``, ``ring_reset``
     - in
     - 1
     - synchronous, active high, from the top's reset pipeline
   * - ``sweep_start``
     - in
     - 1
     - starts a sweep with the move and square below
   * - ``sweep_move``
     - in
     - 16
     - saturated move, signed
   * - ``sweep_square``
     - in
     - 30
     - square of the move
   * - ``sweep_ready``
     - out
     - 1
     - a sweep started 6 or more cycles from now starts without waiting
   * - ``node_load``
     - in
     - 1
     - ``node_vector`` holds this partition's slid node shifts
   * - ``node_vector``
     - in
     - 192
     - node ``i`` in bits ``12i+11 : 12i``, signed
   * - ``quote_valid``
     - in
     - 1
     - a quote for this partition
   * - ``quote_data``
     - in
     - 58
     - lane (57:56), address (55:48), bid (47:24), ask (23:0)
   * - ``quote_credit``
     - out
     - 1
     - one credit returned
   * - ``best_valid``
     - out
     - 1
     - ``best_buy`` and ``best_sell`` hold the list of the last sweep
   * - ``best_taken``
     - in
     - 1
     - the top has taken the list
   * - ``best_buy``, ``best_sell``
     - out
     - 4 x (``LANE_BITS`` + 25)
     - entry 0 (best) in the low bits; entry ``{lane, address, edge[16:0]}``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring frame to the next node
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 9
     - as at the top
   * - ``scan_out``
     - out
     - 9
     - as at the top

Sweep schedule
~~~~~~~~~~~~~~

The top sends ``sweep_start`` to all partitions in the same cycle ``s``, only
when it has seen ``sweep_ready`` high from each of them in cycle ``s - 6`` or
later, and never twice within 8 cycles. ``node_load`` for the sweep arrives in
one of the cycles ``s + 1`` to ``s + 4``. The move and square are held in one
of two parameter copies, and the node vector in one of two vector copies, so
that the last records of a sweep use the old set while the next one loads.

With no record writes, ``best_valid`` rises in cycle ``s + 268``. Each record
write in the partition during the sweep delays it by one cycle. The list is
then handed over by these rules:

* If ``best_valid`` is high in cycle ``t``, ``best_buy`` and ``best_sell``
  are unchanged in cycle ``t + 1``.
* If ``best_valid`` is high in cycle ``t``, it is low in cycle ``t + 1`` when
  ``best_taken`` or ``core_reset`` was high in cycle ``t - 1``, and high
  otherwise. The response takes two cycles because the partition registers
  both inputs at its pins.
* The top raises ``best_taken`` for one cycle and only while ``best_valid``
  is high.

Between two lists ``best_valid`` is low for at least one cycle.

``sweep_ready`` is low while the partition's list is waiting to be taken,
while a ``CLEAR`` is pending or running, and during core reset. It is low from
the second cycle after a ``sweep_start`` until the sweep has so few reads left
that a sweep started 6 cycles later follows it without a gap.

Quotes and credits
~~~~~~~~~~~~~~~~~~

The top holds four credits for each partition and sends a quote only with a
credit. The partition raises ``quote_credit`` for one cycle each time a quote
leaves its buffer: merged into its record, replaced by a newer quote to the
same record, removed by a record write or a ``CLEAR``, or discarded for its
lane. During a sweep a buffered quote is merged when the sweep reads its
record: the lane prices the record with the new bid and ask, and the merged
word is written in the next cycle, which stalls every bank. With no sweep
running, a bank reads the word in one idle cycle and writes it in the next,
so with no sweep, ``CLEAR`` or ring operation in its partition a buffered
quote is merged within two cycles and its credit is back at the top within
12 cycles. A stream of quotes to one bank is then accepted at one quote every
three cycles or better.

A ``CLEAR`` that is pending when a sweep ends starts in the next cycle,
however early its request arrived.

Bank accesses
~~~~~~~~~~~~~

Each bank is one 256 x 128 SRAM macro. It is enabled only for the accesses
that the partition's schedule issues:

* a sweep read. A sweep reads addresses 0 to 255 in order, one in each cycle
  that no write stalls, and a stall disables every bank that does not write in
  that cycle.
* a quote merge, which reads the record and writes the merged word to the
  same address in the next cycle. During a sweep the read is the sweep's own
  read of that record.
* a ``RECORD_READ`` with no sweep running, which reads once. During a sweep
  it takes the word from the sweep's read.
* a ring record write, and each of the 256 writes of a ``CLEAR``.

In every other cycle, and while the partition is in core reset, the bank is
disabled. Two rules follow that hold at the macro's pins (``ce_in``, ``we_in``
and ``addr_in``) once the first core reset has acted:

* No bank reads one address in four consecutive cycles. Three reads in a row
  at one address can only be the last read of a sweep, a ``RECORD_READ`` and
  a merge read, and a write follows the merge read.
* A bank that reads addresses ``a - 1`` and ``a`` in consecutive cycles, with
  ``a`` from 1 to 254, does not read ``a`` in the next cycle. Both reads belong
  to a sweep, which goes on to ``a + 1`` or stalls.
