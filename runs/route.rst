Global route of the first clock tree
====================================

Run route-1 took the database of run cts-2 through ``flow/route.tcl``: global routing on M2 to M7 with a
layer adjustment of 0.25, timing on global-route parasitics, design and setup repair with incremental
rerouting, and an antenna check. Hold repair at global route was first part of the stage. It made no
progress in 20 minutes on 1,330 endpoints and was taken out (commit 99eed58), so that the routed wires'
hold misses go to the ECO stage. The second attempt then stopped at the detailed router's deprecated layer
options, before any detailed routing.

::

    [INFO GRT-0018] Total wirelength: 831505 um
    overflow: none
    slack at global route, slow: setup WNS -387.3 ps TNS -240110.8 ps, hold WNS -59.4 ps TNS -1841.8 ps
    slack at global route, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -101.9 ps TNS -14361.5 ps
    slack after repair at global route, slow: setup WNS -334.2 ps TNS -42634.8 ps, hold WNS -55.4 ps TNS -1359.8 ps
    slack after repair at global route, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -99.7 ps TNS -10373.9 ps
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Global routing has no overflow anywhere. M3 is the busiest layer at 37% of its derated resources, and M7 carries
4%. Setup, however, is far from met: -334 ps after repair against -5 ps after the tree on placement
parasitics. Under the rule that detailed routing starts only with timing nearly met, the stage now saves the
global-route database and stops there when setup is beyond -62 ps, and no detailed route was run.

Cause
-----

A second session on the same tree, with global-route parasitics and the expanded clock paths, gives two kinds
of path at the top.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - where the time goes
   * - token FIFO ``out_data[31]`` to the coder's ``special_base``
     - -387.3
     - The token crosses from the front end to the coder band. The FIFO flop drives 29 fF at 342 ps of slew and an
       INVx1 then drives 33 fF at 580 ps, 600 ps in two cells on long wires that placement estimated short. The
       launch clock also arrives 82 ps after the capture clock (533 ps through group mux 1 against 451 ps through
       group mux 2).
   * - compare pipe ``a_shift[1][0]`` to ``b_window[1][51]``
     - -375.9
     - The shift select of the byte funnel fans out to every byte of the window through eight levels of
       BUFx16 (about 900 ps from the flop to the last buffer), where placement had estimated a short tree.

Fix
---

Both are RTL and floorplan work for the next pass: a register stage on the token interface at the coder (or
the selector placed against the coder band, as the plan has it), and the funnel's shift select registered
in several copies, each driving a slice of the window. The tree's 366 ps of ``clk`` skew between groups
also needs balancing before routing.

Not run
-------

Detailed routing, fill, the GDS, the ECO stage, the hand-off views and every sign-off check that needs a
routed database.

Second pass: placement on M2 wires, and a fresh route against an incremental one
=================================================================================

Commits 8b91438 and a2d0e6d moved the two worst paths of run ``route-1`` into the RTL: the coder takes the
token into a register slice of its own, and the compare pipes hold the funnel's byte shift one-hot. Bench,
mutants (26 of 30, 19 of 20) and coverage passed on the new RTL.

Calibration on the tree of run ``cts-2``, before any new run: the platform's average wire estimate read setup
at -5.0 ps and TNS -5 ps, global-route parasitics read -387.3 ps and -240 ns, and the estimate on M2's
resistance and capacitance read -185.4 ps and -38.3 ns (M3: -3.6 ps). The token crossing's wire had 13.5 fF
estimated and 25.7 fF at global route. Placement and the tree's repair have estimated signal wires on M2
since (commit 8ca1931).

Run ``place-2`` (commit 08c93fc): timing-driven placement was tried first, but placement continues from the
scan stage's, below every reweighting overflow, so it ran a full design repair at once that had not ended
after 20 minutes. Placement stayed wirelength and routability driven, and repair on the M2 estimate ended at
WNS -29.1 ps and TNS -165 ps, utilization 51.7%. Run ``cts-3``: setup -11.6 ps on the M2 estimate, hold +14.5
ps (SS) and -16.0 ps on one endpoint (FF), hold buffers 2.05% of cell area, SLVT 8.48% of cells.
Level balancing (``-balance_levels``) left the ``clk`` skew at 365 ps.

Run ``route-2`` (the route stage of commit 08c93fc), with no overflow::

    slack at global route, slow: setup WNS -332.2 ps TNS -57564.7 ps, hold WNS -79.4 ps TNS -1597.6 ps
    slack after repair at global route, slow: setup WNS -365.2 ps TNS -70347.4 ps, hold WNS -136.6 ps TNS -8076.0 ps
    stopped at global route: setup WNS -365.2 ps is beyond -62.0 ps

Repair ended believing setup met, and the incremental reroute then read -365 ps. A fresh global route of the
same repaired netlist, in a session of its own, read -140.2 ps, with 25 endpoints beyond -60 ps, most of them
the match units' slot registers. The worst path before repair ran from group mux 0 to group mux 2: one trunk
branch had a delay buffer whose wire took 102 ps at global route, and launch arrived 119 ps after capture,
where the four groups' mean arrivals lay within 34 ps of each other on the tree's estimated clock wires.

Since then the global route stage judges each step on a fresh route, balances the group muxes and clock
gates again on global-route parasitics (``flow/clock_balance.tcl``), and repairs in two rounds (commit
5a9cc18).

Third pass: clock balance and repair rounds on fresh routes
==========================================================

The same clock tree as run ``route-2`` (run ``cts-3``) went through the new global route stage.

- Run ``route-3`` (commit 5a9cc18): ``insert_buffer`` crashed in the legaliser (``dpl::Opendp::pointOffMacro``,
  a floating point exception) while the parasitics came from global routing, inside incremental routing and
  outside it alike. The balance now builds its buffer chains in the database (commit of
  ``flow/clock_balance.tcl``), which on the tree's estimate moved groups 2 and 3 from 476 to 502 ps.
- Run ``route-4``: the balance went in, and ``global_route -start_incremental`` then stopped with EST-0104
  (an inconsistent parasitics state). Repair now runs in a session of its own from the balanced database
  (``flow/route_repair.tcl``).
- Run ``route-5`` (commit of ``flow/route_repair.tcl``): measured on global-route parasitics, the mean ``clk``
  arrivals of the four groups were 589.5, 603.5, 503.1 and 498.9 ps, with their gated branches counted as
  balanced. Twelve gated branches of group 1 and three of group 2 got one or two buffers, and groups 2 and 3
  four each, 29 buffers in all.

::

    slack at global route, slow: setup WNS -332.2 ps TNS -57564.7 ps, hold WNS -79.4 ps TNS -1597.6 ps
    slack at global route, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -110.0 ps TNS -19100.4 ps
    clock balance: 29 buffers inserted
    slack after the clock balance, slow: setup WNS -227.6 ps TNS -51596.6 ps, hold WNS -65.1 ps TNS -856.3 ps
    slack after the clock balance, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -66.8 ps TNS -10068.6 ps
    slack after repair round 1 at global route, slow: setup WNS -181.6 ps TNS -13484.0 ps, hold WNS -160.8 ps TNS -3278.8 ps
    slack after repair round 1 at global route, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -85.4 ps TNS -10739.7 ps
    slack after repair round 2 at global route, slow: setup WNS -133.8 ps TNS -4869.0 ps, hold WNS -155.7 ps TNS -887.3 ps
    slack after repair round 2 at global route, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -95.4 ps TNS -7457.9 ps

The balance took 104 ps off the worst setup path and 6 ns off TNS, and halved the fast corner's hold TNS.
Each repair round, judged on a fresh route, cut setup TNS by about two thirds. The worst endpoints left are
the history banks' write data pins (``u_history0`` to ``u_history3``, ``wd_in``, down to -133.8 ps), the match
unit's result FIFO and one token FIFO output register. Hold at the slow corner fell to -155.7 ps on a few
endpoints, where the delayed groups now capture paths from the others.

Detailed routing was started from this database with the gate moved to -140 ps (``make route
ROUTE_SETUP_LIMIT=-140``), against the -62 ps that the flow keeps by default. Reason: this pass's purpose is the
first whole sign-off run on a routed database; setup TNS was converging by rounds (51.6, 13.5, 4.9 ns) with no
overflow; the worst paths are few and end at macro pins; and the ECO stage repairs setup and hold on extracted
parasitics, which the flow has not yet compared with global-route ones on this design.
