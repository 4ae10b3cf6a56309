Reorder models
==============

The ordering rules of the reorder manager are checked in two Murphi models, run with rumur. The message model takes each ``tcp_rx`` transfer, read, skip and table step as one atomic event and explores every order of them. The pipeline model steps the reorder pipeline one core_clk cycle at a time, with the registers of the stage table in the specification. Both models are built in ``build/model`` by ``model/run.sh``, which ``make model`` calls.

Both models use the same TCP engine. It sends data words, loss declarations and synchronise transfers in any order that the interface allows. No byte is sent twice, no byte is sent after it was declared lost, and loss declarations come in ascending stream order. A loss may cover bytes that were already sent. After some traffic the engine may open a second connection with a synchronise transfer at a new sequence number that overlaps the old stream.

Properties
----------

Both models check the same properties.

==================== ===========================================================================================
property             check
==================== ===========================================================================================
order                every byte that reaches the hunter follows every byte before it in the stream
no duplicate         no byte reaches the hunter twice
no silent loss       every byte before a delivered byte was delivered or lies in a range the hunter was told was skipped
no sent byte skipped a skip never covers a byte that the engine sent before the transfer that caused the skip
data integrity       every byte comes from the buffer cell of its own sequence number and connection
row ownership        no cell is written while it holds an undelivered byte, and no skip passes a held byte
buffer contents      the buffer holds exactly the bytes from R to D and those of held entries
table                entries are disjoint, start at or beyond D and end inside the window
progress             a waiting transfer is always accepted in the end, and every sent byte is delivered in the end
==================== ===========================================================================================

A byte, a read or a skip that the checker does not expect in its state stops the run with an error. The progress properties are rumur liveness properties, so from every reachable state a state must be reachable in which they hold. The message model also runs with deadlock detection. Its engine may always stay idle, so only a state in which a waiting transfer can neither be taken nor cause a skip counts as a deadlock. In the pipeline model an idle cycle is always possible, so a deadlock there shows as a failed progress property.

Message model
-------------

``model/murphi/reorder_messages.m`` holds D, R, the table and a buffer of one cell per byte. A transfer that must wait stays in the input register, and the engine sends nothing while it waits. The hole timeout is a free event that may fire in any state in which delivery waits at a hole. A choice at reset turns the timeout off for the whole run, which leaves the forced skips as the only way past a hole. The second progress property is checked only with the timeout on.

===================== ============= ================================================
size                  value         reason
===================== ============= ================================================
stream length         7 bytes       longer than the window with a word behind it
sequence numbers      modulo 16     the stream and the window cross the wrap
window                4 bytes       a word of 2 bytes can lie beyond it
table                 2 entries     a held and a lost entry fill it
word                  1 to 2 bytes
loss declaration      1 to 4 bytes  up to the window, as 8,192 bytes in the block
first sequence number 0 or 14
second connection     2 or 13       after the first sequence number
===================== ============= ================================================

Pipeline model
--------------

``model/murphi/reorder_pipeline.m`` has one rule per engine action, and each rule is one cycle. Each cycle loads the registers of the pipeline from their values at the start of the cycle.

==================== ================================================================================
register             function in the model
==================== ================================================================================
input register       transfer taken at the handshake, evaluated in stage 1 in the next cycle
skid register        transfer taken while the input register holds a waiting transfer
``tcp_rx_ready``     high while the skid register is empty at the coming edge
write-stage register transfer, outcome and table slot chosen in stage 1
D, R, table          written in stage 2, seen by stage 1 through the forwarding multiplexer
reorder buffer       rows of 2 bytes, 2 rows, one cell per byte
read return register bytes read from the row of R up to D, delivered one cycle after the read
==================== ================================================================================

Stage 2 applies the word in the write-stage register, moves D past one held entry at D, skips a lost entry at D when R equals D, and skips a hole. The read side reads the row that holds R in the same cycle. Stage 1 decides on the next transfer against the D, R and table that these steps leave at the coming edge. An in-order word is forwarded to the hunter at its stage-2 edge when R equals D. Otherwise its bytes are written to the buffer and read later. A free choice in every cycle stops the read side and the forwarding path, as a full egress buffer does, and another one lets the hole timeout expire.

A checker marks each data word that is in order with R equal to D at its handshake, or that continues such a word on the next cycle. Each marked word must be forwarded at its stage-2 edge unless the egress side stops it. This is the reorder part of the 7-cycle latency. A word that waits in stage 1 must also wait when it is judged against the true state, so ``tcp_rx_ready`` never falls for a reason that is already gone.

===================== ================= =============================================
size                  value             reason
===================== ================= =============================================
stream length         5 bytes           a word beyond the window with a word behind it
sequence numbers      modulo 16
buffer                2 rows of 2 bytes a window of 4 bytes
table                 2 entries
word                  1 to 2 bytes      rotated over two rows
loss declaration      1 to 2 bytes
first sequence number 14                the first word crosses the wrap
second connection     2 bytes           2 or 13 after the first sequence number
===================== ================= =============================================

Left out
--------

Neither model contains the hunter, the decapsulator or the egress buffer. The hunter is the checker, and the egress side appears only as the free stop of the read side. Resets, CTRL.DEC_EN, the counters, transfers with keep 0 and losses above 8,192 bytes are not modelled. The hole timeout is a free event in place of a counter, so every count from 1 up is covered.

The pipeline model writes the two rows of a word in one cycle. It leaves out the one-cycle stall for a word that starts inside a row directly behind another segment's partial last row, which the RTL needs because a macro takes one write a cycle. The stall only delays a transfer, as an idle engine cycle does, and the model covers idle cycles. The timeout is never turned off in the pipeline model, so the forced skips are checked without a timeout only in the message model. The pipeline model was cut down from a stream of 5 bytes with loss declarations up to the window, two first sequence numbers and a second connection of 5 bytes, which ran for more than 30 minutes without finishing.

Results
-------

Each run uses two threads, from ``model/run.sh``.

============================ ========= =========== ========= =================================================
run                          states    rules fired time      result
============================ ========= =========== ========= =================================================
reorder_messages             941,558   4,864,796   43 s      no error
reorder_pipeline             709,986   7,840,144   98 s      no error
messages_skip_past_word      101,593   349,741     2 s       fails: sent byte skipped
messages_no_empty_table_skip 8,786     16,683      under 1 s fails: deadlock
pipeline_no_forwarding       1,068     3,696       under 1 s fails: transfer waits for a reason that has gone
============================ ========= =========== ========= =================================================

The whole script takes about 2.5 minutes. The two passing runs explore the same states on every run. A failing run stops at the first error that either thread finds, so its counts vary from run to run.

The last three runs each remove one rule from a model, and ``model/run.sh`` fails unless each of them reports the error that the rule prevents. ``SKIP_TO_WAITING_WORD``, ``SKIP_ON_EMPTY_TABLE`` and ``STAGE2_FORWARDING`` are the constants that the script changes.

Findings
--------

Five counterexamples came out of the models. Each was fixed in the model by a rule, and each is a testbench case below.

M1, word beyond the window with an empty table
   The engine synchronises at 0 and sends the bytes 3 and 4. The word ends beyond the window, so it waits. The table is empty, so delivery does not wait at a hole, and nothing is ever skipped. ``tcp_rx_ready`` stays low for good. Delivery must wait at a hole also when the table is empty and a transfer waits beyond the window.

M2, forced skip past the waiting word
   A loss of byte 0 synchronises, byte 3 is held and byte 4 is declared lost, which fills the table. Byte 2 then needs an entry, waits, and forces a skip. The skip moves D to 3, the start of the first entry, so byte 2 is dropped although the engine had sent it. The skip must stop at the waiting word when that starts first.

M3, synchronise while the read side reads
   A one-byte data word is taken as the first transfer and leaves R one byte behind D. A synchronise transfer follows on the next cycle. In the cycle in which stage 2 applies it, the read side reads the old row, whose byte would reach the hunter after the synchronise. The read of that cycle must be cancelled.

M4, word in the skid register inside a hole
   After a synchronise at 0, bytes 3 and 4 wait beyond the window, and byte 0 arrives in the next cycle into the skid register. The forced skip moves D to 3, so byte 0 is dropped as old. The transfer ahead of it caused the skip, so this follows the order of handshakes, but the specification must say so.

M5, stage 1 without the forwarding multiplexer
   A word at sequence numbers 14 and 15 is taken as the first transfer, and a word at 1 and 2 follows two cycles later. Without the multiplexer, stage 1 sees R at 14 while the read side moves it to 0, and the second word waits for the window for one cycle. With that check removed from the model, two words at 14 and at 0 on consecutive cycles show a worse failure. Stage 1 still sees the block unsynchronised, takes the second word as another first transfer and reloads D, and the next skip passes a held byte.

Rules for the specification
---------------------------

These rules were needed to write the models, and the models check them.

1. Sequence numbers are compared modulo 2^32 from D. A byte lies behind D when D is 1 to 2^31 bytes after it. The engine never sends a byte more than 2^31 bytes from D.
2. Delivery waits at a hole when R equals D, no table entry starts at D, and either the table is not empty or an accepted transfer waits beyond the window.
3. A hole skip moves D and R to the earlier of the start of the first table entry and the start of the transfer waiting in the input register.
4. Transfers are handled in the order of their handshakes. A transfer in the skid register is handled after any skip that the waiting transfer ahead of it causes, and a transfer whose handshake falls on the edge at which a skip takes effect is handled after the skip.
5. A transfer that stage 1 can take wins over a hole skip. A skip is made only in a cycle in which stage 2 holds no transfer and the input register is empty or holds a waiting transfer.
6. A loss declaration before synchronisation loads D and R with the end of its range, and the hunter is told of a skip.
7. A loss declaration grows only a lost entry that ends at its first byte, and a data word grows only a held entry. A loss next to held data takes its own entry.
8. Loss declarations arrive in ascending stream order. A loss that covers a byte already sent and held is dropped by the overlap rule.
9. Stage 1 sees D, R and the table as stage 2, the entry step and the read side leave them at the coming edge.
10. D moves past one held entry at D per cycle, compared with the registered D. When stage 2 grows that entry in the same cycle, D takes the grown end.
11. A lost entry at D is skipped only in a cycle in which R equals D. A loss declaration at D waits in the input register until R equals D.
12. The read side reads the row that holds R, from R up to D, and does not read a row that stage 2 writes in the same cycle.
13. In the cycle in which stage 2 applies a synchronise transfer, the read side does not read. Read data already in flight reaches the hunter before the hunter is told of the synchronise.
14. An in-order word is forwarded at its stage-2 edge when R equals D and the egress buffer takes bytes. The read-stage register then takes read data that returns at the same edge and the forwarded word together, read data first.

Testbench cases
---------------

Each case runs on the top level with decapsulation enabled. Sequence numbers are given from a base S, and every data word has keep 0xFF unless stated. Cycles count core_clk cycles from the first transfer of the case, one handshake a cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - case
     - stimulus on ``tcp_rx``
     - expected outcome
   * - M1
     - HOLE_TIMEOUT 0. Cycle 0: synchronise at S. Cycle 1: data at S + 8,190. Then data from S + 8,198 on consecutive cycles.
     - ``tcp_rx_ready`` falls for a few cycles only, REO_SKIP counts 1, the word is taken in order, and every later byte reaches the hunter. REO_DROP stays 0.
   * - M2
     - HOLE_TIMEOUT 0. Cycle 0: synchronise at S. Cycles 1 to 16: data at S + 16 + 16k (k = 0 to 15) with keep 0x01, which fills the table. Cycle 17: data at S + 8.
     - REO_SKIP counts 1 for the hole from S to S + 8. The word at S + 8 is taken in order and reaches the hunter, and REO_DROP stays 0.
   * - M3
     - Cycle 0: synchronise at S. Cycle 1: data at S + 8. Cycle 2: data at S. Cycle 3: synchronise at T. From cycle 4: a whole frame with its header at T, one word a cycle.
     - No byte from S to S + 15 reaches the hunter after the synchronise, the frame in progress is cut (DEC_CUT), and the frame at T is sent to FC intact.
   * - M4
     - HOLE_TIMEOUT 0. Cycle 0: synchronise at S. Cycle 1: data at S + 8,190. Cycle 2: data at S with keep 0x01, taken while ``tcp_rx_ready`` is still high.
     - The hole is skipped to S + 8,190 and that word is taken. The word at S is dropped and counted in REO_DROP, and its byte never reaches the hunter.
   * - M5
     - After core_rst_n, without a synchronise. Cycle 0: data at S. From cycle 1: an in-order frame with its header from S + 8, one word a cycle.
     - ``tcp_rx_ready`` stays high throughout, REO_SKIP and REO_DROP stay 0, and every byte reaches the egress buffer within 7 cycles of its handshake.
