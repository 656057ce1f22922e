Quote-Surface Book
==================

The book revalues the option series of one underlying on each tick and
reports the four best buy and sell edges to order entry. It is built in ASAP7
as one top level with eight hardened partitions, one per expiry.

Documents
---------

`Specification <plan.html>`_
   The design and its data flow, clocks, resets and modes, the schedule and
   latency, the floorplan with its derived sizes, the pin plan, port budgets,
   clock tree, power grid and scan.

`Interface <interface.html>`_
   Ports of both levels, record, quote and result formats, pricing, ring
   frames and registers, and the outcome of requests that meet. It is the
   reference for the testbench.

`Integration Notes <integration.html>`_
   Clocks and resets, port budgets, pins, the ring master's duties, results,
   power, test and the hand-off views.

`Design Review <design_review.html>`_
   The faults found in the specification, with their fixes and the tests and
   runs that cover them.
