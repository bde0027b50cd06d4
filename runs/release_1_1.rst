Release 1.1
===========

Release 1.1 adds spare cells to the base layers, for a later logic fix in metal alone, and keeps the hand-off
views in ``views/``, where sign-off's ``rebuilt`` check holds every build to them. The RTL, outline, ports, pins
and pin order are those of release 1.0. The RTL was not changed.

Spare cells
-----------

The spare stage (``flow/spares.tcl``) runs between global placement and placement repair, which were one
session before and are now ``flow/place_global.tcl`` and ``flow/place.tcl``. Global placement is the same as in
1.0, so every difference from 1.0 starts at the spare stage. Its plan and reasons are in Peppermint-LZE
specification, section Spare cells. The stage's log on the placed database of run ``spares-1``::

    spares: 63 grid groups, 6 unit groups, 7 grid points without a group, 828 cells of 95.6 um2

The first layout put the stage after scan and before global placement. It placed the unit groups from the
scan stage's register places, which missed the selector's registers by about 60 um (design review case S1), so
the stage moved after global placement. Pitch and reach were set from their area and coverage (case S4).

Sign-off's ``structure`` check, ``equiv`` and ``rtl`` were run with the spares first on a copy of the final
database of ``clean-5`` with the groups added (``--only size,structure,equiv,rtl,constrained,crossings``). All
passed. The structure check has no finding for a spare cell, because their outputs have no nets, and
``constrained`` finds no register clock pin without a clock, since the tie cells make the spare clock pins
constant. The spares are therefore not listed under ``[[allow]]``: an entry that matches no finding fails the
check's own ``listed`` item. This leaves the spares unnamed in sign-off's structure check, which release 1.1 was
asked to do.

A spare cell used in a metal fix keeps sign-off's ``frozen`` check with ``base_layers`` kept. Two probes on the
final database of ``spares-1``, with configurations outside the project that add a ``[frozen]`` table
(``start`` the final database, ``keep = ["base_layers"]``)::

    spare NAND2 on a register's output, output on a new net:   pass base_layers: 0 changes
    spare flop moved by one site:                               fail base_layers: 2 changes: spare_x11_y125_flop (SDFHx1_ASAP7_75t_R gone from 13.5 125.82 R0), ...

The first probe changes the netlist only, and no metal was drawn for it.

Flow runs
---------

``spares-1`` is the flow from global placement onward, in a build folder whose synthesis, floorplan, grid and
scan databases came from the build folder of ``clean-5``. Their inputs are the same, and the stages up to scan
stood by the content hash of their inputs. It used 12 threads from the clock tree onward, as the release build
does.

.. list-table::
   :header-rows: 1

   * - stage (SS, func, flow SDC)
     - ``clean-5`` (1.0)
     - ``spares-1``
   * - placement: setup WNS, design area
     - -9.86 ps, 25,859 um2
     - -9.61 ps, 25,954 um2
   * - clock tree, after repair: setup WNS, hold WNS
     - -13.0 ps, +3.7 ps
     - -13.1 ps, +6.3 ps
   * - global route, after repair: setup WNS, hold WNS; overflow
     - 0.0 ps, -15.3 ps; none
     - 0.0 ps, -23.3 ps; none
   * - detailed route: violations
     - 0
     - 0
   * - ECO, repaired and estimated: setup WNS
     - +11.8 ps
     - +10.7 ps
   * - ECO, routed and extracted: setup WNS; router violations
     - +10.8 ps; 316
     - -27.0 ps; 0

The ECO's router left one path at -27.0 ps at SS, from ``u_front.u_match.a_first_odd[0]`` through
``_62484_`` (NAND2x2) to ``u_front.u_match.b_window[0][57]``. Its last net, ``u_front.u_match.funnel[185]``,
runs 80 um from x = 112.6 to 33.2 um in both releases and carries 23.6 fF::

    1    23.6  199.0   82.4 1621.2 ^ _62484_/Y (NAND2x2_ASAP7_75t_R)
               212.9   29.5 1650.7 ^ u_front.u_match.b_window[0][57]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                     -68.5 1623.7   library setup time
                            -27.0   slack (VIOLATED)

No spare group lies on that path. Its cells stand where 1.0 had them, and the flop, an SDFHx1 in 1.0, was
upsized by the ECO, which therefore routed the net again and timed it on the placement estimate. The post-route
repair read -26.8 ps there after its own routing. It now repairs setup on the extracted wires with the ECO's
10 ps margin before it routes again::

    slack before the setup repair, slow: setup WNS -27.0 ps TNS -27.0 ps, hold WNS 19.5 ps TNS 0.0 ps
    [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    slack after the post-route repair, slow: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
    slack after the post-route repair, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps

Sign-off's whole run on that database (``signoff-s1``) failed only routing, LVS and parasitics, on four open
nets::

    fail opens: 4 of 57640 signal nets open: _01441_ (_65386_/A2 on M1 at 66.285 63.603 um does not reach _50577_/A),
    net3648 (_51270_/A on M1 at 184.761 31.725 um does not reach _52096_/A), net3987 (_51270_/B ...), _26990_ (_65386_/A1 ...)

The ECO's timing repair had swapped the nets of ``_65386_``'s A1 and A2 and of ``_51270_``'s A and B. A cell
with the same master and place counted as unchanged, so the wires of those nets stayed and ended at the other
pin. The same cell's A1 and A2 were the two open nets after the ECO of ``clean-4``, where the post-route repair
routed them again only because the ECO's router had reported them. The ECO and the post-route repair now also
count a cell whose nets moved between its pins as changed. On the databases of ``spares-1`` that test finds
exactly ``_51270_`` and ``_65386_`` among the ECO's edits.

Every other item of ``signoff-s1`` passed, the record within 2% of 1.0's figures among them (setup +9.4 ps,
hold +1.4 ps at capture FF, 8,742.4 um2 of cells, 44.23 mW, 681,110 um of wire).

``spares-2`` is the ECO, the post-route repair and the views of commit 1afb41f on the database of ``spares-1``,
in the same folder. The ECO's router, now also routing the nets of the two swapped cells (1,810 touched nets
against 1,801), again ended at 0 violations, and the path to ``b_window[0][57]`` came out at -52.5 ps at SS.
The post-route repair's slew repair took it to -6.2 ps, and its setup repair, which resized four cells and
swapped two pin pairs, took it to the margin::

    eco timing | after                  | func    | slow    |    -52.5 |      -52.5 |     1 |     34.8 | ...
    slack before the setup repair, slow: setup WNS -6.2 ps TNS -6.2 ps, hold WNS 19.0 ps TNS 0.0 ps
    slack after the post-route repair, slow: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 26.4 ps TNS 0.0 ps
    slack after the post-route repair, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps

The path depends on how the router lays one 80 um net. Buffering that net at placement would take it off the
router's hands, and it was not tried, since no stage before the ECO changed in this release. It is listed as a
risk below.

Views
-----

The views of 1.0 were committed first, from the build folder of ``clean-5``, and ``signoff run --only rebuilt``
on that folder passed on all five. Every 1.1 build then compared with them:

.. list-table::
   :header-rows: 1

   * - view
     - 1.0 (``clean-5``) against ``spares-1``
     - 1.0 against ``spares-2``
   * - ``lze.lef``, ``lze_pins.csv``
     - equal
     - equal
   * - ``lze_slow.lib``, ``lze_typical.lib``, ``lze_fast.lib``
     - 1,665, 1,660 and 1,661 entries differ
     - 1,644, 1,615 and 1,605 entries differ

The largest moves from 1.0 to ``spares-2`` at SS are in setup and hold of ``s_axis_tdata[61]`` (setup -190.3 to
-294.3 ps, hold 233.4 to 334.7 ps, rise, against ``clk``) and in the clock to output of ``m_axis_tkeep[7]``
(up to 70.3 ps). ``clk``'s pin capacitance went from 16.49 to 18.03 fF. The models of 1.1 therefore replace
those of 1.0 in ``views/``. ``spares-2``'s models also differ from ``spares-1``'s in 569 to 578 entries (setup
of ``s_axis_tlast`` up by 6.7 ps at SS), so the models kept are those of ``spares-2``, built with the scripts of
the release commit. The spare list ``lze_spares.csv`` was added with a sixth ``[[rebuilt]]`` entry.

Release build clean-6
---------------------

``make signoff THREADS=12`` ran in a fresh clone of commit 98cc55b with an empty build folder and an empty
``HOME``, from 05:50 to 07:41 (110 minutes), and ended with exit 0. Stage times, from the databases' times:
synthesis to scan 3 minutes, global placement, spare cells and placement repair 9, clock tree 12, global route
and repair 10, detailed route 12 (0 violations), fill and stream 1, ECO 21, post-route repair 13, and the views,
view checks, floorplan check, sign-off run and project checks 30. Its routed database before the ECO is byte for
byte that of ``spares-1``, its ECO database that of ``spares-2``, and its final DEF has the MD5 sum of
``spares-2``'s (3937a43bc185fe265b8106fbf5e7c8b3).

Its sign-off run, ``signoff-6``, compared the figures of 1.0's ``runs/signoff.csv`` and the six kept views::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lze: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in a clone with no locked copy beside it. ``signoff lock`` in the working checkout
gives LOCK PASS. Every project check passed on the same database::

    utilization 52.9% (cells, taps and macros over the core less the keep-out)
    scan flops 8198, chains 512 513 512 513 512 513 512 513 512 513 512 513 512 512 512 512, groups 2050 2050 2050 2048, spare flops off the chains 69
    floorplan check: passed
    slvt share: PASS, 6665 of 57621 cells (11.57%, limit 25%) in build/flow/final/lze.odb
    hold buffers: PASS, 2633 buffers of 204.7 um2 in 8742.2 um2 of cells (2.34%, limit under 8%) in build/flow/final/lze.odb
    spare cells: PASS, 69 groups (63 on the grid, 6 by unit) of 828 cells as planned in build/flow/spares.odb, tied, outputs open, kept from repair, every row site within 21.2 um of a group, 95.6 um2 (1.09% of 8742.2 um2 of cells) in build/flow/final/lze.odb
    scan shift: PASS, 512-513 flops in each of 16 chains, every group on its own phase, from all four counter values, 13 enables of the 12 memories low throughout, build/flow/final/lze.odb
    four-state reset: PASS, 659 checks of the control outputs, 0 with an unknown, s_axis_tready high in 184 samples once rst_n and presetn had acted
    bist netlist: PASS, 13 one-background runs (clean and a stuck bit in each of 12 macros) on build/flow/synth/lze.v
    bist netlist: PASS, 13 one-background runs (clean and a stuck bit in each of 12 macros) on build/flow/final/lze.odb
    ir load: PASS, VDD 2.59% VSS 2.29% (limit 3%) at 49.4 mW, 1.25 x the larger of workload 39.489 and shift 9.362 mW, on the grid of build/flow/pdn.odb

The view checks passed: the LEF against the database, and the Liberty models at SS and FF within their
tolerances (clock to output within 24.8 and 27.4 ps at ``scan_out[2]``).

``runs/signoff.csv`` was then renewed with ``signoff run --record`` (run ``record-s2``, SIGNOFF PASS with the
record not applicable) on the final database of ``spares-2``, which has the same final DEF. ``signoff run --release`` from the working checkout on the database of ``clean-6``, with the renewed
figures and its own output folder (run ``release-6``), gave SIGNOFF PASS::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lze: 30 passed; not applicable: frozen, antenna, levels, faults

A rehearsal of CI (``.ci/run`` in a fresh clone of commit 3f17047 with an empty ``HOME``) passed in about
17 minutes, beside ``release-6``.

The GDS of ``clean-6``, ``build/flow/views/lze.gds``, has SHA-256
a24c085f1fa1c66c0773ee558e7ab2701614c83cace4b7006b32b450e9b43ccd. The GDS of ``spares-2``, built by the same
scripts, has the same length, and its 1,434 differing bytes all lie in the library and structure header records
(BGNLIB and BGNSTR), which carry only their dates. A rebuild therefore gives the same layout, but not the same
bytes, so the SHA-256 holds for this build alone.

Before and after
----------------

Release 1.0 figures are from ``clean-5`` and ``signoff-5``, and release 1.1 figures from ``clean-6`` and
``signoff-6``. Loop slacks come from ``make risk-report`` on the final databases of ``post-route-4`` (the same
DEF as ``clean-5``) and ``spares-2`` (the same DEF as ``clean-6``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells; area without taps (um2)
     - 56,793; 8,646.1
     - 57,621; 8,742.2
   * - spare cells
     - none
     - 69 groups, 828 cells, 95.6 um2
   * - utilization, the specification's; sign-off's
     - 52.7%; 51.9%
     - 52.9%; 52.1%
   * - setup, func SS, TT, FF (ps)
     - +10.7, +277.2, +364.4
     - +5.0, +281.8, +368.0
   * - setup, shift and capture at SS (ps)
     - +1,040.9, +1,001.9
     - +1,038.6, +996.8
   * - hold, func SS, TT, FF (ps)
     - +25.4, +18.1, +8.9
     - +24.4, +15.8, +3.8
   * - hold, shift SS, TT, FF (ps)
     - +33.5, +24.0, +8.9
     - +34.8, +24.1, +3.8
   * - hold, capture SS, TT, FF (ps)
     - +4.3, +13.0, +8.1
     - +34.8, +13.9, +3.3
   * - worst slew at SS; clock pin slew at TT
     - 0.256 ns; 53.8 ps
     - 0.270 ns; 54.7 ps
   * - ``clk`` port registers from their mean at SS
     - 25.9 ps
     - 45.4 ps
   * - ``clk`` mean insertion at SS, TT, FF (ps)
     - 513.5, 371.5, 293.6
     - 536.3, 388.8, 307.6
   * - power, workload; IR drop at it
     - 44.21 mW; 2.06%
     - 44.24 mW; 2.06%
   * - wire length
     - 681,098 um
     - 681,350 um
   * - ECO router's violations; post-route router's
     - 316; 0
     - 0; 0
   * - SLVT share; hold buffers
     - 11.72%; 2.38%
     - 11.57% (6,665 of 57,621 cells); 2.34% (204.7 um2)
   * - shift power; IR load
     - 9.36 mW; VDD 2.59%, VSS 2.29% at 49.3 mW
     - 9.36; VDD 2.59%, VSS 2.29% at 49.4 mW
   * - loops: chain walk to the walker, to the next address (ps)
     - +54.5, +95.0
     - +68.5, +122.3
   * - loops: range coder split, update; history broadcast (ps)
     - +210.7, +267.8; +674.6
     - +228.7, +245.4; +671.1
   * - scan-in repair cells; worst func setup through them
     - 781; +283.2 ps
     - 789; +298.5 ps

Setup at func SS lost 5.7 ps and hold at FF 4.8 to 5.1 ps, all still met. The ``clk`` port registers spread
further from their mean (45.4 ps against a limit of 62.5 ps). The record's figures of 1.0 held within 2% in
``signoff-s2`` and ``signoff-6``, and ``runs/signoff.csv`` was renewed with ``--record`` (below).


Not run, and open
-----------------

- Sign-off's ``structure`` check does not name the spare cells, as this release was asked to have it do. The
  check has no finding for them, and an ``[[allow]]`` entry that matches nothing fails it. The project's spare
  cell check names each one instead.
- The path into ``u_front.u_match.b_window[0][57]`` depends on how the routers lay one 80 um net, and only the
  post-route repair's setup pass holds it. Buffering the net before routing was not tried.
- Hold inside the block at FF is down to +3.3 ps (capture) and +3.8 ps (func, shift), from +8.1 and +8.9 ps.
- The IR load stays the one pending row, with the project's estimate standing in (README).
- The frozen probes drew no metal for the spare that they used. A fix in metal with its own routing has not been
  tried on this database.
- No antenna check: the kit has no antenna rules.
- Macro timing and power rest on typical-only fakeram views, so they are estimates.
- The integration notes give figures of ``clean-6`` (or of ``spares-2``, the same DEF) where this release moved
  them: views, spare cells, clocks, supply, test and estimates. The port budgets and the timing model sections
  describe how the figures are made and were not measured again.
