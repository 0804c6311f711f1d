Davao-TAS specification
=======================

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. On the transmit
side it packs 64-bit transactions from the cores into frames behind per-class
header templates, holds the frames in per-port buffers and sends them through a
gate scheduler and an IEEE 802.3br merge sublayer. On the receive side it checks
and reassembles preempted frames and forwards them to the cores. It is one flat
block, ``davao_tas``, in IHP SG13G2, with a switched datapath supply
(``VDD_SW``) and an always-on supply (``VDD_AON``).

This page is the architecture that you build and verify against. The ports,
registers and formats are in :doc:`interface`, the floorplan, clock trees and
power grid in :doc:`floorplan`, and the testbench in :doc:`verification`.

Data flow
---------

A transaction on the transmit stream names its port and class. The ingress
registers it and the port's aggregator appends it to the open frame of that
class, writing its 64-bit payload as two 32-bit words into the express buffer
or into the class's region of the preemptable buffer. The 4-byte sub-header is
not stored. It is generated on the wire from a per-class sequence number. Each
buffer has one 32-bit write port, so one buffer takes a transaction every
second fabric cycle and two buffers in turn take one every cycle.

A frame closes on the transaction that reaches its size limit or its window
limit, or after an idle time. Its descriptor (start word and length) crosses to
the line domain through a four-entry asynchronous FIFO per class. In the line
domain the selector looks at every class's gate, head descriptor and remaining
window once per cycle and starts the chosen frame on the next byte. The merge
unit sends preamble, SMD, the header template (fetched from the list memory
during the preamble), the transactions with their sub-headers, pad and FCS, and
splits preemptable frames around express frames.

Receive bytes are checked and reassembled per port and written into the port's
receive buffer, which is split into an express region and a preemptable region.
The egress forwards stored transactions cut-through, and the ports take turns
in round-robin order. Within a port, stored transactions go out in the order in
which their frames ended, and the other region's transactions wait until that
frame has ended on the stream. The egress flags each frame's result on its last
transaction.

Units
-----

=========================== ========= ======== =====================================================
Unit                        Domain    Clock    Job
=========================== ========= ======== =====================================================
``tas_ahb_slave``           always-on fabric   AHB-Lite protocol, wait states and error responses
``tas_registers``           always-on fabric   administrative configuration, status, mailboxes
``tas_config_sync``         always-on both     committed configuration and mailbox into the line domain
``tas_time_base``           always-on line     64-bit nanosecond time with a 32.32 increment
``tas_gate_scheduler`` x4   always-on line     list walker, look-ahead of close times, longest windows
``tas_list_memory`` x2      always-on line     arbiter for one list macro shared by two ports
``tas_tap``                 always-on tck      IEEE Std 1149.1 controller and test registers
``tas_power_sequencer``     always-on fabric   drain, clock stop, isolation, reset, acknowledge
``tas_clock_control``       always-on all      test muxes, root and datapath clock gates, reset synchronisers
``tas_mbist`` (list)        always-on line     March C- on the two list macros
``tas_tx_ingress``          switched  fabric   transmit stream register, routing and credits
``tas_tx_aggregator`` x4    switched  fabric   open frames, closing rules, buffer writes, descriptors
``tas_tx_selector`` x4      switched  line     one-cycle selection of the next frame or fragment
``tas_tx_merge`` x4         switched  line     framing, 802.3br preemption, verify and respond
``tas_rx_reassembly`` x4    switched  line     SMD decode, fragment checks, buffer writes, frame markers
``tas_rx_egress``           switched  fabric   cut-through receive stream over every port and region
``tas_statistics`` x4       switched  line     per-port counters
``tas_mbist`` (buffers)     switched  line     March C- on the twelve buffer macros
=========================== ========= ======== =====================================================

The isolation clamps, one AND gate per datapath output, stand in the top level
and belong to the always-on domain. Wrappers hold every macro and special cell:
``tas_sram_2p_512x32``, ``tas_sram_1p_256x32``, ``tas_clock_gate``,
``tas_clock_mux``, ``tas_sync``, ``tas_reset_sync``, ``tas_async_fifo``,
``tas_clamp_and`` and ``tas_scan_cell``.

Clocks and crossings
--------------------

``line_clk`` (8.0 ns), ``fabric_clk`` (10.0 ns) and ``tck`` (50.0 ns) are
asynchronous to each other. Every crossing uses a wrapper:

============================= ===================================================
Crossing                      Scheme
============================= ===================================================
single control bits           ``tas_sync`` (two flops)
buffer release counts         Gray count, one ``tas_sync`` per bit
received word counts          Gray count, one ``tas_sync`` per bit
frame descriptors and markers ``tas_async_fifo`` with Gray pointers
window figures                held words behind a synchronised request and acknowledge toggle
committed configuration       held words behind a synchronised request level
AHB mailbox                   held words behind a synchronised request level, answered by an acknowledge level
============================= ===================================================

Every crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` at the faster clock's period. Held words stay stable
from the request until the acknowledge returns, so their bound only has to be
shorter than the two-flop synchroniser delay.

The mailbox's line side decodes the port pair, the list address and the write
data from the held words for as long as its list request is up, and the list
macro reads them when it grants that request. A fabric reset clears the fabric
end of the handshake at once and would let the next access load new words.
The line side therefore withdraws its list request when the synchronised
request falls, and a memory test that starts does the same, so no request
stays up for longer than the wait behind the walkers and template fetches.

Resets
------

Each reset is asynchronous on assertion and released through a two-flop
``tas_reset_sync`` on its own clock. A reset of one domain alone reaches the
other domain as a synchronised level (``line_up_in_fabric``,
``fabric_up_in_line``), never as an asynchronous clear. The side that stays up
finishes the transfer that it presents, ends every open receive frame with an
error, clears its end of each crossing and holds its stream ports idle until
both sides are up. :doc:`interface` gives the minimum length of each reset and
what it clears.

The minimum of 64 fabric cycles for the functional resets is derived as
follows. The reset synchroniser takes 2 cycles of its own clock, the level into
the other domain 2 more cycles of that clock, and the other side then needs up
to 16 line cycles to finish a transfer and end its frames, a total of 34 line
cycles (272 ns). Twice that margin, rounded up to a whole number of fabric
cycles, gives 640 ns.

The mailbox fits inside this because its line side never waits for the list
macro after a fabric reset. It needs 2 line cycles to see the request fall, 1
to withdraw the list request, 2 for an access that the macro has already
granted to return and 1 to raise and drop its acknowledge, 6 line cycles in
all. A list memory test cannot hold the handshake either. It takes 5,124
line cycles, far longer than any reset, so the line side refuses list
accesses while it runs and ends a waiting one with ERROR when it starts. After
a fabric reset the line-up level reads 0 until its synchroniser has refilled,
so the fabric side holds a mailbox request for those 2 cycles instead of
refusing it.

``trst_n`` only clears the TAP, whose registers have an asynchronous clear,
and 5 ``tck`` cycles cover the synchronisers of the MBIST status bits.

Modes
-----

========== ================================ ============================================== ========================
Mode       Clocks                           Held by case analysis                          Timed
========== ================================ ============================================== ========================
func       all three at their periods       test mode 0, scan enable 0                     everything
shift      ``tck`` into every domain        test mode 1, scan enable 1                     shift paths, TAP to chain heads and tails
powerdown  all three                        datapath clock gates off, isolation on         always-on paths only
========== ================================ ============================================== ========================

In test mode the TAP replaces ``line_clk`` and ``fabric_clk`` by ``tck``,
bypasses the reset synchronisers, holds isolation off, takes the datapath
resets from the reset pins and holds ``pm_sleep_ack`` low, so the sequencer's
own scan bits cannot clamp the switched chains or reset them while they shift.
In Capture-DR only the domains whose capture bit is set in the ``TEST``
register receive a clock edge, so one domain can capture while the others hold
their patterns.

Power
-----

The always-on domain holds the registers, time base, schedulers, list macros,
TAP, sequencer, clock control and every clamp. Everything in ``u_datapath`` is
switched. The UPF (``flow/davao_tas.upf``) names ``PD_AON`` for the top and
``PD_SW`` for ``u_datapath``. The switch is outside the block, so the block has
no switch cell. The clamps are AND gates written in the RTL and powered from
``VDD_AON``; they stand next to the pins they drive, so the always-on domain
reaches along the north and south edges.

A sleep request drains the datapath (the frame on the wire, the receive frames
already stored), stops the datapath clocks, closes the clamps, resets the
datapath and acknowledges. Wake runs in reverse. Registers, lists, templates and
the time survive, so the ports rejoin the schedule without a reload.

Protocol model
--------------

The merge and reassembly rules are model-checked in Murphi (``make model``). ``model/murphi/merge_link.m`` holds the
messages between a transmit merge and a receive reassembly: express frames,
start and continuation fragments with frame and fragment counts, abandoned
remainders and the verify exchange, over a two-deep link, with two
preemptable frames of three chunks and two express frames. Any message that a
state does not expect is an error. ``model/murphi/merge_pipeline.m`` holds the
selector and merge cycle by cycle with the descriptor tables and the remainder
table, with one express and two preemptable classes. Both check ownership,
data, order and deadlock, and ``model/murphi/run_models.sh`` also runs each
with one planted fault per rule and expects a counterexample.

What the models showed, and what had to be decided:

* A remainder that is abandoned stays open at the link partner until the next
  ``SMD-S`` on that port. Express frames do not close it. The receiver
  therefore ends an open preemptable frame in error when a new ``SMD-S``
  arrives, and the consumer of the receive stream sees that frame end only
  then. A timeout would be wrong, because a continuation may legally wait a
  whole list cycle for its class's window.
* Starting another preemptable frame while a remainder waits is caught by the
  partner only as an errored frame, never as a protocol error, so the
  transmitter's rule is the only protection (the planted fault
  ``ALLOW_OTHER_START``).
* The selector may read the remainder table one cycle late, because the mCRC
  and the gap separate a split from the next selection. A design that starts
  the next frame under the last bytes of a fragment would need a bypass (the
  planted faults ``STALE_REMAINDER`` and ``EARLY_SELECT`` together).

The models leave out byte-level timing, CRC values and the gate windows, which
the testbench covers.

Budgets
-------

============================ ==================================================
Budget                       Figure
============================ ==================================================
line throughput              one byte per line cycle with the gate open, 1,538 cycles per 1,518-byte frame
stream throughput            one transaction per fabric cycle over two buffers
gate latency                 at most 5 line cycles from the scheduled instant to the wire
gate pipeline                scheduler register, west retiming, port retiming, selector, GMII register
window count                 12 bits, saturating at 4,095 line cycles
list entry interval          at least 160 units of 8 ns (1.28 us)
template fetch               header word ``k`` returned by line cycle 5 + 4k after the frame's start, needed at 8 + 4k
receive pause                ``rx_ready`` low for up to 1,000 line cycles per region without loss
cells                        79,083 logic cells with 18,308 flip-flops at ``NUM_CLASSES`` = 2
============================ ==================================================

The window count saturates above the largest compare that it meets: a
1,518-byte frame needs 8 + 1,518 = 1,526 cycles, plus up to 1,023 cycles of
express reserve or 256 + 16 cycles of split distance and gap, which is at most
2,549 and below 4,095.

The minimum list entry interval follows from the look-ahead. Before an entry
starts, the scheduler reads forward until it has covered 4,095 line cycles,
which is at most 27 entries of 160 units. A read takes 3 line cycles, and the
template fetches of both ports of its macro can take at most 16 grants during
the scan, so the scan ends within 27 x 3 + 16 = 97 of the 160 cycles.

The list memory registers each merge unit's template request before it
arbitrates, because port 3's merge unit is placed about 4 mm from the macro.
A request that leaves the merge in cycle 1 of a frame (the cycle after the
selector starts it) returns its word in cycle 4, or in cycle 5 when the other
port of the pair is served first, and the next word is asked for in the cycle
after each return. Template words rank above the walkers and the mailbox, and
the other port can delay a fetch by one cycle only once, so word ``k`` arrives
at least 3 cycles before its first header byte in cycle 8 + 4k.

The first cell budget at ``NUM_CLASSES`` = 4 was about 6,500 cells per port
(aggregator, selector, merge, reassembly, statistics and their share of the
buffers' logic), 1,900 for the shared datapath (ingress, egress, buffer BIST)
and 4,000 for the always-on logic. The synthesised block is about 2.8 times
that at every class count, so ``NUM_CLASSES`` is set to 2, the accepted value
nearest the budget, and the cell budget is the count of the netlist frozen at
that value. The always-on logic alone is about 29,000 cells, mostly the four
schedulers with their 64-bit edge and switch times.

The wide sums of the schedulers and the time base (the edge and switch
compares, the target update, the window count and each lane's accumulation)
are built from parts of 8 to 16 bits. Each upper part is computed both with
and without the carry or borrow from below, kept, and selected with AND and
OR gates. Keep that form when you change this arithmetic. Synthesis undoes a
plainer selection, because Yosys builds ``a - b - 1`` from ``a - b`` and a
decrement and folds a multiplexer between two sums into one adder, and area
mapping lets the carry ripple again where deeper paths elsewhere relax its
required time. In run route11 a 32-bit subtraction of the compare took
5.7 ns of ripple carry and failed setup by 1.70 ns after global routing.

The sizes that followed the first budget are derived again from the frozen
netlist in :doc:`floorplan`. The outline is fixed at the RTL freeze as a die of
5,915.04 x 1,192.74 um (7,055,105 um2, held to at most 7,056,000 um2). The
always-on cells and the two list macros need 604,373 um2 with the closure
changes, which at 45% over the 1,183.14 um of rows is 1,135.2 um of the strip's
length. The RTL changes after run route11 bring it to 1,222.6 um, so the
always-on region may take up to 1,260 um (Outline). Run route5's
18,150 scan flops fill the TAP's eight chains with at most 2,744 flops each,
against a limit of 3,000 (Scan).
