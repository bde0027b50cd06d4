Peppermint-LZE design review
============================

The plan was reviewed before design work against the requirements, by working concrete cases through it. Each
finding below was shown with its failing case, and the plan was fixed as stated without easing a requirement.
Findings O1 to O5 concern ordinary operation, E1 to E5 limits, errors and mode changes, and B1 to B6 the budgets.
Cases C1 to C6 came from a later reading of the plan and were handled the same way, and cases S1 to S4 from
working the spare cell plan of release 1.1 through the same way. Cases M1 to M6 concern interface revision 2 and
the metal fix on release 1.1's database, which was not released (the metal fix's record), and cases D1 to D3
are faults of release 1.1's RTL and constraints, mended in release 1.2's new layout.

Bench runs are named by their plusargs, model cases by their names in ``tests/cases``, model tests by their
function names in ``model/test_model.py``, and the project's checks by script path. The sign-off checks on a
routed database come from run ``signoff-1``, the first whole sign-off run, on the routed and filled database
before the ECO (run record First full pass). The scan shift simulation and the four-state reset run are run by
``make checks`` and pass on the current databases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 31 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - serious
     - Bytes 40 to 42 repeat bytes 10 to 12 under rep0 = 1. The finder has searched 40 to 43 with rep0 = 1 when
       the selector takes a match at 40 (length 3, distance 30). Rep0 becomes 30 and the state 7, so the matched
       literal at 43 needs byte 13, but its kept result compared byte 42 and the decoder loses step.
     - A match or rep of length L at p drops every result after p, and the search restarts at p + L with the new
       reps.
     - Case ``o1_rep_restart`` in ``+test=smoke`` and ``+test=short``, ``test_case_decodes``
   * - O2
     - serious
     - At p = 0 rep0 (distance 1) reads line 511, which still holds the previous block. Two zero blocks in a row
       give a 273-byte rep at position 0 that the decoder rejects.
     - A rep is a candidate only when its distance is at most p. Reps, state and probabilities start afresh in
       every block.
     - Cases ``zero_blocks`` and ``equal_blocks`` in ``+test=short``, ``test_reps_start_at_block``,
       ``test_equal_blocks_give_equal_streams``
   * - O3
     - serious
     - Heads were cleared only after a block's last insertion, so the first block after reset read unknown heads.
       A 16-byte block ends its clear near cycle 288, but the next ingest could start near cycle 224 on stale
       heads.
     - The head table is cleared after every reset, every BIST run and every block. The first insertion waits
       for the clear, and ``s_axis_tready`` stays low until it is done.
     - Case ``one_beat`` in ``+test=short``, the block after every BIST run in ``+test=bist_faults``,
       ``tests/unit/front/four_state.sh`` from unknown memories, sign-off gate-level runs from random and
       all-ones fill (synthesis netlist, final netlist in the later full pass)
   * - O4
     - serious
     - Four lanes that continue need four lines a cycle, but the two bank pairs give two. Twelve candidates
       matching 60 bytes need 60 reads, 30 cycles a position at any lane count, so lanes beyond two would add
       cells without function.
     - A lane holds a candidate in flight. A start reads one pair, at most two lanes stream a cycle, and the nice
       length of 64 ends a search. The lane count follows the cell count, and the workload's cycles are recorded
       at that count and its neighbours.
     - Run record Lane count at the first synthesis, ``FIGURE workload_cycles_per_byte`` of ``+test=workload``,
       ``tests/unit/front/throughput.sh``
   * - O5
     - serious
     - With lc = 3 the literal context is the previous byte, which after a match is the match's last byte, and
       no token carried it. In ``abcXabcY`` the ``Y`` needs the context of ``c``, but the coder used ``X``.
     - Every literal token carries its previous byte and its match byte.
     - Case ``o5_literal_context`` in ``+test=smoke`` and ``+test=short``, ``test_case_decodes``
   * - E1
     - serious
     - A reset at position 4,000, a BIST pattern in the head macro, or the all-ones fill of a gate-level run
       leaves heads valid. With all ones every head reads 8,191, a distance of p + 1 that the decoder rejects.
     - As O3. A chain candidate must also lie below p and below the previous candidate.
     - ``+test=reset_input``, ``tests/unit/front/four_state.sh``, sign-off gate-level runs from random and
       all-ones fill
   * - E2
     - serious
     - Phase gates with their test enable on ``scan_en`` pass every ``tclk`` edge in shift, so every group
       shifts at 400 MHz. Phases taken from divider outputs stay high while ``tclk`` is parked, so a mux
       switching away from ``tclk`` makes spurious edges.
     - The phases are pulses of ``tclk`` through four ICGs with the test enable tied low, enabled one-hot by a
       counter that starts at phase 0. ``tclk`` is parked low across every change of ``scan_en`` and
       ``test_mode``.
     - Test-clock check of ``+test=smoke``, clock bench of ``make -C tests/unit/infra``,
       ``tests/netlist/scan_shift.sh`` on the netlist of the placed database (every ``tclk`` pulse reaches only the
       phase of its turn, and each group's chains shift only on it), ``tests/netlist/reset_four_state.sh`` (no
       unknown on ``scan_phase_clk`` after reset)
   * - E3
     - serious
     - ``rst_n`` falls while a block is on ``m_axis`` with ``tready`` low. ``tvalid`` drops without ``tlast`` and
       the next block joins the same packet. Beats can also be accepted before the domain is in reset.
     - ``rst_n`` is the ARESETn of both streams, so the router and the DMA reset with the engine. The interface
       gives the edges from the port to the domain's reset, and both handshakes are low while it lasts.
     - ``+test=reset_input``, ``+test=reset_output``
   * - E4
     - serious
     - OpenSTA passes no edge through an ASAP7 ICG whose test enable is held at 1, so a flow that holds
       ``scan_en`` high leaves gated registers untimed in shift and repairs no hold there. Sign-off times them,
       and hops with 20 to 30 ps of slack meet 25 to 84 ps of branch skew after routing.
     - The flow repairs with one SDC that leaves ``scan_en`` and ``test_mode`` free, and sign-off reads an SDC
       for each mode. Chains follow the gate branches, and shift hold buffers go on scan-in nets only.
     - Sign-off hold in shift on a routed database after the ECO: run ``signoff-4``, met at SS, TT and FF
       (+34.6, +24.0 and +9.1 ps), ``presetn`` to its synchroniser included (+63.5 ps at SS)
   * - E5
     - minor
     - The ``pclk`` registers have their own tree. In shift and capture, hops and crossings between the ``pclk``
       and ``clk`` trees fail hold by about 100 ps.
     - Hold buffers on crossing and scan-in nets, and a lockup latch where a chain changes tree.
     - Sign-off hold in shift and capture on a routed database after the ECO: run ``signoff-4``, met at every
       corner, output hold of ``apb_prdata`` and ``scan_out`` included, once the clock tree stage aligned the
       ``pclk`` tree with group 2 and ``presetn`` was timed against the phase of group 2 in the flow
   * - B1
     - serious
     - In capture every register ran on ``tclk`` (2.5 ns), so an APB input with 4.5 ns of external delay had
       less than -2 ns of slack, and a 45% budget would have eased the 4.5 ns requirement.
     - In capture the ``pclk`` registers run on the phase clock of their group. The APB budget stays 4.5 ns in
       func and capture, and the phase clocks are defined in capture.
     - Sign-off setup in capture with the capture SDC on a routed database: runs ``signoff-1`` to ``signoff-4``,
       met at SS, TT and FF
   * - B2
     - serious
     - A 128-flop lookahead line behind one clock gate straddles a group edge. The gate takes one group's clock,
       so the flops stitched into the next group shift on the wrong phase and each loses a bit.
     - The scan script assigns registers and gates to groups by location, keeps the registers of a gate in one
       group, clones a gate where needed and connects it to its group's root.
     - ``scripts/check_floorplan.tcl``, which traces every scan flop's clock to its own group's mux on the
       placed database, and ``tests/netlist/scan_shift.sh``, in which a flop on the wrong phase changes its
       chain's length
   * - B3
     - serious
     - Eight candidates matching 273 bytes need 144 line reads, 72 cycles a position at any lane count.
     - As O4.
     - As O4
   * - B4
     - minor
     - The band widths added to 265.35 um in a 265 um core, chain 1 overlapped history A by 0.03 um, history B
       left a 9 um channel, and a 5 by 19 um pocket remained beside the keep-out.
     - Band edges are derived from the LEF sizes by query, the four history B macros abut, and a pocket under
       14 um gets a placement blockage.
     - ``scripts/check_floorplan.tcl``, sign-off placement and macro checks (later full pass)
   * - B5
     - minor
     - Sign-off's utilization divides by the whole core and reads about 52.1% where the plan's definition reads
       53%, and the estimate named no stage.
     - Both definitions are stated, and the outline is fixed at RTL freeze from the routed area of the first
       full pass.
     - Utilization in ``scripts/check_floorplan.tcl``, and sign-off's at release
   * - B6
     - minor
     - The per-block overhead was about 350 cycles (0.043 cycle a byte), so a limit of 18.1 would have eased the
       18 cycles a byte by more than twice the overhead.
     - The limit is 18.05 cycles a byte, 410 cycles a block.
     - ``FIGURE incompressible_cycles_per_byte`` of ``+test=incompressible``
   * - C1
     - serious
     - The finder reaches the last position while the selector, held by a full token FIFO, still has to take
       tokens. It can then take a match that restarts the search, after the next block's ingest has overwritten
       the history that the search reads.
     - Fixed. The history and the chain links pass to the next block only when the selector has committed the
       token that covers the block's last byte.
     - Case ``block_boundary`` in ``+test=short``, ``tests/unit/front/run.sh``
   * - C2
     - serious
     - A lane that issues its next step only after the previous decision compares 4 bytes a cycle and holds each
       candidate for four cycles. Two such lanes need 24 cycles for the 12 candidates of an incompressible
       position, above the 18 cycles of coding.
     - Fixed. Lanes are pipelined. They issue the next line every cycle, discard reads beyond a mismatch and
       accept a new candidate while earlier compares are decided. Two lanes still miss the limit, so the lane
       count is 3.
     - ``FIGURE incompressible_cycles_per_byte`` of ``+test=incompressible``, ``tests/unit/front/throughput.sh``,
       run record Lane count at the first synthesis
   * - C3
     - serious
     - A BIST run started during traffic destroyed the block in flight, and the probabilities were not restored
       after it.
     - Fixed. An accepted start holds off new blocks and waits until the current block has left ``m_axis``.
       Every block starts with fresh probabilities through a written flag on every probability word, and the
       head table is cleared after the run.
     - ``+test=bist_traffic``, the blocks after every run in ``+test=bist_faults``
   * - C4
     - serious
     - With the nice-length exit, the output depended on memory contention, because a later candidate could reach
       64 bytes first in time.
     - Fixed. First is defined in the fixed candidate order. Earlier candidates finish their compares, and later
       ones are discarded, also when already in flight.
     - Case ``nice_length_order`` in ``+test=smoke``, ``+test=short`` and ``+test=backpressure``,
       ``test_nice_length_first_candidate_wins``
   * - C5
     - serious
     - APB accepted requests for ``clk``-domain logic while that domain was held in reset.
     - Fixed. The ``clk``-side registers answer through a handshake, and ``apb_pready`` stays low until the
       ``clk`` side answers. The handshake recovers from a reset of either side alone.
     - ``+test=apb_clk_reset``, ``+test=preset``, APB bench of ``make -C tests/unit/infra``
   * - C6
     - serious
     - The phase counter has no guaranteed reset, so capture results can differ between power-ups.
     - Fixed. The interface requires a ``tclk`` pulse with ``test_mode`` low before every test entry, which
       clears the counter.
     - The interface's test entry rule, the test-clock check of ``+test=smoke``, ``tests/netlist/scan_shift.sh``
       from each of the four start values of the phase counter, which passes with the clearing ``tclk`` pulse and
       puts pulse 0 on another phase without it for starts 1 to 3
   * - S1
     - serious
     - Unit groups placed from the register places of the scan stage miss the selector. Its registers lay around
       x = 60 to 140 um, y = 120 to 160 um there and around x = 0 to 80 um, y = 40 to 120 um in the final
       database of run ``clean-5``.
     - The spare stage runs after global placement and takes each unit's mean register place from it.
     - ``flow/spares.tcl``, the unit groups of run ``spares-1``
   * - S2
     - serious
     - The floorplan check and the scan shift check count every SDF* cell as a scan flop that must be on a chain,
       so 69 spare flops fail both.
     - Spare flops are counted apart by name, and both checks fail when one is on a chain.
     - ``make check`` and ``make checks`` on the databases of run ``spares-1``
   * - S3
     - minor
     - Names from whole micrometres collide for two groups of one unit in adjacent rows (both
       ``spare_apb_x188_y5``), and the stage stopped.
     - A unit group's name carries its index, and the stage still stops on any repeated name.
     - ``flow/spares.tcl``
   * - S4
     - serious
     - The grid decides both the spare area and the reach. On the scan database of run ``clean-5``, at 24 um pitch
       with 6 um of reach, the stage placed 82
       grid groups, which with the unit groups take 122 um2 and bring the 52.7% of release 1.0 to about 52.95%,
       within 25 um2 of the 53% limit. At 26 um with the same reach, 5 of the 11 grid columns fall on macros and
       32 of 77 points get no group.
     - A 28 um pitch with half a pitch of reach: 63 grid and 6 unit groups, 95.6 um2, and every row site within
       21.2 um of a group.
     - The spare cell check and the floorplan check on the final database of the release build
   * - M1
     - serious
     - Interface revision 2 changes the RTL after freeze: ``ID`` reads 0x4C5A4502 and ``BIST_STATUS`` bit 18
       reads the OR of the twelve fail flags, so that boot firmware checking 32 engines reads one bit an engine.
       The base masks of release 1.1 are cut, so the change must be made in metal alone.
     - Accepted. The RTL carries the change (``rtl/lze_apb.sv``, ``rtl/lze_apb_engine.sv``), and release 1.2
       wires it from 28 spare cells of release 1.1's base layers, on M1 to M3 and V1 and V2.
     - The bench's identity and fail-bit checks and three fault patches on the RTL and both netlists, sign-off's
       ``equiv``, ``rtl`` and ``frozen`` checks, and the GDS layer check against release 1.1
   * - M2
     - serious
     - A routed net that loses a pin keeps its wire to that pin, and rerouting it whole removes its old wires.
       The tie nets of ``spare_apb0_x188_y6``, ``spare_apb1_x188_y6`` and ``spare_x246_y97`` run on M4, so a fix
       from those groups would change M4 and V3.
     - The metal fix stops on a net that loses a pin and has wires outside the declared layers, and the fix
       takes groups whose tie nets lie on M1 to M3.
     - ``flow/metal_fix.py`` on the rebuilt database of release 1.1
   * - M3
     - serious
     - A net that only gains a pin, joined at a pin of a read multiplexer whose neighbour pin carries another
       net's via, left end-of-line and short violations on M2 that the router could not clear, and two new
       nets shared one M2 track through the channel of the macro column.
     - A branch may name the pin at which it joins, the flags join at their registers' outputs, and the flags
       of ``u_chain0`` and ``u_probs0`` are taken at their repeaters west of the column, so that only one new
       net crosses it. Letting a branch use the net's own via on the pin instead shorted two pairs of new
       wires (sign-off's LVS), because other branches could then route over that via.
     - The router's report of the metal fix, 0 violations, and sign-off's ``lvs``
   * - M5
     - serious
     - A branch meets its net only through the cell's M1 pin, and sign-off's extraction found the wire of
       ``net2668`` (serve) in two parts.
     - The metal fix joins the branch's via to the net's with an M1 segment inside the pin's rectangles. An
       L-shaped join that left the pin shorted two nets to neighbouring pins in LVS. Four branches whose ends
       lie on separate parts of their pins remain unjoined and open.
     - Sign-off's ``parasitics`` and ``lvs``
   * - M6
     - serious
     - The held nets are special while the router runs, and the router does not apply corner spacing and cut
       rules between its wires and them. Sign-off's ``routing`` and ``drc`` find such faults between new and
       held wires.
     - Not mended, and the metal fix was not released. It would need a check of its new wires against the held
       ones and a second routing pass.
     - Sign-off's ``routing`` and ``drc``
   * - M4
     - serious
     - In the unused code of the APB state register, the synthesised logic of release 1.1 and the resynthesised
       1.2 RTL choose different next states for ``apb_prdata[0]``, and sign-off's ``equiv`` compares every code.
     - The fix gives bit 0 the resynthesised netlist's choice in that code (spare_x203_y13), proved equal over
       every input and register value of the bit's cone before routing.
     - Sign-off's ``equiv`` and ``rtl`` checks
   * - D1
     - serious
     - With ``m_axis_tready`` low, block A of 32 beats, then block B's first beat accepted in the next cycle
       (so it waits in the skid register), then a BIST start: during the run ``STATUS`` read 0x2, since
       ``engine_busy`` was formed from ``front_idle``, which leaves the skid register out so that BIST can run.
     - ``engine_busy`` also takes a held first beat, registered beside ``front_idle``. ``front_idle``, which
       the BIST controller uses, is unchanged.
     - ``+test=held_beat_bist,blocks_in_handshake``
   * - D2
     - serious
     - A one-beat block accepted in the cycle after a block's last beat waits in the skid register, and
       ``BLOCKS_IN`` counted it only when its beat was written, about 9,100 cycles later.
     - A final beat counts at its handshake: when it is written at once, or when a beat with ``s_axis_tlast``
       enters the skid register, and not again when the held beat is written.
     - ``+test=held_beat_bist,blocks_in_handshake``
   * - D3
     - serious
     - The scan ports were timed in shift against the mean register arrival of their phase, not against the
       forwarded ``tclk_phase<g>_out`` at ``scan_phase_clk[g]``, whose edge leaves the block 400 to 480 ps at
       SS before the group's registers are clocked. A test controller that launches ``scan_in`` from that edge
       breaks hold at every chain's first flop.
     - The shift and flow SDCs time the scan ports against the forwarded clocks at their pins, each
       ``scan_in`` gets hold delay, and ``scan_in`` has no setup check in func, where ``scan_en`` is low. The
       scan check proves that each ``scan_in`` reaches only its chain's first SI pin and that every SE pin is
       driven from ``scan_en``.
     - Sign-off's ``timing`` in shift with the scan entry against the pin; ``scripts/check_floorplan.tcl``
       and ``make floorplan-faults``
