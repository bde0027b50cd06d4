Metal fix on release 1.1's database (not released)
==================================================

This work put interface revision 2 (``ID`` 0x4C5A4502 and ``BIST_STATUS`` bit 18, ``fail``) in metal and vias
alone on the final database of release 1.1. It was not released: the metal fix still left spacing faults that
sign-off's ``routing`` and ``drc`` checks found (below). Release 1.2 is instead a new layout from the RTL, which
carries revision 2 and the mends of ``engine_busy``, ``BLOCKS_IN`` and the scan port timing
(``release_1_2.rst``). The scripts of the metal fix stay in the tree outside the build and CI: ``flow/metal_fix.mk``,
``flow/metal_fix.py``, ``flow/metal_fix_timing.tcl``, ``flow/gds_checks.mk``, ``flow/base_1_1.digest``,
``scripts/base/``, ``scripts/checks/gds_layers*`` and ``eco/metal_fix.edits``. They run as ``make signoff`` at
commit abf1348, where the Makefile includes them. This record gives the state of the working build then.

Base
----

``scripts/base/rebuild`` unpacks commit 98cc55b from the history and runs its own flow at 12 threads. Run
``base-1`` (a fresh clone of 98cc55b, ``make THREADS=12 build/flow/post_route.odb``, 110 minutes) gave the final
DEF of ``clean-6`` byte for byte::

    base: PASS, the final DEF of commit 98cc55b equals release 1.1's (MD5 3937a43bc185fe265b8106fbf5e7c8b3)

``flow/base_1_1.digest`` holds the MD5 of that DEF, whole and by section. A copy of the digest with one section
changed made the stage stop and name the section, and a clone made with ``--depth 1`` stopped with::

    base: FAIL, commit 98cc55b3065d5970a3d11c950124b47c0e960b1d of release 1.1 is not in this clone's history; clone the repository without --depth, or fetch that commit

The edits
---------

``eco/metal_fix.edits`` holds 86 edits on 28 spare cells of six groups, 10 ``branch`` lines, and the three
register pins that move (``D`` of ``u_apb.apb_prdata[0]``, ``[1]`` and ``u_apb.u_engine.response[18]``). The
groups were chosen by place from ``views/lze_spares.csv``, among those whose tie nets lie on M1 to M3 (case M2).
Each spare cell's inputs and output:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Spare cell
     - Inputs
     - Output net
   * - ``spare_x180_y13_nor2_0``
     - A ``_26419_``, B ``_26448_``
     - ``eco_id_read``
   * - ``spare_x180_y13_aoi21``
     - A1 ``eco_id_read``, A2 ``_26442_``, B ``_08463_``
     - ``eco_prdata1_n``
   * - ``spare_x180_y13_inv_1``
     - A ``eco_prdata1_n``
     - ``eco_prdata1``
   * - ``spare_x180_y13_nand2_0``
     - A ``_26424_``, B ``net4946``
     - ``eco_id_response_n``
   * - ``spare_x180_y13_nand2_1``
     - A ``_08047_``, B ``_04581_``
     - ``eco_id_hold_n``
   * - ``spare_x203_y13_nand2_0``
     - A ``eco_id_response_n``, B ``eco_id_hold_n``
     - ``eco_id_unused_data_n``
   * - ``spare_x203_y13_nor2_0``
     - A ``_07995_``, B ``_07994_``
     - ``eco_id_unused_state``
   * - ``spare_x203_y13_nand2_1``
     - A ``eco_id_read``, B ``eco_id_unused_state``
     - ``eco_id_unused_read_n``
   * - ``spare_x203_y13_nor2_1``
     - A ``eco_id_unused_read_n``, B ``eco_id_unused_data_n``
     - ``eco_id_unused_read``
   * - ``spare_x180_y13_inv_0``
     - A ``eco_id_read``
     - ``eco_id_read_n``
   * - ``spare_x203_y13_aoi21``
     - A1 ``eco_id_read_n``, A2 ``_26517_``, B ``eco_id_unused_read``
     - ``eco_prdata0_n``
   * - ``spare_x180_y13_nor2_1``
     - A ``eco_prdata0_n``, B ``_08137_``
     - ``eco_prdata0``
   * - ``spare_x203_y98_nand2_0``
     - A ``_00835_``, B ``_01597_``
     - ``eco_fail_history01``
   * - ``spare_x203_y98_nand2_1``
     - A ``_01479_``, B ``_01403_``
     - ``eco_fail_history23``
   * - ``spare_x203_y98_nor2_0``
     - A ``eco_fail_history01``, B ``eco_fail_history23``
     - ``eco_fail_history_n``
   * - ``spare_x203_y69_nand2_0``
     - A ``_00872_``, B ``_01767_``
     - ``eco_fail_heads_chain1``
   * - ``spare_x203_y69_aoi21``
     - A1 ``net7554``, A2 ``net7496``
     - ``eco_fail_chain0_probs0``
   * - ``spare_x203_y69_nor2_0``
     - A ``eco_fail_heads_chain1``, B ``eco_fail_chain0_probs0``
     - ``eco_fail_tables_n``
   * - ``spare_x203_y69_oai21``
     - A1 ``eco_fail_history_n``, A2 ``eco_fail_history_n``, B ``eco_fail_tables_n``
     - ``eco_fail_west``
   * - ``spare_x203_y69_inv_0``
     - A ``eco_fail_west``
     - ``eco_fail_west_n``
   * - ``spare_x246_y69_nand2_0``
     - A ``_00584_``, B ``_01466_``
     - ``eco_fail_literals``
   * - ``spare_x246_y69_nand2_1``
     - A ``_01693_``, B ``_01652_``
     - ``eco_fail_probs1_output``
   * - ``spare_x246_y69_nor2_0``
     - A ``eco_fail_literals``, B ``eco_fail_probs1_output``
     - ``eco_fail_east_n``
   * - ``spare_x246_y69_inv_0``
     - A ``_25808_``
     - ``eco_status_read``
   * - ``spare_x263_y69_nand2_0``
     - A ``net2668``, B ``eco_status_read``
     - ``eco_status_serve_n``
   * - ``spare_x263_y69_aoi21``
     - A1 ``eco_fail_west_n``, A2 ``eco_fail_east_n``, B ``eco_status_serve_n``
     - ``eco_fail_bit``
   * - ``spare_x263_y69_nor2_0``
     - A ``_08229_``, B ``eco_fail_bit``
     - ``eco_response18_n``
   * - ``spare_x263_y69_inv_1``
     - A ``eco_response18_n``
     - ``eco_response18``

The tapped nets of release 1.1 and their functions were found by evaluating each register's next-state cone
of the 1.1 netlist over every input and register value, in a session script that is not kept. Sign-off's
``equiv`` (against the synthesis of the 1.2 RTL) and ``rtl`` (against the 1.2 RTL) passed on the fix (run
``fix-logic``, below), which proves the whole edit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Net
     - Function in the 1.1 netlist
   * - ``_26419_``, ``_26448_``
     - Inverted: local read accepted in IDLE; address index 0
   * - ``_26442_``
     - IDLE and out of the ``pclk`` reset
   * - ``_26517_``, ``_08463_``, ``_08229_``
     - Next state of ``apb_prdata[0]``, ``apb_prdata[1]`` and ``response[18]``
   * - ``_26424_``, ``_08047_``
     - Synchronised acknowledge, and its inverse
   * - ``net4946``, ``_04581_``
     - Inverted ``response[0]`` (at its repeater) and inverted ``apb_prdata[0]``
   * - ``_07995_``, ``_07994_``, ``_08137_``
     - Inverted outputs of ``u_apb.state[0]``, ``state[1]`` and the synchronised ``presetn``
   * - twelve flag nets
     - Inverted fail flags, at the registers' outputs and for ``u_chain0`` and ``u_probs0`` at their
       repeaters west of the macro column (``net7554``, ``net7496``)
   * - ``_25808_``, ``net2668``
     - Inverted request index 3, and serve

Bit 0 of an ``ID`` read also takes, in the unused code of the APB state register, the value that the
resynthesised netlist gives there (``spare_x203_y13``). Without it, sign-off's ``equiv`` failed on
``apb_prdata[0]`` (run ``fix-logic``, first pass), since it compares next states in every code and the 1.1
synthesis and the 1.2 resynthesis differ only there (16 input combinations, found by the same evaluation; case
M4).

Routing
-------

The fix routes the 37 nets that lost a pin again whole (the six tie nets, three next-state nets and the 28 new
nets) and a branch for each of the 24 nets that only gain pins, on M2 and M3, with every other net held as
fixed wiring. The router ends with 0 violations. Only the NETS section of the final DEF differs from release
1.1's. The log of the working build::

    edits: 86, spares used: 28, nets made: 28, routed again: 37, with a branch: 24
    router violations: 0
    branches that meet their nets only through the pin: _00872_, _01597_, _26448_, net2668
    nets with new wires: 61 (37 routed again, 24 with a branch)
    layers of the new wires: M1 V1 M2 V2 M3

M2 and M3 carry the wires, V2 joins them, and M1 and V1 are the vias onto the cells' M1 pins and the joins
along them. The GDS layer check against release 1.1 on the working build::

    layer 19/0 M1 drawing: xor 0.0138 um2 in 79 polygons within (181.08,6.255;268.074,98.21), declared
    layer 20/0 M2 drawing: xor 9.1415 um2 in 519 polygons within (180.751,5.274;268.079,98.37), declared
    layer 21/0 V1 drawing: xor 0.0648 um2 in 200 polygons within (180.756,6.246;268.074,98.208), declared
    layer 25/0 V2 drawing: xor 0.2948 um2 in 910 polygons within (180.864,5.274;268.074,98.37), declared
    layer 30/0 M3 drawing: xor 7.0303 um2 in 448 polygons within (180.864,5.269;268.074,98.375), declared
    masks changed: M1, M2, V1, V2, M3
    gds layers: PASS, 5 layers changed, all within M1,V1,M2,V2,M3, masks M1, M2, V1, V2, M3,, 41 layer/datatypes in 108 s and 1793 MB

Faults met on the way, each found by a sign-off check on the working build:

- Read back from a spliced DEF, the final database had its supply pins and shapes in another order: the LEF
  differed from 1.1's, and 2,102 Liberty entries at SS moved. The fix now copies the router's wires into
  release 1.1's database.
- A branch that reused its net's own via on the joining pin let other new wires route over that via: LVS
  found ``_00835_`` shorted to ``_01403_`` and ``net7496`` to ``net7554`` (case M3).
- A branch that reaches the pin beside the net's via meets the net only through the pin, and sign-off's
  extraction found ``net2668`` in two parts (case M5). An M1 join along the pin fixes that where both ends lie
  in connected parts of the pin's metal. An L-shaped join that left the pin shorted ``net2668`` to ``_04819_``
  and ``net4946`` to ``_26428_`` in LVS, so joins now stay within the pin, and four branches are left without
  one.
- The held nets are special nets while the router runs, and the router does not apply the corner spacing and
  cut rules between its new wires and them. Sign-off's ``routing`` check found Corner_Spacing on M2 and M3 and
  Cut_Short on V1 and V2 between new and held wires, and its ``drc`` M2.S.6 and M3.S.6 (run ``dev-full``,
  before the last two changes). These stand open (below).

Timing of the changed paths
---------------------------

``make metal-fix-timing``, one session a mode and corner on the fix's extracted wires, working build:

    fix timing | capture | fast    | setup   1951.1 ps | hold     25.5 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | capture | slow    | setup   1564.7 ps | hold     77.5 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | capture | typical | setup   1812.2 ps | hold     45.4 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | func    | fast    | setup    741.1 ps | hold     25.5 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | func    | slow    | setup    354.7 ps | hold     77.5 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | func    | typical | setup    602.2 ps | hold     45.4 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | shift   | fast    | setup   2066.1 ps | hold     25.5 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | shift   | slow    | setup   1653.7 ps | hold     77.5 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    fix timing | shift   | typical | setup   1916.0 ps | hold     45.4 ps |  55 of  61 nets timed | limits 0 on them, 0 slew and 0 capacitance in all | PASS
    metal fix timing: PASS, setup, hold, slew and capacitance of the changed paths met in 9 sessions

The six nets not timed are the tie nets of the six groups, which carry constants. The worst changed path is
func at SS.

Views
-----

The LEF, the pin order and the spare list of the working build equal the kept views; the spare list names the
net that each of the 28 used cells drives (column ``used_for``). The Liberty models moved past sign-off's
tolerance from 1.1's in 30 entries at SS, all explained by the fix: the setup of ``apb_paddr``, ``apb_psel``
and ``apb_pwrite`` (+9.6 to +43.1 ps at SS), whose cones now take the ``ID`` logic, and the clock to output of
``apb_prdata[0]`` (+17.6 and +21.7 ps), whose register's output has a new load. The arcs of ``m_axis_tlast``
to ``clk`` and ``tclk`` come out in the other order, so sign-off's positional comparison counts 2,335 entries
at SS. The models in ``views/`` are those of commit c6e8ed7's fix.

Sign-off on the working build
-----------------------------

Run ``dev-2`` is the signoff command's whole run on the working build of commit 3b2070d's fix (base from
``base-1``): SIGNOFF FAIL with 29 checks passing. It passes ``frozen`` (20 of 20; cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 61), ``equiv``, ``rtl``, ``lvs``, ``parasitics``, ``bench``,
``gatesim`` (24 of 24, the fix's final netlist among them), ``mutants``, ``faults`` (the three patches on the
new logic), ``record`` (19 of 19 against 1.1's figures), timing in every mode and corner, ``power`` and ``ir``.
It fails::

    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 4 ... _45689_ and eco_fail_west at 206.130 70.299 um, eco_fail_history_n and fanout_net_95 at 207.960 87.273 um, ...
            fail rules/Corner_Spacing/M3: 9 ... _01767_ and literal1_read_data[104] at 202.131 77.083 um, _13728_ and net7496 at 208.071 75.149 um, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (206.13, 70.30) in lze, (207.42, 70.03) in lze
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (207.42, 70.07) in lze, (208.07, 75.15) in lze, (206.81, 77.13) in lze

and ``rebuilt``, because the Liberty models in ``views/`` were those of the fix before it; the models of this
fix were committed with it (3b2070d), equal entry by entry within tolerance but with some arcs in another
order. The project's spare cell check (28 spare cells named by the edits) and the GDS layer check pass on the
same build. ``make checks`` as a whole was not run on it, and the spare faults with the edits ran on an earlier
fix (five faulted copies, each failed on its cell).

Sign-off's ``frozen`` check holds what its keys name, so ``layers`` lists the layers that must not change (V3
to V9, M4 to M9 and Pad), the complement of the five masks that the fix changes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``signoff-6``, ``record-s2``)
     - working build (``dev-2``)
   * - setup, func at SS
     - +5.0 ps
     - +5.0 ps
   * - hold, worst (capture at FF)
     - +3.3 ps
     - +3.3 ps
   * - cell area, cells
     - 8,742.2 um2, 57,621
     - 8,742.2 um2, 57,621
   * - wire length
     - 681,350 um
     - 682,194 um
   * - power, IR drop at the workload's power
     - 44.24 mW, 2.06%
     - 44.24 mW, 2.06%
   * - spare cells used, free
     - 0, 828
     - 28, 800
   * - masks changed
     - 
     - M1, V1, M2, V2, M3
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, drc, rebuilt)

Open
----

- Corner spacing between the new wires and held wires (sign-off's ``routing`` and ``drc``, rows in
  ``signoff/pending``, case M6). The router treats held nets as special wiring and does not apply these rules
  to them. A check of the new wires against the held ones after routing, and a second pass on the nets that
  miss, are still to be written.
- Four branches meet their nets only through the joining pin (``_00872_``, ``_01597_``, ``_26448_``,
  ``net2668``). Sign-off's ``parasitics`` passed on ``dev-2``, but the joins are not drawn.
- The Liberty writer gave some ports' arcs in another order between two fixes of equal timing, which
  sign-off's ``rebuilt`` compares by position. Whether it does so between two builds of one commit was not
  tried.
- No release build: ``make signoff`` from a clean clone, ``--record`` and ``--release`` remain, and with them
  the README's release row, the GDS SHA-256 and the before-and-after figures of the release run.
- The IR load's 'tool:' row still gives the figures of run clean-4; the settings of signoff 1.6d still have no
  key for that load, and the row is to take the release run's figures.
