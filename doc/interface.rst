Davao-TAS interface
===================

Davao-TAS is the time-aware transmit and receive block for four 1 Gb/s
time-sensitive Ethernet ports. This page specifies what you see at its ports and
registers. The sizes depend on ``NUM_CLASSES`` (traffic classes per port, set in
``tas_pkg``) and ``CLASS_BITS`` (``$clog2(NUM_CLASSES)``). Class
``NUM_CLASSES-1`` is the express class. The other classes are preemptable, and a
higher class number has higher priority.

Clocks and resets
-----------------

============== ======== ===================================================
Port           Period   Use
============== ======== ===================================================
``line_clk``   8.0 ns   GMII ports, time base, schedulers, transmit and receive line side
``fabric_clk`` 10.0 ns  AHB-Lite, transmit and receive streams
``tck``        50.0 ns  TAP, and every domain in scan shift
============== ======== ===================================================

The three clocks are asynchronous to each other. Each reset is active low,
asserts asynchronously and is released synchronously inside the block.

================ ======================== ==========================================
Reset            Minimum length           What it clears
================ ======================== ==========================================
``line_rst_n``   64 ``fabric_clk`` cycles time base, schedulers, line side of the datapath, line ends of every crossing
``fabric_rst_n`` 64 ``fabric_clk`` cycles registers, AHB slave, sequencer, streams, fabric ends of every crossing
``trst_n``       5 ``tck`` cycles         TAP, test mode, MBIST requests
================ ======================== ==========================================

The minimum of 64 fabric cycles (640 ns) covers the two-flop reset synchroniser
of each clock, the two-flop request synchroniser into the other domain and the
datapath's deepest pipeline (16 line cycles), with margin. A reset of one
domain alone is seen by the other domain as a synchronised request, never as
an asynchronous clear. The side that stays up behaves as follows.

* It completes a stream transfer that it is presenting (``rx_valid`` stays
  high until ``rx_ready``).
* The receive stream then ends every open frame with one transaction that has
  ``rx_last`` and ``rx_error`` high and ``rx_bytes`` 0.
* It clears its end of every crossing FIFO and handshake, and drops queued
  transmit frames.
* It holds ``tx_ready``, ``tx_space`` and ``rx_valid`` low from then until both
  domains are out of reset, and for 8 fabric cycles after.
* Its ports change only on its own clock edges.

``line_rst_n`` alone returns the line copy of the committed configuration
and the time increment to their reset values, while the fabric copy keeps the
committed values. Write ``COMMIT`` again after such a reset. Stored receive
transactions of frames not yet started on the stream are not delivered. While
the line domain is in reset, mailbox accesses end with ERROR and a ``COMMIT`` is
dropped. The fabric side sees the end of a line reset late, so an access or
``COMMIT`` whose address phase ends less than 60 ns after ``line_rst_n`` rises
may still be refused in this way. Any later one is served.

``fabric_rst_n`` alone ends a mailbox access that it cuts without a response.
A list memory write cut this way is dropped when its macro has not yet taken
it, and done otherwise, so its word holds either its old or its new value and
no other word changes. A read cut this way has no effect. The next list
access is served normally and completes within the bound that the AHB-Lite
slave section gives.

A ``fabric_rst_n`` that asserts while ``STATUS`` bit 2 reads 1 can drop the
``COMMIT`` in flight, for example one that waits for a settling list switch.
The line copy and the time then keep their values. If the line domain makes
the copy in the 2 line cycles in which it still sees the request, the copy can
take reset values of the committed registers, and the time is not stepped.
Write the committed registers and ``COMMIT`` again after such a reset.

A ``LIST_COMMIT`` that a ``fabric_rst_n`` cuts takes effect with the base
time and length that you wrote if the line domain had taken it before the
reset asserted. It has no effect if it waits behind a ``COMMIT`` (see AHB-Lite
slave), or if the line domain sees the reset first. The line domain can still
take one that reaches it in the 2 line cycles after the reset asserts, and the
switch then gets the reset values of the list switch registers (base time 0
and a length of 1 entry). Read ``LIST_STATUS`` after such a reset, and write
the list switch registers and ``LIST_COMMIT`` again if a switch is pending.

No port accepts a transfer while the logic behind it is in reset or powered
down: ``tx_ready`` and ``tx_space`` are low, ``rx_valid`` is low, the AHB slave
answers with an error, and ``gmiiN_tx_en`` is low. The slave and the registers
leave reset at the second rising edge of ``fabric_clk`` at which
``fabric_rst_n`` is sampled high. A transfer whose address phase ends while
``fabric_rst_n`` is low, or at the first or second of those edges, completes
with the two-cycle ERROR and has no effect. One that ends at the third edge or
later is served, and this includes list memory, statistics, ``TIME_LO``,
``PORT_STATUS`` and ``LIST_STATUS`` reads through the mailbox when the line
domain is not in reset. While the bus is idle in reset, ``ahb_hreadyout`` is
high and ``ahb_hresp`` low from the first rising edge of ``fabric_clk`` after
``fabric_rst_n`` falls.

Transmit stream
---------------

================================ ===== =========================================
Port                             Dir   Meaning
================================ ===== =========================================
``tx_valid``                     in    a transaction is presented
``tx_ready``                     out   the block takes the transaction this cycle
``tx_data[63:0]``                in    payload, ``tx_data[63:56]`` is sent first
``tx_port[1:0]``                 in    destination port
``tx_class[CLASS_BITS-1:0]``     in    destination class
``tx_space[4*NUM_CLASSES-1:0]``  out   bit ``port*NUM_CLASSES+class``: queue credit
================================ ===== =========================================

A transaction is transferred on a rising ``fabric_clk`` edge with ``tx_valid``
and ``tx_ready`` both high. A ``tx_space`` bit is registered. It is high only
while its queue can take at least 4 more transactions (``CREDIT_RESERVE``)
besides those already accepted, counting both buffer words and descriptor
slots. A source presents a transaction only to a queue whose bit was high in
the previous cycle. The 4 reserved transactions cover the block's own
pipeline: the two ingress registers, the ``tx_space`` register and the
source's own cycle.

Each port's express queue has one buffer, and its preemptable queues share
another. A buffer takes one transaction every second fabric cycle. The bits of
its queues can therefore fall for a few cycles while transactions for one
buffer arrive faster than that, and the stream keeps one transaction per cycle
only while the traffic spans at least two buffers.

``tx_ready`` is low during reset, power-down and drain, and for 8 cycles after
the later reset ends. It is also low while a transaction that broke the credit
rule waits for room in its queue. ``TX_REFUSED`` counts, once each, the
transactions that are presented to a queue whose bit was low in the cycle
before and that find ``tx_ready`` low in the first cycle they are presented.
A transaction that the source holds across a sleep counts once after the wake,
even if it kept to the credit rule when it was first presented. One that it
holds across a line or fabric reset is not counted during or after the reset.
A rule-breaking transaction that is taken at once is not counted. A
rule-abiding source never sees ``tx_ready`` low in operation.

A class with class number ``NUM_CLASSES-1`` or below is valid. A transaction to
a class number of ``NUM_CLASSES`` or above (only possible when ``NUM_CLASSES``
is not a power of two) is discarded and counted in ``TX_REFUSED``.

Frame building
~~~~~~~~~~~~~~

Each port holds one open frame per class. A transaction is appended to the open
frame of its class. The frame closes on the transaction that reaches any of
these limits.

* The frame limit. This is ``min(125, (R - 4) / 2)`` transactions, where ``R``
  is the region size in transactions (the express buffer is 256 transactions,
  a preemptable region is ``REGION_WORDS / 2`` transactions). One frame can
  then fill while another is sent.
* The longest window of the class, less the allowances below.
* While the class's gate is open, the current window (time until the gate
  closes), less the allowances below. The frame then leaves in this window.

A frame also closes at the ``IDLE_CLOSE``-th ``fabric_clk`` edge after its
last transaction, and a transaction taken at that edge starts the next frame.
Values 0 and 1 of ``IDLE_CLOSE`` act as 1. While a class's descriptor queue
(four frames) is full, the open frame does not close, and it grows only up to
the frame limit and the longest window limit. The class's ``tx_space`` bit
falls while the queue is full, or about to be, and the open frame is within 4
transactions of its longest window limit. The source then waits until a frame
leaves the queue. Because a frame can close on its first transaction, the bit
counts each free descriptor slot as one transaction. With ``k`` slots free it
is high only if ``k - 1`` plus the longest window limit in transactions is at
least 4, so a class whose limit is one transaction waits until all four slots
are free, and a class whose limit is two transactions until three are.

A frame's line time is ``8 + 14 + 12 * n + pad + 4`` line
cycles for ``n`` transactions (preamble and SMD, header, transactions, pad to a
60-byte frame, FCS). The window limits compare that line time against the
window figure less ``WINDOW_MARGIN`` and less the class allowance. The
allowance is ``EXPRESS_RESERVE`` for a preemptable class. For the express class
with preemption enabled it is ``64 * (1 + ADD_FRAG_SIZE) + 16``, the worst wait
for a legal split point plus the mCRC and gap. Otherwise it is 0. Frame
building takes these allowances whether or not preemption is active. The
selector adds them only while it is active.

A class whose longest window is 0 (its gate never opens in the operational list)
discards each transaction sent to it and counts it in ``TX_NO_WINDOW``.

Frame building takes the window figures from the line domain by a repeated
snapshot, so it follows a list switch up to 40 fabric cycles (400 ns) late.
Until then it still treats each class by the previous list. Wait 40 fabric
cycles after a ``LIST_STATUS`` read that reports the new list running before
you send to a class that had no window in the previous list. The current
window lags in the same way, so for up to 40 fabric cycles after a gate
closes, each transaction for its class closes a frame of one transaction.

Frame format
~~~~~~~~~~~~

A frame on the wire is, in order:

==================== =========================================================
Bytes                Content
==================== =========================================================
7                    preamble, ``0x55``
1                    ``SMD-E`` (``0xD5``) for express frames, or ``SMD-Sx``
14                   the class's header template, words 0 to 3, most significant byte first, the last two bytes of word 3 unused
12 per transaction   4-byte sub-header, then ``tx_data[63:56]`` down to ``tx_data[7:0]``
0 or more            zero pad up to 60 frame bytes (header included)
4                    FCS
12                   inter-frame gap (``gmiiN_tx_en`` low)
==================== =========================================================

The sub-header of each transaction is:

====== ===========================================================
Byte   Content
====== ===========================================================
0, 1   per-class transaction sequence number, most significant first; starts at 0 after ``line_rst_n`` and after wake (not after ``fabric_rst_n`` alone), increments by 1 per transaction sent
2      index of the transaction in its frame, from 0
3      bit 7: last transaction of the frame; bits 2:0: class
====== ===========================================================

After an abandoned remainder the sequence number counts the transactions whose
sub-header had started, or the whole frame when a fabric reset abandoned it.

A 125-transaction frame is 14 + 1500 + 4 = 1,518 bytes and takes 1,538 line
cycles with preamble and gap. The FCS is the IEEE 802.3 CRC-32 over the frame
bytes (reflected polynomial ``0xEDB88320``, initial value all ones, final
inversion), sent least significant byte first.

Preemption (802.3br merge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``PREEMPT_ENABLE`` set (and, if ``VERIFY_ENABLE`` is set, after a
successful verification), preemption is active and express frames can
interrupt a preemptable frame. While preemption is not active, every frame of
every class is sent whole with ``SMD-E``, as a port without the merge sublayer
would send it.

* A preemptable frame starts with 7 preamble bytes and ``SMD-Sx``, where ``x``
  is the frame count modulo 4 (``SMD-S0..3`` = ``0xE6 0x4C 0x7F 0xB3``). The
  frame count increments once per preemptable frame.
* A continuation fragment starts with 6 preamble bytes, ``SMD-Cx`` with the same
  ``x`` (``SMD-C0..3`` = ``0x61 0x52 0x9E 0x2A``), and a fragment-count byte
  (``0xE6 0x4C 0x7F 0xB3`` for fragment counts 0 to 3, counting continuation
  fragments from 0 modulo 4).
* A non-final fragment ends with a 4-byte mCRC, the CRC-32 of every frame byte
  sent so far in this frame, computed as for an FCS, then XOR ``0x0000FFFF``
  in the bit order of IEEE 802.3 (the first bit sent is the coefficient of
  x^31). The first two mCRC bytes sent are therefore those of an FCS at that
  point, and the last two are their complements.
* A fragment holds at least ``64 * (1 + ADD_FRAG_SIZE)`` bytes including its
  mCRC, and the final fragment holds at least 64 bytes including the FCS
  (bytes after the SMD or fragment count). A split is made at the first byte
  where both hold.
* An express frame that becomes eligible during a preemptable frame is sent
  after the next legal split point. The byte after that point begins the
  mCRC, then 12 gap bytes, then the express frame.
* Until the last fragment of a preempted frame ends, only express frames or its
  own continuation start on that port. The continuation is sent when no express
  frame is eligible and its remainder fits its class's current window,
  otherwise it waits for the class's next window.
* On a sleep request, a list switch or a fabric reset alone, a waiting
  remainder is abandoned and counted in ``TX_ABANDONED``.

A frame of the express class is eligible when its gate is open and its line
time fits the express class's current window. While a preemptable frame is on
the wire, the distance in bytes to its next legal split plus 16 is added to
the line time before the compare. A preemptable frame is
eligible when its gate is open and its line time plus ``EXPRESS_RESERVE`` fits
its class's current window. While preemption is not active, every frame is
compared with its line time alone. The line time counts preamble, SMD and
frame bytes, and not the 12-byte gap, which may fall after the gate closes.

The selector picks the express class first, then the highest eligible
preemptable class. The decision is taken every line cycle on the inputs of that
cycle. An express frame counts as arrived in the first line cycle in which its
descriptor is visible at the selector; the byte that follows the selector's
next decision reflects it. A queued frame whose line time no longer fits its
class's longest window (after a list switch) is dropped and counted in
``TX_DROPPED``.

Verification. With ``VERIFY_ENABLE`` set, the port sends a verify mPacket
(7 preamble bytes, ``SMD-V``, 60 zero bytes, mCRC) every 10 ms of network time
until it receives a respond mPacket (``SMD-R``), at most 3 times, and then
reports the result in ``PORT_STATUS``. The wait is counted from the start of
the previous attempt in steps of 16,384 ns of network time, so attempts start
between 10.01 and 10.03 ms apart while the express gate is open. Preemption is
used only after a successful verification. A received verify mPacket is
answered with a respond mPacket (``SMD-R``, 60 zero bytes, mCRC), whether or
not verification is enabled.

The gates treat a verify or respond mPacket as an express frame of 72 line
cycles. It starts between frames, only while the express class's gate is open
and its current window holds those 72 cycles, and an eligible express frame
starts ahead of it. An mPacket therefore waits for the next express window and
never delays an express frame that waits for its gate to open. A port whose
list never opens the express class sends no mPacket.

Receive side
------------

GMII ports
~~~~~~~~~~

====================== ===== ==============================================
Port                   Dir   Meaning
====================== ===== ==============================================
``gmiiN_txd[7:0]``     out   transmit byte, registered on ``line_clk``
``gmiiN_tx_en``        out   transmit enable
``gmiiN_rxd[7:0]``     in    receive byte, sampled on ``line_clk``
``gmiiN_rx_dv``        in    receive data valid
``gmiiN_rx_er``        in    receive error; any byte with ``rx_er`` fails the frame
====================== ===== ==============================================

Reassembly
~~~~~~~~~~

The receiver decodes ``SMD-E``, ``SMD-Sx``, ``SMD-Cx``, ``SMD-V`` and
``SMD-R`` after a preamble of at least one ``0x55`` byte. Frames may follow
each other with gaps down to 8 bytes. Express frames go to
the express region of the port's receive buffer, preemptable frames to the
preemptable region. A frame is in error (delivered with ``rx_error`` on its
last transaction, and counted) when any of these hold.

* Its FCS is wrong, or a non-final fragment's mCRC is wrong (a fragment whose
  last four bytes match neither the mCRC nor the FCS).
* A continuation's ``x`` differs from the start's, or its fragment count is not
  the next one.
* A continuation arrives with no preemptable frame open, or a new ``SMD-S``
  arrives while one is open (the open frame is ended in error).
* ``gmiiN_rx_er`` was high during it, or it is longer than 1,518 bytes
  (the rest is dropped), or shorter than 64 bytes.
* Its region filled while it was received (the rest is dropped).

Frames that fail on ``gmiiN_rx_er``, on length or on a CRC are counted in
``RX_CRC_ERRORS``. A continuation with no frame open, and an open frame ended
by a new ``SMD-S``, each count once in ``RX_SEQUENCE_ERRORS``. A frame ended by
a sleep request carries ``rx_error`` and is not counted. A verify or respond
mPacket is accepted on its mCRC alone.

Each port keeps up to 16 frame-end markers between the line and fabric sides.
A frame starts only while the marker queue can hold its marker. A frame refused
for that reason is not delivered at all and is counted in ``RX_DROPPED``.

The FCS and mCRC are not delivered. A continuation's fragment-count byte is
not delivered.

Receive stream
~~~~~~~~~~~~~~

===================== ===== ==================================================
Port                  Dir   Meaning
===================== ===== ==================================================
``rx_valid``          out   a transaction is presented
``rx_ready``          in    the consumer takes it this cycle
``rx_data[63:0]``     out   frame bytes, ``rx_data[63:56]`` first
``rx_port[1:0]``      out   source port
``rx_express``        out   the frame is express
``rx_last``           out   last transaction of the frame
``rx_bytes[2:0]``     out   valid bytes in a last transaction, 0 means 8; the valid bytes are the most significant
``rx_error``          out   with ``rx_last``: the frame failed a check
===================== ===== ==================================================

Frames are forwarded cut-through, and a transaction can be presented once its
8 bytes (or the frame's last bytes) are stored. Ports take turns in round-robin
order. Within a port, stored transactions go out in the order in which their
frames ended, and the other region's transactions wait until that frame has
ended on the stream. A region is therefore served only while the oldest
undelivered frame end of its port is its own, or while none is queued.
Transactions of different ports and regions interleave, so a consumer
reassembles frames by ``rx_port`` and ``rx_express``. Transactions of one frame
keep their order. While ``rx_valid`` is high and ``rx_ready`` is low, every
``rx_`` output holds.

Each receive region holds 1,024 bytes by default (``RX_BOUNDARY`` = 256 words).
Change ``RX_BOUNDARY`` only while the port receives nothing, before traffic
after a reset or wake, because the region pointers restart only then.
``rx_ready`` may stay low for up to 1,000 line cycles (8.0 us) after the
stream last emptied a region without loss. If a region fills, the rest of that
frame is dropped, its last transaction carries ``rx_error``, and ``RX_DROPPED``
counts it.

AHB-Lite slave
--------------

The slave follows AHB-Lite with 32-bit data. Only word accesses
(``ahb_hsize`` = 2) to word-aligned addresses are supported. Any other access,
an access to an unmapped address, a write to a read-only register, and the
cases below complete with the two-cycle ERROR response. Register accesses take
one wait state, and reads of ``TX_REFUSED`` and ``TX_NO_WINDOW`` take three.
List memory, statistics of the line domain and ``TIME_LO`` reads pass through
a mailbox into the line domain and take about 12 wait states. ``ahb_hready``
is the bus's ready input; ``ahb_hreadyout`` is the slave's.

A register write takes effect at the edge that completes the transfer. A
read or write whose address phase ends at that edge, with no idle cycle
between, sees the written value. The same holds for a list word written
through the mailbox and read back at once.

Accesses with an ERROR response:

* Any access to a statistics register while the datapath is powered down or
  waking completes at once with ERROR.
* A write to a list entry of the running bank, or of the bank that a committed
  switch will make running.
* A write to a template of a class whose gate can open in the operational list
  (its longest window is not 0) while the port is enabled.
* ``LIST_COMMIT`` while a switch is already pending or the list memory test
  runs.
* A list memory read or write while the list memory test runs, and one that is
  still waiting for its macro when the test starts.

A refused write changes nothing. The ERROR response takes two cycles: the
first with ``ahb_hresp`` high and ``ahb_hreadyout`` low, the second with both
high. Where the first cycle falls depends on the refusal, counted from the
``fabric_clk`` edge that ends the address phase (E0).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Refusal
     - First ERROR cycle
   * - ``ahb_hsize`` other than 2, or an unaligned address
     - the cycle after E0
   * - unmapped address, write to a read-only register, statistics while
       powered down or waking
     - the second cycle after E0
   * - list word, template or ``LIST_COMMIT`` refused, list memory test
       running, or line domain in reset
     - the cycle after the line domain has answered

A transfer whose address phase ends with the second ERROR cycle is served
normally.

When two requests meet on one resource, the outcome is as follows.

* A list memory access from the AHB waits behind the template fetches and the
  walkers of both ports of its macro. It always completes within 64 line
  cycles, and this includes the ERROR of an access that a starting list
  memory test refuses. An access that its macro took before the test started
  completes with OKAY, and the test then overwrites the word. The order between the AHB and the hardware on one
  word is free: the error rules above keep them on different words.
* A ``COMMIT`` that arrives while the list switch of any port settles (see
  List switch in Gate schedule) takes effect once every switch has settled.
  ``STATUS`` bit 2 reads 1 until then, and a write to a committed register
  waits for it. The register copy happens once per ``COMMIT``, in the order
  written.
* A ``LIST_COMMIT`` written while ``STATUS`` bit 2 reads 1 waits in its data
  phase until that ``COMMIT`` has taken effect, so its base time is compared
  with the time after any step, and the two take effect in the order written.
  A ``COMMIT`` waits only for switches accepted before it, so neither can wait
  for the other.
* A ``LIST_COMMIT`` takes effect at the switch instant that List switch (in
  Gate schedule) defines for its base time.
* A stream transfer in the cycle a reset or a sleep request arrives completes
  normally. The next is refused.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Unlisted bits read 0 and are ignored on writes.
"Committed" registers take effect on the next ``COMMIT`` write.

Global registers:

========= ===================== ====== ========== ==============================================
Address   Name                  Access Reset      Content
========= ===================== ====== ========== ==============================================
0x0000    ``ID``                RO     see text   ``0xDA7A0000 | NUM_PORTS << 8 | NUM_CLASSES``
0x0004    ``COMMIT``            WO     0          bit 0: copy committed registers to the line domain; bit 1: also step the time by ``TIME_OFFSET``
0x0008    ``STATUS``            RO     0x1        bit 0: datapath on; bit 1: sleep acknowledged; bit 2: commit busy
0x000C    ``SCRATCH``           RW     0          no effect
0x0010    ``TIME_INCR_NS``      RW     8          integer ns added per line cycle (committed)
0x0014    ``TIME_INCR_FRAC``    RW     0          fraction of ns per line cycle, in units of 2^-32 ns (committed)
0x0018    ``TIME_OFFSET_LO``    RW     0          two's complement step, ns, bits 31:0 (committed)
0x001C    ``TIME_OFFSET_HI``    RW     0          bits 63:32 (committed)
0x0020    ``TIME_LO``           RO     0          reading captures the time; gives ns bits 31:0
0x0024    ``TIME_HI``           RO     0          bits 63:32 of the last capture
0x0028    ``MBIST_CONTROL``     RW     0          bit 0: run list memory test; bit 1: run buffer test (a rising edge starts)
0x002C    ``MBIST_STATUS``      RO     0          bit 0: list done; bit 1: list fail; bit 2: buffer done; bit 3: buffer fail
========= ===================== ====== ========== ==============================================

Port registers, at ``0x1000 + port * 0x100``:

======= ===================== ====== ========== ==============================================
Offset  Name                  Access Reset      Content
======= ===================== ====== ========== ==============================================
0x00    ``PORT_CONTROL``      RW     0          bit 0: transmit enable; bit 1: preemption enable; bit 2: verify enable; bits 5:4: addFragSize (committed)
0x04    ``EXPRESS_RESERVE``   RW     0          bits 9:0: line cycles (committed)
0x08    ``IDLE_CLOSE``        RW     64         bits 15:0: fabric cycles (committed)
0x0C    ``WINDOW_MARGIN``     RW     32         bits 7:0: line cycles (committed)
0x10    ``RX_BOUNDARY``       RW     256        bits 8:0: words in the express receive region (committed)
0x14    ``PORT_STATUS``       RO     0          bits 1:0: verify state (0 off, 1 running, 2 succeeded, 3 failed)
0x18    ``ADMIN_BASE_LO``     RW     0          start time of the next list, ns, bits 31:0
0x1C    ``ADMIN_BASE_HI``     RW     0          bits 63:32
0x20    ``ADMIN_LENGTH``      RW     0          bits 5:0: entries in the admin bank, 1 to 48
0x24    ``LIST_COMMIT``       WO     0          bit 0: switch to the admin bank at the admin base time
0x28    ``LIST_STATUS``       RO     0          bit 0: running bank; bit 1: switch pending; bit 2: list running; bits 13:8: current entry
0x40+4c ``REGION_c``          RW     see text   bits 8:0: base word; bits 25:16: size in words, for preemptable class c (committed)
======= ===================== ====== ========== ==============================================

The admin bank is the bank that is not running (bank 0 before the first list
runs). The reset value of ``REGION_c`` divides the 512-word preemptable buffer
evenly among the ``NUM_CLASSES-1`` preemptable classes, in class order, each
size rounded down to an even number of words. A region's size must be even
and at least 28 words, so that its frame limit is at least 5 transactions.
``COMMIT`` copies the regions into both the fabric and the line domain, the
line copy through the same handshake as ``PORT_CONTROL``. Change a region only
while its port is disabled and its preemptable queues are empty, because a
frame already in the buffer is read back with the region of its class at the
time it is sent.

Port statistics, read only, at ``0x2000 + port * 0x100``. Each counter is 32
bits and saturates. Counters 0x00 to 0x34 count in the line domain, are read
through the mailbox, and clear on ``line_rst_n`` and on wake. ``TX_REFUSED``
and ``TX_NO_WINDOW`` count in the fabric domain and clear on ``fabric_rst_n``
and on wake.

====== ======================= ================================================
Offset Name                    Counts
====== ======================= ================================================
0x00   ``TX_FRAMES``           frames sent, all classes
0x04   ``TX_EXPRESS_FRAMES``   frames of the express class sent
0x08   ``TX_FRAGMENTS``        continuation fragments sent
0x0C   ``TX_HOLDS``            preemptions (splits)
0x10   ``TX_DROPPED``          queued frames dropped by the selector
0x14   ``TX_ABANDONED``        preempted remainders abandoned
0x18   ``RX_FRAMES``           frames delivered without error
0x1C   ``RX_EXPRESS_FRAMES``   express frames delivered without error
0x20   ``RX_FRAGMENTS``        continuation fragments received
0x24   ``RX_CRC_ERRORS``       FCS or mCRC errors
0x28   ``RX_SEQUENCE_ERRORS``  frame count or fragment count errors
0x2C   ``RX_DROPPED``          frames truncated because their region filled
0x30   ``RX_VERIFY``           verify mPackets received
0x34   ``RX_RESPOND``          respond mPackets received
0x40   ``TX_REFUSED``          transactions that broke the credit rule
0x44   ``TX_NO_WINDOW``        transactions discarded for a class with no window
====== ======================= ================================================

List memory, at ``0x8000 + port * 0x200``, 128 words, word ``w`` at offset
``4 * w``:

========= ==========================================================
Words     Content
========= ==========================================================
0 to 47   bank 0 gate control entries
48 to 95  bank 1 gate control entries
96 to 127 header templates, class ``c`` word ``k`` at ``96 + 4c + k``
========= ==========================================================

A gate control entry holds the gate bits in bits 31:24 (bit ``24 + c`` opens
class ``c``) and the interval in bits 23:0, in units of 8 ns of network time.
The minimum interval is 160 units (1.28 us), which leaves the scheduler time to
look ahead over the next 4,095 line cycles before each entry starts. A shorter
interval is treated as 160. A length of 0 is taken as 1 and one over 48 as 48.

Gate schedule
-------------

Each port walks its operational list from its base time. Entry ``i`` starts at
the base time plus 8 ns times the sum of the intervals before it. The list
repeats when its last entry ends, so the cycle time is the sum of the
intervals. Gate edges are derived from the time base, which advances by
``TIME_INCR_NS + TIME_INCR_FRAC * 2^-32`` ns per line cycle, so a trimmed time
base keeps the edges on network time. A gate change reaches the GMII pins within
5 line cycles of its scheduled instant: a frame that waits for a gate opening
at time ``T`` starts (``gmiiN_tx_en`` high) at most 5 line cycles after the
first line cycle whose time is at least ``T``, or at the end of the
inter-frame gap of a frame that ended before ``T``, if that is later.

The time until a class's gate closes is counted in line cycles from the edges
(rounded down), looked ahead across entries and the list's end, and saturates at
4,095. The longest window of a class is the longest run of consecutive entries
(joined across the list's end) in which it is open, in line cycles, also
saturating at 4,095. A class that is open in every entry never closes, and
its time until close and longest window read 4,095.

Until the first ``LIST_COMMIT`` takes effect, every gate is closed.
``PORT_CONTROL`` bit 0 enables transmission. With it low, the port sends
nothing and every gate is closed, but it still receives. Transactions
for a disabled port are built into frames under its operational list and sent
once it is enabled.

Line cycle 0 begins at the first rising edge of ``line_clk`` at which
``line_rst_n`` is sampled high, and line cycle ``n`` begins ``n`` edges later.
Until a ``COMMIT`` changes the increment, the time reads 0 in line
cycles 0 to 2 and 8 x (n - 2) ns in line cycle ``n`` from then on. The gate
latency above is measured against this time.

List switch
~~~~~~~~~~~

``LIST_COMMIT`` makes the admin bank the next operational list. Before the
switch the scheduler computes the new list's longest windows, which takes
about 40 line cycles per entry, and looks ahead over its first entry. Write
``LIST_COMMIT`` at least 2,000 line cycles (16 us) before the base time, so
that this is done in time for any list. The switch instant, and the instant
from which the new list's entries are counted, are then as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Commit
     - Switch instant
     - Entry 0 starts at
   * - 2,000 line cycles or more before the base time
     - the base time
     - the base time
   * - later, but before the base time
     - the base time, or the end of the computation if that is later
     - the base time
   * - base time in the past, a list running
     - the end of the running list's cycle (the end of its last entry), or the
       end of the computation if that is later
     - that end of cycle
   * - base time in the past, no list running
     - the end of the computation
     - the switch instant

For a commit in time (the first row) the gate latency of 5 line cycles holds
at the base time whatever the phase of the running entry. The base time may fall on an entry boundary, on the end of
the running list's cycle, or any number of units into an entry, down to 1 unit
before the entry's end or after its start. The old list's gates close and the
new list's gates open within those 5 line cycles, and every window of the
running list ends at the base time.

In the other three rows the switch instant is not a scheduled instant and the
gate latency does not apply. The computation ends within 2,000 line cycles of
the commit for a list of 48 entries. For a base time in the past the switch
is at the first end of the running list's cycle after the commit if the commit
completes 6 or more line cycles before that end, and at the end after it if
the commit completes 4 or fewer line cycles before. At 5 it can be either,
because the line domain's acknowledge reaches the bus through a synchroniser.
A trimmed time base occasionally moves either limit by one line cycle. Until
the switch the running list's windows end at the instant in the last column,
so no frame of a closing class starts that would end after it. When the new
list's entry 0 would already have ended at the switch, the scheduler walks
through the entries that have ended, at up to 120 line cycles each and with
their windows closed, until it reaches the entry that the table's phase gives.

A switch settles from the ``LIST_COMMIT`` until the scheduler has compared the
base time with the time and has limited the running entry's windows to the
switch instant. If the scheduler had already looked ahead over the next entry
before the ``LIST_COMMIT``, the switch settles only when it has looked ahead
over that entry again. Settling takes at most 200 line cycles (1.6 us). A
``COMMIT`` that arrives in that time waits, because a step would make the
comparison stale.

Once the scheduler has taken a ``LIST_COMMIT``, every window of its port reads
0 until the base time comparison returns, for at most 5 line cycles. The
windows then count again, each bounded by the switch instant.

The scheduler reads no list entry while the list memory test runs. A switch
whose set-up meets a test therefore settles only after the test has ended, up
to 5,124 line cycles later, and a ``COMMIT``, a write to a committed register
and a later ``LIST_COMMIT`` wait as long.

Time step
~~~~~~~~~

A ``COMMIT`` with bit 1 set adds ``TIME_OFFSET`` to the time. The gates then
follow the stepped time, and no window counts beyond the close that the
stepped time gives.

* In the first 3 line cycles with the stepped time, every class's current
  window is 0, so no frame starts in them. The gates still follow the time
  before the step in these cycles.
* After a step forward, the entries that have ended by the new time end one
  after another, at up to 120 line cycles each and with their windows closed,
  until the scheduler reaches the entry in which the new time falls. A class
  that stays open from those entries into that one keeps a window no longer
  than the count from the new time to its close, also while the walk runs.
* After a step back, the running entry lasts until the time reaches its end
  again. The list is not walked back, and the windows of the running entry
  count to its scheduled end.
* A pending switch keeps its switch instant. After a step forward over that
  instant, the list switches through the walk above.
* A step forward counts as a late ``LIST_COMMIT`` for a pending switch whose
  computation has not ended. When the stepped time leaves less time before the
  base time than the computation still needs, the switch comes at the end of
  the computation, as in the second row of the table in List switch. A
  48-entry list whose entries take 3 cycles to read can miss its base time by
  several hundred line cycles in this way. Leave the 2,000 line cycles of lead
  after the step as well, or step before you write ``LIST_COMMIT``.

The gate latency of 5 line cycles holds again for instants that the time
reaches 160 line cycles or more after the step, or after the walk when a step
forward passes the end of an entry. Before that an entry can end late, because
its look-ahead may not yet be done, and an instant that a step passes over is
not a scheduled instant.

Power control
-------------

================== ===== =======================================================
Port               Dir   Meaning
================== ===== =======================================================
``pm_sleep_req``   in    asynchronous; high requests power-down of the datapath
``pm_power_good``  in    asynchronous; high when ``VDD_SW`` is up
``pm_sleep_ack``   out   registered on ``fabric_clk``; high while the datapath may be off
================== ===== =======================================================

Sleep. When ``pm_sleep_req`` rises (and ``pm_sleep_ack`` is low):

1. ``tx_ready`` and ``tx_space`` fall within 5 fabric cycles, and every
   receiver stops taking new frames; a frame being received is ended with
   ``rx_error`` at once.
2. Every port finishes the frame on the wire and abandons a waiting preempted
   remainder. Queued transmit frames are dropped.
3. The receive stream delivers every stored transaction and ends each open frame
   with ``rx_last`` and ``rx_error``; the drain waits until the consumer has
   taken them. Such a frame ends on the transaction that holds its last
   received bytes, and ``rx_bytes`` counts them as in any last transaction.
4. The datapath clocks stop, in the first fabric cycle in which no statistics
   or ``PORT_STATUS`` read is open, so a read already started returns its own
   value. Four cycles later the isolation clamps close, the datapath reset
   asserts in the next cycle and ``pm_sleep_ack`` rises in the cycle after.

The drain takes at most 1,538 line cycles plus 300 fabric cycles when
``rx_ready`` is high. The power manager may then remove ``VDD_SW``. A sleep
request that falls during the drain still completes the sequence, and wake
then follows at once.

Wake. When ``pm_sleep_req`` is low and ``pm_power_good`` is high, the
sequencer waits 16 fabric cycles, releases the datapath reset, waits 8 cycles
for the datapath's reset synchronisers, starts the clocks, opens the clamps in
the next cycle, waits 16 more cycles, and drops ``pm_sleep_ack``. ``tx_ready``,
``tx_space`` and ``rx_valid`` stay low until ``pm_sleep_ack`` has fallen. With
``VERIFY_ENABLE`` set, a verify mPacket can start once the clamps open, before
``pm_sleep_ack`` falls. Buffers and statistics start empty. Registers, lists, templates and the time survive.

The datapath is powered down or waking from the cycle in which its clocks stop
until ``pm_sleep_ack`` falls. In that time a statistics access ends with ERROR
at once, and ``PORT_STATUS`` reads 0 without waiting for the line domain.
Verification starts again after wake as after a reset, so with
``VERIFY_ENABLE`` set preemption is used again only once a new verification
has succeeded.

A fabric reset puts the sequencer in its running state. The clamps open and
``pm_sleep_ack`` falls as soon as ``fabric_rst_n`` asserts, and the datapath
reset and clocks follow its release. ``fabric_rst_n`` must therefore stay high
while ``VDD_SW`` is off. Restore ``VDD_SW`` and wait for ``pm_power_good``
before you assert it.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine (IEEE Std 1149.1, clause 6) with a
4-bit instruction register, which captures ``0001``. ``tdo`` changes on the
falling edge of ``tck`` and ``tdo_en`` is high only in Shift-IR and Shift-DR.

============ ====== =======================================================
Instruction  Code   Data register
============ ====== =======================================================
``IDCODE``   0010   32-bit ``0x1DA7A0B5`` (the reset instruction)
``BYPASS``   1111   1 bit, captures 0
``SCAN``     0011   the scan chain selected by ``TEST`` bits 5:3
``SCAN_ALL`` 0100   every chain in series, chain 0 nearest ``tdo``
``MBIST``    0101   4 bits of control and status, see below
``TEST``     0110   6 bits: bit 0 test mode, bit 1 capture line domain, bit 2 capture fabric domain, bits 5:3 chain
============ ====== =======================================================

Unused codes select ``BYPASS``. Test-Logic-Reset, reached by ``trst_n`` or by
five ``tck`` cycles with ``tms`` high, selects ``IDCODE`` and clears test mode
and the MBIST run requests. ``TEST`` captures its current value, so it can be
read back. ``MBIST`` captures ``{buffer fail, buffer
done, list fail, list done}``. On Update-DR, its bit 0 requests the list test
and bit 1 the buffer test. ``TEST`` bit 0 sets test mode, in
which ``line_clk`` and ``fabric_clk`` are replaced by ``tck``, the reset
synchronisers are bypassed, isolation is held off and ``pm_sleep_ack`` is held
low. With a ``SCAN`` instruction and test mode set, the chain flops shift on
``tck`` in Shift-DR and capture in Capture-DR. Only the domains whose capture
bit is set take the capture clock, so one domain can be captured while the
patterns held in the others stay put. With ``SCAN`` every chain head takes
``tdi``, so the chains that are not selected shift in the same bits. Use
``SCAN_ALL`` to load patterns into several chains.

Memory BIST
-----------

Each of the two controllers runs March C- (10n operations) on its macros at
``line_clk`` speed through the macros' BIST pins, with the all-zero and
checkerboard backgrounds. The list controller tests the two list macros, the
buffer controller the twelve buffer macros. A run destroys the macros'
contents. Start one with ``MBIST_CONTROL`` or the ``MBIST`` instruction. The
list test owns both list macros for 5,124 line cycles, and list memory
accesses and ``LIST_COMMIT`` from the AHB end with ERROR in that time (see
AHB-Lite slave). A ``LIST_COMMIT`` is refused when the test runs in the line
cycle in which the line domain takes it, after any wait behind a ``COMMIT``.
One written during the test that waits behind a ``COMMIT`` until the test has
ended completes with OKAY.

The test leaves its checkerboard background in both banks (words
``0x5555_5555`` and ``0xAAAA_AAAA``). A switch that is pending across the test
runs that pattern, so load both banks and write ``LIST_COMMIT`` only after the
test has ended.

Disable the ports before a list test. A frame that starts while it runs, or
within 3 line cycles after it ends, carries undefined header words, because
its template fetch can take a word that an earlier fetch left waiting. The
buffer test needs the datapath on. A run request that is still high when
``line_rst_n`` is released starts the test again, so clear it before you load
the lists.
