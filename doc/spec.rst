Headcorn-FCIP specification
===========================

Headcorn-FCIP is the FCIP tunnel framing engine of one 2GFC port of a SAN extension router chip. It encapsulates Fibre Channel frames from the FC port into a byte stream for the TCP offload engine, and decapsulates the byte stream that the engine returns, reordered and resynchronised, into frames for the FC port. It is one flat block, the top module ``fcip``, in sky130hd at 75 MHz, with eight 512 x 32 SRAMs. Ports, encodings and registers are given in the interface document. The requirements of the project are referred to below as the requirements.

Data flow
---------

The encapsulation direction runs from the FC port on the north edge to the TCP engine on the south edge, and the decapsulation direction the other way. Every 64-bit word crosses the strip once, through the SRAMs. Each memory is written on the side its data comes from and read on the side its data goes to.

================= =================== ================================================================ ==================
unit              clock               function                                                         memories
================= =================== ================================================================ ==================
rx lanes (2)      fc_rxclk0/1         capture flops at the pins, 8-entry Gray-pointer FIFO to core_clk  none
encapsulator      core_clk            pairs the lanes into FC words, checks the frame and its CRC,     ingress, 512 x 64
                                      holds it until EOF, sends header and frame on tcp_tx
reorder manager   core_clk            places received words in the reorder buffer by sequence number,  reorder, 1024 x 64
                                      tracks out-of-order ranges, delivers bytes in order, skips holes
hunter            core_clk            finds and checks headers at all eight byte offsets of a row       none
decapsulator      core_clk            strips the header, realigns, checks CRC, writes egress           egress, 512 x 64
tx lanes          core_clk, fc_txclk  egress read side, 8-entry Gray-pointer FIFO to fc_txclk, launch   none
                                      flops at the pins, forwarded clocks
control registers ctl_clk             AXI4-Lite slave, enables, hole timeout, timestamp, counters      none
clock and reset   all                 ctl_clk gate and ctl_phase, reset synchronisers                  none
================= =================== ================================================================ ==================

Each 64-bit memory is two sky130_sram_2kbyte_1rw1r_32x512_8 macros side by side behind the wrapper ``sram_512x32``. Port 0 writes and port 1 reads, both on core_clk. Read data follows the falling edge and is registered beside the macro on the next rising edge. A read and a write of one address never occur in one cycle.

Encapsulation
-------------

Receive lanes
~~~~~~~~~~~~~

Each lane captures its data and delimiter in flops at the pins on the rising edge of its clock. Half-words with a delimiter other than IDLE are written into the lane's FIFO, which crosses to core_clk through Gray pointers. The core reads the two FIFOs in step. A pair whose delimiters differ is counted in LANE_ERR, and the frame in progress is dropped. Each lane then discards up to its next SOF half-word; a lane whose half of that pair is an SOF keeps it, and gives it up once the other lane has discarded three further half-words after that pair. After a lane FIFO is flushed, each lane is read and discarded up to its next SOF half-word, so the two lanes pair up again at a frame start. While either lane FIFO is in reset on either side, both lanes discard every half-word, and the flush is held until the FIFO's write side is out of reset. A lane that holds its SOF half-word in any other case gives it up in the same way, because the other lane has lost that frame's SOF.

Frame checks
~~~~~~~~~~~~

The encapsulator writes each frame into the ingress buffer, two FC words to a row, starting at a row boundary, and runs CRC-32 over the MID words. A frame is dropped whole, and counted in ENC_DROP, when any of these holds:

* a MID or EOF word arrives with no frame open (the words up to the next SOF are discarded),
* an SOF word arrives inside a frame (the open frame is dropped and the new one is started),
* it has fewer than 7 or more than 535 MID words,
* it does not fit in the free part of the ingress buffer, or the frame queue is full,
* a lane FIFO is flushed while it is open.

A dropped frame returns the write pointer to its SOF row, so stored frames are never overwritten. The rest of a dropped frame, and of a frame whose SOF word arrived while ENC_EN was 0, is discarded up to the frame's own EOF word, so a MID or EOF word after that EOF word has no frame open. A frame whose CRC residue is wrong is kept, its EOF word is replaced by an invalid EOF word, and it is counted in ENC_CRC_ERR.

Header and transmit
~~~~~~~~~~~~~~~~~~~

Each complete frame enters a queue of 16 frame records with its start row, its length and its CRC result. A frame leaves the queue when the transmit side starts to read it, so up to 17 frames are held while ``tcp_tx_ready`` is low. The transmit side reads the frame at one row a cycle and sends the 28-byte header followed by the frame, shifted by four bytes, one 64-bit word a cycle while ``tcp_tx_ready`` is high. A maximum frame of 2,148 bytes with its header is 272 words. The ingress buffer of 4 KB holds a maximum frame while the previous one is sent.

Decapsulation
-------------

Reorder manager
~~~~~~~~~~~~~~~

The reorder buffer of 8 KB (1,024 rows of 8 bytes) holds each stream byte at the row and byte lane given by its sequence number modulo 8,192. The manager keeps these pointers and a table:

* ``D``, the delivery pointer, the first stream byte that is neither held nor skipped,
* ``R``, the read pointer, the first byte not yet passed to the hunter, with R never beyond D,
* the table, of REORDER_ENTRIES entries, each an out-of-order range [S, E) beyond D of held data or of declared loss, kept disjoint.

The table size is a parameter from 8 to 32 that moves the cell count most and the throughput not at all. The first synthesis counted 43,146 logic cells at 16 entries against the planned 37,000, and a synthesis of the unit alone gave about 290 cells an entry, so the block is built with 8 entries, the nearest setting (run 02 counted 39,004 logic cells there). The entries are kept sorted by start.

The window runs from R to R + 8,192. Delivery is said to wait at a hole when R equals D and the table is not empty, so that the first table entry starts beyond D.

An accepted data word covers [Q, Q + n).

* Before synchronisation its Q loads D and R.
* If it ends at or before D, or overlaps any resolved, held or lost byte, it is dropped and counted in REO_DROP.
* If it ends beyond the window, it waits. While it waits and delivery waits at a hole, the hole is skipped. If R equals D and the table is empty, D and R move to the start of the waiting word, and this counts as a skip.
* If Q equals D, its bytes are in order. D moves to Q + n, and then past every held table entry that now starts at D, one entry a cycle.
* If Q is beyond D and equals the end of a held entry, that entry grows. Otherwise a free entry is taken for [Q, Q + n). With the table full, the word waits, and while it waits and delivery waits at a hole, the hole is skipped.

A loss declaration covers [Q, Q + N) and is handled like a data word with no bytes, except that an entry for it is of kind lost. When D reaches a lost range, D waits there until R equals D, then D and R both move to its end, and the range is counted as a skip. A loss declaration at D is handled in the same way.

A hole is skipped when delivery waits at it and any of these holds: it has waited HOLE_TIMEOUT cycles (the count restarts whenever D moves, and the skip takes effect two cycles after the count is reached), an accepted word lies beyond the window, or a word needs an entry while the table is full. D and R then move to the start of the first entry, or to the start of the waiting word where that comes earlier, the skip is counted in REO_SKIP, and the hunter is told. Transfers are handled in handshake order, so a word that was accepted behind the waiting word is judged after the skip. A word that fills the hole in the cycle in which the timeout expires wins.

A synchronise transfer waits until R equals D and no table entry starts at D, so a lost range at D is skipped, held entries at D are passed, and every in-order byte accepted before it is delivered first. It then discards every entry, loads D and R from its sequence number and tells the hunter of a skip. A synchronise transfer, and the first data word after a core reset, are not counted in REO_SKIP. A loss that is the first transfer after a core reset loads D and R from its start and is then skipped and counted.

Sequence numbers are compared as serial numbers, so a word 2^31 or more bytes ahead of D is taken as old and dropped. A loss waits while its end lies beyond the window, like a data word.

The read side passes bytes from R to D to the hunter in order, at most eight a cycle. While the egress buffer cannot take more, it stops, and the window then fills behind it until ``tcp_rx_ready`` falls.

Reorder pipeline
~~~~~~~~~~~~~~~~

An in-order word reaches the egress buffer within 7 core_clk cycles of its ``tcp_rx`` handshake, whatever its sequence number and the frame's offset modulo 8, provided that R equals D and the egress buffer has room. The stages are these, counted in rising edges from the handshake.

====== ===================================================================================================
edge   stage
====== ===================================================================================================
0      ``tcp_rx`` handshake, input register (south band)
1      table compare, window check, byte rotation into two rows with byte valids, write-stage register
2      reorder buffer write, forwarded rows and byte valids in the read-stage register (north band)
3      hunter window register with the header check at eight offsets
4      first valid header and frame distances, realignment to the frame
5      header strip, CRC, egress write-stage register
6      egress buffer write with byte masks
====== ===================================================================================================

An in-order word is forwarded from the write stage to the read stage in the cycle in which it is written to the buffer. That is the one bypass of the pipeline. The table is read in stage 1 and written in stage 2, and a word in stage 1 sees the stage-2 result through a forwarding multiplexer, so the pipeline never stalls on the table. A word that must wait is held in the input register and a skid register behind it while ``tcp_rx_ready`` falls, because ready is a register output. Besides the word, the input register holds its length and minus its end (modulo 2^15) in carry-save form, formed from the pins by a few gates, so that the table compare, the window check and the head clearance in stage 1 start from registers and add only three operands.

The buffer is interleaved by row, even rows in one pair of macros and odd rows in the other, and each word is written with byte masks. A word that starts at any byte of a row therefore needs at most one write to each macro, and the one-cycle stall that the interface allows at a misaligned discontinuity never occurs. The input and skid registers form a two-entry queue. A waiting transfer keeps its register, the next transfer is still accepted into the other, and ``tcp_rx_ready`` then falls. It stays low for ten cycles after a core reset is released (two to synchronise the release, then eight).

Hunter
~~~~~~

The hunter keeps a window of the last four rows of the stream. Four rows are needed because a word that completes a 16-byte candidate can cross a row boundary, so the candidate can start in the row before the previous one. While unlocked, the hunter tests each candidate position once, in the cycle in which its sixteenth byte arrives, at all eight byte offsets in parallel, and takes the first valid one in stream order. It starts hunting at the first byte after each skip, so nothing from before a skip is delivered, and nothing after it until a header is valid. Once locked, it checks each following header at the position that the previous length gives. A failed check is counted in DEC_HDR_ERR, and the hunter hunts again from the byte after the failed position.

Decapsulator and egress buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decapsulator strips the 28-byte header, realigns the frame to the start of an egress row, and writes the frame with byte masks. It checks the CRC residue over the MID words, and a frame that fails has its EOF word replaced by an invalid EOF word and is counted in DEC_CRC_ERR. The egress buffer is the two macros and a one-row tail register. A row that the current word completes is written to the macros, and the part of the next row that the word starts is held in the tail register until it too is complete or the frame ends. A last partial row is written from the tail register one cycle later, and the frame is queued for sending then. The CRC is updated at edge 6 from the merged row and its residue compared at edge 7, which does not delay any byte. So every byte reaches the egress buffer at edge 6, even where the frame and the stream are offset by a byte count that is not a multiple of 4, which the macros' 4-byte write width could not take in one cycle.

A frame is cut when a skip or a synchronise transfer arrives after its header was accepted and before its last byte, even if none of its bytes was written yet. The write pointer returns to the frame's start row, nothing of it is sent, and it is counted in DEC_CUT. So a frame that can never be completed never blocks the egress buffer.

Transmit lanes
~~~~~~~~~~~~~~

The decapsulator raises its stop signal to the reorder read side, from a register, while 504 or more of the 512 egress rows are in use or 15 of the 16 frame queue entries are taken. That leaves room for the words already in the pipeline. The egress read side starts a frame only when all of its bytes are in the egress buffer. It then reads one row a cycle into the transmit FIFO, which holds eight FC words and crosses to fc_txclk through Gray pointers. The FC side sends one word every lane clock cycle, so the FIFO never runs dry inside a frame. At least six IDLE words separate frames. The launch flops sit at the pins, and each forwarded clock is fc_txclk inverted, driven from a cell beside its lane's data pins.

If the transmit FIFO is flushed by a core reset while a frame is on the lanes, the FC side ends the frame with an invalid EOF word. An invalid EOF therefore marks only a CRC failure or a reset.

Throughput
~~~~~~~~~~

The FC transmit side drains one row every 2.824 core cycles, so the sustained decapsulation rate is set by the FC port at about 767 core cycles per maximum frame with its idles. A full egress buffer stops the reorder read side. tx_frame_cycles is counted from the first to the last ``tcp_tx`` handshake of a maximum frame with ``tcp_tx_ready`` held high, and rx_frame_cycles from the first to the last ``tcp_rx`` handshake of a maximum in-order frame with ``tcp_rx_valid`` held high from empty buffers. Both are at most 272.

Clocks
------

============== ================================================ ========== ===========================================
clock          source                                           period     notes
============== ================================================ ========== ===========================================
core_clk       port                                             13.333 ns  skew 0.6 ns, insertion 3.5 ns
ctl_clk        core_clk gate opened every other cycle           26.667 ns  synchronous with core_clk, high 6.667 ns
fc_rxclk0/1    ports, one per receive lane                      18.823 ns  asynchronous to the core and to each other
fc_txclk       port                                             18.823 ns  asynchronous to the core
fc_tx0_clk/1   generated on the output ports                    18.823 ns  fc_txclk inverted
============== ================================================ ========== ===========================================

Every crossing between fc_rxclk0, fc_rxclk1, fc_txclk and core_clk passes through a Gray-pointer FIFO or a two-flop synchroniser behind a wrapper. ctl_clk and core_clk are one domain for crossings, because ctl_clk is core_clk gated open in every other cycle inside the block. The gate opens on the core_clk edge that ends a cycle in which ``ctl_phase`` is high, and test_mode holds it open.

Resets
------

Each reset input is synchronised, on assertion and on release, by a two-flop synchroniser in each domain that it clears. The registers of a domain are cleared through their asynchronous reset pins from that domain's synchroniser, so the clear happens on a clock edge of the domain and is timed as recovery and removal. Logic outside the reset therefore never sees a register change between its own clock edges, which an asynchronous assertion straight from the pin could cause. The ctl_clk domain is cleared from a core_clk synchroniser of ``axi_rst_n``, which also holds ``ctl_phase`` low and so keeps the ctl_clk gate closed, so ctl_clk stops only once its registers are clear.

A reset of either side of a lane FIFO is applied to both sides, so the Gray pointers of the two sides are never cleared apart. The read side is cleared first, and the write side follows through a synchroniser of the read side's reset into the write clock. A write side cleared first could otherwise write entries that a read side still running reads as stale words, which a random FIFO test showed when both sides were synchronised from the pins independently. The transmit lane keeps its own frame state under ``fc_tx_rst_n`` alone, so it can close a frame that a core reset cuts off.

The minimum length of 200 ns covers two cycles of the slowest clock (18.823 ns) for the synchroniser, the flush of an 8-entry FIFO on both sides, and margin, at every clock that a reset clears.

Modes, scan and clock gating
----------------------------

There are two modes. In ``func``, test_mode and scan_en are 0. In ``shift``, both are 1 and every clock runs at 20 MHz. Every flop is a scan flop, and a chain holds the registers of one clock in shift mode, where the ctl_clk registers take core_clk and so share the eight core_clk chains. Clock gates are sky130_fd_sc_hd__sdlclkp behind a wrapper, on the register banks that are idle most of the time (reorder table entries, header registers, counters, the configuration bank and the timestamp), with the test enable on scan_en. The ctl_clk gate is the exception, with its test enable on test_mode. Every AXI4-Lite input is captured, and every AXI4-Lite output driven, by ctl_clk registers only, so the core_clk registers of the control unit (configuration bank, timestamp, counters) take their inputs from ctl_clk registers, one core_clk period away.
