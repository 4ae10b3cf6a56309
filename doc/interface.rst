Interface
=========

The block is the top module ``fcip``. This document gives what is seen at its ports and registers, fully enough to build a testbench from. Behaviour inside the block is in the specification (the plan). A byte of a multi-byte bus is numbered from bit 0, so byte ``k`` of ``tcp_tx_data`` is ``tcp_tx_data[8k+7:8k]`` and is the earlier byte in the stream for smaller ``k``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============================ ===== ===== =========================================================
port                         dir   width description
============================ ===== ===== =========================================================
core_clk                     in    1     core clock, 75 MHz
core_rst_n                   in    1     core reset, asserted low, asynchronous to every clock
axi_rst_n                    in    1     control register reset, asserted low, asynchronous
fc_rxclk0, fc_rxclk1         in    1     receive lane clocks, 53.125 MHz, forwarded with each lane
fc_rx0_rst_n, fc_rx1_rst_n   in    1     receive lane resets, asserted low, asynchronous
fc_txclk                     in    1     FC transmit reference clock, 53.125 MHz
fc_tx_rst_n                  in    1     transmit lane reset, asserted low, asynchronous
ctl_phase                    out   1     high in the core_clk cycle that ends on a ctl_clk rising edge
============================ ===== ===== =========================================================

FC receive lanes (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =====================================================
port              dir   width description
================= ===== ===== =====================================================
fc_rxN_data       in    16    half-word, sampled on the rising edge of fc_rxclkN
fc_rxN_dlm        in    2     delimiter of the half-word, sampled with the data
================= ===== ===== =====================================================

FC transmit lanes (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =====================================================
port              dir   width description
================= ===== ===== =====================================================
fc_txN_clk        out   1     forwarded clock, fc_txclk inverted
fc_txN_data       out   16    half-word, launched on the rising edge of fc_txclk
fc_txN_dlm        out   2     delimiter of the half-word
================= ===== ===== =====================================================

The rising edge of ``fc_txN_clk`` lies in the middle of each data bit. The receiving port samples on it.

TCP offload engine
~~~~~~~~~~~~~~~~~~

All on core_clk. A transfer takes place on a rising edge with valid and ready both high.

================= ===== ===== =====================================================
port              dir   width description
================= ===== ===== =====================================================
tcp_tx_valid      out   1     encapsulated stream word present
tcp_tx_ready      in    1     engine accepts the word
tcp_tx_data       out   64    stream bytes
tcp_tx_keep       out   8     byte valids, contiguous from byte 0
tcp_rx_valid      in    1     received transfer present
tcp_rx_ready      out   1     block accepts the transfer, a register output
tcp_rx_data       in    64    stream bytes, or the loss length
tcp_rx_keep       in    8     byte valids, contiguous from byte 0
tcp_rx_seq        in    32    sequence number of byte 0
tcp_rx_lost       in    1     the transfer declares a range lost or synchronises
================= ===== ===== =====================================================

AXI4-Lite
~~~~~~~~~

On ctl_clk, which is core_clk gated open in every other cycle inside the block. The fabric finds the ctl_clk rising edges from ``ctl_phase``. Every AXI4-Lite input is sampled, and every output changes, on a ctl_clk rising edge.

============================================= ====== ===== ==========================================
port                                          dir    width description
============================================= ====== ===== ==========================================
axi_awvalid, axi_awready                      in/out 1     write address handshake
axi_awaddr                                    in     12    byte address
axi_wvalid, axi_wready                        in/out 1     write data handshake
axi_wdata                                     in     32    write data
axi_wstrb                                     in     4     byte strobes
axi_bvalid, axi_bready                        out/in 1     write response handshake
axi_bresp                                     out    2     OKAY (0) or SLVERR (2)
axi_arvalid, axi_arready                      in/out 1     read address handshake
axi_araddr                                    in     12    byte address
axi_rvalid, axi_rready                        out/in 1     read data handshake
axi_rdata                                     out    32    read data
axi_rresp                                     out    2     OKAY (0) or SLVERR (2)
============================================= ====== ===== ==========================================

Test
~~~~

============ ===== ===== ==============================================================
port         dir   width description
============ ===== ===== ==============================================================
test_mode    in    1     0 in functional mode; 1 holds the ctl_clk gate open, so ctl_clk follows core_clk from its next low phase, and holds every reset inactive
scan_en      in    1     scan shift enable, also the test enable of every clock gate but the ctl_clk gate
scan_in      in    11    scan chain inputs
scan_out     out   11    scan chain outputs, 0 in the RTL until the chains are stitched
============ ===== ===== ==============================================================

FC lane encoding
----------------

One FC word of 32 bits crosses the port in one lane clock cycle, split over the two lanes. Lane 0 carries stream bytes 0 and 1 of the word (``fc_rx0_data[15:8]`` is byte 0), and lane 1 carries bytes 2 and 3. Both lanes carry the same delimiter for a word.

====== ========== ==========================================
dlm    name       meaning
====== ========== ==========================================
0      IDLE       no frame word, data ignored on receive and 0 on transmit
1      SOF        first word of a frame (the SOF word)
2      MID        a word inside the frame
3      EOF        last word of a frame (the EOF word)
====== ========== ==========================================

A frame is one SOF word, 7 to 535 MID words and one EOF word, from 36 to 2,148 bytes. The MID words are the FC frame header, the payload and the CRC field. The CRC field is the last MID word and holds CRC-32 (IEEE 802.3 polynomial, reflected, initial value all ones, complemented) of the frame header and payload, least significant byte first. Running the same CRC over the frame header, payload and CRC field, without the final complement, leaves the residue 0xDEBB20E3.

On transmit, at least six IDLE words separate the EOF word of one frame from the SOF word of the next. Received frames need no IDLE words between them. An invalid EOF word has the bytes 0x49, 0x49, 0xB6, 0xB6.

Encapsulation header
--------------------

Each frame is sent on ``tcp_tx`` behind a 28-byte header in the FCIP format of RFC 3821 (section 5.6), on the common encapsulation format of RFC 3643 (section 3). Bytes are in stream order, with each 32-bit header word in network order.

===== ======================================== =========================================
word  bytes                                    content
===== ======================================== =========================================
0     0x01, 0x01, 0xFE, 0xFE                   protocol 1, version 1 and their complements
1     0x01, 0x01, 0xFE, 0xFE                   copy of word 0
2     0x00, 0x00, 0xFF, 0xFF                   pFlags 0, reserved 0 and their complements
3     F[15:8], F[7:0], ~F[15:8], ~F[7:0]       F = flags (6 bits, 0) and length (10 bits)
4     T[63:56], T[55:48], T[47:40], T[39:32]   timestamp, seconds
5     T[31:24], T[23:16], T[15:8], T[7:0]      timestamp, fraction
6     0, 0, 0, 0                               CRC field, unused
===== ======================================== =========================================

The length is the number of 32-bit words of header and frame together, from 16 to 544. ``T`` is the timestamp counter (register TS_HI and TS_LO) sampled when the frame's EOF word is received, or 0 while CTRL.TS_EN is 0.

Every encapsulated frame starts at byte 0 of a ``tcp_tx`` word. Header and frame follow with no gap, so the frame's SOF word is bytes 4 to 7 of the fourth word. The last word of a frame has ``tcp_tx_keep`` 0x0F or 0xFF. While ``tcp_tx_valid`` is low, ``tcp_tx_data`` and ``tcp_tx_keep`` are 0. Once valid is high, the word is held until it is accepted.

Received stream
---------------

The received stream is a sequence of encapsulated frames, each a header as above followed by its frame. A header is valid when words 0 to 3 are as in the table above, with pFlags, flags and reserved all 0, each complement exact and the length from 16 to 544. The timestamp and CRC field are not checked.

``tcp_rx`` transfers are of three kinds.

============= ====================== ===============================================================
tcp_rx_lost   tcp_rx_data[15:0]      meaning
============= ====================== ===============================================================
0             stream bytes           data: the bytes with keep set, at tcp_rx_seq onwards
1             N from 1 to 8,192      loss: bytes tcp_rx_seq to tcp_rx_seq + N - 1 will never be sent
1             0                      synchronise: the next stream byte is tcp_rx_seq
============= ====================== ===============================================================

For data, ``tcp_rx_keep`` is 0x01, 0x03, 0x07 and so on up to 0xFF. A data transfer with keep 0, or a loss with N above 8,192, is accepted and ignored. Sequence numbers count bytes modulo 2^32. Segments may arrive in any order, but the engine never sends a byte twice and never sends a byte that it has declared lost. Loss declarations arrive in ascending stream order among themselves; data on either side of a lost range may arrive before or after its declaration.

The engine sends a synchronise transfer after a reset of the block and at the start of each connection. After ``core_rst_n``, if the first accepted transfer is data, its ``tcp_rx_seq`` is taken as the next stream byte instead.

Flow control at the ports
-------------------------

``tcp_rx_ready`` is high whenever the block can take a transfer. It is lowered for these reasons only:

* core_rst_n is asserted, or was released less than ten core_clk cycles ago (two to synchronise the release, then eight),
* CTRL.DEC_EN is 0,
* an accepted transfer waits, because it lies beyond the window, needs a table entry while the table is full, or is a loss declaration or synchronise transfer that waits for the bytes before it to be read,
* an out-of-order data word starts at a byte other than 0 of a buffer row directly behind another segment's partial last row, which may cost one cycle.

The last reason never occurs inside a contiguous in-order burst. The present design never uses it. A maximum in-order frame with its header (272 words) is accepted in 272 consecutive cycles from empty buffers.

``tcp_tx_valid`` rises once a whole frame is in the ingress buffer, and a frame's 272 words at most then follow on consecutive cycles while ``tcp_tx_ready`` is high.

The FC receive port cannot be stalled. The FC transmit port starts a frame only when all of it is in the egress buffer, and then sends one word every lane clock cycle until its EOF word.

Registers
---------

Byte addresses on ``axi_awaddr`` and ``axi_araddr``. Bits [1:0] of the address are ignored. Every register is 32 bits wide, and bits not listed read 0.

========= ============= ===== ============ =========================================================
address   name          type  reset        fields
========= ============= ===== ============ =========================================================
0x000     ID            RO    0x46434950   block identifier
0x004     CTRL          RW    0x00000000   [0] ENC_EN, [1] DEC_EN, [2] TS_EN
0x008     HOLE_TIMEOUT  RW    0x000124F8   [23:0] hole timeout in core_clk cycles, 0 turns the timeout off
0x00C     STATUS        RO    0x00000000   [0] SYNCED, [1] LOCKED
0x010     TS_HI         RW    0x00000000   timestamp, upper word
0x014     TS_LO         RW    0x00000000   timestamp, lower word
0x020     ENC_CRC_ERR   RC    0            [15:0] frames encapsulated with an invalid EOF
0x024     ENC_DROP      RC    0            [15:0] received frames dropped whole
0x028     LANE_ERR      RC    0            [15:0] FC words whose lanes disagree
0x02C     DEC_CRC_ERR   RC    0            [15:0] frames sent to FC with an invalid EOF
0x030     DEC_HDR_ERR   RC    0            [15:0] headers that failed while locked
0x034     DEC_CUT       RC    0            [15:0] frames removed from the egress buffer unsent
0x038     REO_SKIP      RC    0            [15:0] skipped holes and lost ranges
0x03C     REO_DROP      RC    0            [15:0] tcp_rx transfers dropped
========= ============= ===== ============ =========================================================

Any other address answers SLVERR, with read data 0, and a write there changes nothing. Every access to a listed address answers OKAY.

CTRL
  ENC_EN enables encapsulation. A frame whose SOF word arrives while ENC_EN is 0 is discarded whole, without a count. A frame whose SOF word arrived while ENC_EN was 1 is completed. A MID or EOF word with no frame open is counted in ENC_DROP whatever ENC_EN is. DEC_EN enables decapsulation. While it is 0, ``tcp_rx_ready`` is low, and transfers already accepted are still processed. The hole timeout and hole skips go on while DEC_EN is 0. TS_EN lets the timestamp count.

HOLE_TIMEOUT
  The number of core_clk cycles that delivery waits at a hole before it skips it. The value as it stands applies to a wait in progress: a hole is skipped once it has waited as many core_clk cycles as HOLE_TIMEOUT holds, at once if it already has, and never while it is 0.

STATUS
  SYNCED is 1 once the delivery pointer has been loaded after a core reset. LOCKED is 1 while the decapsulator is locked to the header sequence.

TS_HI, TS_LO
  The timestamp is a 64-bit counter that counts ctl_clk cycles while TS_EN is 1. A read returns the counter's half as it stands. A write to TS_HI is kept aside, and a write to TS_LO loads the whole counter from that and the written data. Byte strobes apply to both.

Counters (type RC)
  Each counter is 16 bits and stops at 0xFFFF. A write of any data, with any strobes, clears it. Only ``axi_rst_n`` resets the counters.

Byte strobes apply to the RW registers. Writes take effect on the ctl_clk edge that sends the write response.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The write address and write data may arrive in either order or together. The block answers each write with one response, and each read with one read data beat, in the order of acceptance on each channel. Reads and writes proceed independently. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while ``axi_rst_n`` is asserted and for four ctl_clk cycles after it is released, and no response is pending then.

Where requests meet
-------------------

================================================================= =======================================================================
case                                                              outcome
================================================================= =======================================================================
write and read of one register accepted on the same ctl_clk edge  the read returns the value before the write
counter event in the core_clk cycle in which a write clears it    the counter reads 1 afterwards
counter event while a read of that counter is answered            the read returns the value before the event or after it, order free
two counter events in one ctl_clk cycle                           both are counted
write to TS_LO while TS_EN is 1                                   the written value is loaded and counting goes on from it
loss declared for a range that a held data segment overlaps       the loss is dropped and counted in REO_DROP, the data is kept
data word overlapping bytes that are held, lost or delivered      the word is dropped whole and counted in REO_DROP
hole timeout in the cycle in which a word fills the hole          the word wins, the hole is not skipped
loss declared at the delivery pointer while bytes before it wait  the loss waits until they are read, then is skipped
synchronise transfer while segments are held                      bytes accepted in order before it are delivered, every held segment is discarded, the frame in progress is cut
both receive lanes reset together or one after the other          the lanes restart together at the first SOF word that both receive after every lane FIFO is out of reset, an open frame is dropped and counted in ENC_DROP, and a frame whose SOF word one lane missed is discarded without a count
core reset while a frame is on the FC transmit lanes              the frame ends with an invalid EOF word
transmit lane reset while a frame is being read from egress       that frame is dropped, sending resumes at the next whole frame
================================================================= =======================================================================

Resets
------

Every reset is asserted low and may change at any time. Each must stay low for at least 200 ns, and every clock that it clears must run while it is low. Within that time the reset has taken effect in every domain that it clears. Each reset is synchronised into every clock domain that it clears, both when asserted and when released, so logic that is not reset never sees a register of the reset domain change between its clock edges.

=================== =================================================================================================
reset               effect of this reset alone
=================== =================================================================================================
core_rst_n          clears every core pipeline, buffer pointer and table, leaves delivery unsynchronised and the decapsulator unlocked, flushes every lane FIFO on both sides and counts none of the frames that it clears, registers and counters keep their values, ctl_clk and ctl_phase keep running
axi_rst_n           sets the registers and counters to their reset values and holds ``ctl_phase`` low, ctl_clk stops while it is asserted
fc_rx0_rst_n        clears lane 0 capture and flushes its FIFO on both sides, the encapsulator drops the frame in progress
fc_rx1_rst_n        as fc_rx0_rst_n for lane 1
fc_tx_rst_n         clears the transmit lanes and flushes their FIFO on both sides, the egress read side drops the frame in progress and resumes at the next whole frame, the frames that it drops are not counted
=================== =================================================================================================

No port accepts a transfer while the logic behind it is in reset, and an access may be presented in the first cycle after a reset is released. It is then accepted once the block is ready.

Test mode
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1, every clock runs at 20 MHz, ctl_clk is core_clk, and every reset is held inactive. There are eleven chains: eight on core_clk and ctl_clk, and one each on fc_rxclk0, fc_rxclk1 and fc_txclk.
