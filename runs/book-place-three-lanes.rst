Top placement with three-lane partitions
========================================

The top was placed and globally routed again once the partition had moved to
three banks (130.032 x 111.780 um) and the top's RTL had its long paths
shortened. The netlist came from ``make synth-book`` (28,822 cells, 5,620
registers, slack +10 ps by synthesis's estimate) and the partition views from
``make expiry-views``. The run was ``make book-clean book-grt
BOOK_CORES=8``.

The floorplan script derived the die from the partition outline and the
spine's track count:

::

   partition 130.032 x 111.780 um, spine 861 wires over 26.39 tracks/um: 32.63 um needed, 32.67 um used
   die 641.952 x 256.770 um (2.50:1), west 50.0, channels 12.0, east 35.284 um
   spine 112.050 - 144.720 um, core_clk at x 328.092 um

Placed timing at the slow corner (estimated wires, ideal clocks):

.. list-table::
   :header-rows: 1

   * - paths ending in
     - two-lane run, earlier RTL
     - this run
   * - interpolator
     - -380.8 ps
     - -25.7 ps
   * - tick ingress
     - -49.4 ps
     - +30.3 ps
   * - merge chain
     - -50.2 ps
     - -36.4 ps
   * - result register
     - -148.9 ps
     - +260.1 ps
   * - partition inputs
     - -27.6 ps
     - +55.7 ps
   * - output ports
     - -84.9 ps
     - +172.9 ps
   * - worst slack, total negative slack
     - -380.8 ps, -106,310 ps
     - -36.4 ps, -660.7 ps

The worst path now runs from a partition's list output (``u_expiry1/best_buy``)
through the column's merge compare into its list register. It is within the
5% that placement may miss by, and it is the first candidate for the clock
tree's useful skew or for a placement guide that keeps each merge node at its
column.

Global route of the top, nets crossing each cut between columns in the spine,
west to east:

::

   cut_um     layer      nets   tracks   usable
   50.016     all         736
   186.048    all         804
   328.080    all         790
   470.112    all         774
   606.144    all         126
   congested gcells: 4 in the spine, 0 elsewhere
   route guides below M7 over the partitions: 0

The four congested gcells lie at about x = 410 um on the north partitions'
pin edge, where ``u_expiry5``'s pins meet the merge node of column 2, and each
is one M4 track over the router's derated capacity (the router calls the area
102% of what detailed routing can fill). Every cut has spare tracks, so the
spine width holds, and the overflow is local pin-edge crowding. The spine's
no-overflow target is not met yet. Spreading the list pins along the
partition edge, or holding the merge nodes a few micrometres off the pin
edge, are the next changes to try at global route.

Not run: clock tree, timing repair, detailed route and hold.

Spine count for three lanes
---------------------------

The floorplan script first counted the merged list and the sequence number at
their two-lane widths (234 and 14 wires). It now takes the list width from the
partition's ``best_buy`` and ``best_sell`` pins, which gives 242 and 10 wires
with three lanes, so the spine needs one more row:

::

   partition 130.032 x 111.780 um, spine 865 wires over 26.39 tracks/um: 32.78 um needed, 32.94 um used
   die 642.654 x 257.040 um (2.50:1), west 50.0, channels 12.0, east 35.986 um
   worst setup slack into core_clk: -65.1 ps
   merge_chain      worst setup slack   -65.1 ps from u_expiry1/best_buy[0]
   interpolator     worst setup slack   -41.4 ps from u_surface_interp.g_half[0].slide_amount[9]
   congested gcells: 5 in the spine, 0 elsewhere

The run repeats exactly. One row of spine height moved the worst slack from
-36.4 to -65.1 ps, which is beyond the 5% (47 ps) that placement may miss by.
The path starts at a partition's list output and runs through the column's
merge compare and select into its list register. The partition drives its
outputs straight from the list registers, without port buffers
(``DONT_BUFFER_PORTS``), and the timing view gives 123 to 329 ps from the
clock to the pin as the load grows, so the fan-out of each list bit into the
merge's comparators costs the top most of its share.

A placement guide was tried and failed: each column's merge nodes were held
to the spine between that column's partitions by an inclusive region, beside
the west column's region for the interpolator. The global placer places each
region on its own, so the rest of the top lost sight of the merge nodes, and
the run ended at -2,204 ps with 12,228 congested gcells. The guide was
dropped.

Port buffers in the partition were then tried in a scratch build, with the
partition placed again and its views written afresh:

.. list-table::
   :header-rows: 1

   * - partition ports
     - partition, after detailed placement
     - top, merge chain
     - top, partition inputs
     - top, worst
   * - no buffers (as committed)
     - +22.8 ps
     - -65.1 ps
     - +51.1 ps
     - -65.1 ps
   * - inputs and outputs buffered
     - -2.4 ps
     - -14.7 ps
     - -105.4 ps
     - -105.4 ps
   * - outputs buffered
     - -49.9 ps
     - -35.9 ps
     - -16.9 ps
     - -35.9 ps

Buffering moves the slack across the boundary rather than creating it: the
path from a list register through the pin and the column's merge into its
list register needs about 1,000 ps at placement, whichever side holds the
buffer. Input buffers cost the top's long quote and node buses more than
they save. The committed flow keeps the ports unbuffered until the clock
tree, where the partition's real clock-to-output and the top's timing repair
are known. The choices left are to buffer the outputs and accept -50 ps in
the partition before repair, or to register the lists at the top before the
merge, which costs one cycle of latency (280 against the limit of 281). The
sign-off's electrical check will also want a buffer at every port.
