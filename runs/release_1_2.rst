Release 1.2
===========

Release 1.2 is a new layout from the RTL. It carries interface revision 2 (``ID`` 0x4C5A4502 and
``BIST_STATUS`` bit 18, ``fail``), which the metal fix on release 1.1's database could not sign off
(``metal_fix_1_1.rst``), and mends three faults of release 1.1: two in the RTL and one in the shift
constraints (design review cases D1 to D3). All three are laid out once, in one run of the whole flow, since
the delay that the scan inputs need and the new logic of the two RTL mends are not at hand in 1.1's spare
cells without a change of placement. The outline, ports, pins and pin order are those of release 1.1.

RTL
---

``engine_busy`` (``STATUS`` bit 0). The interface, section Fields, has it high "from the acceptance of its first
beat until its last word has left ``m_axis``". It was formed as ``!(front_idle && back_idle)``, and
``front_idle`` leaves the skid register out so that BIST can run while a beat waits there. A first beat held
in the skid register through a BIST run therefore read as idle. ``lze_ingest`` now gives ``beat_held`` (its
skid register is full), ``lze_front`` registers it as ``front_held`` beside ``front_idle``, so that the two
terms line up cycle for cycle, and ``STATUS`` bit 0 is ``!(front_idle && back_idle) || front_held``.
``front_idle``, which the BIST controller uses, is unchanged.

``BLOCKS_IN``. The interface has it count "the handshakes of a block's final beat". It counted a final beat
when it was written to the history, and a beat held in the skid register is written only when its block
starts. The count is now taken at the handshake: a closing beat written at once (and not from the skid
register), or a beat with ``s_axis_tlast`` that enters the skid register. A held beat is always the first beat
of its block, so only ``s_axis_tlast`` can close it.

Bench
-----

Two runs, written from the interface's sections Fields, Input stream and Requests that meet, share one entry of
the bench list, ``+test=held_beat_bist,blocks_in_handshake`` (``+test`` takes a list, and the bench stays at
twelve entries; ``reset_input`` and ``reset_output`` share another). Built with Verilator as the bench check
builds it, on the RTL of commit 6816d4d (before) and of commit 40ef681 (after):

.. list-table::
   :header-rows: 1

   * - run
     - before the mend
     - after the mend
   * - ``held_beat_bist``
     - ``STATUS reads 00000002 ... expected 00000003`` at every read after block A's packet left (29 errors),
       BENCH FAIL
     - passed at cycle 26,296
   * - ``blocks_in_handshake``
     - ``one-beat block in the skid register: BLOCKS_IN reads 00000001 ... expected 00000002`` at cycles 392 and
       952, BENCH FAIL
     - passed at cycle 10,176

``held_beat_bist``: with ``m_axis_tready`` low, block A (32 beats) and then block B's first beat in the next
cycle, a BIST start, ``m_axis_tready`` raised, and ``STATUS`` read every 650 cycles through the run: each read
must give 0x3, at least 20 of them after A's packet has left, and 0x5 as the run ends. ``blocks_in_handshake``:
a one-beat block taken in the skid cycle must be counted within eight cycles and exactly once, and so must a
closing beat written at once and a block ended by its 512th beat without ``s_axis_tlast``. Every other run gave
the same cycle counts as before the mend.

Scan port timing
----------------

The shift SDC timed ``scan_in[c]`` and ``scan_out[c]`` against the mean register arrival of ``tclk_phase<g>``.
It now times them against ``tclk_phase<g>_out`` at the ``scan_phase_clk[g]`` pin, with 0 and 4.0 ns, and the
locked limits give that entry ``against = "pin"``. The flow SDC adds the same delays, and takes the forwarded
clocks into its clock groups.

With the corrected constraints, the clock tree stage of run ``dev-1`` reported before any repair::

    scan input hold after the tree, slow: worst -489.4 ps, scan_in[2] to u_front.u_ingest.skid_data[103]$_DFFE_PP_/SI
    scan input hold after the tree, fast: worst -276.4 ps, scan_in[2] to u_front.u_ingest.skid_data[103]$_DFFE_PP_/SI

The flow's hold repair then left -466.4 ps at SS. The path needs about 500 ps of delay, and in func the same
path from ``scan_in`` to the SI pin was held to the 0.5 ns input budget on ``clk``. Timed in func on the
ECO's database of ``dev-1`` (one corner, SS), the undelayed scan-in paths had 240.1 to 408.0 ps of setup slack,
less than the delay that shift hold needs, so the repair could not add it. In func ``scan_en`` is held low, so no
flop takes its SI input and that setup check is no path of the mode: the func SDC now sets
``set_false_path -setup -from [get_ports {scan_in[*]}]``, with the reason beside it, and keeps the hold check.
The scan check (``scripts/check_floorplan.tcl``) proves the structure that the exception rests on: each
``scan_in`` reaches only its chain's first SI pin through buffers and delay cells, and every chained flop's SE
pin is driven from ``scan_en`` through buffers. On the placement of ``dev-1``::

    scan inputs: each reaches one SI pin alone; scan enables from scan_en: 8199

and ``make floorplan-faults`` catches a copy with a flop's D pin moved onto ``scan_in[0]`` and a copy with an SE
pin moved onto ``test_mode``.

Even without the func check, the flow's hold repair stopped at -307.7 ps (run ``dev-2``). The clock tree stage
now puts HB4xp67 delay cells ahead of each scan input's SI pin (``flow/scan_hold.tcl``): one a round on every
input short of the 15 ps margin, and then as many as its measured delay needs.

On run ``dev-3`` the clock tree stage gave::

    scan input hold after the tree, slow: worst -489.4 ps, scan_in[2] to u_front.u_ingest.skid_data[103]$_DFFE_PP_/SI
    scan input hold after the tree, fast: worst -276.4 ps, scan_in[2] to u_front.u_ingest.skid_data[103]$_DFFE_PP_/SI
    scan input hold round 1: 16 inputs short of 15 ps, worst -323.7 ps, 16 delay cells put on
    scan input hold round 2: 16 inputs short of 15 ps, worst -244.9 ps, 48 delay cells put on
    scan input hold round 3: 4 inputs short of 15 ps, worst -10.2 ps, 4 delay cells put on
    scan input hold: 68 delay cells
    scan input hold after repair, slow: worst 137.8 ps, scan_in[5] to u_front.u_match.search_position[12]$_SDFFE_PP0P_/SI
    scan input hold after repair, fast: worst 22.8 ps, scan_in[5] to u_front.u_match.search_position[12]$_SDFFE_PP0P_/SI

These are the flow's figures, with both corners in one session. Sign-off times each mode and corner in a session
of its own.

Runs
----

``dev-1``, ``dev-2`` and ``dev-3`` ran ``make -j2 signoff THREADS=12`` in the working checkout, each from the
stage whose inputs had changed:

- ``dev-1``: the RTL mends and the corrected shift and flow SDCs, from synthesis to the ECO, stopped there. The
  clock tree stage left the scan-in hold at -466.4 ps (SS) after repair, global route at -528.5 ps.
- ``dev-2``: with func's setup check from ``scan_in`` taken out, from synthesis to global route, stopped there.
  The clock tree stage's repair left -307.7 ps.
- ``dev-3``: with the delay cells, from the clock tree on.

The ECO of ``dev-3`` (one mode and corner a session, placement parasitics of its own repairs on the extracted
wires), before and after its repairs, in ps (setup WNS, hold WNS)::

    before:   func SS -93.3 / -21.4, FF +395.8 / -17.8;  shift SS +1,140.0 / +12.6, FF +1,153.1 / -16.5;
              capture SS +346.7 / -31.6, FF +920.7 / -54.4
    repaired: func SS +10.4 / +41.3, FF +337.1 / +15.0;  shift SS +1,044.2 / +41.3, FF +1,104.6 / +15.0;
              capture SS +346.7 / +26.8, FF +920.7 / +1.3

The func setup miss before the ECO lay on the probability store's read (``u_coder.u_store.probability[6]``,
-93.3 ps), as in earlier runs. Shift hold at SS met before the ECO (+12.6 ps), with the delay cells of the clock
tree stage in place. These are the ECO's own estimates; its routing, the post-route repair, the views and the
signoff command's run on the result had not ended when this record was written.

The ECO's detailed routing of ``dev-3`` ended with ``router violations: 4960`` (release 1.0's ECO router ended
at 316, release 1.1's post-route repair then at 0). Why it left so many, and whether the post-route repair,
which routes the reported nets again, clears them, was not read: the post-route repair was still running when
this record was written.
