Top: interpolator in three stages
=================================

The first routed top ("Top: first route") missed setup by 76.9 ps in the
interpolator, missed slew on the scan enable, had 10 router faults at its
south pins and had not been counted for spine congestion after routing.
Six runs of the top followed, each from its netlist to GDS with the routed
partition, which did not change. Figures are from the flow's final report
(slow corner setup) and the router, and the spine count is
``make book-spine-overflow`` on the flow's global route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - router DRC
     - congested spine gcells
     - hold buffers
   * - 1
     - interpolator in three stages
     - -40.5
     - -414.4
     - 10
     - 679
     - 6,320
   * - 2
     - synthesis derate, a copy of ``f`` for each unit, ``scan_en``
       repeaters, south pins clear of the straps, spine 41.04 um
     - -43.6
     - -697.4
     - 0
     - 8
     - 3,950
   * - 3
     - ``scan_out`` in the east column
     - 0
     - 0
     - 0
     - 3
     - 2,590
   * - 4
     - chains grouped by clock gate at the top
     - 0
     - 0
     - 0
     - 28
     - 5,078
   * - 5
     - net renaming at the top (the router setting of run 6 was not read)
     - 0
     - 0
     - 0
     - 28
     - 5,078
   * - 6
     - the router's noise cures off
     - 0
     - 0
     - 0
     - 5
     - 2,653

Interpolator
------------

In the first route the slide and the two products of each unit shared one
cycle. After the split (run 1) the slide has a cycle of its own, and the
worst path at the clock tree ran from the slid row through the products:

.. code-block:: text

   -80.8   21 cells  u_surface_interp.g_half[1].slid_fraction[1] -> pair_values[35]
     rebuffer5933/Y (BUFx4)  fanout 45   66.3 ps
     13 levels of FAx1 and MAJx2          about 700 ps

Synthesis had rated the clock as met with 14 ps to spare, since its
estimate took the clocks as given, while the launch and capture registers
sit behind different clock gates. The top is now synthesized with a derate
of 0.1 on paths between registers, and each unit has its own copy of ``f``.
From run 2 on no interpolator path is among the failing ones.

Outputs and pins
----------------

In run 2 the worst path was ``u_expiry7`` to ``scan_out[7]`` in ``func``
mode (-43.6 ps): the chains end in the north-east partition, and the pin
stood in the west column. With the ``scan_out`` pins in the east column
(run 3) the flow's setup and hold are met. The south pins now keep 0.1 um
clear of the VSS straps of M5 that reach down under the first row's rails,
and the router finds no fault.

Spine
-----

The spine of run 1 had exactly the tracks that the buses need, and 679 of
its gcells were over capacity after the flow's global route, all beside the
merge logic of columns 1 to 3. With a fifth of the tracks kept for the
logic in the spine (41.04 um) the count fell to 3 to 28, in vertical runs
just above the south row's list pins (x = 156.8, 279.9, 303.8 and 446.3 um),
where the capture registers, the merge logic and their hold and repair
buffers stand at 39% utilization. Of the nets whose horizontal wires cross
the column at x = 303.8 um in run 4, 155 of 190 were nets of repair buffers.
The router's repair had added 11,409 buffers on 8,438 nets into or over the
partitions against noise from neighbouring wires, which no limit of the
design asks for. With those cures off (run 6) that step adds 37 buffers,
hold repair adds 2,525 instead of 4,890, and 5 spine gcells remain, each
one track over, which leaves the spine target open.

Grouping the chains by clock gate cut the hold-buffer chains that end at a
scan input from 1,085 (run 2) to 232 (run 4). The functional hold buffers
change from run to run with the tree: in run 4, 881 of them stood on the
paths from the partitions' lists to the capture registers. Hold repair in
the flow runs on estimated wires and pads every end to a margin of 10 ps.
On one such path the routed layout kept 93.6 ps of hold slack after four
buffers (57 ps) were added.

Not run here: the spine count before run 2 on the flow's own global route
(run 1's figure is from its congestion report), and a layout of the top
without the derate, which was not tried on its own.
