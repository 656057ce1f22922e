Integration Notes
=================

The book is delivered as one hard block, ``book``, with the eight partitions
inside it. The chip places it between the market-data decoder to the west
and order entry to the east. These notes give what the chip team needs to
connect, time, power and configure it. The ports and the register map are
given in Interface, and the design in Specification.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other, and the book
needs no phase relation between them. ``ring_clk`` has no insertion limit.

The insertion delay of ``core_clk`` was measured on the routed book by flat
timing of both levels (``make reports``, run 12), from the port to every
``core_clk`` flop and SRAM clock pin (45,732 pins), as the late arrival of the
rising edge with 5% OCV.

.. list-table::
   :header-rows: 1

   * - corner
     - least (ps)
     - mean (ps)
     - greatest (ps)
     - skew (ps)
     - port to a partition's clock pin (ps)
   * - slow (SS)
     - 404.3
     - 417.0
     - 435.9
     - 31.6
     - 221.8 to 228.9
   * - fast (FF)
     - 237.9
     - 256.4
     - 271.3
     - 33.4
     - 135.2 to 140.2

The chip balances the book's neighbours to 595 ps at the slow corner. The
chip's tree must therefore add about 178 ps (595 less the book's mean of
417 ps) ahead of the ``core_clk`` port at the slow corner. That delay should
come from the chip's own clock buffers, so that it follows the corners as
the neighbours' trees do. The port budgets below count from the mean arrival
at the book's registers, so they hold as given once the chip aligns that
mean with its neighbours' registers. Any other alignment moves every budget
by the difference.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Either may
be asserted and released at any time, and each acts on its domain only. The
book synchronizes both edges of each reset inside, so the chip needs no reset
synchronizer in front of it. Both clocks must run while their reset is held.
Each reset takes effect only after its own clock has sampled it low
(Interface, section "Clocks and resets"), and until then the ports keep
their power-up or previous state. The shortest assertion and the release
latency are given in the same section. Once a reset has taken effect, the
ports behind it accept nothing.

In shift mode both clocks run at 10 ns, with ``test_mode`` and ``scan_en``
high. The chip holds both low in functional mode.

Port timing budgets
-------------------

Each budget is the share of the 940 ps cycle (or the 4.0 ns ring cycle) that
the chip side uses outside the book. It counts from the mean clock arrival at
the book's registers. Minimum delays are 0, and the book meets hold with
them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - clock
     - input delay
     - output delay
     - left to the book
   * - ``tick_valid``, ``tick_data`` in, ``tick_ready`` out
     - ``core_clk``
     - 420 ps
     - 420 ps
     - 520 ps
   * - ``quote_valid``, ``quote_data`` in, ``quote_ready`` out
     - ``core_clk``
     - 380 ps
     - 380 ps
     - 560 ps
   * - ``result_ready`` in, ``result_valid``, ``result_data`` out
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 470 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2.0 ns
     -
     - 2.0 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 540 ps
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 4.0 ns
     - 4.0 ns
     - 6.0 ns

``scan_en`` and ``test_mode`` are held by case analysis in each mode and are
not timed as data. The ready outputs and ``result_ready`` take the budget of their interface, so
each neighbour works to one figure. There is no combinational path from an
input port to an output port.

Outline and pins
----------------

The book is a 2.5:1 rectangle whose outline, spine position and regions are
given in Specification, section "Top outline".

.. list-table::
   :header-rows: 1
   :widths: 45 12 10 33

   * - ports
     - edge
     - layer
     - position
   * - tick ports
     - west
     - M4
     - centred on the spine
   * - quote ports
     - west
     - M4
     - south of the tick ports
   * - result ports
     - east
     - M4
     - centred on the spine
   * - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``ring_out_*``,
       ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - south
     - M5
     - centred on the west column, in that order from west to east
   * - ``scan_out``
     - south
     - M5
     - centred on the east column, next to the last partition of the chains
   * - ``core_clk``
     - south
     - M5
     - middle of the channel between columns 1 and 2 (Specification,
       section "Clock tree")

The north edge has no pins. The book routes signals up to M7 and keeps M8 and
M9 for its power grid. Every pin with its direction, layer, edge and
location is listed in "Pins of book", which ``make pin-plan-doc`` generates
from the final layout ("Pins of expiry" does the same for the partition).

The supply pins are the M9 straps: 33 vertical VDD straps at x = 14.27 to
654.27 um and 33 VSS straps at x = 4.27 to 644.27 um, each 1.6 um wide on a
20 um pitch and running the full height of the die.

Ring master
-----------

The ring master on the chip drives ``ring_in`` and reads ``ring_out``. It
owns the following duties.

Resending
~~~~~~~~~

Frames are sent with the acknowledge bit at 0 and return after the delay
given in Interface, section "Ring frames". A frame that returns with
acknowledge 0 was not taken, and the master sends it again unchanged. The
master may send frames to other nodes meanwhile, because frames keep their
order and the nodes work independently. A node is busy from taking a core
operation until shortly after the core has completed it (Interface, section
"Ring frames"), so frames to a busy node come back unacknowledged until it
is idle again.

Setup after power-up
~~~~~~~~~~~~~~~~~~~~

The SRAMs power up with random contents, and all core registers are 0. The
master sets the book up in this order.

#. ``CLEAR`` in each partition (hops 1 to 8).
#. Records. For each record, ``STAGE0`` to ``STAGE7`` of its partition, then
   ``RECORD_WRITE`` with the lane and address. The master can work on
   several partitions in turn while one is busy.
#. ``SURFACE`` (128 writes at hop 0), then ``SPOT`` (``STAGE`` with the high
   bits, then ``SPOT`` with the low 16 bits), then ``SPACING``.
#. ``CONFIG`` with data bit 0 set. ``tick_ready`` can rise from then on.

``CONFIG`` comes last so that no tick is priced from an incomplete setup.

Reads
~~~~~

A top register is read by a core read frame followed by a read of ``RDATA``,
which is acknowledged once the value has arrived. A record is read by a
``RECORD_READ`` write followed by reads of ``STAGE0`` to ``STAGE7``. Reads of
the staging registers are acknowledged once the record has arrived.

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset alone clears the surface, spot, spacing, halt mask (release
1.1) and configured bit,
keeps the SRAM contents and keeps the ring registers. The chip's reset
control must tell the master of it. The master then does the following.

#. It repeats each core write whose acknowledged frame returned less than
   20 ``core_clk`` cycles before ``core_rst_n`` fell, or later, because the
   core may have discarded it.
#. It repeats a ``CLEAR`` whose frame returned less than 546 cycles
   (20 + 270 + 256, the wait for a running sweep included) before
   ``core_rst_n`` fell, and reloads that partition's records.
#. It writes ``SURFACE``, ``SPOT``, ``SPACING`` and, from release 1.1, the
   ``HALT`` mask again, and then sets ``CONFIG``.

Ticks, quotes and results that were in the book are lost, and a core read in
progress returns 0. In releases 1.0 to 1.5 a ``RECORD_READ`` in progress
leaves ``STAGE0`` to ``STAGE7`` as they were, so the master must not take
them for the record or write them back (Design Review, row R2); it repeats
the read.

After a ring reset
~~~~~~~~~~~~~~~~~~

A ring reset alone clears ``STAGE``, ``STAGE0`` to ``STAGE7`` and ``RDATA``
and drops every frame in the ring. An operation whose acknowledged frame left
``ring_out`` before the reset is completed by the core. The master resends
every frame that had not returned when the reset began, and writes the
staging registers again before a ``RECORD_WRITE`` or ``SPOT`` write that
needs them. Ticks, quotes and results go on meanwhile.

Ticks and quotes
----------------

The decoder offers ticks and quotes on valid and ready. ``tick_ready`` is low
during setup, for a short time after each accepted tick, and whenever the
book cannot start a sweep at once or already has four ticks waiting for
their results (Interface, section "Top ports"). The decoder must be able to
hold or drop ticks for that time. ``quote_ready`` falls when the quote
buffer of the addressed partition is full, and quotes to any partition then
wait behind it. A quote that waits there for a record to which the ring
master writes a record is lost from release 1.6 on, as the interface's rule
for a quote and a record write requires. In releases 1.0 to 1.5 it can
reach the record after the write (Design Review, row R1), so a master that
rewrites records under a quote stream writes the record again after the
quotes to it have drained.

From release 1.5 (the grade's top ``book_1150_eco``), a tick with
``tick_data[56]`` set is indicative. The book transfers it on the usual
handshake, with ``tick_ready`` computed as before, and drops it: it gives no
result, does not count among the four ticks that await their results, and
changes no later result. Each transfer restarts the 8-cycle spacing, so an
indicative tick takes the slot of an ordinary one, and the next ordinary
tick follows it by at least 9 cycles. Releases 1.0 to 1.4 ignore the bit, so
the decoder must not send indicative ticks to them (Interface, section
"Indicative ticks").

Results
-------

Each accepted tick gives one result of two beats, buy first and sell second,
on valid and ready. Results leave in the order in which their ticks were
accepted, and each beat carries the low 8 bits of the tick's sequence number
for the receiver to match. Within a beat the best entry is in the low bits.
An entry with edge -65,536 and series 0 is empty, and order entry must ignore
it. A real edge is saturated at plus or minus 65,535, so an edge at either
value may stand for a larger one. The format is given in Interface, section
"Result format".

Order entry may hold ``result_ready`` low for any time. No result is lost,
and the book stops taking ticks while results wait. The latency of a result
is given in Interface, section "Latency and throughput".

Power
-----

The book has one supply (VDD and VSS), with no power domains. Its grid ends
in the vertical M9 straps, which the chip feeds from its bumps. The plan
assumes VDD and VSS bumps 50 um apart for each rail, and the chip team must
confirm this or supply the bump map.

.. list-table::
   :header-rows: 1

   * - figure
     - book
     - partition
     - limit
   * - power of the workload run, typical corner
     - 213.1 mW
     - 26.3 mW
     -
   * - static IR drop
     - 0.80 % (5.6 mV)
     - 0.46 %
     - 2 % (top), 1 % (partition)

Both figures come from sign-off (run 12). The power is that of the testbench's
workload run at the typical corner, the corner sign-off uses for power; it
was not measured at the slow or the fast corner, and leakage at the slow
corner is several times that at the typical one. The IR analysis fed every
M9 strap over its whole length, not a bump map, so the drop above counts
neither the chip's drop above the bumps nor the spreading from bumps 50 um
apart. Each SRAM is counted at 3 mW, which is an estimate.

Test
----

The book has nine scan chains. Chains 0 to 7 shift on ``core_clk`` and chain
8 on ``ring_clk``. Chain ``j`` runs from ``scan_in[j]`` through the top's own
segment and then through chain ``j`` of ``u_expiry0`` to ``u_expiry7`` in
turn, to ``scan_out[j]``. Every scan flop has only an inverting output, so a
chain inverts its data end to end when it holds an odd number of flops. The
lengths are those of the routed netlists (``make scan-shift-book``, run 12,
and ``make scan-shift-book-eco``), which shift a pattern through every chain.
Release 1.1 adds one ``HALT`` flop at the end of the top's segment of each of
chains 0 to 7.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, release 1.0
     - flops each, release 1.1
     - end to end, release 1.1
   * - 0 to 6
     - ``core_clk``
     - 5,714
     - 5,715
     - inverted
   * - 7
     - ``core_clk``
     - 5,710
     - 5,711
     - inverted
   * - 8
     - ``ring_clk``
     - 1,673
     - 1,673
     - inverted

In shift mode both clocks run at 10 ns, with ``test_mode`` and ``scan_en``
high. The chip holds both low in functional mode.

The ring runs from ``ring_in`` through the top's node (hop 0) and then
through ``u_expiry0`` to ``u_expiry7`` (hops 1 to 8) to ``ring_out``.

Hand-off views
--------------

``make handoff`` builds one folder for each level, ``expiry`` and ``book``,
under ``build/handoff/``. Release 1.1 changes only the top, so ``make
handoff-eco`` writes the changed book's folder under ``build/handoff-eco/``
with the same views and reports, and the partition's folder stays that of
release 1.0. ``make signoff`` rebuilds both levels from a clean
checkout, writes the folders and runs the whole sign-off and the project's
own checks. A missing or empty file fails the target.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the partition, and the book with the eight partitions merged in
   * - LEF
     - abstracts of both levels, with pins and obstructions
   * - Liberty
     - timing models of both levels at the slow, fast and typical corners,
       each written alone from the routed database and its parasitics
   * - netlist
     - routed Verilog netlists of both levels, with scan stitched
   * - SPEF
     - the flow's extracted parasitics of both levels
   * - SDC
     - the constraints of each level for each mode (``func`` and ``shift``),
       written from the routed database with the reference pins of the port
       budgets resolved
   * - pin plan
     - every pin of the level with direction, layer, edge and location
   * - port budgets
     - the partition's budget table and the partition's constraints that
       carry them
   * - reports
     - in the book's folder: flat timing of both levels in both modes at
       both corners (setup and hold), insertion delay and skew, and the top's
       side of the port budgets at each partition
   * - manifest
     - every file with its size, SHA-256, commit and run

Speed grade at 1.15 GHz
-----------------------

The speed grade is a drop-in for the same slot: the outline, the partition
placements and every pin of both levels (name, direction, layer, edge and
position) are release 1.0's, and the function is release 1.1's. It runs
``core_clk`` at 870 ps at the slow corner, and the neighbours' budgets at
the book's ports become 390 ps (tick), 355 ps (quote) and 435 ps (result);
the ring's stay at 2.0 ns. The insertion and skew limits are unchanged,
and the grade's tree reaches the flops later than release 1.0's (runs
record "Speed grade at 1.15 GHz"), so a neighbour balanced to release 1.0's
insertion should be checked against the grade's insertion report.

The ring master sees the grade only in the window of a ``HALT`` write,
whose change is counted in ``core_clk`` cycles while the ring's delay is
fixed in time. At 870 ps the mask changes 5 to 12 cycles after ``y``, as at
940 ps, and at least 29 cycles before the frame leaves ``ring_out``. Every
tick transferred in ``x - 301`` or later uses the new mask, and every tick
whose sell beat is transferred before ``y + 13`` uses the old one
(Interface, section "Halted expiries"). A master that must know which
result first reflects the write counts 301 cycles back from ``x`` in the
grade, not 298.

``make grade-handoff-expiry grade-handoff-book grade-handoff-complete``
builds the grade's folders under ``build/1150/handoff/``, with the same
views and reports as above and the partition's budgets at 870 ps. The cell
names are ``expiry`` and ``book`` as in the releases, so one library holds
one of them at a time. The per-mode SDC files of the folders hold the
grade's values. The partition's own constraints file is shared by all
releases and takes the grade's values only with ``SPEED_GRADE=1150`` in the
environment; without it, it gives release 1.0's.

Spare cells for metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grade levels carry clusters of spare cells (Specification, section
"Spare cells"), so that a small functional fix after tape-out changes only
M1 to M4 and the vias V1 to V3. Each cluster holds INV, NAND2, NOR2, AOI22,
OAI22, XOR2, XNOR2, two buffers, two scan flops and two tie cells. Every
spare is named ``spare_cNN_ROLE``, and each grade level's hand-off folder
holds ``spares.csv`` with the instance, cell, cluster and origin of every
spare. Every register of the partition has a complete cluster within 20 um,
and every register of the top one within 30 um.

A fix is made on the routed database of the level, and every placed cell
stays where it is:

#. Pick the spares from the nearest cluster to the registers the fix
   touches, by name or from ``spares.csv``.
#. Disconnect each spare input that the fix uses from its cluster's tie net
   (``spare_cNN_low0`` or ``low1``) and connect it to the functional net.
   Inputs that the fix leaves unused stay on the tie.
#. Connect the spare's output to the new load, which is disconnected from
   its old driver.
#. For a new register, connect the spare flop's ``CLK`` to the leaf clock
   net that clocks its neighbours, so that the flop shares their insertion
   delay, and leave ``SE`` and ``SI`` on the tie. The flop is then outside
   the scan chains, and the fix must say so.
#. Route only the changed nets, on M2 to M4, with every other net held, and
   run sign-off with a frozen table of the routed level.

A fix through one spare adds about 50 ps to a path in the partition and 65
ps at the top at the slow corner, against the 870 ps period, so a path with
less slack also needs the cluster's BUFx4. A change to the partition is
made once and reaches all eight placements through the one GDS and its
views.

Release 1.5 used 12 spares of clusters c04 and c15 at the top for the
indicative ticks. Its hand-off folder's ``spares.csv`` lists only the 753
spares still free, the 22 free cells of those two clusters among them, and
43 of the 45 clusters remain complete. After it, 92 registers of the top,
the tick ingress among them, have no complete cluster within 30 um (worst
38.83 um), so a further fix there must take the free cells of c04 and c15
or a farther cluster (Specification, section "Indicative ticks"). The pins,
the LEF and the budgets of release 1.5's top are release 1.4's. The spare flops' clock pins are tied low, and a timer's check of the
constraints lists them as unclocked registers (90 at the top and 58 in the
partition); they carry no path.

Estimates and what was not run
------------------------------

* Timing that involves the SRAMs rests on their typical-only view, derated
  by 10 % at every corner.
* Power and IR drop count each SRAM at 3 mW. Power was measured at the
  typical corner only, and the IR drop with every M9 strap as a feed.
* The drc deck runs on a sample of each die's windows. The release run
  covered three draws at each level (run 12 and two further seeds).
* The top's global route leaves four spine gcells one track over the
  router's derated capacity; detailed routing and drc are clean there.
* The list hand-over and bank access rules inside the book are checked by
  the project's own simulation runs on the RTL and on the synthesized and
  routed netlists of both levels, at zero delay, not by sign-off's runs.
* In release 1.1 a fresh global route of the routed top leaves three spine
  gcells one track over, the same three as release 1.0's routed top.
* The speed grade's drc ran on three draws of windows at each level (run 20
  and two further seeds), as the releases' did.
* The grade's top with its spare cells (run 21) misses hold by 2.6 ps at
  the fast corner on one endpoint, ``tick_data[28]`` into the tick ingress,
  in sign-off; a hold buffer on the routed top is still to be added, and
  a neighbour's minimum delay on ``tick_data`` should not rely on that
  path until then.
* The grade's global route leaves one spine gcell one track over in run 21,
  with the spare cells in, against four in run 20 and ten before its merge
  was clocked early (runs records "Speed grade: spare cells" and "Speed
  grade: the merge's clock").
* The grade's merge is clocked 10 to 45 ps early by its clock tree, so its
  insertion spans 462.1 to 519.6 ps at the slow corner in run 21 (skew
  57.4 ps), against 438.7 to 473.0 ps in release 1.2. A neighbour balanced to the
  book should use the grade's insertion report.
