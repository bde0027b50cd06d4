Peppermint-LZE integration notes
================================

Peppermint-LZE is one LZMA compression engine, hardened flat as the block ``lze`` in ASAP7 and placed 32 times on
the storage offload chip. It takes blocks from the router on its west edge and sends streams to the DMA across
the die from its east edge. Its ports, registers and reset behaviour are specified in Peppermint-LZE interface,
and its structure in Peppermint-LZE specification. Release 1.2 is signed off by its release build, run
``clean-11``, and release 1.1 by run ``clean-6``; the one open item of each, the IR load that sign-off's ``ir``
check cannot take, stands in the README. The figures of these notes are those of release 1.1 (``clean-6``)
unless a section names another run; they were not renewed for release 1.2, whose figures are in the README's
targets table and the run record Release 1.2.

Hand-off views
--------------

``make views`` writes the views from the final database, ``build/flow/final/lze.odb``, which is the database after
the ECO and the post-route repair, into ``build/flow/views``. ``make view-checks`` then checks them against that
database (section Checks of the views). The LEF, the three Liberty models, the pin order and the spare list of
the newest release are also kept in ``views/``, copied there by ``make keep-views``. Sign-off's ``rebuilt`` check
compares each kept file with the one just built in every whole run, so the interface, the port timing and the
spare cells that chip integration took cannot change unnoticed. The GDS, netlist, SPEF and mode SDCs stay build
output, and the release record gives the SHA-256 of the GDS.

The LEF and the pin order of release 1.1 equal those of release 1.0, so the block's interface is unchanged. The
Liberty models of 1.1 replace those of 1.0, whose figures moved past sign-off's tolerance of 1% or 0.5 ps when
the spares moved cells and wires (run record Release 1.1). Figures in these notes come from the final database of
the release build ``clean-6`` and its views, unless a section names another run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``lze.gds``
     - Copy of the stream of the final database. The memory macros are empty cells, since the kit's fakeram
       views have no layout.
   * - ``lze.lef``
     - Abstract, class BLOCK, 282 by 188 um. Signal pins as placed, supply pins ``VDD`` and ``VSS`` with the
       block's whole grid, and an obstruction over the whole outline on every layer that the block uses (M1 to
       M9 and Pad), so the keep-out is obstructed on all of them.
   * - ``lze_slow.lib``, ``lze_typical.lib``, ``lze_fast.lib``
     - Timing model of the ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written
       in a session with that corner alone (section Timing model)
   * - ``lze_pins.csv``
     - Every signal pin with its direction, edge, layer and centre in um, counter-clockwise from the southwest
       corner, written by ``scripts/views/pin_order.tcl``
   * - ``lze.v``
     - Netlist of the final database, scan stitched, with the macros as instances and without fill, taps or
       supply connections
   * - ``lze_slow.spef``, ``lze_typical.spef``, ``lze_fast.spef``
     - Parasitics extracted from the final database. The kit has one set of extraction rules, so the three files
       are the same.
   * - ``lze_func.sdc``, ``lze_shift.sdc``, ``lze_capture.sdc``
     - Sign-off constraints of each mode as read at SS on the final database, in ps and fF. Each port budget
       names the register nearest its clock's mean arrival as its reference pin, so the files need none of the
       signoff command's helpers.

Spare cells
-----------

The base layers hold 69 groups of spare cells for a logic fix in metal and vias alone, 828 cells and 95.6 um2
(Peppermint-LZE specification, section Spare cells). Every group holds the same twelve RVT cells in one row:
two INVx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an XOR2x2, a BUFx4f, an SDFHx1 scan flop and the
TIELOx1 that holds every input of the group low. Outputs are unconnected. The cells are FIRM and dont_touch.

Grid groups
   63 groups at the grid points every 28 um in x and y from (14, 14) um, each on the free run of sites nearest
   its point and within 14 um of it. The seven points deep in a macro have none. Every row site of the block
   lies within 21.2 um of a group.

Unit groups
   Two groups beside the mean place of the registers of each unit where a late fix is most likely.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Groups
     - Southwest corner (um)
     - Beside
   * - ``spare_apb0_x188_y6``, ``spare_apb1_x188_y6``
     - (188, 6)
     - The APB registers (77 registers around (191, 6) um)
   * - ``spare_select0_x59_y78``, ``spare_select1_x59_y78``
     - (59, 78)
     - The token selector (229 registers on both sides of ``u_chain0``, with their mean place at (52, 78) um)
   * - ``spare_coder0_x153_y37``, ``spare_coder1_x153_y37``
     - (153, 37)
     - The coder's control (195 registers around (155, 37) um)

A group is named by its southwest corner in whole micrometres of die coordinates, and a cell by its group and
kind (``spare_x151_y97_flop``, ``spare_coder0_x153_y37_nand2_1``). Each group's tie net is ``<group>_low``.
``views/lze_spares.csv`` lists every spare cell with its group, kind, master, place, orientation and tie net, for
the chip's ECO flow. A fix lifts the inputs that it needs off the tie net. A spare flop takes its clock from the
nearest leaf net of its domain's tree (``clkbuf_leaf_*``), its reset through spare gates in front of ``D``, and
stays off the scan chains unless the fix splices it into one.

Metal fix on release 1.1's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix of interface revision 2 in metal and vias alone on release 1.1's layout was built and not released, since
sign-off still found corner spacing between its new and held wires (README, Release 1.2 in progress). Release
1.2 is instead a new layout from the RTL, whose spare cells are all free. The fix kept every cell, place and fill
of release 1.1, so the base masks of the 32 instances stayed as they were. Only M1, V1, M2, V2 and M3
changed: M2 and M3 carried the new wires, V2 joined them, and M1 and V1 were the vias onto the cells' M1 pins. M4 to
M9, V3 to V8 and every base layer were those of release 1.1. The fix took 28 cells of six groups of release
1.1 (``spare_x180_y13``, ``spare_x203_y13``, ``spare_x203_y98``, ``spare_x203_y69``, ``spare_x246_y69`` and
``spare_x263_y69``). ``views/lze_spares.csv`` names in its column ``used_for`` the net that each used cell
drives, empty for a free cell.

Outline and pins
----------------

The die is a rectangle 1.5 times as wide as high, 282 by 188 um. The size comes from the placed area of the
first synthesis (Peppermint-LZE specification, section Sizes and margins) and is fixed at RTL freeze from the
routed area of the first full pass. A 30 by 30 um square at the northeast corner, x from 252 to 282 um and y from
158 to 188 um, is kept free of the block's cells and signal wires for the chip's process and thermal monitor.
Because the square touches the north and east edges, the chip reaches the monitor from outside the block. In the
final database the square is obstructed on every routing layer. The abstract obstructs the whole outline, so the
chip places the monitor over the block's corner as an overlap that it allows, and routes to it only from beyond
the north and east edges.

Signals stay on M7 and below inside the block, and M8 and M9 carry only power. Pins are on M4 at the west and
east edges and on M5 at the south edge. Pins of a bus follow its bit order, and every port register sits beside
its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 16 24

   * - Interface
     - Edge
     - Range on the final database (um)
     - Pins
     - Neighbour
   * - Input stream
     - west
     - y = 59.9 to 128.5
     - 131
     - Router, adjacent
   * - Output stream
     - east, below the keep-out
     - y = 74.7 to 113.7
     - 75
     - DMA, across the die
   * - ``clk``, ``rst_n``
     - south
     - x = 140.7 to 141.2
     - 2
     - DDR5 controller clock, chip reset
   * - APB
     - south, east half
     - x = 156.5 to 203.5
     - 90
     - APB interconnect
   * - Test
     - south, west half
     - x = 10.2 to 125.9
     - 39
     - Test controller

Supply
------

The grid assumes these bumps:

- Bumps sit on a 50 um pitch over the whole outline and alternate VDD and VSS in both directions.
- The first bump is at 25 um from the die's southwest corner, in x and in y, and it is a VDD bump.
- Each bump feeds the straps of its rail within a 20 um pad footprint.

On the 282 by 188 um die this gives 24 bumps in six columns (x = 25 to 275 um) and four rows (y = 25 to 175 um),
12 for each rail. The block meets the chip on its M9 straps, which the abstract's ``VDD`` and ``VSS`` pins hold
beside the rest of the grid. Sign-off's IR check takes its sources from these bumps, three points on each strap
of the bump's rail under its pad, written by ``scripts/power_sources.tcl`` from the grid. If the chip's bump map
differs, the sources, the grid and the IR run must be redone.

The VDD bump at (275, 175) um lies over the keep-out. The block's M8 and M9 supply straps cross the keep-out to
reach it, and nothing of the grid below M8 enters the keep-out, so every one of the 24 bumps feeds the grid.

The static IR drop of the block is held within 3% of 0.63 V on each rail at SS, counted from its bumps, at the IR
load: 1.25 times the larger of the compressible workload and shift with random fill, with each active SRAM at
its specified power. Drops in the package and the chip's bump network add to it and belong to the chip's own
share of the supply budget.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Load
     - Static drop at SS
     - Source
   * - IR load, 49.4 mW: the workload's 39.49 mW with the specified SRAM powers, times 1.25 (shift with random
       fill draws 9.36 mW)
     - VDD 2.59%, VSS 2.29%
     - grid estimate, ``scripts/ir_estimate.tcl`` from ``make checks`` in run ``clean-6``
   * - Workload at Liberty's macro power, 44.24 mW
     - 2.06% on the worse rail
     - sign-off's ``ir`` check, run ``signoff-6``

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 26

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``clk``
     - Quarter-rate DFI clock of the chip's DDR5-6400 controllers
     - 800 MHz
     - 
   * - ``pclk``
     - APB clock of the chip
     - 100 MHz
     - asynchronous to ``clk``
   * - ``tclk``
     - Test controller, shift and capture only
     - 400 MHz
     - parked low in func
   * - ``scan_phase_clk[3:0]``
     - Output of the block, one phase of ``tclk`` per scan group
     - 100 MHz
     - a quarter period apart

The insertion delay is the late arrival of the clock's rising edge at a register's clock pin, counted from the
edge at the block's clock port, on the final database with its extracted parasitics and without derates. Skew is
the spread of that arrival over the registers. Both come from ``make clock-report``
(``scripts/views/clock_report.tcl``) on the final database of run ``spares-2``, whose final DEF is that of
the release build ``clean-6``, one session a mode and corner. Port
budgets count from the mean arrival, so a chip clock that reaches the block's clock port earlier than its own
registers by the mean insertion delay puts the block's port registers in step with its own.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 15 15 15 15

   * - Clock, registers
     - Mode
     - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Memory clock pins (ps)
   * - ``clk``, 8,120
     - func
     - SS
     - 489.9 to 608.0
     - 544.4
     - 118.2
     - 502.9 to 595.4
   * - ``clk``
     - func
     - FF
     - 275.8 to 356.9
     - 312.0
     - 81.1
     - 283.7 to 349.7
   * - ``pclk``, 79
     - func
     - SS
     - 387.3 to 389.6
     - 388.3
     - 2.3
     -
   * - ``pclk``
     - func
     - FF
     - 202.6 to 204.9
     - 203.7
     - 2.3
     -
   * - ``tclk``, 8,120
     - capture
     - SS
     - 476.2 to 627.2
     - 537.8
     - 151.0
     - 489.2 to 602.2
   * - ``tclk``
     - capture
     - FF
     - 254.3 to 364.3
     - 295.5
     - 110.1
     - 260.3 to 349.0
   * - ``tclk_phase2``, 79 ``pclk`` registers
     - capture
     - SS, FF
     - 588.5 to 590.8, 301.0 to 303.3
     - 589.5, 302.0
     - 2.3, 2.3
     -
   * - ``tclk_phase0``, 2,050
     - shift
     - SS, FF
     - 505.2 to 559.4, 272.2 to 312.6
     - 531.3, 293.4
     - 54.2, 40.4
     - 518.2 to 575.9, 280.3 to 337.2
   * - ``tclk_phase1``, 2,050
     - shift
     - SS, FF
     - 523.0 to 562.4, 268.4 to 302.3
     - 540.3, 280.8
     - 39.3, 33.9
     - 535.1 to 556.9, 274.4 to 294.0
   * - ``tclk_phase2``, 2,051
     - shift
     - SS, FF
     - 589.2 to 658.1, 302.0 to 363.2
     - 602.0, 323.9
     - 68.9, 61.2
     - 561.4 to 645.4, 297.4 to 363.3
   * - ``tclk_phase3``, 2,048
     - shift
     - SS, FF
     - 579.4 to 658.0, 321.2 to 378.8
     - 610.9, 345.6
     - 78.7, 57.6
     - 631.5, 363.4

The two registers of the phase counter hang on the leaf buffer of ``tclk``, behind its port buffer, at 61.6 ps at
SS and 35.6 ps at FF, and are left out of the ``tclk`` row. A phase's insertion counts from the ``tclk`` edge that
it passes. Each ``scan_phase_clk[g]`` follows that edge by 130.6 to 145.6 ps at SS and 70.3 to 76.4 ps at FF at
the output buffer of its pin, so the registers of group g are clocked 400 to 480 ps at SS and 210 to 275 ps at
FF, by their mean, after the edge that the test controller sees on ``scan_phase_clk[g]``.

In shift and capture the ``pclk`` registers run on ``tclk_phase2`` beside the ``clk`` registers of group 2, and
buffers at the APB clock mux bring their phase 2 latency to that of the others (Peppermint-LZE specification,
section Clock tree). The shift figures are taken with ``test_mode`` held high and ``scan_en`` free, because
OpenSTA passes no edge through a clock gate whose test enable is held at 1.

Port budgets
------------

External delays are the chip's share of each path, counted from the mean clock arrival at the block's registers
(section Clocks), except those of the scan ports in shift, which count from the edge of ``tclk_phase<c/4>_out``
at the ``scan_phase_clk[c/4]`` pin, with every port driven by BUFx4_ASAP7_75t_R and loaded by 10 fF. The internal budgets follow
from them (Peppermint-LZE specification, section Port timing budgets). The minimum external delay is 0 on every
port.

.. list-table::
   :header-rows: 1
   :widths: 28 16 24 32

   * - Ports
     - Mode
     - Clock
     - External, in and out (ns)
   * - ``s_axis_*``
     - func, capture
     - ``clk``, ``tclk``
     - 0.5
   * - ``m_axis_*``
     - func, capture
     - ``clk``, ``tclk``
     - 0.625
   * - ``apb_*``
     - func, capture
     - ``pclk``, ``tclk_phase2``
     - 4.5
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - 0.5; ``scan_in`` has no setup check in func, since ``scan_en`` is low
   * - ``scan_in``, ``scan_out``
     - shift
     - ``tclk_phase<c/4>_out`` at ``scan_phase_clk[c/4]``
     - 4.0 of the 10 ns period
   * - every other port
     - shift, capture
     - its own
     - 40% of the period

``rst_n`` and ``presetn`` are asynchronous at the ports in func. Each enters through a two-flop synchroniser, and
its path to the first stage is bounded by 1.25 ns. In the test modes they are timed like the other ports of their
group. ``test_mode`` and ``scan_en`` are static in every mode and change only while ``tclk`` is parked, so they
carry no timed path.

Timing model
------------

Each model is written by OpenSTA's ``write_timing_model`` from the flow's constraints (``constraints/lze_flow.sdc``)
on the final database and that corner's SPEF. The constraints are read without port delays, loads, derates and
driving cells. The model writer sets the first three aside anyway, and it would count an input's driving cell
into every arc, which on ASAP7 makes the chip read hold from the block about 25 ps too optimistically. The chip
applies its own derates to the model. The flow's constraints cover func and capture at once, so the model has
arcs against ``clk``, ``pclk`` and ``tclk``. The model writer lists the timing groups of a pin with arcs of several
clocks in an order that changes from session to session, so the views stage puts each pin's timing groups in a
fixed order, by related pin, timing type, timing sense and condition (``scripts/views/sort_liberty.py``), and
leaves every line as written:

- setup and hold of every data input against the clocks that capture it, and clock to output of every output
  against the clocks that launch it, as scalars for inputs and as tables over the load for outputs;
- no arc on ``scan_en``, ``test_mode`` and ``apb_pprot``, which are static or unread;
- no arc on ``scan_phase_clk``, since the model writer would take each forwarded clock's own pin as its clock. The
  delays from ``tclk`` are given in section Clocks;
- no shift arcs at ``scan_in`` and ``scan_out``, since their phase clocks are generated inside the block. Shift
  timing at the scan ports is checked with ``lze_shift.sdc`` on the netlist and SPEF, against the 4.0 ns outside
  the block;
- on ``rst_n`` a setup arc against ``clk`` and on ``presetn`` one against ``pclk``, which stand for their 1.25 ns
  bound, and on ``rst_n`` setup and hold against ``tclk`` from capture.

The input arcs include the block's own clock insertion, so their setup values are negative and their hold values
large: in the models of release 1.1, data at ``s_axis_tdata`` must stay for 217 to 361 ps at SS, and 176 to
228 ps at FF, after the edge at the ``clk`` port.

The model's clock to output is the late arrival, and it serves for hold at the chip as well. On the final
database of ``clean-6`` the early arrival lies below it by up to 50.6 ps at SS and 24.2 ps at FF on ``clk``
outputs, 28.8 and 10.0 ps on APB outputs, and 56.2 and 26.6 ps on ``tclk`` outputs in capture, so the chip's hold checks at the
block's outputs must keep that margin. The model's clock to output also leaves out the capacitance of the wire
from the block's last driver to its pin. It is therefore early by up to 27.4 ps on ``scan_out``, which its
chain's last flop drives across the block, and on the views of run ``clean-3`` it was early by up to 8.4 ps on the
stream and APB outputs. On the views of ``clean-3`` the clock pins also carried ``min_clock_tree_path`` and
``max_clock_tree_path`` attributes from the model writer (415 to 534 ps for ``clk`` at SS). The block's timing was closed against the figures of section Clocks.

Checks of the views
-------------------

``make view-checks`` runs these checks on the views of the build folder and fails when one of them does. Each
was seen to fail on a bad input. ``make view-repeat``, which ``make signoff`` also runs, writes the three Liberty
models, the LEF, the pin order and the spare list a second time from the final database, each in a session of
its own, and fails unless every file equals the first write byte for byte. ``make view-repeat-faults`` runs its
comparison on copies of the views with two timing groups of a pin swapped, with one line of the LEF changed and
with the pin order missing, each of which must fail; the ordering script must give the swapped model and the
kept one the same text and must stop on a model with a group left open.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Check
     - Rule
     - Result on the views of run ``clean-6``
   * - ``scripts/views/check_lef``
     - The abstract's size equals the die, every signal pin has the direction, layer and rectangles of the final
       database, the supply pins have the database's layers and its straps on the top supply layer, every layer
       that the block uses is obstructed, and the keep-out is obstructed on every layer that the database
       obstructs it on.
     - passes: 337 signal pins, 2 supply pins, keep-out obstructed on M1 to M9 and Pad
   * - ``scripts/views/check_liberty``, SS and FF
     - The model, read by OpenSTA around a wrapper with the block's ports, and the final database with its SPEF
       and the model's constraints give every input's setup and hold and every output's clock to output against
       each clock at a port. They agree within 2 ps on setup and hold, within 10 ps on clock to output, and
       within 30 ps on clock to output at ``scan_out``, and no figure is missing on either side.
     - passes at SS and FF: 909 figures each, clock to output within 24.8 ps at SS and 27.4 ps at FF
       (``scan_out[2]``)

The tolerances on clock to output allow for the wire that the model leaves out (section Timing model). They
still catch a model with the slow clock to output at the fast corner or with a driving cell in every arc. The SS
model of run ``clean-3`` written by the earlier flow failed the check: its clock to output lay 10.4 to 16.5 ps
above the block's, on 184 of 215 output figures, and its forwarded clocks gave eight warnings on reading.

Resets
------

``rst_n`` resets the ``clk`` domain and is also the ARESETn of both streams, so the router and the DMA must be
reset by the same signal. ``presetn`` resets the ``pclk`` domain. Either reset can be applied alone while the other
domain runs, and both may be asserted and released asynchronously. Each is synchronised by two flops on its own
clock:

1. Edge 1 is the first rising edge of the domain's clock at which the port is sampled low. Every register of the
   domain takes its reset value at edge 3, and the domain's outputs are low from then on.
2. A port that is sampled low at a single edge resets the domain for one cycle. The reset acts at edge 3, so the
   clock must run for three edges from edge 1, and the port needs to be low at edge 1 only.
3. When the port rises, edge 1 is the first edge at which it is sampled high, and the domain's registers make
   their first functional update at edge 3.
4. After ``rst_n``, the engine clears its head table before it accepts the first beat, so ``s_axis_tready`` rises
   no earlier than 256 cycles after edge 3. After ``presetn``, an access whose SETUP phase is sampled at edge 1 or
   edge 2 after the port rises waits until edge 3 and then completes.

A source holds ``s_axis_tvalid`` low while ``rst_n`` is low. An access to a ``clk``-side register while ``rst_n``
holds the engine in reset waits without a time-out. What each port does in a reset is given in Peppermint-LZE
interface, section Resets.

Test
----

The block has full scan with 16 chains in four groups. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and
belongs to group c/4, and each chain holds 512 or 513 flops on the final database of run ``clean-6``. The 69
spare flops are on no chain (section Spare cells). In shift each
group runs on its own phase of ``tclk``, a quarter period apart, so only a quarter of the scan flops switch on any
``tclk`` edge and the memories are disabled.

The chip's test controller must:

- give one ``tclk`` pulse with ``test_mode`` low before every test entry, because that pulse is the only reset
  of the phase counter,
- keep ``tclk`` low across every change of ``test_mode`` and ``scan_en``,
- stop ``clk`` and ``pclk`` low, or hold both domains in reset, across a change of ``test_mode``, because the
  clock muxes are not glitch-free,
- raise ``test_mode`` before ``scan_en`` on entry, and lower ``scan_en`` before ``test_mode`` on exit, because
  with ``scan_en`` high and ``test_mode`` low the scan flops shift on the functional clocks and the held resets
  cannot act,
- reset both domains after leaving test, and make no stream or APB transfer until the resets have acted, since
  the port registers hold scan data until then.

Shift and capture
~~~~~~~~~~~~~~~~~

After entry, ``tclk`` pulse n (counting from 0) reaches phase n mod 4 and appears on ``scan_phase_clk[n mod 4]``.
The counter runs on across changes of ``scan_en``, so the tester counts pulses from entry.

- Shift, with ``scan_en`` high: chain c samples ``scan_in[c]`` and changes ``scan_out[c]`` at the pulses of its
  group, so one bit of every chain takes four ``tclk`` pulses, and a load of 513 bits takes 2,052 pulses, 5.13 us
  at 400 MHz. ``scan_in`` and ``scan_out`` are timed against ``scan_phase_clk`` of their group with 4.0 ns of the
  10 ns period outside the block.
- Capture, with ``tclk`` parked and then ``scan_en`` low: every ``tclk`` pulse clocks the ``clk`` registers, and
  the pulses of phase 2 (n mod 4 = 2) clock the ``pclk`` registers. The memories' chip enables are forced low in
  shift only.
- With ``tclk`` parked, ``scan_en`` is raised again and the result is shifted out while the next pattern is
  shifted in.

The order of the signals at entry and exit and the use of each ``tclk`` pulse are given in Peppermint-LZE
interface, section Test ports.

Memory BIST
-----------

Memory BIST runs a word-oriented 10N March test on all 12 macros and is run through APB in functional mode. It
needs no test port. The registers are given in Peppermint-LZE interface, section APB registers.

1. Write ``BIST_CONTROL`` (0x008) with ``apb_pstrb[0]`` high and ``apb_pwdata[0]`` high: bit 0 starts the run,
   and bit 1 selects background 0 alone. The write completes when the ``clk`` side has taken the start.
2. The engine finishes and sends every block that it has started, and holds ``s_axis_tready`` low for later
   blocks. The run then takes 184,362 ``clk`` cycles on all nine backgrounds, or 20,490 with one, with the engine
   already idle.
3. Poll ``BIST_STATUS`` (0x00C) until bit 16 (``done``) is set. Bits 11:0 are then the fail flags of the macros,
   in the order of Peppermint-LZE interface, section Memory instances, and bit 17 (``running``) is low. From
   release 1.2 on, bit 18 (``fail``) is the OR of bits 11:0, so boot firmware can read that bit alone, and
   ``ID`` reads 0x4C5A4502 (interface revision 2). Releases 1.0 and 1.1 read 0x4C5A4501 and bit 18 as 0.
4. The head table is cleared for 256 cycles after the run, and ``s_axis_tready`` rises after that clear.

A start written while a run is pending or in progress is ignored, and a ``clk`` domain reset abandons the run.

Estimates
---------

The fakeram macro views are typical only and carry no layout, so these figures are estimates, with a 10% derate
on the macros in every mode:

- every internal slack that passes through a macro, among them the chain walk and history paths of
  Peppermint-LZE specification, section Internal loops, and sign-off's setup and hold inside the block;
- the macro clock pins' insertion in section Clocks, which rests on the macros' clock pin capacitance;
- the IR drop and the power, which count each active SRAM at its specified power or at Liberty's typical power.

The timing models are not estimates in this sense, because every input and output is registered at the boundary
and no port arc passes through a macro.

Hold inside the block has little margin: the worst slack is +3.3 ps in capture and +3.8 ps in func and shift at
FF in run ``signoff-6``, timed with the block's own tree and parasitics and one corner a session. The chip's flat timing
adds its own tree ahead of the clock ports and its own wires at the block's edge, and nothing here bounds how
far that moves hold on the block's internal paths. The chip's flat timing should therefore include the block's
internal hold paths in every mode, and a path that reads negative there needs an ECO of the block.

Utilization
-----------

Two definitions are in use. The specification's utilization is the area of the standard cells (taps included,
fill and decap excluded) and the macros over the core area less the keep-out, and it is 52.9% on the final
database of run ``clean-6``, spare cells included. Sign-off's figure divides the same area by the whole core and
reads 52.1% in run ``signoff-6``. The chip team should compare its own figures with the definition that matches them.
