Speed grade: hold repair on the routed top
==========================================

In run 21 the grade's top gave SIGNOFF FAIL on one hold endpoint at the fast
corner, ``tick_data[28]`` into ``u_tick_ingress.sequence_number[4]``, -2.6 ps
in both modes (record "Speed grade: spare cells"). The flow's hold repair
before detailed routing pads only the register inputs that miss its margin
at that stage; this input met it then and lost its margin to the routed
wires. The grade's top now has a stage between routing and the final report,
``flow/scripts/book_1150_hold_eco.tcl`` (Specification, section "Hold repair
on the routed top"), run by ``make grade-book-hold-eco`` and by every make
target that builds the grade's final top.

Run 22 is run 21's layouts with the stage: the grade's top through the new
stage, the final report, GDS and hand-off (``make grade-handoff-book``), on
the content of commit 8707f6f, then ``make grade-signoff-book-run`` and every
own check of the grade on the result. The partition is run 21's.

The stage on run 21's routed top
--------------------------------

The stage times the routed top with its own extraction, read for each corner
on its own. Its report (``reports/.../5_4_hold_eco.rpt`` of the top's flow):

::

    before: worst setup 12.1 ps (slow), worst hold -6.0 ps (fast)
    round 1: register ends under the hold margin of 8 ps at the fast corner: 6
      u_tick_ingress.sequence_number[4]$_SDFFE_PP0P_/D             hold   -6.0 ps  setup  150.1 ps
      u_tick_ingress.sequence_number[5]$_SDFFE_PP0P_/D             hold   -2.4 ps  setup  155.1 ps
      u_tick_ingress.in_flight[1]$_SDFFE_PP0P_/D                   hold    4.2 ps  setup  129.6 ps
      u_tick_ingress.price[14]$_SDFFE_PP0P_/D                      hold    5.6 ps  setup   59.2 ps
      u_tick_ingress.sequence_number[0]$_SDFFE_PP0P_/D             hold    7.0 ps  setup  156.7 ps
      u_tick_ingress.price[13]$_SDFFE_PP0P_/D                      hold    7.7 ps  setup  163.0 ps
    round 2: register ends under the hold margin of 8 ps at the fast corner: 1
      u_tick_ingress.sequence_number[4]$_SDFFE_PP0P_/D             hold    5.6 ps  setup  123.7 ps
    round 3: register ends under the hold margin of 8 ps at the fast corner: 0
    after: 7 buffers, worst setup 12.1 ps (slow), worst hold 8.2 ps (fast), 0 ends under the margin

All six inputs are the tick ingress's registers behind the ``tick_*``
ports. One ``BUFx2`` in RVT added 11.6 ps at the fast corner and cost 26 to
29 ps of setup at the slow corner; ``price[14]`` kept 30.4 ps of setup, the
least. The router left no violation in either round, and no antenna
violation. The stage took 21 s with 4 threads.

The stage refuses bad settings on the same routed top, run in a folder of its
own with the stage's inputs:

.. list-table::
   :header-rows: 1

   * - setting
     - result
   * - ``HOLD_ECO_ROUNDS=0``
     - ``FLW-0994`` hold is still missed after 0 rounds: -6.0 ps; no result written
   * - ``HOLD_ECO_SETUP_FLOOR=200``
     - ``FLW-0985`` on ``sequence_number[4]``, setup 150.1 ps under 200 ps; no result written
   * - ``HOLD_ECO_BUFFER=INVx1_ASAP7_75t_R``
     - refused by the router's buffer insertion, not a buffer; no result written

Sign-off of the top
-------------------

``signoff run signoff/book_1150.toml`` on run 22 passed every check but one
item of ``slack``, and that item was the pending row of run 21's endpoint,
read at the start of the run before it was taken off the list:

::

    FAIL  slack        36 of 37 items passed, 163 s
            fail pending/hold/*/FF: nothing fails under the pending row book_1150:slack:hold/*/FF: remove the row
    PASS  drc          3 of 3 items passed, 2731 s
    SIGNOFF FAIL book_1150 (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The row is removed (commit 02655a9). Every timing item passed: setup
+16.7 ps at SS (``tick_valid`` to ``u_tick_ingress.price[7]``),
hold +8.9 ps at FF, now a scan shift path into
``u_surface_interp.g_surface[24].surface[9]``. Release 1.4's run, from a
clean checkout without the row, signs the top off (record "Release 1.4").

Figures against runs 20 and 21
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
     - run 22
   * - sign-off, top, setup (SS) and hold (FF)
     - +18.7 / +7.6 ps
     - +16.7 / -2.6 ps
     - +16.7 / +8.9 ps
   * - flow's final report, top, setup (slow) and hold (fast)
     - not recorded here
     - +12.1 / -6.0 ps
     - +12.1 / +8.2 ps
   * - flat timing, func, setup (slow) and hold (fast)
     - +7.2 / +8.2 ps
     - +9.7 / +6.0 ps
     - +9.7 / +8.9 ps
   * - worst budget pin, slow and fast
     - +18.3 / +3.8 ps
     - +32.8 / +14.8 ps
     - +32.8 / +14.8 ps
   * - worst budget pair, slow and fast
     - +42.9 / +17.4 ps
     - +86.3 / +13.6 ps
     - +86.3 / +13.6 ps
   * - insertion at the slow corner, skew
     - 443.8 to 512.3 ps, 68.5 ps
     - 462.1 to 519.6 ps, 57.4 ps
     - 462.1 to 519.6 ps, 57.4 ps
   * - top's standard cells, SLVT share
     - not recorded here, 16.0 %
     - 44,886, 15.2 %
     - 44,893, 15.2 %
   * - top IR drop, power
     - 0.85 %, 226.0 mW
     - 0.85 %, 225.3 mW
     - 0.85 %, 225.3 mW
   * - spine gcells over capacity at global route
     - 4
     - 1
     - 1 (global route is before the stage)

The top's setup stays 2.0 ps under run 20's, explained in record "Speed
grade: spare cells"; every other figure is kept or improved. Every own check
of the grade passed on run 22 (spare list and check with its cases, flat
timing and budgets, scan shift of both levels, reset-x, both floorplan
checks, pictures, hand-off complete, interface rules on the netlists,
equivalence of both routed netlists, pins equal with cases), except the
listed spine count of 1 gcell.

Not run
-------

The drc deck ran only on its own draw of the top's windows (362 of 1,809).
The stage pads register inputs only; an output port under the margin would
stop it, and none was.
