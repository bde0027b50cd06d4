Known risks on the ECO database of run clean-3
==============================================

The specification names four risks: the range coder's two-cycle loop, the chain walk's one-cycle loop, the
history buses that fan out to every compare lane, and shift hold repair on short scan hops, which must not cost
functional setup. All of them must close under the SLVT cap. ``make risk-report``
(``scripts/views/risk_report.tcl``) measures them on the final database at SS in func, with the sign-off
constraints of that mode and the SPEF of the hand-off views. The figures below come from the ECO database of
run ``clean-3`` and will be replaced by those of the next full run.

Loops
-----

Each stage of a loop is a register-to-register path of one ``clk`` cycle, so a loop's figure is the worst setup
slack of its stages. The range coder's first stage splits the range by the probability into ``bound_sum`` and
``bound_carry``. The second adds them into ``low`` and ``range`` and normalises. The chain walk reads a link from
a 2048x39 macro and either drives the next address and chip enable back into a chain macro or queues a
candidate in the walker's registers. The history broadcast runs from the read data of the four history macros to the compare pipes.

::

    loop range coder, split of the range: slack 194.0 ps, u_coder.u_range_coder.normalise_pending$_SDFF_PN0_/QN to u_coder.u_range_coder.bound_sum[10]$_DFFE_PP_/D
    loop range coder, update of low and range: slack 158.0 ps, u_coder.u_range_coder.range[13]$_SDFFE_PN1P_/QN to u_coder.u_range_coder.range_small$_SDFFE_PN0P_/D
    loop chain walk, link to the next address: slack 150.5 ps, u_chain1.u_macro/rd_out[3] to u_chain0.u_macro/ce_in
    loop chain walk, link to the walker's registers: slack 69.3 ps, u_chain1.u_macro/rd_out[3] to u_front.u_match.u_chain_walk.queue[5][0]$_DFFE_PP_/D
    loop history broadcast to the lanes: slack 685.0 ps, u_history2.u_macro/rd_out[59] to u_front.u_match.pair_data[187]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Loop stage, SS, func
     - Slack (ps)
     - Worst path
   * - Range coder, split of the range
     - 194.0
     - ``normalise_pending`` to ``bound_sum[10]``, through the carry-save rows
   * - Range coder, update of ``low`` and ``range``
     - 158.0
     - ``range[13]`` to ``range_small``, the normalisation flag
   * - Chain walk, link to the next address
     - 150.5
     - ``u_chain1`` read data to the chip enable of ``u_chain0``
   * - Chain walk, link to the walker's registers
     - 69.3
     - ``u_chain1`` read data to ``queue[5][0]``
   * - History broadcast to the lanes
     - 685.0
     - ``u_history2`` read data to ``pair_data[187]``

Every loop closes. The chain walk is the tightest, at 69.3 ps, and its figures rest on the typical-only fakeram
views with their 10% derate, so they are estimates. The history broadcast has the most margin, and its worst path
ends at the line-pair registers (``pair_data``) of the compare pipes. The worst path of the design (-8.7 ps in run
``signoff-3``) lies on none of these loops.

Hold repair on scan paths
-------------------------

A repair cell is a delay cell (HB1xp67 to HB4xp67, which only the ECO's hold repair may use) or a buffer that
hold repair named ``hold<n>``. The report follows each chain of repair cells to the pins where it ends. A chain
that ends on a scan-in pin was put there, at least in part, for shift hold. The check fails when such a chain
reaches the D pin of a flop, or when func setup fails through one of its cells or on the net of the cell that
drives it.

::

    scan delay cells: 871 repair cells on scan-in paths (91 HB4xp67_ASAP7_75t_R, 780 BUFx2_ASAP7_75t_R), 66.1 um2; 45 of them also reach logic inputs; 2073 repair cells on functional paths only
    scan delay check: PASS, 0 reach a functional D input; worst func setup slack through them 148.8 ps at hold5527/A, on their drivers' nets 6.4 ps at u_front.u_match.a_first_odd\[0\]$_DFF_P_/QN

The check passes on run ``clean-3``. 871 repair cells sit on scan-in paths, 91 of them delay cells of the ECO,
66.1 um2 in all, against 8,606.3 um2 of cells. 45 of them also drive gate inputs beside scan-in pins, and func setup
through any of the 871 has 148.8 ps of slack at worst. The tightest net that carries such a chain, the output of
``u_front.u_match.a_first_odd[0]``, keeps 6.4 ps. How much of that net's slack the repair cells' load takes is not
measured.

The check fails on the ECO database of run ``eco-4``. Its hold repair, with the scan inputs timed against
``tclk`` alone, had put delay cells on ``scan_in[4]``, and timed in func against ``clk`` they cost the 349.0 ps of
func setup that run ``signoff-2`` reported::

    scan delay cells: 951 repair cells on scan-in paths (1 BUFx6f_ASAP7_75t_R, 459 HB4xp67_ASAP7_75t_R, 491 BUFx2_ASAP7_75t_R), 82.8 um2; 87 of them also reach logic inputs; 3295 repair cells on functional paths only
    scan delay check: FAIL, 0 reach a functional D input; worst func setup slack through them -349.0 ps at hold10313/A, on their drivers' nets -349.0 ps at input196/Y

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, SS, func
     - ``eco-4``
     - ``clean-3``
   * - Repair cells on scan-in paths
     - 951
     - 871
   * - Delay cells (HB4xp67) among them
     - 459
     - 91
   * - Of them, also reaching logic inputs
     - 87
     - 45
   * - Reaching a functional D input
     - 0
     - 0
   * - Worst func setup slack through them (ps)
     - -349.0
     - 148.8
   * - Worst func setup slack on their drivers' nets (ps)
     - -349.0
     - 6.4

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
     - 1,036
     - 3,846
     - 26.9%
   * - Range coder
     - 797
     - 3,381
     - 23.6%
   * - Chain walk
     - 121
     - 764
     - 15.8%
   * - Compare lanes
     - 2,708
     - 18,679
     - 14.5%
   * - Memory inputs
     - 1,008
     - 7,937
     - 12.7%
   * - Memory BIST
     - 36
     - 372
     - 9.7%
   * - Coder
     - 107
     - 1,320
     - 8.1%
   * - APB
     - 86
     - 1,153
     - 7.5%
   * - Probability store
     - 404
     - 7,259
     - 5.6%
   * - Ingest
     - 103
     - 4,178
     - 2.5%
   * - Lookahead
     - 89
     - 3,863
     - 2.3%
   * - Packer
     - 43
     - 2,118
     - 2.0%
   * - Test clocks
     - 3
     - 15
     - 20.0%
   * - Other registers (synchronisers)
     - 3
     - 23
     - 13.0%
   * - Port buffers
     - 3
     - 240
     - 1.2%
   * - Reaches no register (clock tree, ties)
     - 123
     - 1,359
     - 9.1%
   * - All units
     - 6,670
     - 56,507
     - 11.80%

The block is at 11.80% against the cap of 25%. The selector and the range coder carry the most SLVT, at 26.9%
and 23.6% of their own cells. The cap is on the whole block, so a unit above 25% breaks no limit, and the cap
leaves room for 7,456 more SLVT cells at this cell count. The attribution by nearest endpoint gives shared logic
to one unit only, so a unit's share is an estimate.

Not covered
-----------

- The loops are judged at SS in func only. The test modes, TT and FF are judged by sign-off's own run.
- The report runs on one database at a time, and its figures were not taken on the clock-tree or global-route
  databases.
- The check names repair cells by master and by the instance names that OpenROAD's hold repair gives. A
  repair buffer renamed by a later step would not be counted.
