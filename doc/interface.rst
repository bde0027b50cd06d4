Peppermint-LZE interface
========================

The engine is reached through an input stream and an output stream on ``clk``, an APB4 slave on ``pclk`` and the
test ports. Every input port is registered at the boundary and every output comes from a register, the
forwarded phase clocks aside. Transfers follow AXI4-Stream and APB4, and only what these leave open is given
here.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 20 43

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Engine clock, 800 MHz, the quarter-rate DFI clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``, synchronised
     - Reset of the ``clk`` domain, low active, and ARESETn of both streams
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Input beat, byte i in bits 8i + 7 to 8i
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a block
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Engine accepts a beat
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Output word, stream byte i of the word in bits 8i + 7 to 8i
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
     - Valid bytes of the word
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last word of a block's stream
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Word valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Receiver accepts a word
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``, synchronised
     - Reset of the ``pclk`` domain, low active
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 select, enable and direction
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address of a 32-bit register
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - Write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Access error
   * - ``tclk``
     - in
     - 1
     - 
     - Test clock, 400 MHz, parked low in func
   * - ``test_mode``
     - in
     - 1
     - static
     - High in shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - High in shift
   * - ``scan_in``
     - in
     - 16
     - ``tclk_phase<c/4>``
     - Scan input of chain c
   * - ``scan_out``
     - out
     - 16
     - ``tclk_phase<c/4>``
     - Scan output of chain c, tied low in RTL and driven once the chains are stitched
   * - ``scan_phase_clk``
     - out
     - 4
     - 
     - Phase clock g forwarded (``tclk_phase<g>_out``), low while ``test_mode`` is low

Input stream
------------

A beat is transferred at a rising edge of ``clk`` with ``s_axis_tvalid`` and ``s_axis_tready`` both high. Byte 0
of a beat (bits 7 to 0) comes first in the block, and every beat carries 16 bytes.

A block is 1 to 512 beats (16 to 8,192 bytes). It ends at the beat with ``s_axis_tlast`` high, or at its 512th beat
whatever ``s_axis_tlast`` says, and the next beat begins the next block. A longer run of beats without
``s_axis_tlast`` is therefore cut into blocks of 512 beats.

``s_axis_tready`` is low from the domain's reset until the head table has been cleared after it, for at least
256 cycles after the domain leaves reset.

Once the first beat of a block of two or more beats has been written to the history, ``s_axis_tready`` stays high from the next cycle until
the cycle after the block's last beat is accepted. A beat accepted in that cycle belongs to the next block and
waits in a skid register. ``s_axis_tready`` is then low until the block's history is released and, where its last insertion came first,
the head table clear after that insertion is done, and while a BIST run is pending or in progress (``block_hold``, which the
BIST controller raises a few cycles after the ``clk`` side takes the start).

Between blocks ``s_axis_tready`` is high only every other cycle, until the next block's first beat arrives, so at
most one beat is in flight when the next block is stopped. A first beat accepted as ``block_hold`` rises or as a
head table clear is requested after BIST is not written. It waits in the skid register, with ``s_axis_tready``
low, and starts its block once the run and the clear after it are over. A source must rely on no pattern of
``s_axis_tready``.

Output stream
-------------

Every input block gives one packet on ``m_axis``, in input order. The packet holds the block's raw LZMA stream of
S bytes in W = ceil(S / 8) words, packed little-endian, so stream byte 8w + i is in bits 8i + 7 to 8i of word w.
``m_axis_tkeep`` is 0xFF on every word except the last, where it is 2^k - 1 with k = S - 8(W - 1), contiguous from
bit 0. Bytes outside ``m_axis_tkeep`` are zero. ``m_axis_tlast`` is high on the last word only. The stream of a
block depends only on the block's bytes, never on timing, backpressure or earlier blocks.

APB registers
-------------

The registers are 32 bits wide at word offsets. An address whose bits 1:0 are not zero is unmapped.
``apb_pprot`` is ignored. Reset values are given with the reset that sets them.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 14 12 42

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``pclk``
     - 0x4C5A4502
     - Bits 31:8 0x4C5A45 (``LZE``), bits 7:0 interface revision (2)
   * - 0x004
     - ``STATUS``
     - RO
     - ``clk``
     - 0 (``rst_n``)
     - Bit 0 ``engine_busy``, bit 1 ``bist_running``, bit 2 ``bist_done``
   * - 0x008
     - ``BIST_CONTROL``
     - RW
     - ``pclk``, start on ``clk``
     - 0 (``presetn``)
     - Bit 0 ``start``, bit 1 ``one_background``
   * - 0x00C
     - ``BIST_STATUS``
     - RO
     - ``clk``
     - 0 (``rst_n``)
     - Bits 11:0 fail flag of each macro, bit 16 ``done``, bit 17 ``running``, bit 18 ``fail``
   * - 0x010
     - ``BLOCKS_IN``
     - RO
     - ``clk``
     - 0 (``rst_n``)
     - Blocks accepted on ``s_axis``
   * - 0x014
     - ``BLOCKS_OUT``
     - RO
     - ``clk``
     - 0 (``rst_n``)
     - Blocks sent on ``m_axis``
   * - 0x018
     - ``BYTES_OUT``
     - RO
     - ``clk``
     - 0 (``rst_n``)
     - Stream bytes sent on ``m_axis``
   * - 0x01C
     - ``SCRATCH``
     - RW
     - ``pclk``
     - 0 (``presetn``)
     - 32 bits for software

Bits not listed read 0 and ignore writes.

The revision field of ``ID`` changes whenever the register map does, so that software can tell the engines
apart.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Revision
     - Release
     - Change
   * - 1
     - 1.0, 1.1
     - First register map
   * - 2
     - 1.2
     - ``BIST_STATUS`` bit 18, ``fail``. The chip's boot firmware checks the BIST result of 32 engines and reads
       one bit an engine instead of decoding twelve flags. Made in metal alone on release 1.1's layout.

Fields
~~~~~~

``engine_busy``
   High while a block is anywhere in the engine, from the acceptance of its first beat until its last word has
   left ``m_axis``, and while the head table is being cleared. The clear follows every ``clk`` domain reset and
   every BIST run, so ``engine_busy`` reads 1 for about 260 cycles after either and then falls.

``bist_running``, ``running``
   High from the acceptance of a start until the run ends, including the wait for the engine to drain. It falls
   at the edge at which ``done`` rises. A pass over one background takes 20,480 ``clk`` cycles of March
   operations followed by 4 cycles of drain, in which no macro is accessed. With the engine already idle a run
   keeps ``running`` high for 6 + 20,484 x P cycles, where P is 9, or 1 with ``one_background``, that is 184,362
   or 20,490 cycles. The head table clear of 256 cycles follows, under ``engine_busy``.

   At the ports the run shows on ``s_axis_tready``. With the engine idle and no beat offered it is high every
   other cycle, and it is last high in the cycle in which ``running`` rises or in the cycle after. It rises
   again 259 cycles after ``running`` falls, once the head table clear is done, so it is low for
   263 + 20,484 x P cycles or one cycle more (184,619 or 184,620, and 20,747 or 20,748 with ``one_background``).

``bist_done``, ``done``
   Set when a run ends, cleared when the next start is accepted.

Fail flags
   Bit b is set when any read of macro b differs from the expected word (bit order in section Memory instances).
   The flags are cleared when the March elements of the next run begin and keep their values until then. They
   are valid when ``done`` is 1.

``fail``
   The OR of the twelve fail flags, taken in the same ``clk`` cycle as the rest of ``BIST_STATUS``, so a read
   always returns it equal to the OR of bits 11:0. It is valid when ``done`` is 1. Boot firmware that checks
   many engines reads this one bit for each of them.

``start``
   Writing 1 requests a run. It reads 0. A start written while a run is pending or in progress is ignored
   without an error.

``one_background``
   Setting of the next run, 1 for background 0 only. A run keeps the value that it was started with.

``BLOCKS_IN``
   Counts the handshakes of a block's final beat (``s_axis_tlast`` or the 512th beat). It wraps.

``BLOCKS_OUT``
   Counts the handshakes with ``m_axis_tlast`` high. It wraps.

``BYTES_OUT``
   Adds the number of ones in ``m_axis_tkeep`` at every ``m_axis`` handshake. It wraps.

Access behaviour
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - Access
     - ``apb_pready``
     - ``apb_pslverr``
     - Effect
   * - Read of ``ID``, ``BIST_CONTROL``, ``SCRATCH``
     - first ACCESS cycle
     - 0
     - Register value
   * - Write of ``SCRATCH``
     - first ACCESS cycle
     - 0
     - Bytes with ``apb_pstrb`` high are written
   * - Write of ``BIST_CONTROL`` with ``apb_pstrb[0]`` low, or with ``apb_pwdata[0]`` low
     - first ACCESS cycle
     - 0
     - ``one_background`` written when ``apb_pstrb[0]`` is high
   * - Write of ``BIST_CONTROL`` with ``apb_pstrb[0]`` and ``apb_pwdata[0]`` high
     - when the ``clk`` side has taken the start
     - 0
     - ``one_background`` written, start requested
   * - Read of ``STATUS``, ``BIST_STATUS``, ``BLOCKS_IN``, ``BLOCKS_OUT``, ``BYTES_OUT``
     - when the ``clk`` side answers
     - 0
     - Value sampled in one ``clk`` cycle
   * - Write of a read-only register
     - first ACCESS cycle
     - 1
     - Ignored
   * - Read of an unmapped address (0x020 and up, or bits 1:0 not zero)
     - first ACCESS cycle
     - 1
     - Reads 0
   * - Write of an unmapped address
     - first ACCESS cycle
     - 1
     - Ignored

``apb_prdata`` and ``apb_pslverr`` are valid only in the cycle in which ``apb_pready`` is high, and both are 0
in every other cycle.

An access that needs the ``clk`` side raises a request that crosses to ``clk`` through an ``lze_sync``, and the
answer returns through another. With both domains out of reset it takes four or five wait states. While the
``clk`` domain is in reset ``apb_pready`` stays low. The exception is an access that the ``clk`` side served
before edge 3, which can still complete at one of the next three ``pclk`` edges with the values from before the
reset. The ``clk`` side serves no request in the first 31 cycles after its edge 3, so that an acknowledge cut
short by the reset has settled on ``pclk``. An access served after the reset then completes with the values that
the ``clk`` domain holds after the reset. There is no time-out.

The request and its acknowledge return to idle from any state that a reset of one side leaves, in the sense of
the self-recovery of section 4.3 of "Code Generation and Verification of A FIFO-type Memory with Self-recovery
Functions using A Meta Hardware Description Language Melasy+". If the ``pclk`` side is reset while a request is
outstanding, the ``clk`` side withdraws its acknowledge when it sees the request fall, and the ``pclk`` side
raises no new request until the acknowledge is low. If the ``clk`` side is reset, its acknowledge is low after
the reset, and it serves the request that is still raised.

Resets
------

Each domain has its own reset, and either can be applied alone while the other domain runs. Edges are counted on
the domain's own clock. Edge 1 is the first rising edge at which the reset port is sampled low. The
synchroniser output falls after edge 2, and every register of the domain takes its reset value at edge 3. When
the port rises, edge 1 is the first rising edge at which it is sampled high, the synchroniser output rises after
edge 2, and the domain's registers make their first functional update at edge 3. A port that is sampled low at a
single edge resets the domain for one cycle. These counts follow from the two-flop synchroniser, and the bench
confirms them against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_n``, ``clk`` domain
     - ``presetn``, ``pclk`` domain
   * - Registers reset
     - Ingest, finder, lookahead, selector, coder, packer, BIST controller, the ``clk`` side of ``lze_apb``, the
       counters, the BIST flags and the written flags of the probabilities
     - The ``pclk`` side of ``lze_apb``: ``SCRATCH``, ``one_background``, the request side of the handshake,
       ``apb_pready`` and ``apb_pslverr``
   * - Outputs from edge 3
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep`` and ``m_axis_tdata`` low
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low
   * - Work lost
     - Every block not yet sent in full. A packet on ``m_axis`` ends without ``m_axis_tlast``, and the DMA, reset
       by the same ``rst_n``, drops it. A BIST run is abandoned.
     - The access in progress. A BIST start within it may or may not be carried out. If it was, ``running``
       reads 1 until its run ends. If not, ``BIST_STATUS`` is unchanged.
   * - Other domain
     - APB keeps running. Accesses to ``pclk`` registers answer at once, and accesses that need the ``clk``
       side wait.
     - The engine keeps compressing, and the counters keep counting.
   * - First transfer after
     - ``s_axis`` accepts the first beat after the head table clear, no earlier than 256 cycles after edge 3.
       ``m_axis`` sends the next block's stream. A ``clk``-side access that waited completes.
     - An access whose SETUP phase is sampled at edge 1 or edge 2 after the port rises is served. It waits
       until edge 3 and then completes as a normal access.

``rst_n`` is the ARESETn of both streams, so a source holds ``s_axis_tvalid`` low while ``rst_n`` is low. A beat
offered in the two edges before edge 3 could otherwise be accepted and is then lost with its block. The first
beat after reset can be offered at any time, and it waits until ``s_axis_tready`` rises.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that their
order is free. Free means that the order changes cycle counts only, never the output.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - History bank pair
     - Ingest writes, a candidate's first step, insertion reads, lookahead refills, later steps of candidates
       in lanes
     - One line access a pair a cycle, so at most two steps issue a cycle. The RTL serves them in the order
       listed: the ingest write, then a candidate's first step, then the insertion read, the lookahead refill and
       last a step that continues a candidate. The first step ranks above insertion and refill so that the
       dispatch path sees only the ingest write. Insertion and refill wait at most one position's dispatch, and
       a position starts only after its refill. The order is free, because every read of a block targets a line
       that ingest has already written for that block and no line is written again before the block's release.
   * - History and chain links between blocks
     - Ingest of the next block, searches of the current block
     - The next block's ingest starts only when the selector has committed the token that covers the current
       block's last byte. Finder work of the current block still in flight then is discarded.
   * - Chain macro
     - Walk read, ingest pair write
     - One access a macro a cycle. The pair write goes first and the walk waits a cycle. The order is free,
       because the walk reads only words written before their positions became searchable and no pair write
       targets a word that the walk of the same block can read.
   * - Head macro
     - Insertion read and write, clear
     - Never at the same time. The clear runs after the last insertion of a block, after reset and after BIST,
       and the first insertion of the next block waits for it. A block released before its last insertion
       stops inserting and gets no clear. The read for a position is issued after the
       write for the position before, so it sees that entry.
   * - Probability word
     - Read for a decision, write-back of the previous decision
     - The update is forwarded, and the decision uses the updated word, as in sequential coding. A word not
       yet written in the block reads as 1024s, and the first decision of every block sees only such words.
   * - Output FIFO entry
     - Read and write of one address in one cycle
     - The macro returns the old word. The packer never does both, because it writes only when the FIFO is not
       full and reads only when it is not empty.
   * - ``BIST_CONTROL``
     - APB write, BIST run using ``one_background``
     - The run keeps the value it started with. The new value applies to the next start. A start during a run
       is ignored.
   * - ``clk``-side registers
     - APB read, counter or status update
     - The read returns all 32 bits from one ``clk`` cycle, before or after the update.
   * - APB during BIST
     - Any access
     - Answered as usual. ``bist_running`` reads 1.
   * - Streams during BIST
     - Beats on ``s_axis``, words on ``m_axis``
     - A block whose first beat has been written to the history when ``block_hold`` rises is completed, coded
       and sent. A first beat accepted as ``block_hold`` rises waits in the skid register (section Input
       stream). The first beat of every later block waits with ``s_axis_tready`` low until the run and the
       head table clear after it are over.
   * - BIST start, busy engine
     - Start, blocks in flight
     - The start is accepted at once. The run begins only when the engine is idle, that is when every started
       block has left ``m_axis``. It waits as long as a source leaves a block unfinished or ``m_axis_tready``
       stays low.
   * - Head clear after BIST
     - Clear, next block
     - ``s_axis_tready`` stays low until the clear is done, which may be after ``done`` reads 1.
   * - Phase counter
     - ``tclk`` pulses, ``test_mode``
     - The counter is cleared only by a ``tclk`` edge with ``test_mode`` low. One such pulse must come before
       every test entry, so that the first pulse after entry is phase 0.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Registers
   * - func
     - 0
     - 0
     - Functional clocks. ``tclk`` pulses clear the phase counter and reach no register.
   * - shift
     - 1
     - 1
     - Chain c shifts on ``tclk_phase<c/4>``. The SRAM chip enables are forced low.
   * - capture
     - 1
     - 0
     - ``clk`` registers on every ``tclk`` pulse, ``pclk`` registers on the pulses of ``tclk_phase2``

The clock muxes are plain logic, so ``tclk`` is parked low across every change of ``test_mode`` and ``scan_en``,
and ``clk`` and ``pclk`` are stopped low, or the domains held in reset, across a change of ``test_mode``. Both
domains must be reset after a test, so ``rst_n`` and ``presetn`` are normally held low from before entry until
after exit. A test is entered in this order:

1. With ``test_mode`` low, one ``tclk`` pulse, which clears the phase counter.
2. With ``tclk`` low, ``test_mode`` and then ``scan_en`` raised.
3. ``tclk`` pulses n = 0, 1, 2 and so on. Pulse n reaches phase n mod 4 and appears on ``scan_phase_clk[n mod 4]``.

``test_mode`` rises first because with ``scan_en`` high and ``test_mode`` low every scan flop takes its scan
input on the running functional clock, which fills the port registers with chain data before the test starts.

In shift, chain c samples ``scan_in[c]`` and changes ``scan_out[c]`` at the pulses of its group, so one bit of
every chain takes four ``tclk`` pulses. ``scan_in`` and ``scan_out`` are timed against ``scan_phase_clk`` of their
group with 4.0 ns of the 10 ns period outside the block. The counter runs on across changes of ``scan_en``, so
the tester counts pulses from entry.

A test is left in this order:

1. With ``tclk`` low, ``scan_en`` and then ``test_mode`` lowered.
2. ``rst_n`` and ``presetn`` held low until edge 3 of their own clock after ``test_mode`` falls (section Resets),
   and then released.

``scan_en`` falls first because the scan flops take their scan input whenever ``scan_en`` is high, and with
``test_mode`` low every ``lze_clock_gate`` then passes the functional clock, so the held resets could not act.
With ``scan_en`` already low each domain counts its edges from the fall of ``test_mode``, as from the fall of its
reset port. If ``clk`` and ``pclk`` were stopped instead, the count starts when they run again.

In shift and capture the port registers are scan flops of their groups. ``s_axis_tready``, the ``m_axis``
outputs, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` show whatever the shifted and captured data leave in
them and can change at every pulse of their group. After ``test_mode`` falls they can still change until edge 3
of their domain's held reset, and they show their reset values from then on. No transfer may be made on the streams or
on APB in that time, which holds when the router, the DMA and the APB master are reset with the block.

Memory instances
----------------

Every macro is the instance ``u_macro`` inside its wrapper, for example ``u_chain1.u_macro``. The bit of each macro
in ``BIST_STATUS`` is given below. For the testbench, the project's macro models take two kinds of fault from the
package ``lze_sram_fault_pkg``, each in the macro whose wrapper instance its name variable gives. With
``fault_macro`` set, reads of word ``fault_address`` return ``fault_value`` in bit ``fault_bit``. Up to four
coupling faults can be set at once, each through entry n of the ``coupling_`` arrays. With ``coupling_macro[n]``
set, a write that changes bit ``coupling_aggressor[n]`` of word ``coupling_address[n]`` to
``coupling_aggressor_value[n]`` stores ``coupling_victim_value[n]`` in bit ``coupling_victim[n]`` of that word,
whatever was written there.

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 24 16

   * - Bit
     - Wrapper instance
     - Wrapper module
     - Macro
     - Backgrounds
   * - 0
     - ``u_history0``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 1
     - ``u_history1``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 2
     - ``u_history2``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 3
     - ``u_history3``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 4
     - ``u_heads``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 5
     - ``u_chain0``
     - ``lze_sram_2048x39``
     - ``fakeram7_2048x39``
     - 7
   * - 6
     - ``u_chain1``
     - ``lze_sram_2048x39``
     - ``fakeram7_2048x39``
     - 7
   * - 7
     - ``u_literal0``
     - ``lze_sram_256x256``
     - ``fakeram7_256x256``
     - 9
   * - 8
     - ``u_literal1``
     - ``lze_sram_256x256``
     - ``fakeram7_256x256``
     - 9
   * - 9
     - ``u_probs0``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 10
     - ``u_probs1``
     - ``lze_sram_256x64``
     - ``fakeram_256x64``
     - 7
   * - 11
     - ``u_output_fifo``
     - ``lze_sram_64x64_1r1w``
     - ``fakeregfile_64x64``
     - 7
