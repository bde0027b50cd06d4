Peppermint-LZE specification
============================

Peppermint-LZE is one of the 32 LZMA compression engines of the storage offload chip. It takes independent
storage blocks of up to 8 KB on a 128-bit AXI4-Stream and returns each as a raw LZMA stream (lc=3, lp=0, pb=2)
that ends with the end-of-stream marker, on a 64-bit AXI4-Stream. A standard raw LZMA1 decoder given these
properties and an 8 KB dictionary returns the block. The engine is one flat level, top module ``lze``, in ASAP7 at
800 MHz, with about 48,000 standard cells (an estimate) and 12 SRAM macros.

Ports, stream rules, registers, resets and the outcome of every access conflict are specified in
Peppermint-LZE interface.

Data flow
---------

Every unit runs on ``clk`` except the register side of ``lze_apb``, which runs on ``pclk``. A block passes
through the units in this order.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``lze_ingest``
     - Writes each beat as one history line, then inserts the positions behind it. An insertion reads the line
       back, hashes three bytes, reads the head, writes the chain link and writes the head.
   * - Match finder
     - ``lze_match``
     - Starts up to four rep candidates and eight chain candidates a position, one a cycle, keeps up to three
       of them in flight (the lanes) and compares them 16 bytes a step against the lookahead in two compare
       pipes, one for each history bank pair.
   * - Lookahead
     - ``lze_lookahead``
     - Holds the input from the position under search to at least 288 bytes beyond it, refilled from the
       history.
   * - Token selector
     - ``lze_select``
     - Applies the choice and the lazy rule, owns the rep distances, restarts the search after a match and
       writes tokens into the token FIFO.
   * - Coder
     - ``lze_coder``, ``lze_range_coder``
     - Runs the LZMA state machine and the probability models and codes one binary decision every two cycles.
   * - Output packer
     - ``lze_packer``
     - Packs the coded bytes into 64-bit words with ``tkeep`` and ``tlast`` through the output FIFO.
   * - APB registers
     - ``lze_apb``
     - Identity, status, counters and BIST control on ``pclk``, with a handshake to the ``clk`` side.
   * - Memory BIST
     - ``lze_mbist``
     - Runs the March test on all 12 macros on ``clk``.
   * - Test clocks
     - ``lze_test_clocks``
     - Makes the four phase clocks and selects every clock root by mode.

Ingest accepts at most one beat a cycle and writes the beat to the history in the same order. Insertion follows
at one position every two cycles, because the head table is a single-port read-modify-write. Position p can be
searched once the chain word that holds its link has been written and the history holds the bytes from p to
min(p + 287, N - 1). Positions N - 2 and N - 1 have no link and can be searched once the whole block is in the
history. These conditions make the stream independent of how far ingest has run ahead.

The match finder searches ahead of the selector with the rep distances in force, on the assumption that every
position before is coded as a literal. When the selector takes a match or a rep, the results from the next
position on are dropped and the finder restarts at the first position after the match with the new reps.

The history, the chain links and the head table hold one block. The next block's ingest starts only when the
selector has committed the token that covers the last byte of the current block, and, where the block's last
insertion came first, the head table has been cleared. Before that point the selector can still take a match that restarts the search at any later position
of the block, so the history and the links must still hold it.

The token interface between ``lze_select`` and ``lze_coder`` is a valid and ready handshake driven from the
registers of the token FIFO. The coder takes each token into a register slice of its own before the sequencer
reads it, so that the crossing from the front band to the coder band is a register-to-register wire and the
distance slot logic starts from registers beside the coder. The slice takes the next token in the cycle in which
the sequencer takes the one it holds, so it adds one cycle of latency and costs no throughput. It was added
after the global route of run ``route-1``, where the crossing and the slot logic behind it made the worst path.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Width
     - Meaning
   * - ``token_valid``, ``token_ready``
     - 1
     - Handshake
   * - ``token_kind``
     - 3
     - 0 literal, 1 match, 2 rep, 3 short rep, 4 end of block
   * - ``token_length``
     - 9
     - Length of a match or rep, 2 to 273
   * - ``token_distance``
     - 13
     - Match distance, 1 to 8191
   * - ``token_rep_index``
     - 2
     - Rep index of a rep token
   * - ``token_literal``
     - 8
     - B[p]
   * - ``token_previous``
     - 8
     - B[p - 1], or 0 at p = 0
   * - ``token_match_byte``
     - 8
     - B[p - R[0]], or 0 when R[0] > p
   * - ``token_position``
     - 2
     - p mod 4, and N mod 4 on the end token

Four control signals connect the units and the top. ``block_hold`` stops ingest from starting a new block.
``front_idle`` is high when no block is in ingest, search or selection, no head table clear runs, no beat waits
in the input register and the token FIFO is empty. A beat held in ingest's skid register does not count, so BIST
can run while the next block's first beat waits.
``back_idle`` is high when no token is in the coder or its slice and the output FIFO and ``m_axis`` are empty.
``heads_clear`` is a pulse that makes ingest clear the head table before the next block.

Compression algorithm
---------------------

The reference model (``model/lze_model.py``) and the RTL agree bit for bit. The model states the algorithm
sequentially, and the RTL must give the same tokens whatever the order in which its memories and lanes serve
requests.

Block and positions
~~~~~~~~~~~~~~~~~~~

A block B[0 .. N - 1] is a whole number of beats, so N = 16 x beats with 16 <= N <= 8192. Positions count from 0
at the first byte of the block, and a distance lies between 1 and 8191. History line l holds B[16l .. 16l + 15].

Hash and insertion
~~~~~~~~~~~~~~~~~~

The hash of position p is h(p) = (B[p] xor (B[p+1] << 1) xor (B[p+2] << 2)) and 0x3FF, a 10-bit value. For p from
0 to N - 3 in order, insertion sets link[p] to head[h(p)] and then sets head[h(p)] to a valid entry holding p.
Positions N - 2 and N - 1 are not inserted. Every head is invalid at the start of every block. In the RTL, head
entries left by a block released before its last insertion only lengthen chains with candidates of fewer than 3
bytes, so the tokens are unchanged.

Search
~~~~~~

Position p is searched with the rep distances R[0] to R[3], which are all 1 at the start of a block. The length
of a candidate at distance d is the number of leading bytes of B[p ..] that equal those of B[p - d ..], counted up
to M = min(273, N - p). The two ranges may overlap.

Candidates are taken in this fixed order:

1. The reps, in index order 0 to 3. Rep i is a candidate only when R[i] <= p, and otherwise has length 0.
2. The chain, starting from c = link[p], for at most eight candidates. A link is a candidate only when it is
   valid, lies below p and lies below the previous chain candidate. The walk stops at the first link that is not
   a candidate. The distance of candidate c is p - c.

The search ends after the first candidate in this order whose length reaches 64 (the nice length). No later
candidate is considered, reps included. First means first in the order above, never first in time. The RTL
lets every earlier candidate finish its compare and discards every later one, also when it is already in a lane.

The result of the search is:

- the best rep, the considered rep of greatest length, with the lowest index on a tie (length 0 if none),
- the best match, the considered chain candidate of greatest length, first in walk order on a tie (length 0 if
  none),
- ``rep0_hit``, true when R[0] <= p and B[p] = B[p - R[0]], whether or not the search ended early.

Choice and lazy rule
~~~~~~~~~~~~~~~~~~~~

From the best rep (length RL, index RI) and the best match (length ML, distance MD) of position p, the choice is:

- a rep of index RI and length RL when RL >= 2 and RL + 1 >= ML,
- else a match of distance MD and length ML when ML >= 3,
- else no choice.

When the choice is a rep or a match of length L < 64 and p + 1 < N, position p + 1 is searched with the same rep
distances and its choice is made by the same rule. If that choice has a length L1 > L, the choice at p is
dropped.

The token at p is the choice when one stands. Otherwise it is a short rep when ``rep0_hit`` holds, and a literal
when it does not. A literal carries B[p], the previous byte B[p - 1] (0 at p = 0) and the match byte
B[p - R[0]] (0 when R[0] > p). The previous byte is the literal context and is carried because after a match no
earlier token holds it. The match byte is used only in a state of 7 or more, which follows a match, a rep or a
short rep, and in those states R[0] <= p always holds.

Restart after a match
~~~~~~~~~~~~~~~~~~~~~

After a match or rep of length L the position advances by L. A match of distance d makes the reps (d, R[0],
R[1], R[2]), and rep i moves R[i] to the front and keeps the order of the others. Every search result from p + 1
on is dropped, and the search starts again at p + L with the new reps. After a literal or a short rep the
position advances by 1 and the reps stay as they are, so the lazy result of p + 1 is used again. When the
position reaches N, the end token is issued.

Coding
~~~~~~

Tokens are coded as by the LZMA encoder of the xz utilities (LzmaEnc.c) with the parameters below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Parameter
     - Value
   * - Literal context bits, literal position bits, position bits
     - lc = 3, lp = 0, pb = 2
   * - Probabilities
     - 11 bits, initial value 1024, move bits 5
   * - States
     - 12, matched literal coding when the state is 7 or more
   * - Position state
     - position mod 4
   * - Literal context
     - previous byte >> 5
   * - Length coders
     - one for matches and one for reps
   * - Length-to-position state
     - min(length - 2, 3)
   * - Distance coding
     - 6-bit slot, special probabilities for slots 4 to 13, direct bits and 4 align bits for slots 14 and up

End marker and flush
~~~~~~~~~~~~~~~~~~~~

The end token is coded as a match of length 2 and distance 0xFFFFFFFF: the match flag, the rep flag (0), the
length (4 decisions), slot 63 (6 decisions), 26 direct bits and 4 align bits, all ones, which is 42 decisions.
Five shift-low steps then flush the range coder. The first byte of every stream is the initial zero of the
coder's cache, as in every LZMA1 stream. There is no header.

State at each block
~~~~~~~~~~~~~~~~~~~

Every block starts with fresh reps (all 1), state 0, coder registers and probabilities. Each probability word
has a written flag, and a word whose flag is clear reads as fields of 1024 whatever the macro holds. The flags
are cleared at reset and during the flush of every block, after the block's last probability update. No cycles
are spent on initialisation, and no table depends on BIST or on the contents of a macro at power-up. A block's
stream therefore depends only on its own bytes.

The coder keeps the last word read from each of the two spaces (literal and other) in a register, and writes it
back to its macro only when another word of that space is read. A decision that needs the word that the
previous decision updated therefore takes it from the register, which is the forwarding of the update. A read
goes to the macro in the first cycle of a decision and a write-back in the second, so a single-port macro never
sees both in one cycle.

Memories
--------

Every macro sits behind a wrapper (``lze_sram_*``) that holds the BIST multiplexer and forces the chip enables low
in shift (``test_mode`` and ``scan_en`` both high). A read returns its word in the next cycle, and the read data is
unspecified in every other cycle. No single-port macro has a write mask, so a partial update is a read and a
write of the whole word. The fakeram Liberty views are typical-only, so every timing and power figure taken from
them is an estimate and carries a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Instance
     - Macro
     - Words x bits
     - Contents
   * - ``u_history0`` to ``u_history3``
     - ``fakeram_256x64``
     - 256 x 64
     - The block, 8 bytes a word
   * - ``u_heads``
     - ``fakeram_256x64``
     - 256 x 64
     - 1,024 hash heads
   * - ``u_chain0``, ``u_chain1``
     - ``fakeram7_2048x39``
     - 2048 x 39
     - 8,192 chain links
   * - ``u_literal0``, ``u_literal1``
     - ``fakeram7_256x256``
     - 256 x 256
     - Literal probabilities
   * - ``u_probs0``, ``u_probs1``
     - ``fakeram_256x64``
     - 256 x 64
     - All other probabilities
   * - ``u_output_fifo``
     - ``fakeregfile_64x64``
     - 64 x 64
     - Output words

History
   Line l is held by bank pair l mod 2 (banks 0 and 1, or banks 2 and 3) at address l >> 1. The even bank of the
   pair holds bytes 0 to 7 of the line and the odd bank bytes 8 to 15, little-endian in the 64-bit word. Both
   banks of a pair are accessed together, so the history serves two lines a cycle, one a pair.

Heads
   Head h is entry h mod 4 of word h >> 2, at bits 16 x (h mod 4) + 15 down to 16 x (h mod 4). An entry is
   {valid, 2'b00, position[12:0]}. A clear writes the 256 words to zero, one a cycle.

Chain links
   The link of position p is in macro p[1], word p[12:2], field p[0]. Bits 13:0 hold the link of the even position
   and bits 27:14 that of the odd position, each {valid, position[12:0]}, and bits 38:28 are zero. Both links of a
   word are written together once the odd position has been inserted. Because N is a multiple of 16, the last
   inserted position N - 3 is odd and every word of a block is written complete.

Literal probabilities
   The literal coder of context k (0 to 7) has 768 probabilities. Probability i of context k is in macro
   ``u_literal0`` for k < 4 and ``u_literal1`` otherwise, at word 48 x (k mod 4) + (i >> 4) and field i mod 16.
   A field is 16 bits with the probability in bits 10:0. Each macro uses 192 of its 256 words.

Other probabilities
   Four 16-bit fields a word, the probability in bits 10:0. A probability has an 11-bit index whose bit 10
   selects the macro, bits 9:2 the word and bits 1:0 the field. The tables lie as below (s is the state, ps the
   position state, r is 1 for the rep length coder, m is 1 for the mid tree and n the tree node).

   .. list-table::
      :header-rows: 1
      :widths: 16 24 36 24

      * - Macro
        - Words
        - Table
        - Index bits 9:0
      * - ``u_probs0``
        - 0 to 63
        - Slot trees, four length states
        - {00, length state, n[5:0]}
      * - ``u_probs0``
        - 64 to 127
        - High tree of the rep length coder
        - {01, n[7:0]}
      * - ``u_probs0``
        - 128 to 191
        - High tree of the match length coder
        - {10, n[7:0]}
      * - ``u_probs0``
        - 192 to 223
        - Low and mid trees of both length coders
        - {110, r, m, ps, n[2:0]}
      * - ``u_probs0``
        - 224 to 235
        - Match flags
        - {1110, s, ps}
      * - ``u_probs0``
        - 240 to 251
        - Rep0-long flags
        - {1111, s, ps}
      * - ``u_probs1``
        - 0 to 31
        - Special distance probabilities (114 used)
        - {000, index[6:0]}
      * - ``u_probs1``
        - 32 to 35
        - Align tree
        - {001000, n[3:0]}
      * - ``u_probs1``
        - 36 to 38, 40 to 42, 44 to 46, 48 to 50
        - Rep, rep-G0, rep-G1 and rep-G2 flags
        - {001001, s} to {001100, s}
      * - ``u_probs1``
        - 52
        - Choice and choice2 of both length coders
        - {001101, 00, r, choice2}

Output FIFO
   64 words of 64 bits, one read and one write port, both on ``clk``. A read and a write of one address in the
   same cycle return the old word. The byte count and the last flag of every entry are held in registers
   beside the macro, and the bytes of a block's last word above its count are written as zero.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 30 12 30

   * - Clock
     - Source
     - Period (ns)
     - Modes
   * - ``clk``
     - port, the quarter-rate DFI clock
     - 1.25
     - func
   * - ``pclk``
     - port, asynchronous to ``clk``
     - 10
     - func
   * - ``tclk``
     - port
     - 2.5
     - shift (phase gates), capture (``clk`` registers)
   * - ``tclk_phase0`` to ``tclk_phase3``
     - four phase gates on ``tclk``
     - 10
     - shift, and capture for the ``pclk`` registers

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock of each register
   * - func
     - 0
     - 0
     - ``clk`` registers on ``clk``, ``pclk`` registers on ``pclk``
   * - shift
     - 1
     - 1
     - Every register of group g on ``tclk_phase<g>``
   * - capture
     - 1
     - 0
     - ``clk`` registers on ``tclk``, ``pclk`` registers on ``tclk_phase2``

``test_mode`` and ``scan_en`` are static in each mode. Each of the four ``clk`` groups and the ``pclk`` domain has
its own clock root, an ``lze_clock_mux`` that selects the functional, shift or capture clock. The mux is made of
plain AND-OR cells, so ``tclk`` is parked low across every change of ``test_mode`` and ``scan_en``. Every other
clock gate is an ``lze_clock_gate`` wrapper of ICGx1 with its test enable on ``scan_en``.

Every register has a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. ``rst_n``
reaches the ``clk`` domain through an ``lze_sync`` on ``clk``, and ``presetn`` reaches the ``pclk`` domain through
an ``lze_sync`` on ``pclk``. Each domain can be reset alone while the other runs. ``rst_n`` is also the ARESETn of
both streams, so the router and the DMA reset with the engine. The cycle counts and the behaviour of each port
are given in the interface document (Peppermint-LZE interface, section Resets).

After a ``clk`` domain reset, ingest clears the head table before it accepts the first beat. The clear is also run
after every BIST run and after the last insertion of every block that is released after that insertion.

Clock tree
~~~~~~~~~~

The clock tree stage (``flow/cts.tcl``) builds the tree on the placed database. ``clk`` and ``pclk`` drive
trees of BUFx12_ASAP7_75t_L buffers, with sinks clustered 16 at a time within 30 um, and the clock wires are
estimated on M5, where most of them are routed. Leaves of 20 sinks within 40 um reached 79 ps of clock pin slew
at TT against the limit of 60 ps (run ``signoff-3``). The tree builder balances the mean latency below each clock
root with delay buffers, through the group muxes. ``tclk`` and the four phase nets get no tree from the builder,
because their balancing put hundreds of delay buffers into the trees that ``clk`` shares (run record Third pass).
Instead ``tclk`` gets a port buffer and one leaf buffer beside its ten loads (the phase gates, the phase counter
and the group muxes). Both lie ahead of every mux, so they add the same latency to every test clock path.
Clock pins that still read over 75 ps of slew at the slow corner on the placement estimate get a buffer of their
own for each net, at their centre.
The twelve macro clock pins are taken off their nets before the tree is built, because the tree builder would
otherwise give the macros a tree of their own, clocked ahead of their registers, which costs hold buffers on
every macro input. After the tree each macro clock pin gets a buffer of its own beside the leaf buffer of its
own root nearest to it, fed from that leaf buffer's input, reached through tree buffers only and never behind a
clock gate, so every macro is clocked with the registers of its group.

In shift and capture the ``pclk`` registers run on ``tclk_phase2`` beside the ``clk`` registers of group 2.
Buffers at the output of the APB clock mux bring their mean phase 2 latency to that of the others, since the
ports of both test modes count from the mean over all of them.

The tree builder clones a clock gate or clock mux whose sinks lie far apart. A clone is not in the RTL, and the
clocks behind it no longer match the RTL's, so each clone's loads are moved back to the original cell and the
clone is removed before the macro clock pins are joined.

Repair then runs with propagated clocks at the slow and fast corners, setup first and then hold with a 15 ps
margin. A hold buffer is placed ahead of the failing load pins only, so a shift hold miss is mended on the
scan-in net and the functional loads of the same flop output keep their timing. The test modes time ``rst_n``
against ``tclk`` and ``presetn`` against the mean arrival of ``tclk_phase2``, so the flow SDC gives both resets
those hold checks, and their synchronisers' first stages get their hold buffers here.

The flow repairs with one SDC (``constraints/lze_flow.sdc``) in which ``scan_en`` and ``test_mode`` are free, so
that every clock gate passes its clock and shift hold is repaired, and sign-off reads one SDC for each mode.
Besides the crossings and the resets, the flow SDC holds these exceptions.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Exception
     - Reason
   * - ``clk`` and ``pclk`` logically exclusive of ``tclk`` and its phases
     - The group muxes select the functional clocks or the test clocks, never both.
   * - ``tclk`` logically exclusive of ``tclk_phase0``, ``tclk_phase1`` and ``tclk_phase3``
     - ``tclk`` is parked while ``scan_en`` changes, so no register launches on ``tclk`` and captures on its
       phase, and phases 0, 1 and 3 clock nothing in capture. Without it, hold repair after the tree met about
       16,000 such checks at the fast corner and stalled.
   * - No hold check between ``tclk`` and ``tclk_phase2``, either way
     - ``tclk_phase2`` clocks the ``pclk`` registers in capture, and their hold paths to and from the ``clk``
       registers on ``tclk`` are real. The flow SDC cannot name both ends of a path together with its clocks, so
       this hold is left to the capture SDC and the ECO stage, and the ``clk`` registers of group 2 get no
       buffers for checks that no mode makes.
   * - No timing from ``scan_en`` and ``test_mode``
     - Both are static in every mode and are held by case analysis in the sign-off SDCs. Their fan-out to about
       8,000 scan enables is not a path that any mode times.
   * - No clock gating check on the group mux selects
     - The muxes switch only while ``tclk`` is parked. Sign-off holds the selects by case analysis.

The first tree with these exceptions (run record Clock tree and hold repair on the first full placement, run
cts-2) gave the figures below on placement parasitics. They are estimates, because the macro timing rests on
the typical-only fakeram views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the tree
     - After repair
   * - Setup WNS, TNS at SS (ps)
     - -140.3, -34,143
     - -5.0, -14.4
   * - Hold WNS at SS, FF (ps)
     - -282.3, -175.0
     - 10.1, 6.3
   * - Hold buffers
     - 
     - 2,903, 2.46% of the cell area with taps
   * - ``clk`` latency, skew (ps)
     - 213 to 579, 366
     - 

The ``clk`` tree spreads from 213 ps at the clock pin of ``u_literal0`` to 579 ps at the window registers of the
compare pipes. The tree builder balances the tree below each group mux and each clock gate on its own, on
estimated clock wires. On that estimate the four groups' mean arrivals lay within 34 ps of each other (tree of
run ``cts-3``), but on global-route parasitics group 1 arrived at 603.5 ps and group 3 at 498.9 ps (run
``route-5``). Because scan assigns flops to groups by place, the groups share the logic of every unit, and such
an offset lands on many paths.

The global route stage therefore balances the tree again on global-route parasitics
(``flow/clock_balance.tcl``). With ``test_mode`` and ``scan_en`` held low, it measures the functional clock's
arrival at every register. It brings each clock gate's registers to the mean of its group's free registers, and
each group, with its gated registers counted at their new arrival, to the latest group. Each step is a
buffer of the tree ahead of the gate's clock pin or the group mux's functional input. In run ``route-5`` this
took 29 buffers and moved setup from -332.2 to -227.6 ps at global route before repair. Hold in shift and
capture, the paths between ``tclk`` and ``tclk_phase2`` included, is judged by the sign-off run on the final
database.

Test
----

Scan groups
~~~~~~~~~~~

The block has full scan with 16 chains in four groups. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and
belongs to group c >> 2. The groups are vertical bands of the die, west to east, so that each clock subtree stays
local. Chains and groups balance within 5% of their mean length.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Group
     - Chains
     - Units, by floorplan band
   * - 0
     - 0 to 3
     - ingest, chain walker, ``lze_mbist``
   * - 1
     - 4 to 7
     - compare lanes, ``lze_lookahead``, ``lze_test_clocks``
   * - 2
     - 8 to 11
     - ``lze_select``, ``lze_coder``, ``lze_range_coder``, ``lze_apb`` and every ``pclk`` register
   * - 3
     - 12 to 15
     - ``lze_packer``

In the RTL each unit hangs on one group root. The front end is one instance, so ingest, the chain walker and the
selector start on group 1 with the lanes, and ``lze_mbist`` on group 0. After global placement the scan script moves every register and clock
gate to the group of its location, keeps all registers of one clock gate in one group (cloning a gate where a
band edge would split it) and connects each gate to its group's root. Scan flops are stitched by location, in
clock-gate branch order, with a DLLx1 lockup latch where a chain passes from one clock tree to another. No chain
ends on the first stage of a synchroniser. The ``scan_out`` ports are tied low in RTL and driven by stitching.

Phase clocks
~~~~~~~~~~~~

The phase clocks are pulses of ``tclk`` through four ICGs whose test enable is tied low. A two-bit counter on
``tclk`` enables one gate at a time. The counter counts while ``test_mode`` is high and is cleared by a ``tclk``
edge while ``test_mode`` is low, and no gate is enabled while ``test_mode`` is low. The counter flops stay out
of the scan chains, because shifting them would break the phase sequence. The counter has no other reset, so
the interface requires one ``tclk`` pulse with ``test_mode`` low before every test entry. The n-th
``tclk`` pulse after entry (counting from 0) then passes through phase gate n mod 4. In shift only a quarter of
the scan flops switch on any ``tclk`` edge, and each group shifts at 100 MHz.

Each phase is forwarded on ``scan_phase_clk[g]`` as the generated clock ``tclk_phase<g>_out``, so that the scan
ports of each group are timed against their own clock at the boundary.

Memory BIST
~~~~~~~~~~~

``lze_mbist`` runs a word-oriented 10N March test on all 12 macros at once, following the 10N March algorithm and
the word-oriented extension with data backgrounds in "Implementation of March Algorithm for Embedded Memory Test
using IEEE 1149.1" (sections 3.1 and 3.3). Addresses run from 0 to 2047 and a macro takes part only at the
addresses within its depth.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Element
     - Address order
     - Operations (d is the background, ~d its inverse)
   * - 0
     - ascending
     - write d
   * - 1
     - ascending
     - read d, write ~d
   * - 2
     - ascending
     - read ~d, write d
   * - 3
     - descending
     - read d, write ~d
   * - 4
     - descending
     - read ~d, write d
   * - 5
     - ascending
     - read d

A word of m bits needs ceil(log2 m) + 1 backgrounds: all zeros, then bits alternating in groups of 1, 2, 4 and
so on. That is 7 for 64 and 39 bits and 9 for 256 bits. Every macro runs 9 passes, the narrower ones repeating
their last background. The one-background setting runs background 0 only, for short simulations.

One pass takes 10 x 2048 = 20,480 cycles of March operations and then 4 cycles of drain, in which the last reads
finish their compares before the background changes. A full run therefore takes about 184,400 cycles (231 us at
800 MHz) and a one-background run about 20,500 cycles (26 us). The exact lengths are given in Peppermint-LZE
interface, section Fields. Each macro has a fail flag that is set
by any read that differs from the expected word. The flags are cleared when the March elements begin.
From interface revision 2 (release 1.2) on, ``BIST_STATUS`` also reads their OR as bit 18, ``fail``, so that the
chip's boot firmware, which checks the BIST result of all 32 engines, reads one bit an engine instead of
decoding twelve flags.

BIST is started and read through APB (Peppermint-LZE interface, section APB registers). An accepted start raises
``block_hold``, waits until ``front_idle`` and ``back_idle`` are both high, runs, pulses ``heads_clear`` and then
sets done. A block that has started ingest before the start is completed and sent first.

Floorplan
---------

The die is 282 by 188 um, 1.5 times as wide as high. The core is inset by 2.484 um (46 sites) at the west and east
edges and by 2.16 um at the south, which lies on both the row grid and the M4 track grid, so that a macro flush
with the core edge needs no snapping. It holds 680 rows of 5,130 sites, so it runs from (2.484, 2.16) to
(279.504, 185.76) um, 277.02 by 183.6 um, and the inset at the north is 2.24 um. The outline is sized from the
placed area of the first synthesis and is fixed at RTL freeze from the routed area of the first full pass. The
derivation is in section Sizes and margins. Coordinates below are die coordinates.

The outline is fixed at 282 by 188 um, 53,016 um2 at a width over height of 1.5, and the limits hold the die to
52,500 to 53,016 um2 and 1.49 to 1.51. It follows from the final area. The final database (run
``post-route-4``) holds 8,882.0 um2 of standard cells with taps and 17,509.7 um2 of macros, 52.7% of the core
less the keep-out. At 53% and 1.5:1, with the same insets, that area gives a core of 275.4 by 183.6 um and a die
of 280.4 by 188.0 um (``scripts/area_report.tcl``), within 1.6 um of the fixed outline. The routed database of
the first full pass (run ``route-5``) gave 280.5 by 188.1 um the same way.

Utilization is the area of the standard cells (taps included, fill and decap excluded) and the macros over the
core area less the keep-out, and it is at most 53% at the final database. Sign-off's own figure divides by the
whole core and reads about 0.8 point lower. Release 1.1 adds 95.6 um2 of spare cells (section Spare cells), and
its final database reads 52.9% (run ``clean-6``).

The core is cut into vertical bands, west to east, along the data flow. Macro bands are as wide as their macros'
LEF width, so their edges are fixed. The logic bands share the remaining 169.67 um in the ratio of the first
estimates 32 : 28 : 35 : 30 : 33, each rounded to whole sites. The floorplan script computes every edge from the
LEF sizes by query.

.. list-table::
   :header-rows: 1
   :widths: 13 10 12 65

   * - Band
     - Width (um)
     - West edge (um)
     - Contents
   * - ingest
     - 34.344
     - 2.484
     - Input registers at mid-height, ingest logic, ``u_heads`` at the southwest corner of the core (MY)
   * - chain 0
     - 20.33
     - 36.828
     - ``u_chain0``, full height (MY, pins east)
   * - walker
     - 30.078
     - 57.158
     - Chain walk, candidate dispatch, chain write multiplexer, ``lze_mbist``
   * - chain 1
     - 20.33
     - 87.236
     - ``u_chain1``, full height (R0, pins west)
   * - history A
     - 16.72
     - 107.566
     - ``u_history0`` and ``u_history1`` stacked from the south (MY, pins east)
   * - lanes
     - 37.584
     - 124.286
     - Compare lanes and pipes, lookahead, test clocks at the south
   * - history B
     - 16.72
     - 161.870
     - ``u_history2``, ``u_history3`` (R0, pins west), then ``u_probs0``, ``u_probs1`` (MY, pins east), all four
       stacked from the south
   * - coder
     - 32.238
     - 178.590
     - Token selector at the north, coder and range coder, ``lze_apb`` at the south
   * - literal
     - 33.25
     - 210.828
     - ``u_literal0`` and ``u_literal1`` stacked from the south (R0, pins west)
   * - east
     - 35.424
     - 244.078
     - Packer, ``u_output_fifo`` at the southeast corner of the core (R0), output registers below the keep-out,
       keep-out at the north

The bands end at 279.502 um, and the rounding leaves 0.002 um at the east edge of the core. Macros are placed by
query from a Tcl table, flush with the south edge of the core unless stated, with their pin edge facing the logic
that they serve, and are fixed. The chain macros are 166.6 um tall and reach y = 168.76 um, so the core must
stay at least 170 um high.

Side by side, macros either abut or leave a channel of at least 14 um, so that every row gets taps. ``u_heads``
leaves 17.624 um to ``u_chain0``. In a stack, each macro stands 0.192 um (four M4 tracks) above the one below.
Flush, the lowest read data pin of the upper macro lay 0.048 um from the obstruction of the lower one and could not
be routed on M4 without a spacing violation. The gap is lower than a row, so it holds no cell and needs no tap.
The history B stack is 168.576 um tall and reaches y = 170.736 um, and the literal stack reaches y = 170.352 um,
which leaves at least 15.0 um at the north. ``u_output_fifo`` is placed against the east edge of the core at x = 271.144 um. Taps are placed every 25 um with a 2 um halo around each macro.

Keep-out
   A 30 by 30 um square at the northeast corner of the die, x from 252 to 282 um and y from 158 to 188 um, holds
   the chip's process and thermal monitor. It covers 27.504 by 27.76 um (763.5 um2) of the core. It has a
   placement blockage and an obstruction on every routing layer, M8 and M9 included. Only the supply straps on
   M8 and M9 cross it (section Power). The strip of the east band between the literal band (east edge 244.078 um) and the keep-out is
   7.922 um wide, and because it is under 14 um wide it gets a placement blockage from y = 158 um to the core
   top. The rows above y = 158 um are cut back to x = 244.078 um, so that no tap or endcap lands in the keep-out
   or the strip.

Routing
   Signals route on M2 to M7, clocks on M4 to M7, and both cross the macros on M5 to M7. M8 and M9 carry only
   power.

Pins
~~~~

Pins are placed by the floorplan script on M4 at the west and east edges and on M5 at the south edge, at least
0.5 um apart, within these ranges.

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 44

   * - Interface
     - Edge, range (um)
     - Pins
     - Ports
   * - Input stream
     - west, y = 44 to 144
     - 131
     - ``s_axis_*``
   * - Output stream
     - east, y = 15 to 153, below the keep-out
     - 75
     - ``m_axis_*``
   * - Engine clock and reset
     - south, x = 136 to 146
     - 2
     - ``clk``, ``rst_n``
   * - APB
     - south, x = 156 to 272
     - 90
     - ``pclk``, ``presetn``, ``apb_*``
   * - Test
     - south, x = 10 to 126
     - 39
     - ``tclk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_phase_clk``

Pins of a bus follow its bit order, and every port register is placed beside its pin. The clock pins enter at
the south centre. The clock tree is described in section Clock tree.

Power
-----

Bumps sit on a 50 um pitch over the whole outline and alternate VDD and VSS. The first bump is taken at 25 um from
the die's southwest corner, and each bump feeds the straps of its rail within a 20 um pad footprint. Both are
assumptions of the plan (Peppermint-LZE integration notes, section Supply). On the 282 by 188 um die this gives
six columns (x = 25 to 275 um) and four rows (y = 25 to 175 um), 24 bumps, 12 a rail. A bump is VDD where the
sum of its column and row index is even, so the bump at (25, 25) um is VDD, and so is the bump at (275, 175) um
over the keep-out.

The grid is built by the power grid stage as below. M8 straps run east and west, M9 straps north and south, each
as a VSS and a VDD strap 4 um apart, in pairs at 12.5 um, a quarter of the bump pitch. The pairs are centred
6.25 um either side of every bump row and column, so that every pad covers two straps of each rail on each layer
(VSS and VDD at 8.25 and 4.25 um below and 4.25 and 8.25 um above the bump's centre, the first VSS strap at
16.75 um). Below M8, current then flows at most 6.25 um to the nearest strap of its rail.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 34

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 
     - 0.54
     - Followpins on the rows
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - Core straps
   * - M6
     - 0.576
     - 0.096
     - 5.4
     - Core straps
   * - M7
     - 0.544
     - 0.32
     - 5.4
     - Core straps
   * - M8, M9
     - 2.0
     - 2.0
     - 12.5
     - VSS and VDD pairs, the first VSS strap at 16.75 um
   * - M5 over macros
     - 0.12
     - 0.072
     - 2.7
     - Straps over each macro and a 2 um halo, joined to the macro's M4 supply rails and to M6

Vias from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 of 0.114 um, because the kit's rules want wider
via pitches above M6 than the grid generator gives by default. Vias from M7 to M8 take the generator's default,
which the kit's rules accept.

The keep-out bars cells and signal routing. Supply straps on M8 and M9 may cross it, because those layers carry
power only and the chip's bump over the keep-out is a VDD bump, which would otherwise feed nothing and leave VDD
with 11 bumps to the 12 of VSS. Nothing of the grid below M8 enters the keep-out: no M1 to M7 strap and no via
below V8, so M1 to M7 over the monitor stay free. The keep-out's obstructions on M8 and M9 would stop the grid
generator's straps, so the power grid stage lifts them for the generator and restores them, and every routing
layer keeps its obstruction over the keep-out. Inside the keep-out the grid holds only the M8 and M9 straps of
both rails and the V8 vias where they cross.

The IR load is 1.25 times the larger of two draws, the sustained compressible workload (the ``workload`` bench
run) and shift with random fill. In place of its Liberty power each active SRAM is counted at 1.5 mW
(``fakeram_256x64``, ``fakeregfile_64x64``), 2.5 mW (``fakeram7_2048x39``) or 4 mW (``fakeram7_256x256``). The
static drop must stay within 3% of 0.63 V, 18.9 mV, on each rail at SS.

Sign-off's IR check judges the workload's power with Liberty's macro power and has no setting for the IR load,
so the IR estimate (``scripts/ir_estimate.tcl``, ``make ir``) stands in for it. The estimate runs on the gridded
floorplan at the SS corner. It takes a power ``IR_POWER_MW`` (the larger of the two draws, before the factor),
gives each macro its figure above and divides the rest among the cells by area, and multiplies every share by
1.25. Before placement the cells are spread evenly along the free rows. Each bump whose 20 um pad meets an M8
or M9 strap of its rail is a voltage source of that size at 0.63 V or 0 V. M8 and M9 are set to 0.401 ohm a
square, the figure that sign-off takes, because the platform gives them no resistance. The tie cells are left
out, because the analysis takes a tie cell's output net into the rail and shows a false hotspot there. The
script reports the worst and mean drop of each rail and the cell pins above 3%. The figures are estimates,
because the load rests on assumed SRAM power and an estimated cell draw.

At the IR load of 49.1 mW (``IR_POWER_MW=39.24``, run record Power grid at the IR load) the estimate reads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - VDD worst drop
     - VSS worst drop
     - VDD bumps fed
   * - pairs at 25 um, straps stopped at the keep-out (run ``clean-3``)
     - 3.62% (22.8 mV)
     - 2.88% (18.2 mV)
     - 11
   * - pairs at 12.5 um, straps stopped at the keep-out
     - 2.72% (17.1 mV)
     - 
     - 11
   * - pairs at 12.5 um across the keep-out (this grid)
     - 2.59% (16.3 mV)
     - 2.29% (14.4 mV)
     - 12

At the workload's 43.71 mW on the grid of run ``clean-3`` the estimate reads VDD 3.55% and VSS 2.82%, where
sign-off's IR check reads 2.83% and 1.14% on the ECO database of that run, so the estimate is the more
pessimistic of the two by 0.7 points on VDD and 1.7 points on VSS.

Sign-off's IR check is fed from the bumps. ``scripts/power_sources.tcl`` (``make power-sources``) reads the power
grid database and writes ``signoff/lze.power.toml``, which ``signoff/lze.toml`` includes. For each bump it
places three feed points, 8 um apart across the pad, on every M8 and M9 strap of the bump's rail whose centre
line lies within the bump's 20 um pad. A point beyond the end of a strap is moved onto its end. Every bump,
the one over the keep-out included, reaches two straps of its rail on each layer where the die has them, and
the file holds 134 VDD and 144 VSS points. The script fails when any bump meets no strap of its rail. The file
is generated, so it is rewritten whenever the grid or the outline changes.

Spare cells
-----------

The block is instantiated 32 times, so a late logic fix must be possible in metal and vias alone, with the base
layers of release 1.1 unchanged. Groups of unused cells are therefore placed across the standard-cell area and
near the logic that a fix is most likely to touch. A fix is built by lifting the inputs of spare cells off their
tie net and wiring them, and their outputs, into the logic. It is then judged by sign-off's ``frozen`` check with
``base_layers`` kept, which requires the same cells in the same places, fill included.

Group
~~~~~

Every group holds the same twelve RVT cells, which abut in one row in this order, west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Master
     - Count
     - Use in a fix
   * - ``inv_0``, ``inv_1``
     - INVx2_ASAP7_75t_R
     - 2
     - Inversion, and a small driver
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1_ASAP7_75t_R
     - 2
     - Gating and decoding
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1_ASAP7_75t_R
     - 2
     - Gating, and a synchronous reset term in front of a flop
   * - ``aoi21``, ``oai21``
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 2
     - A two-way multiplexer or an enable term in one stage
   * - ``xor2``
     - XOR2x2_ASAP7_75t_R
     - 1
     - Compares and parity
   * - ``buf``
     - BUFx4f_ASAP7_75t_R
     - 1
     - A long wire or a new fanout
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 1
     - A register or a pipeline stage, of the kind that every register of the design uses
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - 1
     - Holds every input of the group low

A group is 5.13 um wide and covers 1.385 um2. The tie cell sits in the middle, so every input that it holds is
within 2.7 um of it. Every input is tied low, the flop's ``D``, ``SI``, ``SE`` and ``CLK`` included, which keeps
the group static and leaves no input floating. Every output is left unconnected. Each group's tie net is named
``<group>_low`` and reaches only that group's pins.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``, with its plan in ``flow/spares_plan.tcl``) runs after global placement and
before repair and legalisation. It places grid groups and unit groups.

Grid groups
   Grid points lie every 28 um in x and y from (14, 14) um, 70 points over the die. Each group goes to the run of
   free sites whose centre is nearest its point and within 14 um of it, half a pitch. Free means clear of macros
   and their 2 um halos, taps, endcaps, placement blockages and other spare groups. A point with no such run lies
   deep in a macro and gets no group. 63 points get a group and 7 do not.

Unit groups
   Two groups go beside each of three units, at the free run nearest the mean place of the unit's registers after
   global placement: the register side of ``lze_apb`` (``u_apb``, its engine excluded), the token selector
   (``u_front.u_select``, its token FIFO excluded) and the coder's control (``u_coder``, its probability store
   and range coder excluded). These hold the mode and status logic, the lazy rule and the coding sequence, where
   a late fix is most likely.

The stage fails unless it places exactly 63 grid groups and 6 unit groups. The groups are placed before
legalisation, so the standard cells are legalised around them and the later repairs see them in place.

The 69 groups hold 828 cells and 95.6 um2, 1.1% of the cell area. Every row site lies within 21.2 um of a
group's tie cell (the spare cell check on the placed database of run ``spares-1``).

Names
~~~~~

A group is named by its place, so that a fix finds it by place and kind. A grid group is
``spare_x<X>_y<Y>`` and a unit group ``spare_<unit><n>_x<X>_y<Y>``, where X and Y are the whole micrometres of the
group's southwest corner in die coordinates, ``<unit>`` is ``apb``, ``select`` or ``coder`` and ``<n>`` is 0 or 1.
Each cell is ``<group>_<kind>`` with the kinds of the table above, for example ``spare_x11_y125_nand2_0`` or
``spare_apb0_x188_y6_flop``. The hand-off views include ``lze_spares.csv``, one line a spare cell with its group,
kind, master, place, orientation and tie net.

Protection
~~~~~~~~~~

Spare cells are placed FIRM, and the cells and their tie nets are marked dont_touch. Legalisation, the
placement repair, the clock tree, the global route repair, the ECO and the post-route repair then neither move,
resize nor buffer them, and filler goes around them. Their inputs are constant, so they start and end no timed
path, and their clock pins are constant, so they are not clock tree sinks.

Spare flops in a fix
~~~~~~~~~~~~~~~~~~~~

Every register of the design resets synchronously, and the kit's flops have no reset pin. A spare flop in a fix
takes its clock and reset as follows.

Clock
   ``CLK`` is lifted off the tie net and connected to the output net of the nearest leaf buffer of the clock tree
   of its domain (a ``clkbuf_leaf_*`` net of ``clk``, or of ``pclk`` for the APB registers). A leaf drives at most
   16 sinks within 30 um (section Clock tree), so the fix adds one sink to it, and the fix's own timing run judges
   that leaf's skew and slew.

Reset
   The reset term goes in front of ``D`` through spare gates of the same group, which AND the next state with the
   domain's synchronised active-low reset (``nand2_0`` and ``inv_0``), as the synthesised registers do.

Scan
   Spare flops stay out of the scan chains, with ``SI`` and ``SE`` tied low. A flop used by a fix is therefore not
   scanned unless the fix also splices it into the nearest chain: ``SI`` from a chain flop's ``QN``, its own
   ``QN`` to the ``SI`` that the chain flop fed, and ``SE`` on the scan enable net of that chain's group. One more
   flop keeps the chain within the 5% balance (513 to 514 of a mean of 512.4). The project's scan checks leave
   spare flops out and fail when one is on a chain, so a fix that splices one must list it in those checks.

Checks
~~~~~~

``make checks`` runs the spare cell check (``scripts/checks/spare_cells``) on the final database against the
spare stage's database. It fails unless every planned cell is present with its master, place, orientation and
FIRM status, is marked dont_touch, has every input on its own group's tie net and every output unconnected, and
unless each tie net reaches only its group. Each grid group must lie within 14 um of its own grid point, and every
row site within one pitch of a group. ``make faults`` runs it on copies of the database with a spare cell used,
removed and moved, and fails unless it fails each copy on that cell.

With the edits of a metal fix (``eco/metal_fix.edits``), the check takes the spare cells that they name as used.
A used spare must keep its place, status and dont_touch, have at least one input off its tie net and drive a net
with a load, and must not be a flop or a tie cell. Every other spare is held to the rules above, so a spare that
is used but not named fails, and so does a named spare that is still tied. ``make faults`` also runs the check
with a list that leaves out one of the fix's spares and with one that adds a tied spare.

Sign-off's ``structure`` check has no finding for the spare cells, because their outputs have no nets, and
``equiv`` and ``rtl`` prove the final netlist equal with them in. An ``[[allow]]`` entry naming them would match
no finding, which fails the check's own ``listed`` item, so they are not listed there.

Metal fix of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 carries interface revision 2 (``ID`` 0x4C5A4502 and ``BIST_STATUS`` bit 18, ``fail``) in metal and
vias alone on the final database of release 1.1. That database is rebuilt from the release commit (98cc55b)
by its own flow, and its final DEF must equal the release build's byte for byte. The metal fix stage
(``flow/metal_fix.py``) then applies ``eco/metal_fix.edits``, one line an edit naming a cell, its pin and the net
that the pin moves to. No cell is added, removed, moved or resized, and no filler changes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Group
     - Cells used
     - Function
   * - ``spare_x180_y13``
     - 7
     - ``ID`` bits 0 and 1: a read of index 0 clears bit 0 and sets bit 1 of the ``apb_prdata`` next state
   * - ``spare_x203_y13``
     - 5
     - ``ID`` bit 0 in the unused code of the APB state register (below)
   * - ``spare_x203_y98``
     - 3
     - OR of the fail flags of ``u_history0`` to ``u_history3``
   * - ``spare_x203_y69``
     - 5
     - OR of the fail flags of ``u_heads``, ``u_chain0``, ``u_chain1`` and ``u_probs0``, and of the history
       banks' OR, west of the macro column
   * - ``spare_x246_y69``
     - 4
     - OR of the fail flags of ``u_literal0``, ``u_literal1``, ``u_probs1`` and ``u_output_fifo``, and the
       request index inverted east of the macro column
   * - ``spare_x263_y69``
     - 4
     - Bit 18 of the response's next state when a ``BIST_STATUS`` read is served

The twelve flags are taken from their registers' inverted outputs, so the first stage is NAND2. The flags of
``u_chain0`` and ``u_probs0`` are taken at their repeaters west of the macro column, so that only one new net
crosses it, and the others at their registers' outputs (``branch`` lines of the edits). An OAI21 with both A inputs on one net serves as a
NAND2, and an AOI21 whose B input stays on the tie net as another. The edits take 28 of the 828 spare cells, all
combinational, so no register joins a scan chain.

The APB state register has an unused code, in which the synthesised logic of release 1.1 and that of the 1.2
RTL make different choices. Sign-off's ``equiv`` check compares next states in every code, so the fix gives
bit 0 the 1.2 synthesis's value there too: in that code an ``ID`` read takes the response bit when the
acknowledge is high and holds otherwise, as the resynthesised netlist does. The code is not reached from reset,
and the RTL check compares the fix with the RTL.

A net that loses a pin is routed again whole, and its old wires must lie on the declared layers. A net that only
gains pins keeps its wires, and a branch joins the new pins to an existing pin of the net, the nearest one unless
a ``branch`` line names another. The branch reaches that pin beside the net's own via, and an M1 segment inside
the pin's own rectangles joins the two, since extraction does not connect wires through a cell's pin. Where the
two lie on separate parts of the pin, no join is drawn and the stage names the net. Every other net is held
as fixed wiring while the router runs, so that it can neither move nor reroute it. The router runs on M2 and M3
alone, and the masks that change are M1, V1, M2, V2 and M3: M2 and M3 for the new wires, V2 between them, and M1
and V1 for the vias onto the cells' M1 pins. Sign-off's ``frozen`` check keeps the ports, the clock tree, the
base layers, the pins, the pin order and the outline, and the wires, vias and fill of every layer from V3 up,
which its ``layers`` key names, since the check holds what it names. The
project's GDS check (``scripts/checks/gds_layers``) compares the GDS of the fix with release 1.1's, layer by layer.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The coder is the bottleneck on incompressible data. A literal costs nine decisions (the match flag and eight
literal bits), and a decision takes two cycles, so a literal byte takes 18 cycles. No other token costs more per
byte: a short rep takes 4 decisions, a rep of length 2 at most 9 and a match of length 3 at the longest distance
23. The finder needs at most 12 candidate starts a position (four reps and eight chain candidates), which is 12
cycles at one start a cycle and leaves 6 cycles of slack against the coder.

The specification's limit is 18.05 cycles a byte on back-to-back incompressible 8 KB blocks in steady state. The
allowance above 18 cycles a byte is 0.05 x 8192 = 410 cycles a block.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Per-block overhead
     - Cycles
     - Basis
   * - End marker, 42 decisions at 2 cycles
     - 84
     - exact
   * - Flush, 5 shift-low steps in decision slots
     - 10
     - one slot a step
   * - Probability initialisation
     - 0
     - written flags
   * - Restart of the front units for the next block
     - 70
     - estimate, hidden when the token FIFO is not empty
   * - Total at worst
     - 164
     - 0.020 cycle a byte
   * - Margin against 410
     - 246
     -

The restart is the time from the release of the history to the first token of the next block. It covers 18
beats of ingest for the 288-byte lookahead, the insertion of positions 0 and 1, and the searches of positions 0
and 1. It runs while the coder codes the tokens left in the token FIFO and the end marker, so on incompressible
data it is normally hidden. Pure literal blocks would therefore give 18.011 to 18.020 cycles a byte.

Random data is not pure literals. The ``incompressible`` case holds 100 short reps and 6 matches in its 24,576
bytes, and the model counts 8.983 coder steps a byte for it, end markers and flushes included. With the restart
hidden, the ``incompressible`` run, which measures two whole blocks in steady state, must therefore read
about 17.97 cycles a byte. A higher figure shows stalls of the coder.

Lane bandwidth
~~~~~~~~~~~~~~

A compare step reads one history line from one bank pair, aligns it and compares up to 16 bytes with the
lookahead. It takes about four cycles from issue to decision. A candidate at line offset o whose length is L
needs ceil((o + L) / 16) line reads, and its first read touches only the pair that holds its first line. The two
pairs give two line reads a cycle.

On incompressible data a candidate ends in its first step, so a position needs at most 12 reads. At one start a
cycle this is 12 cycles, against 18 cycles of coding.

A lane that issued its next step only after the previous decision would compare 16 bytes in four cycles, 4 bytes
a cycle. It would also hold each candidate for four cycles, so two such lanes would start 0.5 candidates a cycle
and need 24 cycles for 12 candidates, above the 18 cycles of the coder. The lanes are therefore pipelined. A lane
issues the next line of its candidate every cycle without waiting for the decision, discards the reads that
follow a mismatch, and accepts a new candidate while the compares of earlier ones are still being decided. A
streaming lane then uses one pair a cycle, alternating, and at most two lanes stream in one cycle.

In the RTL a lane is a candidate in flight. It holds the candidate's collector slot, line offset and counts of
steps issued and decided, about 75 flops. The history aligners and byte comparators are not per lane. They form
two compare pipes, one for each bank pair, so at most two steps issue in a cycle at any lane count. In each pair
a candidate's first step ranks below only the ingest write, and the steps that continue a candidate rank last
(Peppermint-LZE interface, section Requests that meet).

Each pipe aligns its line pair with a byte funnel: the 16 window bytes start at one of 16 byte offsets of the
32-byte pair. The offset is held one-hot, so that each of its 16 registers selects one offset for the 128 window
bits of its pipe. With the offset held in binary, its low bit drove about a thousand multiplexers, and the
buffer chain that repair built for it made the second worst path at the global route of run ``route-1``.

Long matches are bounded by bandwidth, not by lanes. Before a nice-length exit, up to 11 candidates can match 63
bytes, 5 reads each at the worst offset, and the nice candidate itself can take 18 reads (15 + 273 bytes), so a
position can need 73 reads, 37 cycles. Such a position yields a token of at least 64 bytes, so the cost per byte
stays below one cycle. The lane count (``LANES``, legal from 2 to 6) therefore only sets how many candidates can
wait for their compares, and it was set from the cell count at the first synthesis (run record Lane count at the
first synthesis). It is 3, the default in ``rtl/lze.sv``. Three lanes gave 51,603 cells at the first synthesis (51,637 since
synthesis names RVT first), 17.966 cycles a byte on the ``incompressible`` case and 8.677 on the ``workload``
case. Two lanes save no cells and miss
the limit at 18.490, because the walk then stalls on the rep and chain candidates of incompressible data. Four
and five lanes cost about 500 cells each and bring the workload to 8.202.

Outline
~~~~~~~

The macro area follows from the LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 20 22

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 7
     - 702.2
     - 4,915.7
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 2
     - 3,387.0
     - 6,774.0
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2
     - 2,793.0
     - 5,586.0
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 234.1
     - 234.1
   * - Total
     -
     - 12
     -
     - 17,509.7

The plan estimated the standard cells at 5,500 to 7,000 um2 after scan, clock tree and repair, which gave a die of
270 by 180 um. The first synthesis at three lanes already had 6,665 um2 of cells before scan, tree, repair and
taps (run record Lane count at the first synthesis), and its placement on that die (run place-270x180) took
8,123 um2 of cells and taps, 56.0%.

The outline is therefore sized from that placed area, with about 10% more cell area for the clock tree, lockup
latches and hold buffers. Cells, taps and macros then take 8,935 + 17,510 = 26,445 um2, so at 53% the core less
the keep-out must be 49,896 um2. The keep-out covers about 764 um2 of the core, so the core must be about
50,660 um2, which at 1.5 to 1 is 275.7 by 183.8 um, a die of about 280.7 by 188.1 um with the insets. The
floorplan takes a die of 282 by 188 um. Its core of 277.02 by 183.6 um is 50,860.9 um2, 50,097.4 um2 less the
keep-out, and holds 26,552 um2 at 53%, which is 9,042 um2 of cells and taps beside the macros. At that fill
sign-off's figure is 26,552 / 50,861 = 52.2%.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Database (run)
     - Cells, taps and macros (um2)
     - Utilization
     - Sign-off's figure
   * - Placed, RVT first (place-rvt-first)
     - 25,678
     - 51.3%
     - 50.5%
   * - After the clock tree and its repair (cts-2)
     - 26,123
     - 52.1%
     - 51.4%

This leaves about 430 um2 for the repair after routing and for the ECO before the core reaches 53%.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

External delays count from the mean clock arrival at the registers, and those of the scan ports in shift from
the forwarded phase clock ``tclk_phase<g>_out`` at the ``scan_phase_clk[g]`` pin. Every port is driven by
BUFx4_ASAP7_75t_R and loads 10 fF. The internal budget is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 12 12 18

   * - Ports
     - Mode
     - Clock
     - Period (ns)
     - External (ns)
     - Internal (ns)
   * - ``s_axis_*``
     - func
     - ``clk``
     - 1.25
     - 0.5
     - 0.715
   * - ``s_axis_*``
     - capture
     - ``tclk``
     - 2.5
     - 0.5
     - 1.925
   * - ``m_axis_*``
     - func
     - ``clk``
     - 1.25
     - 0.625
     - 0.590
   * - ``m_axis_*``
     - capture
     - ``tclk``
     - 2.5
     - 0.625
     - 1.800
   * - ``apb_*``
     - func
     - ``pclk``
     - 10
     - 4.5
     - 5.200
   * - ``apb_*``
     - capture
     - ``tclk_phase2``
     - 10
     - 4.5
     - 5.425
   * - ``scan_in``, ``scan_out``
     - shift
     - ``tclk_phase<g>_out``
     - 10
     - 4.0
     - 5.925
   * - every other port
     - shift, capture
     - its own
     - 
     - 40%
     - 60% less 75 ps

The stream ports leave less than 0.72 ns inside the block, so every stream port has its register beside its
pin. The APB ports keep 4.5 ns in capture
because the ``pclk`` registers capture on ``tclk_phase2`` and not on ``tclk``. The edge on ``scan_phase_clk[g]``
leaves the block before the registers of group g are clocked, so each ``scan_in`` carries delay cells for its
hold in shift. In func ``scan_en`` is low and no flop takes its SI input, so ``scan_in`` has no setup check
there. The hold uncertainty is 10 ps on every clock. Timing is signed off at SS (0.63 V, 100 C) and at FF for hold, with 5% OCV, in every mode.

Internal loops
~~~~~~~~~~~~~~

The macros' typical views give 0.218 ns from clock to read data and 0.050 ns of setup. With the 10% derate a
path from a macro's output to a macro's input in one cycle has 1.25 - 0.035 - 0.240 - 0.055 = 0.92 ns for wires
and logic. This is an estimate, because it rests on the typical-only views.

- The chain walk is such a path. It reads a link from a 166.6 um strip, checks it against p and the previous
  candidate, and drives the next address back, so the walker band sits between the two chain macros.
- The range coder is a two-cycle loop. It splits the range by an 11-bit probability, updates low and range and
  normalises in 2.465 ns. The probability reads are issued ahead of the loop, because the probability address
  follows from the token.
- The history line pair read by each bank pair reaches its compare pipe in one cycle after the read (0.975 ns
  after the derated read), which is why the lanes band lies between the two history bands.

Cell flavours
~~~~~~~~~~~~~

Synthesis maps every array to flops right after reading, one register a word (``memory -nowiden -nordff`` in
``flow/synth_canonicalize.tcl``), so that each flop keeps the RTL's name of its word. Yosys's own memory pass
would widen a two-word array into one word and fold registers at a read port into the array.

Synthesis names RVT first, then LVT and SLVT (``ASAP7_USE_VT`` in ``flow/config.mk``), so the flops and tie cells
are RVT and the faster flavours go where timing needs them. With RVT first the placed worst setup slack was
-9.2 ps, against -25.3 ps with LVT first (run record Placement on the estimated and the sized outline). Both
figures are estimates, because the macro timing rests on the typical-only fakeram views. The clock tree buffers
are LVT (section Clock tree). SLVT is limited to 25% of the cells, and the share is measured by the project's
checks (section Test plan).

IR load
~~~~~~~

The draw is estimated at 60 to 80 mW before the factor. The SRAM share in the workload, with all 12 macros
active, is 7 x 1.5 + 1.5 + 2 x 2.5 + 2 x 4 = 25 mW. In shift the SRAMs are disabled and the draw is that of the
scan flops, a quarter of which switch on each ``tclk`` edge. At 1.25 times 80 mW the IR load is 100 mW, which is
159 mA a rail at 0.63 V, about 13 mA a bump (12 VDD and 12 VSS bumps feed the grid, section Power), and
1.89 W/mm2 over the 0.0530 mm2 die. The limit is 3% of 0.63 V,
18.9 mV a rail. These are estimates until the ``workload`` activity and the shift simulation give the power of
the placed design.

Test plan
---------

The testbench (``tb/lze_tb.sv``) is self-checking. It reads the case files of ``tests/cases`` written by the
model's case generator, drives the streams, APB and the test ports, and compares every output word with the model.
A run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Every run also checks these rules throughout:

- ``s_axis_tready`` and every ``m_axis`` output are low from edge 3 of a ``clk`` domain reset until it ends, and
  ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` likewise in a ``pclk`` domain reset. Both checks pause in test
  mode and resume at edge 3 after ``test_mode`` falls with the reset held.
- The first beat after a ``clk`` domain reset is not accepted before 259 cycles after the release (edge 3 and the
  256-cycle head table clear).
- ``m_axis`` holds its word while ``m_axis_tready`` is low, and bytes outside ``m_axis_tkeep`` are zero.
- ``apb_prdata`` and ``apb_pslverr`` are 0 outside the ready cycle. Accesses to ``pclk`` registers take no wait
  state, and accesses that need the ``clk`` side take 1 to 10.
- A watchdog fails the run after 50,000 cycles without a beat, a word or an APB access, and a limit fails it
  at 3,000,000 cycles.

Runs that take a block from a case name the case and, where only some of its blocks are used, the block index
from 0. Every run ends by comparing ``BLOCKS_IN``, ``BLOCKS_OUT`` and ``BYTES_OUT`` with the blocks and bytes
that crossed the ports.

.. list-table::
   :header-rows: 1
   :widths: 17 58 25

   * - Run
     - Stimulus and check
     - Covers
   * - ``smoke``
     - Reads and writes of every register: ``SCRATCH`` with byte strobes, unmapped and unaligned reads and
       writes with PSLVERR, writes to every read-only register with PSLVERR and no effect, and the
       ``BIST_CONTROL`` setting without a start. ``engine_busy`` reads 1 while the output of ``o1_rep_restart``
       waits with ``m_axis_tready`` low. Cases ``o1_rep_restart``, ``o5_literal_context``, ``match_273_at_end``
       and ``nice_length_order``. Then the test-clock check, with both domains held in reset: ``tclk`` pulses
       with ``test_mode`` low give no phase pulse, 14 shift pulses and 3 capture pulses after entry appear each
       on ``scan_phase_clk`` of its own quarter only (the count runs on across the change of ``scan_en``), no
       phase is high while ``tclk`` is low, and a ``tclk`` pulse with ``test_mode`` low makes the next entry
       start at phase 0. After release ``SCRATCH`` and ``BLOCKS_IN`` read 0 and ``o1_rep_restart`` compares.
     - O1, O5, C4, C6, register map, test entry
   * - ``incompressible``
     - Case ``incompressible`` (3 blocks) back to back with ``m_axis_tready`` high. Prints
       ``FIGURE incompressible_cycles_per_byte`` from the last word of block 0 to that of block 2, at most 18.05.
     - B6, C2, throughput
   * - ``workload``
     - Case ``workload`` (4 blocks) back to back. Prints ``FIGURE workload_cycles_per_byte`` from the last word
       of block 0 to that of block 3, and ``FIGURE cycles`` to the last word of block 3. Its activity gives the
       power.
     - O4, B3, IR load
   * - ``short``
     - Cases ``one_beat``, ``short_blocks``, ``long_block_without_tlast``, ``zero_blocks``, ``equal_blocks``,
       ``o1_rep_restart``, ``o5_literal_context``, ``match_273_at_end``, ``nice_length_order`` and
       ``block_boundary`` back to back.
     - O2, O3, C1, block end at the 512th beat
   * - ``backpressure``
     - ``workload`` block 0, then ``match_273_at_end``, ``o5_literal_context``, ``one_beat`` and
       ``nice_length_order``. The source leaves 30% gaps and stalls up to 300 cycles, and the receiver leaves 40%
       gaps and stalls up to 2,500 cycles. After 40 words ``m_axis_tready`` is held low for 20,000 cycles, which
       fills the output FIFO and stops the coder, and then 32 single words are taken at random gaps of 200 to
       400 cycles.
     - Stream rules, coder restart after stalls of any length, output independent of timing (C4)
   * - ``stalls``
     - Source stalls of up to 2,000 cycles on ``one_beat``, ``short_blocks``, ``o1_rep_restart`` and
       ``match_273_at_end``.
     - Searches that wait for ingest
   * - ``reset_input``
     - ``rst_n`` low for 24 cycles after 200 beats of ``workload`` block 1, with the source and receiver reset
       with it. The first beat of ``one_beat`` is offered in the cycle in which ``rst_n`` rises, then ``one_beat``
       blocks 0 and 1, ``workload`` block 1 and ``o1_rep_restart`` compare.
     - E1, E3
   * - ``reset_output``
     - ``rst_n`` low for 24 cycles while a word of ``workload`` block 2 waits with ``m_axis_tready`` low. The
       first beat of ``o5_literal_context`` is offered in the cycle in which ``rst_n`` rises, then that case and
       ``workload`` block 2 compare.
     - E3
   * - ``preset``
     - ``SCRATCH`` and ``one_background`` written, then ``workload`` block 3 and ``short_blocks`` with 20% gaps at
       the receiver. ``presetn`` falls during a waiting read of ``BLOCKS_IN``, and a read of ``BLOCKS_IN`` starts
       in the cycle in which it rises. ``SCRATCH``, ``BIST_CONTROL`` and ``BIST_STATUS`` then read 0. A second
       ``presetn`` pulse is followed at once by a read of ``ID``, and ``SCRATCH`` then reads 0. Compression goes
       on and compares.
     - Reset of the ``pclk`` domain alone
   * - ``bist_faults``
     - A clean one-background run, then coupling pairs within a word of 39, 64 and 256 bits (in ``u_chain1``,
       ``u_heads`` and ``u_literal1``) on background 0 alone, which must set no flag, and on all nine
       backgrounds, which must set flags 0x150, then a one-background run with a stuck-at fault in each macro in
       turn, which must set exactly that macro's flag. In every run ``s_axis_tready`` must stay low for
       263 + 20,484 x P cycles or one more, for P passes. After every run ``STATUS`` reads 0x5 and, 400 cycles
       later, 0x4. A block of ``o1_rep_restart`` follows the clean runs and every fault run and compares.
     - BIST flags and their bit order, background count, coupling within a word, O3 after BIST
   * - ``bist_traffic``
     - A one-background start while ``workload`` block 0 is fully accepted and its output waits with
       ``m_axis_tready`` low. ``o5_literal_context`` is offered and must not start, a second start is written,
       and ``BIST_STATUS`` reads running and ``STATUS`` 0x3. Once ``m_axis_tready`` is released the run ends with no
       flags, and ``workload`` block 0 and ``nice_length_order`` compare.
     - C3
   * - ``apb_clk_reset``
     - Reads of ``STATUS`` and ``BIST_STATUS`` that wait through a ``clk`` domain reset, one begun during the
       reset and one in whose wait the reset begins. ``pclk`` registers answer at once during the reset. A ``STATUS`` read in the
       first cycle after a reset ends reads busy in the head table clear. Twice, a start written during the reset
       (the second reset one ``pclk`` period longer) runs once, for one pass, and ends with no flags. Then
       ``o1_rep_restart`` and ``one_beat`` blocks 0 and 1 compare.
     - C5

The model tests (``model/test_model.py``) decode every case stream with liblzma and fail on a case file that the
generator would write differently. The model's sequential search is the definition of candidate order (C4).

The unit benches and the project's scripts cover what the top-level runs do not reach. Checks marked as the later
full pass need a routed database, which has not been built yet.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Project check
     - Command or stage
     - Covers
   * - Reference model tests
     - ``pytest model/test_model.py``
     - O1, O2, O5, C4
   * - Front-end unit bench, every case against the model's tokens
     - ``tests/unit/front/run.sh 3``
     - C1, C4
   * - Front-end throughput with a coder taking 18 cycles a literal
     - ``tests/unit/front/throughput.sh 3``
     - C2, O4
   * - Front-end four-state run from unknown memories (Icarus)
     - ``tests/unit/front/four_state.sh 3``
     - O3, E1
   * - Back-end unit runs and four-state reset run (Icarus)
     - ``tests/unit/back/run.py``
     - Coder stalls and resets
   * - BIST, APB handshake and clock unit benches
     - ``make -C tests/unit/infra``
     - BIST elements and backgrounds, C5, E2
   * - Floorplan and scan check (utilization, keep-out, pin sides, macro orientation, chains, scan clock trace,
       routing layers)
     - ``make check`` (``scripts/check_floorplan.tcl``) on the placed database
     - B2, B4, B5
   * - IR estimate at the IR load
     - ``make ir`` (``scripts/ir_estimate.tcl``) on the power grid
     - Power grid
   * - Sign-off gate-level runs from random and all-ones fill
     - ``signoff run`` on the synthesis netlist, and on the final netlist in the later full pass
     - O3, E1
   * - Sign-off hold in shift and capture at FF
     - later full pass
     - E4, E5
   * - Sign-off setup in capture with the capture SDC
     - later full pass
     - B1
   * - SLVT share, at most 25% of the cells (taps, fill and decap excluded)
     - ``make slvt-share`` (``scripts/checks/slvt_share``) on the placed database
     - SLVT limit
   * - Hold-buffer area, under 8% of the cell area (taps, fill and decap excluded)
     - ``make hold-buffers`` (``scripts/checks/hold_buffers``) on the clock tree database, and on the routed
       database in the later full pass
     - Hold-buffer limit
   * - Scan shift simulation. The netlist is written from the database, each chain is traced from ``scan_in`` to
       ``scan_out``, and a random pattern is shifted through all 16 chains, from each of the four start values
       of the phase counter. A flop on the wrong phase changes its chain's length as seen at ``scan_out``, and
       every ``tclk`` pulse must reach only the phase of its turn. Each start is also run without the clearing
       ``tclk`` pulse, where starts 1 to 3 must put pulse 0 on another phase.
     - ``make scan-shift`` (``tests/netlist/scan_shift.sh`` with ``scan_shift_tb.sv``, Verilator) on the placed
       database
     - E2, B2, C6
   * - Four-state reset run of the top RTL (Icarus). No control output (``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tkeep``, ``apb_pready``, ``apb_pslverr``, ``scan_phase_clk``) is unknown once
       ``rst_n`` and ``presetn`` have acted, and ``s_axis_tready`` rises after the head table clear.
     - ``make four-state`` (``tests/netlist/reset_four_state.sh``) on the RTL
     - E2, O3
   * - BIST on the netlist, one background, once clean and once with a stuck bit in each of the 12 macros, each
       setting exactly its macro's flag
     - ``make bist-netlist`` (``tests/netlist/bist_netlist.sh``) on the synthesis netlist
     - BIST flags
   * - Lane-count run record
     - first synthesis (run record Lane count at the first synthesis)
     - O4, B3, C2

``make checks`` (``flow/checks.mk``) runs the last five checks above and prints one verdict line for each. Every
one of them has been seen to fail on a bad input. Their results on the current databases are below (run record
Project checks on the placed and clock-tree databases).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Database
     - Result
   * - SLVT share
     - placed, 282 by 188 um (run place-282x188)
     - 5,878 of 51,821 cells, 11.34%
   * - SLVT share
     - clock tree (run cts-2)
     - 11.07%
   * - Hold-buffer area
     - clock tree (run cts-2)
     - 2,903 buffers of 211.6 um2, 2.53% of 8,377.9 um2
   * - Scan shift
     - placed, and clock tree (run cts-2)
     - 508 or 509 flops in each of 16 chains, one lockup latch (chain 11), every start value passes
   * - Four-state reset
     - RTL
     - no unknown in 659 samples of the control outputs
   * - BIST, one background
     - synthesis netlist
     - the expected flags in all 13 runs

The scan shift simulation has no delays, so it says nothing about hold, and it judges each flop's phase through
its chain's length and not by probing the flop. The four-state run resets both domains together and sends no
traffic. These figures come from the placement and the tree, and the limits on SLVT and hold buffers are judged
again on the routed database.
