Quote-Surface Book
==================

The book revalues the option series of one underlying on each tick and
reports the four best buy and sell edges to order entry. It is built in ASAP7
as one top level with eight hardened partitions, one per expiry, each with
three SRAM banks and three pricing lanes.

Documents
---------

`Specification <plan.html>`_
   The design and its data flow, clocks, resets and modes, the lane count,
   the schedule and latency, the floorplans with their derived sizes, the pin
   plan, port budgets, clock tree, power grid, scan, the testbench runs and
   the open points.

`Interface <interface.html>`_
   Ports of both levels, record, quote and result formats, pricing, ring
   frames and registers, and the outcome of requests that meet. It is the
   reference for the testbench.

`Integration Notes <integration.html>`_
   Clocks and their measured insertion, resets, port budgets, outline and
   pins, the ring master's duties, results, power, scan and ring order, the
   hand-off views, and what rests on an estimate.

`Pins of book <pins_book.html>`_ and `Pins of expiry <pins_expiry.html>`_
   Every pin of each level with its direction, layer, edge and location,
   generated from the final layouts by ``make pin-plan-doc``.

`Design Review <design_review.html>`_
   The faults found in the specification, with their fixes and the testbench
   runs and flow runs that cover them.

The flow and sign-off runs are recorded in ``runs/``, and the team's tools are
described in ``tools/``.
