Second pass: synthesis names, ECO routing and a clean start
============================================================

This pass worked on the misses of run ``signoff-1``. It changed synthesis so that the rtl comparison pairs
every register, mended the ECO stage, which could not route, measured shift power, drew the congestion map,
and started ``make signoff`` in a checkout whose build folder was empty. All runs used 8 threads unless stated.

Register names in synthesis
---------------------------

The rtl check of run ``signoff-1`` left 258 RTL registers and 224 netlist registers without a partner, and
with them 3,675 registers whose next state it could not match. The memory pass inside Yosys's ``synth``
widened each two-word array (``slot_distance``, ``b_window`` and 13 others) into one word of twice the width,
so that word 1 came out as ``x[0][W..2W-1]``, and it folded the registers at 11 read ports into their array,
which left them as unnamed flops (``_94017_`` to ``_94027_``). The check reads the RTL word by word. Synthesis
now maps arrays to flops right after reading, with ``memory -nowiden -nordff`` in
``flow/synth_canonicalize.tcl``, for 0.08% more synthesised area.

``signoff run --only rtl`` on databases of run ``clean-1`` (below):

.. list-table::
   :header-rows: 1

   * - run
     - database
     - result
   * - ``rtl-4``
     - scan-stitched, before placement
     - every item passes (85 s)
   * - ``rtl-3``
     - clock tree
     - registers and macros pass; clocks fail on 638 lookahead registers
   * - ``rtl-5``
     - clock tree, clones merged back
     - every item passes (73 s)

The clock miss of ``rtl-3`` came from the tree builder, which cloned the group 3 clock mux
(``clone_1_u_test_clocks.u_group_mux3.u_mode_select`` and ``u_test_select``) because its sinks lie far
apart. A clone is not in the RTL, so the clocks behind it no longer matched. Holding the mux cells with
``set_dont_touch`` stopped the tree builder with ODB-0370, so ``flow/cts.tcl`` now moves each clone's loads
back to the original cell and removes the clone. ``rtl-5`` is that stage's tree without the repairs that follow
it.

ECO routing
-----------

Run ``eco-2`` repeated the ECO of the first pass on the finished database of ``signoff-1``. Its router counted
1,086,143 violations at 30% of its first pass, at 37 GB, and was stopped. ``extract_parasitics`` drops the
router's patches from the wires in memory: the first 20,000 nets of that database held 36,275 patch
rectangles before extraction and none after it. The ECO now extracts in an OpenROAD session of its own
(``flow/extract.tcl``) and reads the SPEF.

Hold repair had stopped at -125.1 ps on the path from ``scan_in[4]`` with 220 plain buffers. The HB delay
cells, which the platform's list of cells not to use bars with every ``*xp*`` cell, are now allowed for hold
repair only.

.. list-table::
   :header-rows: 1

   * - figure, ECO's own extracted view
     - ``eco-1``
     - ``eco-3``
   * - setup WNS before, after repair (ps)
     - -152.6, -33.4
     - -152.6, -33.4
   * - hold WNS before, after repair (ps)
     - -235.1, -125.1
     - -235.1, -28.6
   * - hold buffers added, share of cell area
     - 220, 4.92%
     - 62, 3.99%
   * - touched nets, wires removed
     - 7,132, 3,287
     - 4,085, 2,191
   * - router violations after its first and second pass
     - killed at 20% of the first
     - 9,113 and 1,070

Run ``eco-3`` then stopped with ``[ERROR DRT-1231] Pin u_packer.m_axis_tdata\[61\]$_SDFF_PN0_/SI does not have
access point`` after 61 minutes, on a net that the ECO had not touched. The stage now captures the router's
messages, removes the wires of the net on each such pin, and starts the router again, once for any pin.

Run ``eco-4`` restarted past that pin and completed in 1 h 47 min, 35 GB at its peak. Its router went from
10,094 violations after the first pass to 994 after the fourth and stayed at 994 to its 64th (591 metal
spacing, 133 shorts, 133 end-of-line keep-out, mostly on M1 and M2). The stage printed ``router violations:
0``, which was wrong: inside ``tee`` the router's report path was not substituted, so the report went to a
file named ``$drc_report`` and the stage counted a missing file as clean. The stage now builds the router's
command as a list and takes the count from the router's own last message, and it stops when there is none
(seen to stop on a log without one); ``flow/detail.tcl`` counts the same way. Sign-off's routing check on this
database (run ``signoff-2``, below) found only the five M4 violations at the stacked macros, so most of the
router's 994 markers are not violations by sign-off's checker. Its own extraction after the edits::

    slack after the ECO, slow: setup WNS -176.2 ps TNS -35183.8 ps, hold WNS -25.4 ps TNS -25.4 ps
    slack after the ECO, fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -41.8 ps TNS -141.1 ps

Hold is nearly repaired, but setup came out worse than before the ECO (-152.6 ps, TNS -9.2 ns), because the
repair judged the rerouted nets on global-route parasitics. The hand-off views were then written from its
database, one corner a session (``flow/views.tcl``): LEF, Liberty at SS, TT and FF, netlist, SDC, SPEF and
pin order, in 3 minutes. The worst slack in each view's session is -176.2 ps of setup at SS, and -25.4, -33.3
and -41.8 ps of hold at SS, TT and FF.

Whole sign-off run after the ECO
--------------------------------

Run ``signoff-2``: ``signoff run signoff/lze.toml`` whole on the database of ``eco-4``, with its GDS streamed
beside the DEF and the synthesis netlist of ``signoff-1``, in every mode at SS, TT and FF. It took 26 minutes::

    SIGNOFF FAIL lze (not signed off): 23 passed; failed: electrical; open: rtl, routing, slack, clocks,
    record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=8876.1 wire_length_um=7.5265e+05 power_mw=44.03 period_ns=1.25
    setup_slack_ns=-0.34896 hold_slack_ns=-0.13133

``electrical`` failed only because its capacitance miss was gone while a pending row still named it; that row
has been removed, so every other miss stands on the pending list.

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-1`` (ps)
     - ``signoff-2`` (ps)
     - worst path in ``signoff-2``
   * - setup, func, SS
     - -152.6, 274 endpoints
     - -349.0, 708 endpoints
     - ``scan_in[4]`` to ``a_shift_hot[0][1]/SI``, through the ECO's delay cells
   * - hold, func, worst corner
     - -68.3 (FF)
     - -17.4 (FF), 4 endpoints
     - ``fetch_line[7]`` to ``u_history1`` address
   * - hold, shift, worst corner
     - -68.3 (FF)
     - -61.4 (SS), 1 endpoint
     - ``rst_n`` to ``u_rst_sync.first_stage``
   * - hold, capture, worst corner
     - -172.6 (SS)
     - -38.7 (SS), 3 endpoints; met at FF
     - ``rst_n`` to ``u_rst_sync.first_stage``
   * - output hold, shift
     - -128.9 (SS)
     - -131.3 (SS), 35 of 125
     - ``apb_prdata[18]``
   * - output hold, capture
     - -75.0 (SS)
     - -73.9 (SS); met at FF
     - ``scan_out[11]``
   * - slew, SS
     - 349 pins, worst 526
     - 52 pins, worst 434
     - group 1 clock mux input
   * - capacitance
     - one output, 25.4 fF
     - met
     - 
   * - clock slew, TT
     - 148, 60 pins
     - 148, 67 pins
     - ``u_packer.side_count[61][2]`` clock pin
   * - port skew, func and capture
     - 67 and 189
     - 70.5 and 182.8
     - ``b_window[0][100]``

Setup met in shift and capture at every corner, and in func at TT and FF. Hold repair with the delay cells
closed most hold misses, but on the path from ``scan_in[4]``, whose input budget in func is 0.5 ns, the delay
it added now breaks setup by 349 ps. The flow's constraints timed ``scan_in`` against ``tclk`` (2.5 ns) only, so
the ECO never saw the func budget. They now time the scan inputs against ``clk`` with the func budget as well
(commit c806d4f); on the placed database of ``clean-1`` the path from ``scan_in[4]`` then reads 535.9 ps of
setup slack against ``clk``. No ECO has run with it yet. The five
M4 violations remain, since this database was placed before the stack gap, and ``rtl`` still fails, since it
was synthesised before the synthesis fix. The IR drop at the workload's power was 2.85%, and the power 44.03 mW.

Areas of the ECO database, from ``scripts/area_report.tcl``::

    standard cells 58679, 8876.1 um2; taps 235.8 um2; cells with taps 9111.8 um2
    macros 17509.7 um2; fill and decap 20108.9 um2 (left out)
    die 282.00 x 188.00 um, core 277.02 x 183.60 um, core less keep-out 50097.4 um2
    utilization 53.1% (cells, taps and macros over the core less the keep-out)
    at 53% and 1.5:1: core 276.6 x 184.4 um, die 281.5 x 188.8 um

Shift power and the IR load
---------------------------

``make shift-power`` (``tests/netlist/shift_power.sh``) shifts random data through every chain of the
finished database of ``signoff-1`` in Verilator, each group on its own phase at a ``tclk`` of 2.5 ns, and
reads two windows of 256 group pulses into OpenSTA at SS with the shift constraints::

    shift power: PASS, 9.348 mW at SS (sequential 1.442, combinational 2.090, clock 0.766, macro 5.051 mW),
    windows 9.354 and 9.342 mW, 2 x 256 group pulses after 530 at tclk 2.50 ns, extracted from the routing

The workload draws more. Its 43.96 mW in ``signoff-1`` hold 29.72 mW of Liberty macro power and 14.24 mW of
cells, so with the specified SRAM powers (25.0 mW for the twelve macros) the IR load is 1.25 x 39.24 =
49.1 mW. The grid estimate at that load, on the power grid of commit e516f82::

    IR load 49.1 mW: memories 25.0 mW, cells 14.2 mW, factor 1.25
    rail VDD: worst 21.8 mV (3.46%), mean 5.9 mV, 13 of 54780 cell pins over 3%
    rail VSS: worst 17.7 mV (2.81%), mean 5.2 mV, 0 of 54780 cell pins over 3%

VDD misses the 3% target by 0.46 points. Shift power has no glitches in a zero-delay simulation, and the
macros' idle clock energy comes from the typical-only fakeram views.

Congestion map
--------------

``make congestion`` draws the usage over capacity of each GCell that the last global route stored in the
database, from an OpenROAD GUI session on Qt's offscreen platform. ``congestion.png`` is the global-route
database of run ``route-5``: no GCell is over capacity, the mean is 70% over all layers, and the band of compare
lanes between the two history columns is the fullest open area. Macro interiors read as full, since their
tracks are blocked.

Clean start
-----------

Run ``clean-1`` ran ``make signoff`` in a fresh clone of commit e516f82 with an empty build folder. Stage
times: synthesis 2 minutes, floorplan, grid and scan 1 minute, placement 16 minutes, clock tree 55 minutes,
global route and clock balance 11 minutes. The clock tree was much worse than in run ``cts-3``::

    slack after the tree, slow: setup WNS -225.2 ps TNS -17054.0 ps, hold WNS -297.3 ps TNS -25905.7 ps
    slack after repair, slow: setup WNS -10.3 ps TNS -24.4 ps, hold WNS -130.8 ps TNS -949.4 ps
    slack at global route, slow: setup WNS -871.4 ps TNS -555227.8 ps, hold WNS -382.3 ps TNS -10907.1 ps

Placement itself was no worse than before (-9.7 ps after repair against -29.1 ps). The worst path after the
tree launches from ``u_coder.u_store.literal_tag_address[3]``, whose gated clock arrives at 826.8 ps, and is
captured at 439.0 ps. The global-route miss is the same with the old layer adjustment of 0.25 on every layer
(-897.4 ps on the same tree, a diagnostic session), so the new adjustments on M2 and M3 are not its cause.
The run was stopped in the repair at global route, since the detailed-routing gate at -62 ps could not be
reached from there.

Run ``clean-2`` continued in the same checkout at commit a588caf, with the stages up to placement kept, since
their inputs were unchanged, and the clock mux clones merged back. Its clock tree took 53 minutes and ended at
-14.4 ps of setup and -103.7 ps of hold. Global route then read -986.1 ps, and -1,186.2 ps after the clock
balance, which inserted 109 buffers. The run was stopped there.

The cause lies in the tree. The worst path of ``clean-1``'s tree, with every clock buffer listed, shows the
tree builder's latency balancing for ``tclk`` at work below the group 3 mux, which carries both clocks: the mux
output drives 34.8 fF with a slew of 287 ps, and eleven buffers named ``delaybuf_*_tclk`` stand on the ``clk``
path below it. The launch register behind group 3 is clocked at 834 ps, and the capture register behind
group 2 at 410 ps::

     3   34.8  286.6  128.8  314.3 ^ u_test_clocks.u_group_mux3.u_mode_select/Y (AO22x2_ASAP7_75t_R)
     1    1.9   24.8   90.5  404.8 ^ delaybuf_245_tclk/Y (BUFx12_ASAP7_75t_L)
     ...
                26.7    1.3  834.2 ^ u_coder.u_store.literal_tag_macro$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)

The tree of ``cts-3`` held 43 delay buffers, 22 of them for ``tclk``; that of ``clean-2`` holds 559, 481 for ``tclk``. Keeping the tree builder from balancing ``clk`` against ``tclk``
through the group muxes is the first work of the next pass. A first trial on ``clean-1``'s placement, the tree
alone with ``set_cts_config -skip_nets tclk``, read -84.3 ps of setup and -247.5 ps of hold after the tree,
with no delay buffer for ``tclk`` but 778 for ``clk``, so it is a lead and not yet a fix.

Not done
--------

``make signoff`` has not run to its end from a clean checkout: the flow as it stands takes about seven hours,
longer than a working session, and the clock tree of ``clean-1`` and ``clean-2`` could not reach the
detailed-routing gate. The stacked-macro gap, the new layer adjustments, the router on 12 threads and the
constraint on the scan inputs have not yet met a detailed route, and the synthesis fix has not yet met a whole
sign-off run on a routed database. Each of the ECO's own figures rests on the flow's constraints, which differ
from the sign-off modes'.
