Closure: flat timing in both modes and the port budgets
=======================================================

Run 11 was signed off at both levels, but ``make reports`` timed the flat
design in func mode only, setup at the slow corner and hold at the fast
one, and nothing showed that the top's side of each partition port budget
holds at each of the eight placements. Both are now measured on the routed
databases of run 11 (both netlists and their SPEF, each partition instance
with the partition's SPEF, 5% OCV, one corner per session).

Flat timing
-----------

``make flat-timing`` runs one session per mode and corner, and each writes a
setup and a hold report. A session fails on negative slack, on a driver with
loads but no parasitics, on a partly annotated driver, and on any message
while the constraints are read, so that a constraint naming a missing object
stops it. 2,112 drivers have no parasitics, and all of them drive nets with
no load (spare outputs of adders and repair buffers), so they are counted
apart. The scan hops from each partition's ``scan_out`` to the next one's
``scan_in`` are listed in each report. In shift mode all 72 must reach a
timed endpoint. In func mode the nine ``scan_in`` pins of ``u_expiry0`` are
held at 0 by the top's gating on ``scan_en``, so 63 are timed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - worst path
     - worst scan hop, setup and hold (ps)
   * - func
     - slow
     - +11.3
     - +22.2
     - setup inside ``u_expiry5`` (a pricing lane's weight to its vega
       register); hold ``node_vector[77]`` to ``node_vector[89]`` (scan in)
     - +340.9, +158.0
   * - func
     - fast
     - +250.8
     - +9.2
     - setup ``result_ready`` to the result register's clock gate; hold
       ``node_vector[37]`` to ``node_vector[38]`` (scan in)
     - +602.0, +75.2
   * - shift
     - slow
     - +260.3
     - +22.2
     - setup ``core_rst_n`` to the first stage of its synchronizer (940 ps
       bound); hold as in func
     - +9,400.9, +158.0
   * - shift
     - fast
     - +544.6
     - +9.2
     - as at the slow corner
     - +9,662.0, +75.2

The worst scan hop for hold runs from ``u_expiry1`` (``sweep_ready``'s
register, its chain's last flop) through the partition's scan-out buffer
and three hold buffers in ``u_expiry2`` to a flop of its ``move_in``
register. The worst ring hop has 109.4 ps of hold.

Two cases in ``tests/cases`` are refused by ``make flat-timing-cases``: a
shift-mode ``core_clk`` of 900 ps (setup -3,395.8 ps at 393 endpoints) and
a constraint that names a port the book does not have.

Port budgets
------------

``make port-budgets`` reads the budgets from the partition's constraints,
takes each instance's mean ``core_clk`` and ``ring_clk`` arrival at its own
registers (383.3 to 390.2 ps and 360.2 to 379.0 ps at the slow corner), and
checks each budgeted pin of each instance: the latest arrival at the slow
corner against the input budget, the period plus the mean less the top's
required time against the output budget, and at the fast corner that no
input arrives before the mean and that the top needs no output held past it.
Pins are timed at the first cell inside the partition, so the partition's
own wire to that cell counts against the top. The ring and scan wires
between neighbouring instances are also checked against what each pair of
budgets leaves (the wire plus the difference of the two means).

The first run failed in shift mode at all 231 ring pairs, by up to
4,751.9 ps. The partition's constraints kept the ring's func budgets
(2.5 ns in, 3.0 ns out) against the 10 ns shift cycle, which leaves -4.5 ns
for the wire, so no placement could meet them. The real paths have over
9 ns of slack. The ring now takes the scan chains' 6 ns and 7 ns in shift
mode, which leave 3 ns. The partition's timing checks in sign-off pass with
the change and give the same figures (setup +9.8 ps, hold +7.0 ps), and func
mode, which the layout is built for, is unchanged.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst pin margin (ps)
     - worst pair margin (ps)
   * - func
     - slow
     - +47.1, ``u_expiry6/sweep_ready`` (632.9 of 680)
     - +150.0, chain 6 from ``u_expiry2`` to ``u_expiry3``
   * - func
     - fast
     - +4.1, ``u_expiry0/best_buy[95]`` (output hold)
     - +1.5, ring bit 26 from ``u_expiry5`` to ``u_expiry6``
   * - shift
     - slow
     - +47.1, as in func
     - +2,748.1, ring bit 3 from ``u_expiry2`` to ``u_expiry3``
   * - shift
     - fast
     - +4.1, as in func
     - +1.5, as in func

The fast-corner margins are thin. The ring hop from ``u_expiry5`` to
``u_expiry6`` has a 6.5 ps wire and a receiving partition whose mean
arrival is 5.0 ps later, so a few picoseconds of extra skew between
neighbouring partitions would break the minimum-delay budget there, though
the flat hold of that path stays positive. Seven cases in ``tests/cases``
are refused by ``make port-budgets-cases``: an input budget cut to 100 ps, a
changed period, a renamed port, a raised minimum delay, a ring output
budget that leaves the pair short, a row that names no port, and a
constraint the check cannot read.
