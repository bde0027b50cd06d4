First full pass: detailed route, fill, GDS, ECO and a whole sign-off run
========================================================================

This pass took the RTL of commit a2d0e6d through every stage to a routed, filled database with its GDS, and
ran ``signoff run signoff/lze.toml`` whole on it. The stages before detailed routing are recorded in
``route.rst`` (runs ``place-2``, ``cts-3`` and ``route-5``). All runs used 8 threads.

Detailed route
--------------

Run ``route-5`` continued with ``make route ROUTE_SETUP_LIMIT=-140`` from the global-route database at -133.8
ps (the reason for the moved gate is in ``route.rst``). The router took 1 h 37 min and 32 GB at its peak. It
went from 21,271 violations after the first pass to 3,025, 2,018 and then 12 by the sixth iteration, and ended
after 64 iterations with 5::

    router violations: 5
    violation type: Metal Spacing  srcs: inst:u_history0.u_macro net:u_history1.read_data[0]  on Layer M4
    violation type: Metal Spacing  srcs: inst:u_history2.u_macro net:u_history3.read_data[0]  on Layer M4
    violation type: Metal Spacing  srcs: inst:u_history3.u_macro net:probs0_read_data[0]      on Layer M4
    violation type: Metal Spacing  srcs: inst:u_probs0.u_macro   net:probs1_read_data[0]      on Layer M4
    violation type: Metal Spacing  srcs: inst:u_literal0.u_macro net:literal1_read_data[0]    on Layer M4

Each is the ``read_data[0]`` pin of a macro against the obstruction of the macro stacked below it in the same
column, at the column's macro-to-macro edge (y = 44.16, 86.16 and 128.16 um). The floorplan stacks these
macros with no gap, so the lowest pin of the upper macro has no legal wire on M4. This is floorplan work for
the next pass: a halo between stacked macros, or the stack turned so that pin 0 faces away from the edge.

Total wire length 752,779 um, 731,133 vias, on M2 to M7 only (M2 136,502 um, M3 268,229 um, M4 95,024 um,
M5 121,299 um, M6 109,270 um, M7 22,411 um). Global routing had no overflow at any step of this pass, so the
router wrote no congestion report. No congestion picture was made: ``gui::dump_heatmap`` stopped with GUI-0072
(heat map not populated) in a session without a display.

Finish
------

``make final``: 707,332 filler cells, the final database and its DEF, and the GDS streamed by KLayout with the
memory macros left as empty cells (``GDS_ALLOW_EMPTY``). ``runs/route.png`` is the layout picture of this
database, with the signal layers shown; the fill's outlines cover most of the core.

Areas, from ``scripts/area_report.tcl`` on the finished database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, taps included, fill and decap left out
     - 8,915.0 um2 (56,785 cells, 8,679.2 um2, and 8,086 taps, 235.8 um2)
   * - Macros
     - 17,509.7 um2
   * - Fill
     - 20,305.7 um2, left out
   * - Die, core
     - 282.00 x 188.00 um, core 277.02 x 183.60 um, 50,097.4 um2 less the keep-out
   * - Utilization (cells, taps and macros over the core less the keep-out)
     - 52.7%
   * - Core and die at 53% and 1.5:1 with the present margins
     - core 275.6 x 183.7 um, die 280.5 x 188.1 um

ECO
---

``make eco`` ran on the finished database beside the sign-off run. Its own extraction (``extract_parasitics``
with the kit's rules, read for both corners) read the same worst setup slack as sign-off::

    slack before the ECO, slow: setup WNS -152.6 ps TNS -9194.8 ps, hold WNS -235.1 ps TNS -11454.7 ps
    slack before the ECO, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -123.0 ps TNS -16759.6 ps

Design repair resized 26 cells and added 61 buffers on 82 nets. Setup repair resized 144 cells and ended at
-33.4 ps on its own view, worst at ``u_history0.u_macro/wd_in[28]``. Hold repair added 220 hold buffers and
stopped at -125.1 ps on ``a_shift_hot[0][1]/SI``, the path from ``scan_in[4]``; hold buffers then made 4.92%
of the cell area. The stage marked 7,132 nets as touched and destroyed the wires of 3,287 of them.

The ECO's detailed routing was then killed by the system at 20% of its first pass, at 31.6 GB, with the
sign-off run taking memory beside it. No ECO database exists, so the whole sign-off run below is on the
finished database before the ECO, and the hold and slew misses that the ECO was to repair stand in it.

A second ECO run, alone, repeated the same repairs (the same slack before them, 7,132 touched nets) and reached
10% of its router's first pass after 25 minutes. It was stopped there, so that no run was left going when the
work landed. The ECO has to run again alone, with about 45 minutes for its routing.

Whole sign-off run
------------------

Run ``signoff-1``: ``signoff run signoff/lze.toml`` whole, with ``-D build`` pointing at a copy of the
finished database (``final/lze.odb``, ``final/lze.gds``) and the synthesis netlist, before the ECO, in every
mode (``func``, ``shift``, ``capture``) at SS, TT and FF. It took 36 minutes on 6 jobs. No pending list
existed yet, so the verdict is FAIL; every miss now stands in ``signoff/pending``::

    SIGNOFF FAIL lze (not signed off): 23 passed; failed: rtl, routing, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_incompressible_cycles_per_byte=17.966 bench_workload_cycles_per_byte=8.6751
    synth_cells=51564 die_area_um2=53016 core_area_um2=50861 cell_area_um2=8679.2 wire_length_um=7.5278e+05
    power_mw=43.963 period_ns=1.25 setup_slack_ns=-0.15261 hold_slack_ns=-0.17256

Passed: lock, size, structure, design, crossings, bench, coverage, equiv, placement, lvs (the GDS's metal and
vias traced to the cells' pins; the kit has no LVS deck), grid, parasitics, corners, power (43.96 mW on the
bench workload), gatesim (24 of 24 on the synthesised and the final netlist), ir (VDD 2.85%, VSS 1.15% worst
drop at the workload's power, fed at the bump points of ``signoff/lze.power.toml``), macros, exceptions,
constrained, sdc, drc, mutants and goals (incompressible 17.966 cycles a byte).

Worst paths by mode and corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ps)
     - Worst path
     - Endpoints missing
   * - setup, func, SS
     - -152.6
     - ``u_mbist.bist_background[3]`` to ``u_history0.u_macro/wd_in[63]``
     - 274 of 17,710, TNS -9.2 ns
   * - setup, shift and capture, every corner; setup, func, TT and FF
     - met
     - 
     - 
   * - hold, func, SS / TT / FF
     - -36.0 / -48.0 / -68.3
     - ``scan_in[4]`` to ``a_shift_hot[0][1]/SI``; match FIFO to ``lane_window/SI``; lookahead data to ``b_window/SI``
     - 22 / 118 / 356
   * - hold, shift, SS / TT / FF
     - -66.4 / -64.4 / -68.3
     - scan-in pins
     - 26 / 112 / 266
   * - hold, capture, SS / TT / FF
     - -172.6 / -121.6 / -99.3
     - ``scan_in[4]`` to ``a_shift_hot[0][1]/SI``; at FF ``u_ingest.in_data[124]`` to ``u_history1.u_macro/wd_in[60]``
     - 299 / 343 / 530
   * - output hold, shift, SS / TT / FF
     - -128.9 / -105.5 / -93.3
     - ``apb_prdata[18]``
     - 35 of 125
   * - output hold, capture, SS / TT / FF
     - -75.0 / -61.9 / -57.6
     - ``scan_out[11]``
     - 1 of 125

Other misses: slew over 0.32 ns on 349 pins at SS (worst 0.526 ns) and capacitance on one output (25.4 fF
against 23.04 fF); clock slew of 148 ps against 60 ps on 60 of 8,212 clock pins at TT; port skew of
``b_window[0][100]`` 67 ps from the port registers' mean in ``func`` (limit 62.5 ps) and 189 ps in
``capture`` at SS (limit 125 ps); the five M4 spacing violations above; and ``record``, since
``runs/signoff.csv`` has not been recorded.

``rtl`` fails: 3,675 of 7,987 registers' next states and 37 of 1,309 macro inputs differ from the RTL, with
``scan_en`` and ``test_mode`` at 0, and 258 registers of the RTL and 224 of the netlist have no partner
(``slot_distance`` of the match unit among the first, registers named ``_94017_`` and so on among the
second). The netlist is proved equal to the synthesised one (``equiv``), and the bench passes on both
netlists (``gatesim``), so the difference lies between the RTL and synthesis as this check pairs them. Its
cause has not been found, and it is the first item of the next pass, before any other RTL work.

The hold misses and most slew misses were left to the ECO, whose routing did not finish (section ECO). The port-skew misses come from the clock balance, which delays whole groups and so moves
some port registers away from the mean of the others.
