Closure pass
============

This pass takes the misses of the whole sign-off run ``signoff-3`` at their causes. Each fix was judged at
the earliest stage that shows it, on the databases of run ``clean-3`` or on a trial of the committed flow,
and the release build ``clean-4`` then ran ``make signoff`` from a fresh clone of a single commit.

Reset fan-out
-------------

The worst setup path of ``signoff-3`` ran from ``u_rst_sync.q`` to ``u_coder.u_store.probs0_written[25]``
(-8.7 ps at SS). The path crossed an AO21 that joins the reset of the probability store, whose output had
695 loads, and ``repair_design`` had buffered that net as a chain of 15 buffers, each driving 8 to 13 loads::

    10   15.2120    0.0937    0.0832    1.1051 v _65789_/Y (AO21x2_ASAP7_75t_R)
     5   20.4004    0.0338    0.0572    1.1623 v load_slew3103/Y (BUFx12f_ASAP7_75t_R)
     8   12.5571    0.0207    0.0508    1.2131 v wire3081/Y (BUFx12f_ASAP7_75t_R)
     ...
    13   15.2012    0.0241    0.0390    1.6344 v load_slew3047/Y (BUFx12f_ASAP7_75t_R)

The ECO's hold repair had also put an HB4xp67 delay cell (136 ps) on the synchroniser's output, ahead of the
whole net, which took the path from -12.1 ps to -8.7 ps on 11 endpoints.

Placement now builds a buffer tree on each timed net of more than 300 loads (five nets: the reset gate
above, ``bist_active``, the coder's macro select, a token FIFO read pointer and one reset inverter), with at
most 16 loads a buffer, split at the median of the longer side. Registered reset copies in the RTL were not
taken, since the tree mends the chain without a change after RTL freeze. On the placement of ``clean-3``:

.. list-table::
   :header-rows: 1

   * - placement (trial)
     - reset to ``probs0_written`` (ps)
     - WNS (ps)
     - TNS (ps)
     - repair time
   * - ``clean-3``, no trees
     - 291.6
     - -9.7
     - -122.8
     - 4.7 min
   * - trees on nets over 300 loads (``trial-2``)
     - 544.1
     - -9.3
     - -133.1
     - 4.7 min
   * - trees on nets of 48 loads and more, 190 nets (``trial-2b``)
     -
     - -23.7
     - -130.5
     - 13.7 min

The worst path at placement stays a reset path into ``u_front.u_match.fifo_entry`` (-9.3 ps), through four
gates whose output nets have 15 to 60 loads. Repair at global route meets it.

Clock tree
----------

``tclk`` drove the two phase counter registers and its other eight loads from its port (``clocks:tree``,
``electrical:port_buffers``). The clock tree stage now places a port buffer and a leaf buffer beside the ten
loads, ahead of every mux, so the builder still leaves ``tclk`` alone.

The 31 clock pins over 60 ps at TT lay on three leaves of 21 sinks in the range coder (61 to 68 ps) and on
one register behind a max-length buffer that ``-repair_clock_nets`` had added (79.4 ps). Leaves now take 16
sinks within 30 um, in place of 20 within 40 um. On the placement estimate at TT, the pins over 75 ps fell from
56 to 2 (trials ``trial-3`` and ``trial-4``). The clock tree stage also gives each net with pins still over
75 ps at SS on the estimate a buffer of its own at their centre (six buffers, 52 pins, in ``trial-6``).

``presetn`` had no hold check in the flow, because a session that reported paths from it did not end. Both
test modes time it against the mean arrival of ``tclk_phase2``. The flow SDC now gives it that check and
never reports from it (the trap of an input that selects a clock ahead of its reference pin). On the tree of
``clean-3`` the path read -35.7 ps at SS before repair and +42.5 ps after, with three hold buffers; the report
to the endpoint took 17 s.

.. list-table::
   :header-rows: 1

   * - clock tree (trial)
     - setup after the tree, WNS, TNS (ps)
     - after repair, WNS, TNS (ps)
     - hold after repair, SS, FF (ps)
   * - ``clean-3``
     - -137.4, -16,249.5
     - -15.0, -62.8
     - -0.6, 1.4
   * - ``tclk`` buffers, ``presetn`` timed (``trial-3``)
     - -137.4, -16,249.5
     - -15.0, -62.8
     - 10.6, 3.7
   * - and leaves of 16 within 30 um, trees at placement (``trial-4``)
     - -122.5, -10,194.5
     - -14.4, -66.2
     - 5.2, -4.5
   * - and the clock pin buffers, committed placement (``trial-6``)
     - -123.4, -8,501.9
     - -13.0, -44.8
     - 3.7, -4.8

Global route
------------

Global route of the new tree stopped with overflow (``trial-5``, and ``trial-6`` at commit be2a119)::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Routed again with ``-allow_congestion``, one GCell on M6 was one track over. Without the SDC, where the tree
builder's 160 root nets are plain signals, there was no overflow, and with the SDC but the root nets' double
spacing rule removed there was none either. The tree is therefore built with ``-apply_ndr none``. The same
rule's tapered pin vias had given the ECO's router its 571 markers in ``clean-3``.

.. list-table::
   :header-rows: 1

   * - global route (``trial-7``, commit 7fbfd8c flow on ``trial-6``'s placement)
     - setup WNS, TNS (ps)
     - hold SS, FF (ps)
     - overflow
   * - first route
     - -5.1, -7.7
     - -15.2, -15.0
     - none
   * - after the clock balance (31 buffers)
     - -58.2, -656.9
     - -28.7, -30.1
     - none
   * - after one repair round
     - 0.0, 0.0
     - -15.3, -19.5
     - none

Slew
----

The 24 slew pins of ``signoff-3`` were 0.1 to 8.4% over 0.32 ns at SS, on nets that the estimates of the
repair had met. Repair at global route now keeps a 10% margin on slew and capacitance, and the ECO a 20%
margin.

ECO in every mode
-----------------

The ECO timed only the flow's SDC, in which ``scan_en`` and ``test_mode`` are free. It now reads each sign-off
mode's SDC, one mode and corner a session (``flow/eco_timing.tcl``), since ``at_mean_arrival`` fails in the
second mode that a session reads and two corners in one session mix a generated clock's latency. The passes
split clock leaves near 60 ps at TT, repair setup and slew at SS in every mode with a 20% slew and
capacitance margin, hold at FF, TT and SS in every mode with 10 ps of setup kept, and end with a func setup
pass. The log ends in a table of every mode and corner before the repairs, after them and after routing.

Its trial on the final database of ``clean-3`` (run ``eco-5``, commit 8f0050b, 6 threads, 54.5 minutes,
29.8 GB at the router's peak) met every mode and corner before routing, on extracted parasitics for the
unchanged nets and placement estimates for the changed ones:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before, setup (ps)
     - before, hold (ps)
     - repaired, estimated
   * - func SS
     - -12.1 (1 endpoint)
     - 5.9
     - setup +12.4
   * - shift SS, FF
     - 1,026.9, 1,087.1
     - -23.5, -5.0
     - hold +35.2, +15.0
   * - capture SS, FF
     - 1,031.7, 1,088.6
     - -39.1 (30), -24.7 (51)
     - hold +11.4, +15.0
   * - slew pins at SS, clock pins over 60 ps at TT
     - 444, 16
     -
     - 0, 4

After routing, 299 nets that the repair sessions had made had no wire: the incremental global route of the
main session tracks only the nets that change in its own session, so those nets got no guides, and the router
reported 0 violations without them. The stage now routes every net globally again after the repairs and fails
on any signal net without a wire (commit 382d06d). That change was checked at global route only (0 nets
without guides) before run ``clean-4``. Func setup at SS also read -117.3 ps after routing in ``eco-5``,
where a hold delay cell (``hold8847``, HB4xp67) drove 21.4 fF across the history memory column against the
7 fF that its placement estimate gave. Two Vt swaps on the routed database, which keep every wire, brought
it to -12.1 ps in a scratch session. No post-route Vt pass is in the stage yet.

The 571 router markers of ``clean-3`` came from the 160 root nets of the clock tree, which carried double
spacing. The first route had tapered them to the default rule at their pins, and the ECO's router read those
tapers back as full-rule wires: 484 markers were spacing between their pin vias and the rails on M1 and M2.
Sign-off holds every net to the LEF's spacing and found none. With the rules taken off before the router, the
M1 spacing markers after its first pass fell from 191 to 2, and it reached 0 by its sixth pass. The clock tree
is now built without the rule.

Release build clean-4
---------------------

``make signoff`` ran in a fresh clone of commit 382d06d with an empty build folder and an empty ``HOME``, on
12 threads, from 17:06 to 19:09 (2 h 03 min). A first start at commit 7fbfd8c was stopped in global route
when the ECO changed, and none of its results are used. Stage times, from the logs: synthesis to the scan stage
2 minutes, placement 9, clock tree 10, global route and repair 9, detailed route 20 (0 violations, 18 GB at
its peak), ECO 38, views and their checks 10, sign-off 17 and the project's checks 9.

The ECO's table, before the repairs, after them (estimated) and after routing (extracted):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before: setup, hold (ps)
     - repaired: setup, hold (ps)
     - routed: setup, hold (ps)
   * - func SS
     - -5.7, -34.3
     - 11.8, 9.5
     - 10.8, 8.3
   * - func FF
     - 404.1, -25.3 (82 endpoints)
     - 373.8, 13.5
     - 379.5, -3.1
   * - shift SS, FF
     - 1,043.4, -9.8; 1,097.3, -14.0
     - 1,044.1, 36.0; 1,098.0, 15.0
     - 1,040.9, 36.9; 1,096.1, 13.6
   * - capture SS, FF
     - 1,030.4, -36.6; 1,088.6, -14.0
     - 1,013.2, -11.1; 1,088.6, 6.4
     - 1,013.3, -12.1; 1,089.1, 8.0
   * - slew pins at SS
     - 184
     - 0
     - 17

The ECO's router restarted once after DRT-1231 on an untouched pin (the SE pin of
``u_front.u_match.slot_distance[0][59]``), and ended at 316 violations after 24 passes, 78 of them shorts and
92 end-of-line keep-outs, mostly on nets of the slew buffers that the ECO had added at the east edge of the
literal memory column.

Sign-off run signoff-4
----------------------

The whole sign-off run on the ECO database of ``clean-4``: SIGNOFF FAIL, 21 checks pass, 6 fail, the record is
open and 6 are not applicable. Every slack item of every mode and corner is met. The slack, clock tree, clock
slew and port buffer checks fail only on their pending rows, which nothing failed under any longer.

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-3``
     - ``signoff-4``
   * - setup, func SS
     - -8.7 ps, 11 endpoints
     - +10.8 ps
   * - hold, shift SS and FF
     - -49.8, -12.8 ps (``presetn``)
     - +34.6, +9.1 ps
   * - hold, capture SS and FF
     - -38.9, -24.5 ps (``presetn``)
     - +3.2, +8.0 ps
   * - hold, func SS and FF
     - +15.1, +2.8 ps
     - +23.4, +9.1 ps
   * - clock tree, port buffers
     - ``tclk`` with no tree or buffer
     - met
   * - clock pin slew at TT
     - 79.4 ps, 31 pins over 60 ps
     - 53.8 ps, none over
   * - slew at SS
     - 24 pins, worst 0.347 ns
     - 17 pins, worst 0.381 ns (``_92989_/A``)
   * - routing, LVS, parasitics
     - met
     - 2 nets open: ``net7550`` and ``_26990_`` at the pins A1 and A2 of ``_65386_`` on M1
   * - DRC
     - met
     - met
   * - power, IR at the workload's power
     - 43.71 mW, 2.83%
     - 44.21 mW, 2.06%

The path from ``presetn`` to ``u_preset_sync.first_stage`` in each test mode:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``signoff-3`` (ps)
     - ``signoff-4`` (ps)
   * - shift SS
     - -49.8
     - +63.5
   * - shift FF
     - -12.8
     - +37.5
   * - capture SS
     - -38.9
     - +50.0
   * - capture FF
     - -24.5
     - +17.6

The 20 worst setup paths in func at SS after the ECO lie between +10.8 and +33.6 ps and fall into three
groups:

- the read of the probability store (12 paths, +10.8 to +33.6 ps), from ``u_coder.read_macro`` and
  ``u_coder.read_address`` through the compare with the written flags and the select of the macro's read data
  to ``u_coder.u_store.probability`` and ``probs0_written``, limited by the macro's read access and the select;
- the BIST background (7 paths, +16.1 to +30.7 ps), from ``u_mbist.bist_invert`` and ``bist_background[3]`` to
  the write data of the chain, history and literal macros and to the literal macros' ``bist_fail``, limited by
  the wire from one register to every memory column;
- the room count of compare lane 0 (+12.1 ps), from ``lane_issued`` to ``a_room``.

The reset paths, at -8.7 ps in ``signoff-3``, are no longer among them.

The project's checks on the same database all passed: floorplan and scan (545,510 signal segments and 184,691
M1 access vias judged), SLVT 11.71%, hold buffers 2.38%, scan shift through every chain from all four counter
values with the 13 memory enables low throughout, four-state reset, BIST on the synthesised and the final
netlists, and the IR load, VDD 2.59% and VSS 2.29% at 49.3 mW (1.25 times the workload's 39.46 mW with the
specified SRAM powers; shift 9.36 mW). The view checks passed: the LEF against the database, and each Liberty
model at SS and FF within its tolerances.

Post-route repair
-----------------

The ECO's router left the two open nets and its 316 violations, and sign-off's DRC found none of them, but its
routing, LVS and parasitics checks found the open pair. A post-route repair stage (``flow/post_route.tcl``,
commit 4a8eb48) now follows the ECO: it repairs slew on the extracted wires of the ECO's database with a 20%
margin and routes again, in one session, the nets that it touches and every net of the ECO router's report.
It ran on the ECO database of ``clean-4`` in the same clone, as run ``post-route-4``: ``make signoff`` at commit
4a8eb48 in the build folder of ``clean-4``, where every stage up to the ECO stood by the content hash of its
inputs, which no commit after 382d06d changes. The stage took 12 minutes, 8 of them in the router (18.8 GB at
its peak). It read 197 nets in the ECO router's report, found 25 slew violations with its margin, resized 8
cells and inserted 27 buffers, destroyed the wires of 248 of 275 touched nets, and the router ended at 0
violations::

    nets in the ECO's router report: 197
    [INFO RSZ-0039] Resized 8 instances.
    [INFO RSZ-0038] Inserted 27 buffers in 21 nets.
    touched nets: 275, wires destroyed: 248
    router violations: 0

Sign-off's whole run on the result, ``signoff-4b``, ended with SIGNOFF OPEN: 27 checks pass, 6 are not
applicable, and only the record was open, as its pending row said. Routing, LVS and parasitics pass with no
open net, and electrical passes with no slew pin over (worst 0.256 ns at SS). Every slack item stays met, within
2 ps of ``signoff-4``:

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-4``
     - ``signoff-4b``
   * - setup, func SS, TT, FF (ps)
     - +10.8, +277.4, +363.9
     - +10.7, +277.2, +364.4
   * - hold, func SS, TT, FF (ps)
     - +23.4, +18.7, +9.1
     - +25.4, +18.1, +8.9
   * - hold, shift SS, TT, FF (ps)
     - +34.6, +24.0, +9.1
     - +33.5, +24.0, +8.9
   * - hold, capture SS, TT, FF (ps)
     - +3.2, +12.6, +8.0
     - +4.3, +13.0, +8.1
   * - ``presetn`` hold, shift SS and FF, capture SS and FF (ps)
     - +63.5, +37.5, +50.0, +17.6
     - +62.6, +37.9, +50.1, +17.7
   * - slew pins over the limit at SS
     - 17 (worst 0.381 ns)
     - 0 (worst 0.256 ns)
   * - nets open
     - 2
     - 0
   * - clock pin slew at TT
     - 53.8 ps
     - 53.8 ps
   * - cells, area without taps
     - 56,766, 8,644.0 um2
     - 56,793, 8,646.1 um2
   * - utilization (specification's definition)
     - 52.7%
     - 52.7%

The project's checks passed again on the post-route database: SLVT 11.72%, hold buffers 2.38%, scan shift,
four-state reset, BIST on both netlists and the IR load. The view checks passed on its views.

``signoff-4c`` is the same whole run with ``--record`` at commit 327dc21, whose pending list holds only the IR
load. It gave SIGNOFF PASS, with 27 checks passing and 7 not applicable (the record among them, since it wrote
the 17 figures of ``runs/signoff.csv`` rather than comparing them)::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lze: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release bars (``signoff run --release``, run ``release-4``) on the same database, with the recorded figures,
gave SIGNOFF PASS with 28 checks passing, the record's 19 items among them::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lze: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release build clean-5
---------------------

``make signoff THREADS=12`` ran in a fresh clone of commit 5980315 with an empty build folder and an empty
``HOME``, from 21:04 to 23:13 (128 minutes), and ended with exit 0. Stage times, from the logs' times: synthesis
and the scan stage 2 minutes, placement 10, clock tree 10, global route and repair 10, detailed route 17 (0
violations), ECO 40, post-route repair 12, views 3, the view checks, the floorplan and scan check and the
sign-off run 18, and the project's checks 7.

Its sign-off run, ``signoff-5``, compared the figures of ``runs/signoff.csv`` and gave SIGNOFF PASS with 28
checks passing, the record's 19 items among them::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lze: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every project check passed on the same database::

    slvt share: PASS, 6655 of 56793 cells (11.72%, limit 25%) in build/flow/final/lze.odb
    hold buffers: PASS, 2652 buffers of 206.1 um2 in 8646.1 um2 of cells (2.38%, limit under 8%) in build/flow/final/lze.odb
    scan shift: PASS, 512-513 flops in each of 16 chains, every group on its own phase, from all four counter values, 13 enables of the 12 memories low throughout, build/flow/final/lze.odb
    four-state reset: PASS, 659 checks of the control outputs, 0 with an unknown, s_axis_tready high in 184 samples once rst_n and presetn had acted
    bist netlist: PASS, 13 one-background runs (clean and a stuck bit in each of 12 macros) on build/flow/synth/lze.v
    bist netlist: PASS, 13 one-background runs (clean and a stuck bit in each of 12 macros) on build/flow/final/lze.odb
    ir load: PASS, VDD 2.59% VSS 2.29% (limit 3%) at 49.3 mW, 1.25 x the larger of workload 39.460 and shift 9.357 mW, on the grid of build/flow/pdn.odb

The floorplan and scan check passed (546,034 signal segments and 184,771 vias up from M1 pins judged), and so did
the LEF check and the Liberty checks at SS and FF.

The run repeats the two-part build of ``clean-4`` and ``post-route-4``. The clock tree's legalisation mirrored
21,255 cells where the kept log of ``clean-4`` says 21,254, and the HPWL after it differs by 0.3 um, but the
ECO's table matched row for row, its router again ended at 316 violations after a restart on DRT-1231, and the
post-route repair again read 197 nets, resized 8 cells, inserted 27 buffers and ended at 0 violations. The final
DEF has the same MD5 sum as that of ``post-route-4``. The two GDS files have the same length, and all 1,416 bytes
in which they differ lie in the date fields of the 236 library and structure headers. Of the 123 figures in sign-off's report
only the RTL simulation time differs from ``signoff-4b`` (11.39 against 12.15 s), and every check item but the
record, which ``signoff-4b`` could not yet compare, has the same status and text.

The ECO's router report of ``clean-5`` (``eco_drc.rpt``) holds 316 markers on 199 nets: 92 end-of-line
keep-outs, 78 shorts, 59 cut spacings, 52 metal spacings, 18 rechecks, 15 end-of-line spacings and 2 minimum
areas, 106 of them on M2, 64 on M3 and 56 on M4. 107 lie between x = 200 and 220 um, along the east edge of the
literal memory column, and the nets with the most markers are VSS (48), VDD (18) and buffers that the ECO made
(``net7727``, ``net7702``, ``net7647``). This count was read from the report; no trial has yet removed the cause
inside the ECO, and the post-route repair's router, which reroutes those nets, ends at 0.

The release bars on the same database, ``signoff run --release`` with its own output folder (run
``release-5``), gave:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lze: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone without the locked limits beside it. ``signoff lock`` in the working
checkout, where they are, gave LOCK PASS (0 of 1 locked files missing or changed), and ``make function``, which CI
runs, includes the lock check. The design is signed off by ``clean-5``, ``signoff-5`` and ``release-5``. The one row in
``signoff/pending`` is the IR load, which sign-off's ``ir`` check cannot take; the project's estimate in the same
run meets the 3% target on both rails.
