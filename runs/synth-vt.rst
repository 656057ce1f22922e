Synthesis: threshold-voltage mix and effort
===========================================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with the
``func`` constraints, registers kept by name and polarity, and flops limited
to ``DFFHQN``, which has a scan twin. The RVT libraries are always read,
because the clock-gate wrapper instantiates ``ICGx1_ASAP7_75t_R``. The other
settings varied are the Vt flavours given to synthesis, the price that
synthesis puts on the leakier twin of a cell (the leak price, 0.04 by default)
and the effort. The partition was built with ``LANES`` = 3. Slack is that of
synthesis's estimate of the layout (wires, port buffers, ideal clocks with
the constraints' uncertainty and derate), and the SLVT share counts standard
cells only.

.. list-table::
   :header-rows: 1

   * - run
     - Vt flavours
     - leak price
     - effort
     - partition cells
     - partition slack
     - partition SLVT
     - top cells
     - top slack
     - top SLVT
   * - A
     - RVT
     - 0.04
     - medium
     - 26,499
     - -10 ps
     - 0 %
     - 37,778
     - -604 ps
     - 0 %
   * - B
     - RVT, LVT
     - 0.04
     - medium
     - 24,224
     - +2 ps
     - 0 %
     - 35,129
     - -234 ps
     - 0 %
   * - C
     - RVT, LVT, SLVT
     - 0.04
     - medium
     - 23,077
     - 0 ps
     - 9.7 %
     - 30,639
     - -246 ps
     - 30.3 %
   * - D
     - RVT, LVT, SLVT
     - 0.1
     - medium
     - 23,457
     - +1 ps
     - 5.6 %
     - 30,443
     - -229 ps
     - 22.3 %
   * - E
     - RVT, LVT
     - 0.04
     - high
     - 23,245
     - +2 ps
     - 0 %
     - 33,804
     - -175 ps
     - 0 %
   * - F
     - RVT, LVT, SLVT
     - 0.1
     - high
     - 22,626
     - +1 ps
     - 4.4 %
     - 30,579
     - -3 ps
     - 23.5 %

The partition meets 940 ps from run B on, so LVT alone would serve it. The
top does not. Its latest path runs through the surface interpolator, and only
SLVT with the high effort brings it near the clock. At the default leak price
the top then holds 30 % SLVT, over the specification's 28 %, and a price of
0.1 brings that to 23.5 % at no cost in slack. Run F was taken for both
levels: RVT, LVT and SLVT, leak price 0.1, effort high (``SYNTH_VT``,
``SYNTH_LEAK_PRICE`` and ``SYNTH_EFFORT`` in the make include). Synthesis
then takes about 30 s for the partition and 75 s for the top on 8 threads.

Where a clock is out of reach, synthesis aims at what it can reach and the
netlist moves with small changes, which is why runs C and D at medium effort
miss the top's clock by 230 to 250 ps and run F by 3 ps::

   Note: [FLOW-040] 30579 cells, 5074 of them registers, area 4278.5; the clock of 940 ps is missed by 3 ps, at core_clk, ...
   Note: [FLOW-046] the latest path runs from u_ring_core_port/op_read$_SDFFE_PP0P_/QN to u_surface_interp/node_vector[23]$_SDFF_PP0_/D, ...

At medium effort the path ran from ``u_tick_ingress/block_count[1]`` through
33 cells (a fan-out of 28 on the node select, the subtraction, the product
with the fraction and the final sum) to ``u_surface_interp/node_vector[155]``,
86 ps late by the estimate. The interpolator was changed after these runs,
and with run F's settings the last RTL meets the clock at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - slack by the estimate
     - SLVT
   * - top
     - 30,167
     - +1 ps
     - 22.1 %
   * - partition, ``LANES`` = 2
     - 15,981
     - 0 ps
     - 3.8 %
   * - partition, ``LANES`` = 3
     - 22,723
     - +1 ps
     - 4.1 %

The top's latest path still ends in the interpolator
(``u_ring_core_port/op_address[5]`` to ``u_surface_interp/node_vector[347]``)
and the partition's in the products of a pricing lane, both
with no margin.

Not checked: the estimate rests on a rough placement, and a margin of 0 to
1 ps is well within the 3 % by which layouts part from it. Synthesis's own
report, with wires by fan-out and the high fan-out nets left unbuffered for
layout, gives -64 ps for the partition and -230 ps for the top, on the reset
and record-bit nets that placement buffers. The layout decides the Vt mix in
the end.
