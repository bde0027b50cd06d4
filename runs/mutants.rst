Mutation runs of the bench
==========================

The first ``signoff run signoff/lze.toml --only mutants`` could not start: with no mutant on, the smoke run
failed on the RTL as Yosys reads it.

::

    error run: with no mutant on, run test=smoke of lze_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL, after: ERROR at cycle 1426: mismatch in block 0 word 0

A side-by-side simulation of the RTL and of the netlist that Yosys writes from it showed equal tokens into
the coder and different probabilities out of the probability store (0 where the RTL read 1056). Yosys writes a
store to a variable part-select (``word[16*field +: 16] = value``) as a part-select of the narrow value at a
negative offset, which Verilator reads as zero. The three such stores (probability fields, head entries and
packer lanes) were rewritten as per-field selects with constant part-selects, which is the same logic. All
twelve runs then passed on that netlist, and the mutation run started.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - result
   * - after the part-select fix, commit 774e9c9
     - 24 of 30
     - passed
     - fail
   * - after the bench additions, commit 8825a73
     - 26 of 30
     - 19 of 20 (18 caught, 1 hung)
     - pass
   * - ``signoff-3``, and again at commit 28a5bc3
     - 26 of 30
     - 19 of 20 (18 caught, 1 hung)
     - pass
   * - after the coupling faults and the BIST run timing, commit d94c10a
     - 27 of 30
     - 20 of 20 (19 caught, 1 hung)
     - pass

The bench additions of commit 8825a73 that caught the survivors were a check of the phase clocks at the end of
the smoke run (a phase counter bit and a phase enable stuck at 0), a 20,000-cycle output stall followed by single
words at random gaps (a hold path of the coder's read stage), and a BIST run length check with a start repeated
across a ``clk`` domain reset (the one-background setting inverted).

Coupling within a word and the BIST run length
----------------------------------------------

Two survivors of ``signoff-3`` were in BIST. One inverted a term of the 256-bit background in ``u_literal1``
(bits 224 to 239 of the pattern), the other held bit 0 of the drain count at 1. The macro models injected
stuck-at faults only, which every background finds, and the bench judged a run's length only to the pass.

The macro models now also take coupling faults within a word, up to four at once from the fault package. A
write that changes the aggressor bit to a value forces the victim bit of the same word to that value. This is the
idempotent coupling fault of section 3.3 of "Implementation of March Algorithm for Embedded Memory Test using
IEEE 1149.1". Background 0 masks it, because every write of background 0 or its inverse gives the two bits the
same value. Only a background in which the two bits differ finds it. Run ``bist_faults`` sets one pair in a macro
of each width, each pair differing only in the highest index bit of its width, so that only the last distinct
background separates it:

.. list-table::
   :header-rows: 1

   * - width
     - macro (flag)
     - word
     - fault
     - background 0 alone
     - all nine backgrounds
   * - 39
     - ``u_chain1`` (0x040)
     - 1500
     - bit 37 changing to 1 forces bit 5 to 1
     - missed
     - reported
   * - 64
     - ``u_heads`` (0x010)
     - 200
     - bit 40 changing to 0 forces bit 8 to 0
     - missed
     - reported
   * - 256
     - ``u_literal1`` (0x100)
     - 77
     - bit 230 changing to 1 forces bit 102 to 1
     - missed
     - reported

From the run's log in the bench check at commit d94c10a:

::

    BIST on background 0 with the coupling faults: fail flags 000, s_axis_tready low for 20747 cycles
    BIST on every background with the coupling faults: fail flags 150, s_axis_tready low for 184619 cycles

With the 256-bit term inverted, background 0 itself separates bits 224 to 239 from the rest, so the run on
background 0 reports ``u_literal1`` and the mutant is caught:

::

    ERROR at cycle 41904: BIST on background 0 with the coupling faults: BIST fail flags 100, expected 000

On a copy of the RTL in which each macro ran one background short of its width, the run on all nine backgrounds
reported none of the three pairs (flags 000 against 150), so the check fails when a background is missing.

Every run of ``bist_faults`` is now also timed to the cycle at ``s_axis_tready``, which is high every other cycle
while the engine waits for a block and low from the start to the end of the head table clear after the run. The
bench expects the stretch that the interface specification gives. The held drain bit shortens each pass by two
cycles:

::

    ERROR at cycle 21352: clean BIST: s_axis_tready low for 20745 cycles, expected 20747 or 20748

The run lengths in Peppermint-LZE interface (section Fields) were measured in simulation at commit d94c10a. A copy of the
bench with a monitor on ``u_mbist.running``, which the bench itself may not reach, read 20,490 cycles for every
one-background run and 184,362 for the run on all nine, with ``s_axis_tready`` rising 259 cycles after
``done``. Run ``bist_faults`` of the bench check read the stretch of ``s_axis_tready`` as 20,747 or 20,748 cycles
(the toggle's phase at the start gives the one cycle) and 184,619 cycles. The stated lengths of ``running`` were
right, and the stretch at the port was added beside them.

``bist_faults`` now takes 515,496 cycles, against 494,464 before. The run on all nine backgrounds with the
coupling faults replaces the clean one, since the other nine macros run clean in it.

Survivors
---------

Three survivors remain over all modules and none in control logic. None shows at the ports:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why no test at the ports sees it
   * - ``lze_mbist.sv``, ``CLEAR`` state constant
     - the address clears in IDLE instead of CLEAR
     - Reset clears the address, every start passes from IDLE through HOLD to CLEAR, and HOLD leaves the address
       alone, so the first March access is at address 0 either way. The address left in IDLE after a run
       reaches no macro, because ``bist_active`` is low there. The equivalence proof ended undecided.
   * - ``lze_apb_engine.sv``, ``blocks_out[31]``
     - stuck at 0
     - The counter needs 2^31 blocks to reach that bit, and it can't be loaded.
   * - ``lze_clock_gate.sv`` in lookahead slot 14
     - clock inverted
     - The slot loads at the falling edge before the rising edge at which it should. In that half cycle it holds
       either the line that has left the window or the new line that becomes resident only at the rising edge,
       so no read selects it.
