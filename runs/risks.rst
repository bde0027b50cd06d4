Known risks on the final database of run post-route-4
=====================================================

The specification names four risks: the range coder's two-cycle loop, the chain walk's one-cycle loop, the
history buses that fan out to every compare lane, and shift hold repair on short scan hops, which must not cost
functional setup. All of them must close under the SLVT cap. ``make risk-report``
(``scripts/views/risk_report.tcl``) measures them on the final database at SS in func, with the sign-off
constraints of that mode and the SPEF of the hand-off views. The figures below come from the final database of
run ``post-route-4`` (the post-route repair on the ECO database of ``clean-4``), and those of the ECO database of
run ``clean-3`` stand beside them where they moved.

Loops
-----

Each stage of a loop is a register-to-register path of one ``clk`` cycle, so a loop's figure is the worst setup
slack of its stages. The range coder's first stage splits the range by the probability into ``bound_sum`` and
``bound_carry``. The second adds them into ``low`` and ``range`` and normalises. The chain walk reads a link from
a 2048x39 macro and either drives the next address and chip enable back into a chain macro or queues a
candidate in the walker's registers. The history broadcast runs from the read data of the four history macros to the compare pipes.

::

    loop range coder, split of the range: slack 210.7 ps, u_coder.u_range_coder.normalise_pending$_SDFF_PN0_/QN to u_coder.u_range_coder.bound_carry[23]$_SDFFCE_PP0P_/D
    loop range coder, update of low and range: slack 267.8 ps, u_coder.u_range_coder.bound_carry[10]$_SDFFCE_PP0P_/QN to u_coder.u_range_coder.low[31]$_SDFFE_PN0P_/D
    loop chain walk, link to the next address: slack 95.0 ps, u_chain1.u_macro/rd_out[22] to u_chain0.u_macro/ce_in
    loop chain walk, link to the walker's registers: slack 54.5 ps, u_chain1.u_macro/rd_out[22] to u_front.u_match.u_chain_walk.queue[5][0]$_DFFE_PP_/D
    loop history broadcast to the lanes: slack 674.6 ps, u_history2.u_macro/rd_out[11] to u_front.u_match.pair_data[139]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Loop stage, SS, func
     - ``post-route-4`` (ps)
     - ``clean-3`` (ps)
     - Worst path in ``post-route-4``
   * - Range coder, split of the range
     - 210.7
     - 194.0
     - ``normalise_pending`` to ``bound_carry[23]``, through the carry-save rows
   * - Range coder, update of ``low`` and ``range``
     - 267.8
     - 158.0
     - ``bound_carry[10]`` to ``low[31]``
   * - Chain walk, link to the next address
     - 95.0
     - 150.5
     - ``u_chain1`` read data to the chip enable of ``u_chain0``
   * - Chain walk, link to the walker's registers
     - 54.5
     - 69.3
     - ``u_chain1`` read data to ``queue[5][0]``
   * - History broadcast to the lanes
     - 674.6
     - 685.0
     - ``u_history2`` read data to ``pair_data[139]``

Every loop closes. The chain walk is the tightest, at 54.5 ps, and its figures rest on the typical-only fakeram
views with their 10% derate, so they are estimates. The history broadcast has the most margin, and its worst path
ends at the line-pair registers (``pair_data``) of the compare pipes. The worst path of the design (+10.7 ps in
run ``signoff-4b``, the read of the probability store) lies on none of these loops.

Hold repair on scan paths
-------------------------

A repair cell is a delay cell (HB1xp67 to HB4xp67, which only the ECO's hold repair may use) or a buffer that
hold repair named ``hold<n>``. The report follows each chain of repair cells to the pins where it ends. A chain
that ends on a scan-in pin was put there, at least in part, for shift hold. The check fails when such a chain
reaches the D pin of a flop, or when func setup fails through one of its cells or on the net of the cell that
drives it.

::

    scan delay cells: 781 repair cells on scan-in paths (173 HB4xp67_ASAP7_75t_R, 608 BUFx2_ASAP7_75t_R), 62.0 um2; 33 of them also reach logic inputs; 1871 repair cells on functional paths only
    scan delay check: PASS, 0 reach a functional D input; worst func setup slack through them 283.2 ps at hold5570/A, on their drivers' nets 14.7 ps at u_mbist.bist_invert$_SDFF_PN0_/QN

The check passes on run ``post-route-4``. 781 repair cells sit on scan-in paths, 173 of them delay cells, 62.0
um2 in all, against 8,646.1 um2 of cells. 33 of them also drive gate inputs beside scan-in pins, and func setup
through any of the 781 has 283.2 ps of slack at worst. The tightest net that carries such a chain, the output of
``u_mbist.bist_invert``, keeps 14.7 ps. How much of that net's slack the repair cells' load takes is not
measured. On the ECO database of run ``clean-3`` the check passed with 871 repair cells, 91 delay cells, 148.8 ps
through them and 6.4 ps on their drivers' nets.

The check fails on the ECO database of run ``eco-4``. Its hold repair, with the scan inputs timed against
``tclk`` alone, had put delay cells on ``scan_in[4]``, and timed in func against ``clk`` they cost the 349.0 ps of
func setup that run ``signoff-2`` reported::

    scan delay cells: 951 repair cells on scan-in paths (1 BUFx6f_ASAP7_75t_R, 459 HB4xp67_ASAP7_75t_R, 491 BUFx2_ASAP7_75t_R), 82.8 um2; 87 of them also reach logic inputs; 3295 repair cells on functional paths only
    scan delay check: FAIL, 0 reach a functional D input; worst func setup slack through them -349.0 ps at hold10313/A, on their drivers' nets -349.0 ps at input196/Y

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, SS, func
     - ``eco-4``
     - ``clean-3``
     - ``post-route-4``
   * - Repair cells on scan-in paths
     - 951
     - 871
     - 781
   * - Delay cells (HB4xp67) among them
     - 459
     - 91
     - 173
   * - Of them, also reaching logic inputs
     - 87
     - 45
     - 33
   * - Reaching a functional D input
     - 0
     - 0
     - 0
   * - Worst func setup slack through them (ps)
     - -349.0
     - 148.8
     - 283.2
   * - Worst func setup slack on their drivers' nets (ps)
     - -349.0
     - 6.4
     - 14.7

SLVT share by unit
------------------

Synthesis is flat, so only registers keep their unit's name. The report gives each logic cell the unit of the
nearest register, clock gate or memory that its output reaches, by one search backwards from all of them at
once. Logic that feeds a memory's inputs counts under the memory inputs, the port buffers under their own
heading, and cells that reach no register (mostly the clock tree) apart. Taps and fill are left out, so the
total is the count of the project's SLVT check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - SLVT cells
     - Cells
     - Share
   * - Selector
     - 1,047
     - 3,891
     - 26.9%
   * - Range coder
     - 802
     - 3,165
     - 25.3%
   * - Chain walk
     - 122
     - 768
     - 15.9%
   * - Compare lanes
     - 2,706
     - 18,741
     - 14.4%
   * - Memory inputs
     - 962
     - 7,962
     - 12.1%
   * - Memory BIST
     - 34
     - 321
     - 10.6%
   * - Coder
     - 116
     - 1,330
     - 8.7%
   * - APB
     - 85
     - 1,204
     - 7.1%
   * - Probability store
     - 402
     - 7,224
     - 5.6%
   * - Ingest
     - 106
     - 4,378
     - 2.4%
   * - Lookahead
     - 85
     - 3,888
     - 2.2%
   * - Packer
     - 42
     - 2,154
     - 1.9%
   * - Test clocks
     - 3
     - 15
     - 20.0%
   * - Other registers (synchronisers)
     - 3
     - 27
     - 11.1%
   * - Port buffers
     - 2
     - 240
     - 0.8%
   * - Reaches no register (clock tree, ties)
     - 138
     - 1,485
     - 9.3%
   * - All units
     - 6,655
     - 56,793
     - 11.72%

The block is at 11.72% against the cap of 25% (11.80% on the ECO database of ``clean-3``). The selector and the
range coder carry the most SLVT, at 26.9% and 25.3% of their own cells. The cap is on the whole block, so a unit
above 25% breaks no limit, and the cap leaves room for 7,543 more SLVT cells at this cell count. The attribution by nearest endpoint gives shared logic
to one unit only, so a unit's share is an estimate.

Not covered
-----------

- The loops are judged at SS in func only. The test modes, TT and FF are judged by sign-off's own run.
- The report runs on one database at a time, and its figures were not taken on the clock-tree or global-route
  databases.
- The check names repair cells by master and by the instance names that OpenROAD's hold repair gives. A
  repair buffer renamed by a later step would not be counted.
