Top: hold padding and the spine's last gcells
=============================================

Run 10 signed off with two loose ends at the top: 2,326 to 6,830 hold
buffers from run to run, and 3 to 12 spine gcells one track over the
router's derated capacity at global route. This record covers run 11 and
the twelve trial runs (T1 to T12) that led to it. Each trial ran the top's
flow to detailed routing in a folder of its own, with the routed partition
of run 10 unchanged. Figures are from the flow's logs and
``make book-spine-overflow``.

Hold buffers
------------

The flow's hold repair at global route found 79 ends under the 10 ps margin
in run 10 and still added 2,763 buffers, 2,451 of them behind the AND gates
that take the partitions' ``best_buy`` and ``best_sell`` lists into their
capture registers. Flat timing of run 10 (the routed netlists of both
levels and their SPEF) gives 1,260 of the 1,478 chain ends 30 to 70 ps of
hold slack once the delay of their own hold buffers is taken off; 30 ends,
at scan inputs and tick registers, would miss without theirs. On the one
list path compared, the global-route estimate read 18 ps less slack than
flat timing. So most ends were not missing hold: the repair pads, by
default, ends that already meet the margin, to keep slack in hand. The top's repair calls now only pad ends
under the margin (``tools/layout/hold_repair.tcl``), at the clock tree and
at global route.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers, tree and global route
     - flow setup slack (ps)
   * - 10
     - 108 and 2,763
     - 0 (WNS)
   * - T1 (run 10's placement, hold change only)
     - 103 and 130
     - 0 (WNS)
   * - 11
     - 135 and 32
     - +39.9

The buffers were not the cause of the spine count: with T1's 233 buffers
the count went from 3 to 6 gcells.

Spine
-----

Every gcell over in runs 6 to 11 is a horizontal one within 9 um of the
south row, and so are those of the trials that keep the spine's rows and
taps as they were, but one of T7 (3.6 um from the north row). They stand
over a south partition's list or ring pins (x = 66 to 127 um in the
partition), where those nets turn to reach their capture registers.
The router's log reads each time that no gcell edge is short of physical
tracks, only of the quarter it keeps back for detailed routing, and
detailed routing has been clean since run 7.

The router's guides of T2 give the horizontal demand over the four list
windows by band of the spine:

.. list-table::
   :header-rows: 1

   * - band
     - wire per um of height
     - node_vector
     - quote_data
     - other nets
   * - south, first 9 um
     - 7.2 mm
     - 51%
     - 11%
     - 38%
   * - middle
     - 5.4 mm
     - 6%
     - 3%
     - 91%
   * - north, last 9 um
     - 6.0 mm
     - 63%
     - 1%
     - 36%

The two 192-bit halves of ``node_vector`` each run along their own row's
edge, since every bit feeds the four pins of one row. ``quote_data`` is one
58-bit register for all eight partitions, placed by the first partition's
south side, so its trunk adds to the south edge only.

The trials, each a change on T2 unless stated:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spine gcells over
   * - T1
     - hold padding only, on run 10's placement
     - 6
   * - T2
     - M5 pairs every 5.4 um, as in the partition, for every 2.16 um
     - 4
   * - T3
     - rows cut 3 um from the partitions in place of 2
     - 89, at the die's south edge over the first partition
   * - T4
     - global route with 100 rounds and no early end
     - 4 (the router ends after 14 rounds either way)
   * - T5
     - a tap buffer for each ``node_vector`` bit and partition, fixed in
       the spine's inner half so each trunk runs there
     - 24, all in the middle band
   * - T6
     - the same taps, 2 to 14 um from each row of partitions
     - 37
   * - T7
     - spine 43.74 um (a quarter of the tracks for the spine's logic)
     - 7
   * - T8
     - spine 46.98 um (three tenths)
     - 11
   * - T9
     - M5 pairs every 10.8 um
     - 3
   * - T10
     - M5 pairs every 21.6 um
     - 4
   * - T11
     - no M5 pair over the list and ring pins
     - 4
   * - T12
     - M6 pairs moved off the spine's edges
     - 5
   * - T13
     - global placement swells cells where routes reach 0.9 of capacity, in
       place of 1.0
     - 6

In T1, T2, T9, T10 and run 11, with M5 pairs every 2.16 to 21.6 um, each
gcell over stood in the column below a pair, where the via stacks down to every
M2 rail take about a third of the M4 tracks: the router's capacity there
is 14 to 19 tracks against 24 to 26 beside it. With no pair over the list
pins (T11) the gcells over moved beside the pins instead. Neither more
spine height nor fewer straps took the count to zero, and moving the
``node_vector`` trunks inwards moved the congestion with them. The count
stays at 3 to 6 gcells of one track, and the spine's target of R8 stays
open.

Run 11 keeps the hold change and the 5.4 um pitch (T2), which gives the
router 5.5% more M3, 5.6% more M4 and 17.8% more M5 than run 10 at the
same die. The trials' own settings were not kept. Run 11 repeats T2
exactly: 4 gcells, at the same places.

T14 tried the first of the two RTL changes that were left: the quote
router's bus register doubled, one copy for the south row (the even
partitions) and one for the north row, with no added latency. Placement
put the south copy at y = 114.8 to 124.5 um and the north copy at 123.4 to
149.6 um, both at x = 103 to 113 um. The count rose from 4 to 11 gcells,
all one track over and all within 8 um of the south row, at x = 153, 293,
309 and 444 um over the south partitions' list pins, and the flow's worst
slack fell from +39.9 to +31.9 ps. The change was not kept, since the
quote trunk carries only a tenth of the south band's demand. Registers on
the ``node_vector`` halves in the middle of the spine remain untried.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spine gcells over
   * - T14
     - a second bus register in the quote router, one for each row
     - 11

Run 11
------

The whole sign-off of run 11 (layout of a0fe73e, testbench of 37a3c65)
gives SIGNOFF PASS with 29 checks passed; its figures are in
``signoff.csv``. Its first run, on the testbench before 37a3c65, failed the
gate-level check: every test of the final netlist stopped at random start
state 3 with ``ring frame 9e16b6a3 returned with none in flight`` at core
cycle 21. The random start could set the bench's own reset inputs high at
time 0, so its settle flags rose while the ring was still in reset. The
bench now waits for each reset input to fall before it waits for the rise.
Lines of the passing run::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
        note: the deck ran on 362 of the die's 1809 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS book: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - sign-off setup, SS
     - +28.4 ps
     - +46.7 ps
   * - sign-off hold, FF
     - +8.0 ps
     - +6.1 ps (``quote_data[61]`` to a quote router register)
   * - flat setup, slow, and hold, fast (``make reports``)
     - +11.3 ps, +8.1 ps
     - +11.3 ps, +9.2 ps
   * - core_clk insertion and skew, slow
     - 400.2 to 440.3 ps, 40.1 ps
     - 404.3 to 435.9 ps, 31.6 ps
   * - top cell area
     - 6,755.2 um2
     - 6,529.5 um2
   * - top SLVT share
     - 11.7%
     - 13.9%
   * - power, IR drop
     - 213.1 mW, 0.80%
     - 213.1 mW, 0.80%
   * - spine gcells over
     - 3
     - 4

The partition was not laid out again. Its whole sign-off was run again for
the new testbench and gives SIGNOFF PASS with the same figures as before.
