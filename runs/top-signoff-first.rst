Top: first full sign-off
========================

With the interpolator split and the spine widened ("Top: interpolator in
three stages"), sign-off's checks on the routed top found more faults: the
final netlist of run 3 could not be read, the first partition's scan inputs
differed from the RTL, the scan enable still had slow edges, and the
configuration listed neither the unread input bits nor the clock crossings. Four
more runs of the top followed (7 to 10), with the routed partition
unchanged. Figures are from the flow's final report, the router and
``make book-spine-overflow``, and the sign-off lines from ``signoff run``
on each layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - router DRC
     - congested spine gcells
     - hold buffers
     - sign-off
   * - 6
     - (see "Top: interpolator in three stages")
     - 0
     - 0
     - 5
     - 2,653
     - setup +44.7 ps, hold +9.0 ps; 396 pins over the slew limit in
       shift mode, worst 1.7 ns; equivalence failed on the partition's scan
       inputs
   * - 7
     - net renaming; enable leaves dealt out again along each chain
     - 0
     - 0
     - 3
     - 2,326
     - slew: 207 pins over in shift mode, worst 0.64 ns
   * - 8
     - the first partition's scan inputs gated with ``scan_en``
     - 0
     - 0
     - 3
     - 6,830
     - equivalence passes; slew fails at the trunks
   * - 9
     - a trunk for each chain in each 80 um strip
     - 0
     - 0
     - 12
     - 3,389
     - setup +22.2 ps, hold +9.8 ps; 20 pins over, worst 0.58 ns
   * - 10
     - enable leaves by strip, at most 24 pins each
     - 0
     - 0
     - 3
     - 2,871
     - setup +28.4 ps, hold +8.0 ps; electrical passes

Netlist
-------

The final netlist of run 3 stopped sign-off's netlist reader:

.. code-block:: text

   ERROR: Failed to detect width for identifier \scan_out_0_buffer!

The scan stitch names each buffer and the net that it drives alike, which
DEF allows and Verilog does not, and at the top such a net reached a bus
pin of a partition. The partition's flow already renamed those nets before
its final reports, and the top's now does too. That also cleared the 496
scan nets that the parasitics check had found without parasitics.

Configuration
-------------

The top reads 8 bits of the tick's sequence number and none of its flags,
and bits 50:48 of a quote are reserved, so 35 input bits are never read.
They are now listed with that reason, as are the top's clock crossings:
the ring node's handshake and the words it qualifies, as in the partition,
the two reset synchronizers and the ring node's copy of the core reset.

Scan entry
----------

Sign-off's equivalence check compares every input of each partition copy:

.. code-block:: text

   fail macros: 9 of 2784 macro inputs differ from the synthesised netlist:
     u_expiry0/scan_in[0], u_expiry0/scan_in[1], ...

The stitched top drove them from the last flops of its own segments, the RTL
from the ``scan_in`` ports. The RTL now ANDs them with ``scan_en``, and the
top's segments end on those gates' inputs, so in functional mode both hold
the pins at 0. The partition ignores its scan inputs outside shift in any
case.

Scan enable
-----------

The stitch drives each run of 24 flops along a chain from one buffer, and
the runs of a chain from one trunk. Once the top's chains were grouped by
clock gate, a run could jump across the die (a leaf with 11 pins from
x = 48 to 620 um in run 6, 1.7 ns of slew), and a trunk always reached
leaves all across it (0.58 ns in run 8). From run 10 each chain's enable
pins are dealt out by 80 um strip, in runs of at most 24, with a trunk for
each chain in each strip fed by the repeaters along the spine: 355 leaves
and 54 trunks, and sign-off's slew check passes in both modes at every
corner.

Spine
-----

The spine count stays at 3 to 12 gcells, one or two tracks over, in short
vertical runs above the south row's list pins. One more run tried to thin
the cells there: a blockage with a density limit of 30% over the first
12 um above the south row stopped detailed placement, since it covered the
rows' tap cells (DPL-0033), and a soft blockage over the first 6 um, which
global placement keeps free, moved the congestion to the north row's edge
by the third channel (5 gcells, up to 2 tracks) with router DRC 0 and
setup met. It was not kept.

Hold buffers
------------

The count of hold buffers changes a lot between runs of the same design
(2,326 to 6,830) with the clock tree. The flow's hold repair works on
estimated wires and pads every end to 10 ps; sign-off finds 8 to 10 ps of
hold in each of runs 9 and 10.

Reports of run 10
-----------------

Flat timing across both levels (``make reports``) gives +11.3 ps of setup
at the slow corner and +8.1 ps of hold at the fast one. The clock reaches
the 45,732 flop and SRAM clock pins between 400.2 and 440.3 ps at the slow
corner (skew 40.1 ps), and between 248.7 and 275.8 ps at the fast one. SLVT
cells are 11.7% of the top's 44,916 standard cells and 6.8% of the
partition's. The gate-level shift finds all 47,381 scan flops in the nine
chains, and no control output of either level is unknown after reset.

Sign-off
--------

The whole sign-off of the run 10 top (``signoff run signoff/book.toml``,
with ``--record``) passes every check that applies, after the partition's
own run had passed on the same GDS:

.. code-block:: text

   PASS  slack        setup/func/SS 0.028448 ns, slid_fraction[62] -> pair_values; hold 0.007953 ns
   PASS  electrical   slew/func/SS 0 pins over; worst u_expiry1/scan_en 0.09856 ns
   PASS  equiv        7901 of 7901 registers' next states proved equal to the synthesised netlist
   PASS  mutants      29 of 30 caught; control 20 of 20
   PASS  drc          ran 258 rules
   PASS  ir           drop/VDD 0.80057 % (at most 2); drop/VSS 0.80157 %
   PASS  power        213.1 mW on the run test=workload, mode func, corner TT
   PASS  levels       expiry: build/signoff/expiry/report.json says PASS
   SIGNOFF PASS book: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (setup +28.4 ps, hold +8.0 ps, 175,762 um2 of die, 213.1 mW)
are the top's rows of ``runs/signoff.csv``. A rebuild of every level from a
clean checkout (``make signoff`` at commit 1154da2) gave the same flat
timing, insertion, skew, SLVT shares and spine count as run 10, and the
partition's SIGNOFF PASS; its own run of the top's sign-off was stopped
before it ended and is not counted here.

Open: the spine count (3 gcells, one track each).

