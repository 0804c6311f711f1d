Davao-TAS verification
======================

The top-level testbench (``davao_tas_tb``) drives the block only at its ports
and checks what it sees there against the interface specification. It is
written from the specification and the reference model, not from the RTL, and
it never looks inside ``dut``.

Structure
---------

The bench instantiates ``davao_tas`` once, generates ``line_clk`` at 8.0 ns,
``fabric_clk`` at 10.0 ns and ``tck`` at 50.0 ns with unrelated phases, and
connects one agent to each interface. Every agent output reaches the block
1 ns after the clock edge at which the agent drives it. The block's clocks pass
through gates and muxes, and an input that changed in the same time step as
the edge would reach some of its flops one cycle early in a zero-delay
simulation.

Each run starts with every reset high and then asserts all three together with
the clocks running. The block's flops have asynchronous active-low resets, and
in a two-state simulator a reset that is low from time 0 gives no falling edge
and clears nothing. The resets are held for at least their minimum length
(80 fabric cycles, which also covers 5 ``tck`` cycles) and released 1 ns after
a rising edge of their own clock.

Nothing is specified at the ports before the first reset has acted, so the
GMII monitors, the receive sink and every port rule start only once all three
resets have been held for 64 fabric cycles. From then until the releases,
``gmiiN_tx_en``, ``tx_ready``, ``tx_space`` and ``rx_valid`` must be low and the
AHB slave idle (``ahb_hreadyout`` high, ``ahb_hresp`` low). The stream ports
must stay low until 8 fabric cycles after the line release. No run depends on
the start state or on the ``$urandom`` seed. You can try other starts and seeds
with the Verilator options below::

    /tmp/davao_tas_bench/davao_tas_tb +test=workload +verilator+rand+reset+2 +verilator+seed+3 +period_ns=8
    /tmp/davao_tas_bench/davao_tas_tb +test=workload +verilator+rand+reset+1 +period_ns=8

=========================== ==================================================================
File                        Contents
=========================== ==================================================================
``tb/davao_tas_tb.sv``      clocks, resets, the block, the runs and their shared tasks
``tb/tas_tb_pkg.sv``        register map, CRC-32, gate schedule, scoreboard and checks
``tb/tas_tb_ahb_master.sv`` single AHB-Lite transfers of any size, wait states, ERROR check
``tb/tas_tb_tap_driver.sv`` TAP state tracking, IR and DR shifts, ``tdo`` and ``tdo_en`` rules
``tb/tas_tb_tx_source.sv``  transmit stream source that obeys the credit rule
``tb/tas_tb_rx_sink.sv``    receive stream sink, frame assembly, hold and reset rules
``tb/tas_tb_gmii_port.sv``  GMII monitor, 802.3br decoder, loopback or injected receive frames
``model/tas_model.py``      reference model and vector writer
``tb/vectors/``             vectors written by the model
=========================== ==================================================================

Every transmitted frame is checked three times. The GMII monitor splits the
wire into mPackets and decodes them as a standard 802.3br receiver would:
preamble length, SMD, frame count, fragment count, mCRC, FCS, minimum fragment
sizes and the 12-byte gap. The content checker then compares each rebuilt
frame with the header template of its class and with the transactions that the
source handed over for that port and class: sub-header sequence, index, last
bit, class, payload and pad. Finally each frame that comes back on the receive
stream through the loopback is compared byte for byte with the frame that was
sent, and ``rx_error`` must be low. Where a run programs a real schedule, every
byte on the wire must fall while its class's gate is open, allowing the 5-cycle
gate pipeline. The list that ran before a switch sets the gates up to the
switch instant, and the new list from then on.

The bench takes the block's time exactly as the interface specification
states it. Line cycle 0 begins at the first ``line_clk`` edge that samples
``line_rst_n`` high, the time reads 0 up to line cycle 2 and 8 ns more in each
later cycle, and a run that commits a trimmed increment continues from the
commit at the trimmed rate. Every scheduled instant is computed from this time
and the list's base time. Traffic that depends on a new list is sent at least
500 ns after its base time, or 40 fabric cycles after ``LIST_STATUS`` reports
it running, since frame building follows a switch up to 400 ns late. A list
with a past base time starts only at the end of the running list's cycle, so
the bench polls ``LIST_STATUS`` for that cycle and 2,000 line cycles more
before it reports ``list starts`` as failed. Gate
latency is the number of line cycles from the
first cycle whose time is at least the scheduled instant to the cycle in which
``gmiiN_tx_en`` is first high. Every list is committed at least 24 us ahead of
its base time, above the 16 us lead that the specification asks for, except
the late commits that the ``switch`` run makes on purpose.

A time step shows at the ports only as a range of line cycles, from the edge
that completes its ``COMMIT`` to the ``STATUS`` read that finds bit 2 low
(about 15 line cycles when no switch settles). A byte in that range may be
judged by either time. A frame that may have started before the step is
judged by the time before it, because it started in a window of that time.
After a step back the bench keeps the running entry's gates until its
scheduled end, as Time step in the interface specification requires.

Reference model
---------------

``model/tas_model.py`` uses only the Python standard library. It builds frames
(preamble, SMD, template, sub-headers, pad, FCS), computes the mCRC, splits
frames at the legal points, reassembles fragments, and derives gate edges,
time until close and longest windows from a list. Run its self-test with::

    python3 model/tas_model.py --self-test

It checks the CRC-32 of the ASCII string ``123456789`` against ``0xCBF43926``,
the residue of a frame with its FCS, the split and final-fragment rules, a
round trip through fragments, and the schedule arithmetic. Write the vectors
for the class count of the build with::

    python3 model/tas_model.py --classes 2 --out tb/vectors

``tb/run.sh`` reads ``NUM_CLASSES`` from ``tas_pkg`` and passes it, and the
``preempt`` run fails at once when the vectors were written for another count.
Each vector file begins with a comment line that names the command. The
preemption cases are arranged so that the express gate opens well before the
first legal split point (or after the last one), so the split position, and
with it every byte on the wire, does not depend on the crossing latency.

Runs
----

Each run is one plusargs entry. It prints one line per step and ends with a
count of checks and ``BENCH PASS`` or ``BENCH FAIL``. A failure line names the
check, the run, the line and fabric cycle, and the expected and actual values.
A watchdog ends a run that stalls with ``BENCH FAIL watchdog`` and the step it
was in.

============= =====================================================================================
Run           What it checks
============= =====================================================================================
``workload``  The peak case: four ports with preemption, each looped back, both streams kept busy.
              Two aligned 1,518-byte express frames per port first (review finding R1), then
              express frames of every size from 1 to 125 transactions spread over the ports, each
              sent 100 to 1,000 line cycles after every earlier express frame of its port has
              left, so that it meets a preemptable frame on the wire. The express buffer is then
              empty, and the credit never holds a frame back for the 24-cycle ``IDLE_CLOSE``. Every preemptable class is fed. Every frame arrives
              intact with ``rx_error`` low, every port preempts, every express size is seen, and
              the line statistics match.
``figures``   The four sign-off figures, each measured at the ports as the plan defines it, and
              failed when it misses its goal.
``preempt``   Four cases against the model's vectors, byte for byte on ``gmiiN_txd``: splits at the
              first legal point for addFragSize 2 and 3, a frame that cannot be split because the
              final fragment would be short, a split that leaves 66 bytes, frame counts, and R7.
              SMD-V in and SMD-R out, three verify mPackets into one port each answered and counted
              in ``RX_VERIFY``, and a port's own verification. R9 with a 300-unit express
              window. A preempted remainder that waits past its window and is abandoned at a list
              switch (``TX_ABANDONED``, no continuation, the next ``SMD-S`` with the next frame
              count). The express frame that preempts it is a maximum frame, so the remainder
              cannot fit what is left of the window at any frame limit. A verification that nobody answers, on all four ports at once, with the time
              running at 4,096 ns per line cycle: three verify mPackets 10 ms of network time
              apart, ``PORT_STATUS`` running and then failed, and class 0 sent with ``SMD-E``
              after it.
``resets``    ``line_rst_n`` alone at six offsets after a stream handshake (``rx_ready`` high and
              low), ``fabric_rst_n`` alone at six offsets after a receive frame end, ``trst_n``
              alone, and all three together, each in random traffic and at its minimum length.
              Open receive frames end with ``rx_last``, ``rx_error`` and ``rx_bytes`` 0,
              ``tx_ready``, ``tx_space`` and ``rx_valid`` stay low until 8 fabric cycles after
              the release, the AHB slave is idle in reset, an access in the first cycle after
              each release is handled (a stream transfer completes, an AHB ``ID`` read whose
              address phase ends at the first edge that samples ``fabric_rst_n`` high ends with
              ERROR, TAP ``IDCODE`` reads back), sequence numbers continue across
              ``fabric_rst_n`` alone and restart at 0 after ``line_rst_n``, and traffic passes
              again (R11). ``fabric_rst_n`` is then released 1.0, 3.0, 5.5, 8.0 and 9.5 ns into
              the fabric period, each time with a ``SCRATCH`` write whose address phase ends at the
              first, second or third edge that samples the pin high. The first two end with the
              two-cycle ERROR and leave ``SCRATCH`` at 0, the third is served. A write and a read
              presented while the pin is low end with ERROR, and ``ahb_hreadyout`` must be high
              with ``ahb_hresp`` low just after the first edge in reset. At 1.0, 5.5 and 9.5 ns,
              mailbox reads of a list word, ``TX_FRAMES``, ``TIME_LO``, ``PORT_STATUS`` and
              ``LIST_STATUS`` whose address phase ends at the third edge, or one to three cycles
              later, must end with OKAY and the value read before the resets (``TIME_LO`` within
              the bench's time). ``fabric_rst_n`` is asserted 0 to 15 cycles after the address
              phase of a list write ends. The cut word must then hold its old or its new value
              (the new one when the write completed first), the same word of the other three
              ports must be unchanged, and a list write of the next port at the third edge after
              the release must end with OKAY within 64 line cycles and change only its own word.
              ``line_rst_n`` alone is released at each of the five line phases of the 40 ns clock
              pattern, once with a list read and once with a stepping ``COMMIT`` whose address
              phase ends at the first fabric edge 60 ns or more after the release. The read must
              return its template word, and the ``COMMIT`` must step ``TIME_HI`` to 1. Then both
              functional resets are released together with a list read at the third fabric edge.
              That edge comes less than 60 ns after ``line_rst_n`` rises, so the read may end with
              ERROR, but when it is served, and in the read after it, the word written before
              the resets must come back.
              Last, ``line_rst_n`` alone is asserted 48 times while all four receivers take
              express, preemptable and preempted frames and the stream drains them, with
              ``rx_ready`` high or random. Each assertion is placed at the first fabric or line edge
              after a line cycle 6 before to 7 after the last byte of one port's frame, then
              delayed to one of nine phases of the fabric period or three of the line period,
              0 ns (the edge itself) included. A frame delivered without ``rx_error`` must be a
              whole frame that was played, in order and only once, whose last byte and the fall
              of ``gmiiN_rx_dv`` came before the reset. A frame cut by the reset must
              begin with the bytes of such a frame and end with one transaction that has
              ``rx_error`` high and ``rx_bytes`` 0. Nothing of a frame that begins in the reset
              may appear, nothing received before the reset may be taken after the release, and
              the two frames played into each port after the release must arrive whole and be
              the only ones in ``RX_FRAMES``.
``power``     Sleep in mid-traffic with a frame arriving: drain bound, the open frame ended with
              ``rx_last`` and ``rx_error`` before ``pm_sleep_ack``, ports clamped while asleep,
              statistics refused with ERROR at once, the stream ports low until ``pm_sleep_ack``
              falls, registers, templates, lists and time kept, statistics cleared, sequence numbers
              from 0 and traffic passing after wake. A second sleep during a preemption (R8).
              Six sleeps requested at one phase of ``line_clk``, each with a ``TX_FRAMES`` read
              whose address phase ends at one of the six fabric edges around the clock stop, found
              from an idle sleep without a read (the clocks stop 7 edges before
              ``pm_sleep_ack`` is seen). Each read returns its own counter with OKAY or ends with
              ERROR in the second cycle, the last statistic read before it holding another value,
              and OKAY must give way to ERROR within the six. Then ports 2 and 3 verify with
              nobody answering, at 16,384 ns per line cycle, until ``PORT_STATUS`` reads 3, and
              ``PORT_STATUS`` of port 2 is read without pause through a sleep and wake: 3 before
              the request, 3 and then 0 in the drain, 0 while asleep and waking, then 0 and 1
              after ``pm_sleep_ack`` falls, never 2 and never with ERROR, with reads in every one
              of these phases. A verify mPacket must follow the wake.
``tap``       ``IDCODE`` after ``trst_n`` and after Test-Logic-Reset, instruction capture
              ``0001``, BYPASS and an unused code, ``tdo`` changing only on the falling edge,
              ``tdo_en`` only in Shift-IR and Shift-DR, and memory BIST of both controllers started
              through the TAP and read back through the TAP and ``MBIST_STATUS``, after which
              the list macros hold one of the test's backgrounds. While the TAP starts the tests,
              list reads run back to back over the four ports until 12 have ended after the
              Update-DR. Each must return its word or end with the two-cycle ERROR within 64 line
              cycles. At least one must be served and the last refused. A list write of every
              port during the test must end with ERROR and leave the background. The ``TEST``
              register read back. In test mode with ``SCAN`` and the fabric capture bit, an AHB read of ``ID``
              that stays in its address phase while no capture clock comes and completes after
              two passes through Capture-DR. In test mode with ``SCAN`` and no capture bit, no
              output of the fabric or line domain may change after a rising ``tck`` edge outside
              Shift-DR (Capture-DR and Pause-DR included), and each of two single Shift-DR cycles
              must change the fabric domain's outputs. Before them 4,096 Shift-DR cycles of
              alternating bits, more than the longest chain (2,753 flops in run route3), fill
              every chain, so on a netlist with scan flops each further
              shift inverts every chain flop, while on the RTL and the synthesised netlist a
              presented ``ID`` read shows the edge. A reset follows, because the shifts leave the
              state undefined. Test mode holding ``pm_sleep_ack`` low while the block sleeps until
              Test-Logic-Reset clears it. Capture between domains: with a maximum frame stopped in
              its payload on every port and an ``ID`` read presented, a Capture-DR with only the
              line capture bit set must move the GMII outputs and leave every fabric output as it
              was, and one with only the fabric capture bit set must take the read and leave the
              GMII outputs as they were.
``ahb``       Reset value and read/write fields of every register, wait states, a template read
              of each port at each of the four fabric phases of the 40 ns clock pattern while no
              list runs and no port sends (the four ports must take the same wait states), ERROR
              for narrow, misaligned, unmapped and read-only accesses, list writes to the running
              and pending bank, a template write for an open class and ``LIST_COMMIT`` while
              pending (R17), mailbox reads of line statistics, ``TIME_LO``, ``TIME_HI``, the
              increment and a step.
              With ``TIME_INCR_NS`` at 0 the time stands still, and each of three steps (one of
              them negative) must add ``TIME_OFFSET`` exactly. From that stopped time, whose
              fraction is 0, about 200 line cycles at a ``TIME_INCR_FRAC`` of ``0xFFFFFF00`` and
              then more than twice as many at ``0x80`` must leave the time exactly 1 ns later than
              the first phase did. After a reset, a list whose base time lies 2^32 ns and 30 us
              ahead must still be pending on every port 60 us later.
              Back-to-back transfers, each address phase ending with the data phase before it: a
              write and a read of ``SCRATCH``, ``PORT_CONTROL`` of port 2, ``ADMIN_BASE_LO``,
              ``TIME_INCR_NS``, ``REGION_0`` and ``MBIST_CONTROL``, two writes and a read, a list
              word and its read, ``ADMIN_BASE_HI`` and ``LIST_COMMIT`` (the switch at the new base
              time), ``PORT_CONTROL`` and ``COMMIT`` (port 1 sends ``SMD-S``), ``COMMIT`` and
              ``PORT_CONTROL`` (the copy keeps preemption on until the next ``COMMIT``), and
              ``TIME_OFFSET_HI`` and a stepping ``COMMIT``. Each refusal (size, alignment,
              unmapped, read-only, a running list word, ``LIST_COMMIT`` while pending, and
              statistics while asleep) followed at once by a read and by a write of ``SCRATCH``:
              the first ERROR cycle where the AHB-Lite slave section puts it, ``ahb_hresp`` low
              before it, the target unchanged and the next transfer served.
              During the list memory test that the ``MBIST_CONTROL`` field checks start, a list
              read and a list write of every port must end with the two-cycle ERROR within 64
              line cycles, while ``TX_FRAMES`` of every port and ``TIME_LO`` are served with the
              values that they hold after the test. The test must still pass, and the refused
              words must hold its background afterwards. After a reset, four more tests follow,
              each with one list access over the four ports, reads and writes in turn. The first
              access ends back to back before the ``MBIST_CONTROL`` write and must return its
              word. The others end 0 to 2 fabric cycles after the edge that completes the write,
              and each must end with OKAY or the two-cycle ERROR within 64 line cycles, a served
              read with its word. Every test must pass.
``review``    R2 (sizes 41, 42, 125 and a truncating ``rx_ready`` pause), receive errors (a wrong
              FCS, ``gmiiN_rx_er``, frames of 44 and 1,604 bytes and a wrong mCRC, each counted in
              ``RX_CRC_ERRORS``, a wrong fragment count and a wrong ``SMD-C`` frame count counted
              in ``RX_SEQUENCE_ERRORS``, none in ``RX_FRAMES``, and an open frame ended by a new
              ``SMD-S`` while the new frame arrives intact), R3 (a rule-breaking
              source refused, nothing lost, and ``TX_REFUSED`` equal to the source's own count
              of such transactions refused in their first cycle), R4 (idle close and a small region's frame
              limit), R5 (full frames behind a closed gate, the express class without a window, and
              a list switch on ports 1 and 3 that leaves a queued 170-cycle frame one cycle longer
              than the new longest window, so that exactly one frame is dropped), R6 (back-to-back frames across entries), R15, R16 (gate
              edges at +100 ppm stay within one cycle of each other over 160 us), and the second
              review's cases: frames sized with the express reserve and split allowance, a
              1,518-byte express frame preempting under a saturated window, and a frame limited
              to half its region keeping the port busy behind a slow source. Two window limits
              follow. On ports 1 and 2, a list committed with a past base time while the last
              entry runs must cut the class 0 window that runs across the list end, so the waiting
              class 0 frame does not start and is dropped at the switch. On port 2, a queued
              express frame of 146 line cycles (162 with the split allowance) must preempt a
              class 0 frame in a 168-cycle express window. The boundary switch runs twice, the
              closed entry one unit longer the second time, and 32 list commits one line cycle
              apart cross an entry boundary. Receive runts and a verify mPacket with
              ``gmiiN_rx_er`` deliver nothing and get no respond.
``switch``    Five rounds of list switches on all four ports. The running list opens the express
              class for 500 units and then class 0 for 600, 600, 160 and 400 units, and each new
              list is the same, based 1, 2, 3, 7, 15 or 20 units into the second class 0 entry, on
              the boundary before it, in the last unit of the 160-unit entry, on the boundary after
              it, or at the list end. Every position is run once with an express frame waiting for
              the new list, which must start within 5 line cycles of the base time, and once with
              a maximum class 0 frame queued behind the closed gate, of which no byte may follow
              the base time. At the list end the new list keeps the express gate closed for 1,000
              units. Each ``LIST_COMMIT`` completes 2 to 23 line cycles before an entry boundary
              of the running list, at least 12 distances in all. Then, against the switch-instant
              table of List switch: a 48-entry list committed about 100 line cycles before its
              base time must be running within 2,000 line cycles of the commit, not before its
              base time, and open entry 10 on time, and a list with a past base time committed
              while a list runs must open its entry 1 400 units after the end of the running
              list's cycle. Last, twelve commits per port, each completing 4 to 15 line cycles
              before class 0 opens for 160 units, of a one-entry list of 400 units with a past
              base time. A class 0 frame of 266 line cycles waits, which must not start in the
              160-unit window and must start within 5 line cycles of the 400-unit window that
              follows. The running list is committed back after each trial. Then each port's
              running list, with class 0 open for 400 units, is committed again around that
              opening while a class 0 frame of 266 line cycles waits, with a past base time and
              with a base time two list cycles on. The commits complete at every distance from 6
              line cycles before the opening to 3 after it, and the frame must start within 5
              line cycles of the opening. Last, each port's running list, with class 0 open for
              501 units, is committed again 8 to 14 line cycles before that opening with its
              base time 332 units into the window, while a class 0 frame of 338 line cycles
              waits. The frame, which would end 5 line cycles after the base time, must not
              start in the cut window and must start within 5 line cycles of the new list's
              opening 400 units after the base time.
              Four time steps follow on running lists, each a ``COMMIT`` with bit 1 placed at a known
              line cycle. A step of +400 ns lands 15 to 49 units into port 0's 300-unit class 0 window,
              where a waiting frame of 290 line cycles no longer fits, opens port 1's express gate 250
              line cycles after the step, and passes the base time of port 2's pending list. A step of
              -400 ns takes port 3 back before a 286-unit class 0 window, too short for its frame, that
              it had entered. The running entry must then last to its scheduled end, so the frame starts
              in it and the express opening after it comes 50 line cycles later than without the step.
              A step of +3 us passes port 2's pending base time into a 160-unit class 0 window of the
              new list, and a step of +52 us passes the whole of a 6,000-unit class 0 entry on port 1
              with a maximum frame waiting. Every waiting frame must start within 5 line cycles of the
              next opening that it fits in the stepped time. Last, each port commits its running list
              again 20, 30, 40 or 60 line cycles before a class 0 opening, with a ``COMMIT`` that steps
              the time by +400 ns 0 to 3 fabric cycles after the ``LIST_COMMIT``. A maximum class 0
              frame waits that fits the window to the new base time only in the time before the step.
              ``STATUS`` bit 2 must read 1 after the ``COMMIT`` and 0 within 200 line cycles of the
              ``LIST_COMMIT`` plus 50 for the ``COMMIT`` itself, the time must read 400 ns ahead, the
              new list's express opening must be met within 5 line cycles, and a frame that has not
              started before the step was seen done must wait for the new list's class 0 window.
``frames``    Four cases side by side. Port 3 fills the express descriptor queue with four
              one-transaction frames in a closed entry of 8,000 units, then offers 20 express
              transactions under the credit rule: every frame must fit the 240-unit window less
              ``WINDOW_MARGIN`` (at most 15 transactions), ``tx_space`` must fall while the queue
              is full, and all 24 transactions must be sent in order with nothing dropped. Port 1
              repeats it with preemption on and 180-unit express windows between preemptable
              entries, with ``tx_ready`` never low. Ports 0 and 2 queue frames of 30, 110, 40 and
              40 transactions in one class (class 0 on port 0, the express class on port 2), then
              50 more that wait for credit, and commit a list whose window for that class fits
              only the first. The second must be dropped (``TX_DROPPED`` 1) while the first is on
              the wire, and every frame sent must carry its own transactions. A dropped frame
              whose words were released before the first frame had been read would let the
              waiting transactions overwrite the first frame. Port 3 then moves to an open list
              and changes ``REGION_0`` while the port is disabled and empty, after traffic that
              left the fill offset beyond the new size (152 words at base 288 for two classes, 28
              at 484 for eight), and the next 10 transactions must come out in order.
``schedule``  A ``STATUS`` read whose address phase ends at the edge that completes a ``COMMIT``
              must read bit 2 set. A ``LIST_COMMIT`` with a past base time, 0, 3, 8 or 16 bus
              cycles behind a ``COMMIT`` that steps the time 24,000 ns forward, must switch at the
              first end of the running list's cycle after the commit, seen in ``LIST_STATUS`` and
              in the phase of the new list's express opening. A verify mPacket that ends 8 to 60
              line cycles before an express opening must not delay a waiting express frame past
              5 line cycles after it, and the respond must still be sent.
============= =====================================================================================

``tb/run.sh`` and the sign-off bench of ``design.json`` both run all eleven.

Each Capture-DR clocks only the domains whose capture bit is set, so no capture
launches in one domain and captures in the other, and paths between the line
and fabric domains are not exercised in capture. The ``tap`` run checks this
at the ports with ``no fabric edge in a line domain capture`` and ``no line
edge in a fabric domain capture``.

Later cases cover what mutants showed to be untested: an unsolicited respond
mPacket (``RX_RESPOND``), a verify mPacket held behind a maximum express frame,
TAP pause states and ``SCAN_ALL``, Shift-DR clocking the fabric domain in test
mode, a register write that waits while a ``COMMIT`` is busy, the time at just
under 1 ns per cycle across 2^40 ns, a fraction carried into the ns at 128
units of 2^-32 ns per cycle, resets that cut a list read and a ``TIME_LO``
read, which end with ERROR, and list reads of all four ports at each clock
phase while the list macros are idle.

Fraction bit 7 of the time base (2^-25 ns) stuck at 0 does show at the ports.
The time then loses 128 units in each cycle in which the bit should be set,
and with most increments it reads 1 ns low in single cycles just after an ns
boundary within 50,000 line cycles (from cycle 3 at ``0x55555556``, and every
1,250 cycles at +100 ppm). A ``TIME_LO`` read cannot tell one such cycle from
its own capture latency. At 128 units per cycle the faulty time stands still,
so after the carry of the ``ahb`` case it stays 1 ns low, and the stopped time
holds the difference for the read.

The line resets under receive traffic in ``resets`` also pass on the RTL without
the marker FIFO's extra write pointer register (``RETIME_WRITE_POINTER`` off),
from the default start and from three other seeds and random start states. In a
zero-delay simulation the write pointer synchroniser and the line-up
synchroniser take the cleared state at the same fabric edge, also when
``line_rst_n`` falls in the time step of the edge, so the stale marker of that
RTL reaches the egress only after service has stopped. The bench therefore
cannot show that fault at the ports, and the fix rests on Review of the line-up
copies in :doc:`design_review`.

The same case was run on three copies of the receive egress with a fault
each, and each failed ``resets``:

=================================================  ==============  =====================================
Fault in ``tas_rx_egress``                          Checks failed   Checks that fired
=================================================  ==============  =====================================
read address not rewound on a line reset            1,467           whole frame, cut frame's start, frame
                                                                    lost after the release
cut frame's end issued without ``rx_error``         156             whole frame, count of cut frames
open flags cleared with the regions                 284             open frames ended, whole frame, frame
                                                                    lost after the release
=================================================  ==============  =====================================

Four of its checks never fired on these faults, so they have not been seen to
fail: nothing of a frame begun in the reset, nothing received before the
reset taken after the release (the first fault delivers such words, but mixed
into new frames, which the whole-frame check reports instead), the 8 quiet
cycles of ``rx_valid`` after the release, and the ``RX_FRAMES`` count. Note
that the bench prints its first 60 failures only, and the older line reset
cases of ``resets`` use them up on the first fault, so the copies were run
with a higher limit to see the new case's messages.

On the RTL from before the list mailbox fix, the list mailbox cases fail 15
checks in ``resets``, where every mailbox read at the third edge after a
fabric release ends with ERROR, 16 in ``ahb`` and 21 in ``tap``. In these two
a list access during a test waits past the bench's limit of 2,000 wait states,
or is served with OKAY, so that a read returns test data and a write lands in
the list memory. The cut list writes, the accesses 60 ns after a line release
and the read after both resets pass on that RTL as well. Its other faults need
a list access held behind a busy macro, and its ERROR at the third edge after
both resets is allowed by the 60 ns rule.

On the final netlist of run route3, ``tap`` used to fail from all four starts
on three of its checks. They expected one Shift-DR cycle of ``SCAN`` in test
mode to clock the fabric domain's functional state, so that the AHB slave took
a presented address phase and completed the read at the next shift. Every flop
of that netlist is a scan flop whose scan enable follows the TAP's shift
enable, so the edge shifts the chains, as the Test access port section of the
interface specification requires, and ``ahb_hreadyout`` stayed 1. Only the
RTL and the synthesised netlist, which have no scan flops, clock their
functional state on that edge, and the specification asks for no such thing.
The run now checks only what every model must show (see ``tap`` above). With
it, every gate-level run passes from all four starts on both netlists of run
route3.

The commits around an opening in ``switch`` check that a ``LIST_COMMIT``
does not hold back a frame that waits for an opening of the running list. The
scheduler accepts the commit 5 or 6 line cycles before the write completes.
It reads every window as 0 for the 2 line cycles that its compare of the
base time against the time takes (up to 4 when the accept meets an entry
advance), and for one more cycle in which that compare holds the compare
pipeline. From there on each window of the running list is held to the line
cycles left before a future base time, or ends at the end of the running
list's cycle for a past one, also when an entry starts during the set-up.
The waiting frame starts this many line cycles after the opening, on all
four ports alike:

================================ ================== ====================
Commit completes                 Past base time     Future base time
================================ ================== ====================
6 line cycles before the opening 0                  1
5 before                         0                  0 or 1
4 or 3 before                    0                  0
2 before                         1                  1
1 before                         2                  2
at the opening                   3                  3
1 to 3 after                     0                  0
================================ ================== ====================

Before this was fixed the scheduler held every window at 0 until the whole
set-up had ended, and an entry that started in that time began it again, so
the frame started up to 8 (past) and 10 (future) line cycles late and the run
failed 52 checks. No byte was sent while a gate was closed, then or now.

The time steps in ``switch`` were also run on the RTL before the settling
fix (case 4 of Windows through a switch set-up in :doc:`design_review`).
There the run fails 2 checks, both at the step of +52 us. The scheduler gave
the 6,000-unit class 0 entry, which had ended in the stepped time, a window
of about 1,900 line cycles as it walked through it, so the maximum frame
started there and ran 1,526 line cycles into the closed entry after it.
Every other step case passes on that RTL. Its ``COMMIT`` right after a
``LIST_COMMIT`` reads done 19 to 23 line cycles after the ``LIST_COMMIT``,
against 30 to 53 with the fix, but the interface specification gives the
settling no lower bound, so the bench cannot fail the earlier copy. The
count that such a step leaves too long bounds only the windows of an entry
that starts during the settling, and that entry has no look-ahead yet (its
window counts its own 160 units), so no waiting frame can use the count.

Findings R12 to R14 concern scan, the floorplan and layout timing, and are
covered outside this bench. R18 is covered by ``gate_latency_cycles``.

Figures
-------

========================== ======================================================================== ======
Line                       Measured as                                                              Goal
========================== ======================================================================== ======
``tx_frame_cycles``        largest spacing of the first preamble bytes of three back-to-back        1,538
                           1,518-byte express frames on port 0 (the workload run measures its
                           aligned pair the same way)
``tx_stream_cycles``       fabric cycles from the first to the last accepted transfer, inclusive,   256
                           of 256 transactions alternating between the express buffers of ports 0
                           and 1 while port 2 class 0 (a 170-word region) is full behind a closed
                           gate, its credit low for 64 cycles before the measurement starts
``rx_stream_cycles``       fabric cycles from the first to the last transfer, inclusive, of 256     256
                           transactions stored while ``rx_ready`` was low (one 512-byte express and
                           one 512-byte preemptable frame on each of ports 0 and 1)
``gate_latency_cycles``    worst over the four ports of the latency defined above, for a frame      5
                           waiting on a gate that opens at a known instant
========================== ======================================================================== ======

The workload run also prints ``workload_start_ns`` and ``workload_end_ns``,
the window of full activity for power analysis, with the frame count and the
line occupancy.

Running
-------

From the repository root::

    tb/run.sh                                   # every run
    tb/run.sh workload tap                      # selected runs
    BENCH_BUILD=/tmp/my_bench tb/run.sh review  # another build folder

The script writes the vectors, builds the RTL, the kit cell models, the two
SRAM kit models (with ``FUNCTIONAL``) and the bench with Verilator into
``/tmp/davao_tas_bench`` (or ``BENCH_BUILD``), runs each selected run with
``+period_ns=8``, keeps its log there, and prints its last lines and wall time.
It exits non-zero when any run fails. The build takes about three minutes on
three threads (set ``BENCH_JOBS`` for another count), and the eleven runs
together take about 43 s.

Traffic classes
---------------

The bench follows ``NUM_CLASSES`` from ``tas_pkg`` and works for any value from
2 to 8. Class ``NUM_CLASSES-1`` is express and the others are preemptable. Region
layouts are derived from the class count with every region even and at least
28 words: a wide layout gives class 0 the buffer and the others 28 words each,
and a narrow one gives class 0 a set size and shares the rest. Frame limits and
line times in the checks are computed from the layout in use, so they equal
125 transactions and 1,538 cycles only where the region allows it.

At ``NUM_CLASSES`` = 2 each port has one preemptable class, and some checks
change:

* R7 is checked with a second frame of the preempted frame's own class, queued
  before the gates open. Its ``SMD-S`` must not appear before the first frame's
  last fragment, and the wire must match the model byte for byte. The original
  case, in which a higher preemptable class's gate opens during the express
  frame, is built only when there are at least two preemptable classes.
* The selector's priority among preemptable classes is not exercised, since
  there is only one.
* The workload trickles single transactions into the middle preemptable classes
  only when there are more than two of them.
* R5's class without a window is the express class, whose gate the list never
  opens. This holds at every class count.

At ``NUM_CLASSES`` = 8 the seven preemptable classes share the buffer, so the
regions and their frame limits are small:

==============================  =====  ===========
Region                          Words  Frame limit
==============================  =====  ===========
reset value, preemptable class  72     16
wide layout, class 0            344    84
wide layout, other classes      28     5
R7 case, classes 5 and 6        186    44
==============================  =====  ===========

A class 0 frame can then hold at most 84 transactions (1,034 line cycles).
Steps that need class 0 frames of more than 16 transactions give class 0 the
wide layout: the remainder case of ``preempt``, R5 and the switch at the cycle
boundary of ``review``, every port in ``switch``, and port 0 in ``frames``.
The remainder case sends one frame at the frame limit, and the drop case of
``frames`` on port 0 sends frames of 30, 84, 27 and 27 transactions, so that
all four fit in the 172 transactions of the region. The model makes the first
R7 frame 50 transactions or the frame limit, whichever is smaller, and it
refuses to write a case in which a frame exceeds the frame limit of its region.

All eleven runs pass at ``NUM_CLASSES`` = 2, the committed value, and at 8.
Class counts 3 to 7 have not been run.


Readings of the specification
-----------------------------

Where the specification is silent, the bench takes the reading below. Each is
confined to the check named, so you can change it in one place.

* The first preemptable frame after reset or wake uses ``SMD-S0`` (the
  ``preempt`` vectors).
* ``TX_EXPRESS_FRAMES`` counts frames of the express class. ``RX_EXPRESS_FRAMES``
  counts frames received with ``SMD-E``, so with preemption off it also counts
  preemptable frames.
* ``STATUS`` bit 0 reads 1 after reset, since the datapath is on (check
  ``STATUS datapath on after reset``).
* A port's first verify mPacket goes out within a few microseconds of
  ``VERIFY_ENABLE`` taking effect, not 10 ms later.
* A list whose base time lies in the future switches at that time, even while
  another list runs.
* ``tx_ready`` and ``tx_space`` fall within 6 fabric cycles of a reset or a
  sleep request, and open receive frames are ended within 50 fabric cycles of a
  line reset.
* Since the credit bit of a queue may dip for a few cycles while one buffer is
  fed faster than it takes transactions, a queue counts as full only when its
  bit has stayed low for 64 cycles.
* After an abandoned remainder, the transaction that the split cut in two may
  or may not count as sent, so the next sequence number of that class may be
  either value. Every transaction wholly in the first fragment counts.
* A verify attempt is counted from the start of one verify mPacket to the start
  of the next, within 80 line cycles below and 160 above 10 ms.
* During a wake the GMII outputs stay low until the clamps open, 16 fabric
  cycles before ``pm_sleep_ack`` falls. A port that verifies may send its verify
  mPacket from then on, as after a reset, so ``gmiiN_tx_en`` is allowed high
  from 18 fabric cycles before ``pm_sleep_ack`` falls (check ``GMII quiet until
  the clamps open``).
* ``STATUS`` bit 2 falls within 50 line cycles after a ``COMMIT`` takes
  effect, so a stepping ``COMMIT`` that meets a settling switch reads done
  within 250 line cycles of the ``LIST_COMMIT`` (check ``stepping COMMIT done
  within its bound``).
* The datapath drains an idle sleep in the same number of fabric cycles
  whenever the request comes at the same phase of ``line_clk``, so the clock
  stop found from one sleep places the statistics reads of the next.
* A list memory access waits only behind template fetches and walker reads, so
  while neither list macro has any, a list read takes the same number of wait
  states on every port when it starts at the same phase of the two clocks
  (check ``idle list macros answer every port alike``).
* Neither functional reset clears the list memory, because Clocks and resets
  does not name it among what either reset clears. List words must therefore
  read back unchanged after ``fabric_rst_n``, ``line_rst_n`` or both (check
  ``list word kept through both resets``).
* A memory test ends on a read of its last background, so after a run each
  list macro holds all zeros or a checkerboard (``0x55555555`` and
  ``0xAAAAAAAA`` in alternate words). The check ``list memory holds a test
  background after MBIST`` reads words 0 to 7 of ports 0 and 2.

List mailbox unit benches
-------------------------

The unit bench ``list_mailbox`` tests the path from the mailbox to the list
macros while a memory test runs and while one domain is reset. It connects
``tas_config_sync``, both ``tas_list_memory`` instances with the kit's SRAM
model and the list instance of ``tas_mbist`` as ``davao_tas`` does, and drives
both resets at their pins through ``tas_reset_sync``. ``line_clk`` runs at
8.0 ns and ``fabric_clk`` at 10.0 ns with unrelated phases. Each reset is held
for its minimum of 64 fabric cycles and released 1 ns after an edge of its own
clock. The first access after a fabric reset is presented in the cycle after
the third edge that samples the pin high, as the registers present a transfer
whose address phase ends at that edge. To make a list access wait, the bench
can keep a macro busy with both template fetches and both walkers asking in
every cycle, which leaves the mailbox no grant. No list runs and no port is
enabled, so every list word is writable.

The bench logs every functional write that reaches a macro with its address
and data. Each case checks that log as well as the words read back through the
mailbox, so a write that lands in the wrong port fails even when its access
completes.

=========================================== =====================================================================
Case                                        Checks
=========================================== =====================================================================
word 7 of every port                        each write reaches its pair's macro at {port bit 0, word} and reads
                                            back
memory test alone                           the test passes in 5,124 line cycles, and words 6 and 7 of every port
                                            hold the background
list accesses while the test runs           a read and a write of every port end with ERROR within 64 line
                                            cycles, write nothing, and the test still passes
test starts under a waiting access          a read and a write of port 2 that wait behind a busy macro end with
                                            ERROR within 64 line cycles of the start, and write nothing
test start in each cycle of a list write    12 starts, 0 to 11 line cycles after the request: the write ends
                                            within 64 line cycles, and either with ERROR and no macro write or
                                            with OKAY and one write to its own word; at least one start finds
                                            the request not yet granted
reads after a fabric reset                  a list read presented at the earliest cycle and 1 to 3 cycles later
                                            ends with OKAY and the right word
fabric reset cuts a waiting read            the line side drops its list request and acknowledge within 8 line
                                            cycles, the next write (port 1 word 7) completes with OKAY within 64
                                            line cycles and is the only write, and port 3 word 7 is unchanged
fabric reset cuts a waiting write           the line side is idle within 8 line cycles, the write is dropped
                                            when the macro is freed, and the next write lands
fabric reset released around the macro's    12 releases from 64 line cycles before to 64 after the macro is
release                                     freed, with the next write on either macro: it completes with OKAY
                                            within 64 line cycles of its request or of the macro's release and
                                            writes only its own word, and the cut access changes nothing
fabric reset in each cycle of a list write  macros free, the reset 0 to 23 fabric cycles after the request: the
                                            next write completes within 64 line cycles, and the cut word holds
                                            its old or its new value
line reset cuts a waiting read              the read ends with ERROR, so does a read during the reset, and a
                                            write whose address phase ends 60 ns after the release lands without
                                            starting the test again
both resets cut a waiting write             a read at the earliest cycle after both pins rise together returns
                                            the old word, and the cut write is dropped
=========================================== =====================================================================

The unit bench ``tas_config_sync`` covers the same rules against a model of
the list macros that grants after a random wait, never while the test input
is high, and answers two cycles after the grant. Its cases add the other
mailbox reads: a list word, a statistic, ``TIME_LO``, ``PORT_STATUS`` and
``LIST_STATUS`` presented at the earliest cycle after a fabric reset alone and
1 to 3 cycles later all end with OKAY and the right value, and statistics and
``TIME_LO`` reads are served while a test runs. A list write that a fabric
reset cuts while it waits is dropped, and in 24 rounds of a reset of either
domain at a random cycle of a write the cut word holds its old or its new
value.

On the RTL before the line side withdrew its list request and the fabric side
waited for its view of the line domain to refill, ``list_mailbox`` fails 111
of its checks and ``tas_config_sync`` 43. A list access during a test then
waited for the whole test, and so did every later statistics read, a read at
the earliest cycle after a fabric reset ended with ERROR, and after a fabric
reset cut a waiting read of port 2 the next write of port 1 word 7 went to
port 3 word 7.

Run either from the repository root with ``tests/unit/list_mailbox/run.sh`` or
``tests/unit/tas_config_sync/run.sh``, or with every other unit bench through
``make units``. Each builds with Verilator under ``/tmp/tas_control_path``,
prints one line per case and ends with its count of passed and failed checks.

Descriptor crossing unit bench
------------------------------

A fabric reset alone clears a descriptor FIFO's write pointer at once, and the
line side learns of it through two synchronisers, the pointer's own and the
fabric-up level's, which sample the event along different paths. A zero-delay
simulation of the whole block captures both at the same line edge, so the top
bench cannot show the order in which they arrive. The unit bench
``tx_descriptor_crossing`` instantiates the aggregator and the selector with
the fabric-up synchroniser and copy registers of the datapath, and drives the
reset to the pointer flops and to the synchroniser's input on separate nets.
It runs traffic through every class so that each queue is empty at a non-zero
pointer, asserts the fabric reset alone, and repeats with the fabric-up level
captured one line edge after the pointer, at the same edge and one edge
before. No frame may start, pop, drop or split from the reset until new
traffic, the aggregator's ``descriptor_valid`` may be high while the
selector's ``fabric_up`` is high for no more line cycles than the level lags,
and every frame started afterwards must be one that was queued. Run it with
``tests/unit/tx_descriptor_crossing/run.sh``.

Not checked
-----------

The bench does not check the following.

* The ``SCAN`` and ``SCAN_ALL`` shift data, the line domain clock in Shift-DR,
  and the state that a Shift-DR cycle leaves. The chains exist only in the
  final netlist, where a shift replaces the state that the RTL clocks forward,
  so the scan shift simulation covers them. The ``tap`` run checks only what
  every model shares: a Shift-DR cycle changes the fabric domain's outputs, and
  no other TAP state changes any output. Both capture clocks are checked in
  full, because a capture clocks the same state in both.
* Internal choices that leave every port unchanged: the grant order of template
  fetches between the two ports of a list macro, the instant at which the
  datapath clocks start within a wake, and the mailbox's guard
  against a second grant.
* A list memory test that starts while a list access waits behind busy
  macros, and a fabric reset that cuts a list access in that wait. The ports
  cannot keep a list macro busy for long, so the ``ahb``, ``tap`` and ``resets``
  runs meet these rules only with the macros serving the walkers of the
  running lists, or nothing. The unit benches ``list_mailbox`` and
  ``tas_config_sync`` check the waiting cases (see List mailbox unit benches).
* List switches with a trimmed time base. The ``switch`` run sweeps its base
  times at the nominal rate only, and the unit bench ``gate_scheduler`` repeats
  the sweep at +100 ppm.
* Every window after a time step, a ``COMMIT`` that meets a settling switch,
  and a ``LIST_COMMIT`` that meets a busy ``COMMIT`` or the list memory test.
  The ``switch`` run sees a window only through the frames that it lets
  start, and a step only as a range of line cycles, so a window that reads
  too long in the first 3 line cycles after a step cannot be told from one
  read just before the step. The unit benches check these rules (Time step in
  :doc:`interface`). ``gate_scheduler`` compares every window after a step
  with the true count, steps shortly before a request and shortly after a
  switch has settled, and steps forward past the end of an entry whose class
  stays open beyond the scan limit. It checks the gates again from 160 line
  cycles after the step. ``tas_config_sync`` checks that no ``COMMIT`` is
  copied while a switch settles, that a ``LIST_COMMIT`` written after a
  ``COMMIT`` takes effect after it and 5 or more line cycles after its step,
  that a ``LIST_COMMIT`` during the list memory test is refused, and that a
  fabric reset under a held ``LIST_COMMIT`` starts no switch whichever
  request the line domain sees fall first.
* The express-arrival instant of R18. The descriptor's arrival at the selector
  is not visible at the ports, and the ``preempt`` vectors are arranged so that
  no byte depends on it.
* A continuation that arrives with no frame open, the 16 frame-end markers per
  port and a frame refused for want of one, and a change of ``RX_BOUNDARY``.
* ``TX_REFUSED`` for a class number of ``NUM_CLASSES`` or above, which needs a
  class count that is not a power of two.
* With one preemptable class, the priority between preemptable classes and R7
  with a second class (see Traffic classes).
* In the workload the split points depend on the crossing latency, so there the
  decoder checks every fragment against the 802.3br rules but no vector fixes
  where the splits fall.

Mutants out of reach
--------------------

Of the 30 mutants that the sign-off check draws over all modules, the bench
caught 24 in the last check on the RTL with the list mailbox fix (18 of 20 in
control logic). Two of its survivors, the port 0 frame-format register and the
port 0 merge's ``saved_stale`` without reset, are mutants whose equivalence
proofs ran out of time there. Both were proved equivalent in earlier runs,
because every start of a frame, a continuation or an mPacket loads those
registers before the merge reads them. The control survivor, the port 1
scheduler's scan condition of ``next_step`` stuck at 1, is answered by a new
case in the ``switch`` run (see below). The other five change nothing that a
run can reach through the ports, so no further test catches them. Each one and
its reason is listed below. You can repeat the check with::

    signoff run signoff/davao_tas.toml --only mutants --out /tmp/davao_tas_mutants

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run sees it
   * - Port 3 selector: a continuation no longer waits for its class's gate to be open
     - The scheduler sets a class's window to 0 in every cycle in which its
       gate is closed, and both reach the selector through the same two
       retiming registers. A continuation needs 8 line cycles plus its
       remainder and ``EXPRESS_RESERVE``, at most 3,078 in all, so the 12-bit
       compare never wraps and refuses it whenever the gate is closed.
   * - Port 1 statistics: bit 9 of the value read for counter indexes 14 and 15
       is inverted
     - The line side loads the counter index only from a statistics read
       that the register decode has accepted. The decode answers offsets
       ``0x38`` and ``0x3C`` of the statistics block with ERROR, so the index
       never exceeds 13.
   * - Port 2 selector: its fabric-up copy loses its reset
     - The copy can differ from its reset value only between an asynchronous
       datapath reset and the next datapath line edge. A line reset is
       released only by two ``line_clk`` edges at the datapath reset
       synchroniser, and the datapath clock enable resets high, so the
       datapath sees both edges while still in reset. The copy therefore
       takes the synchroniser's 0 even when ``line_clk`` stops for the whole
       reset. Through a sleep, or a ``fabric_rst_n`` while asleep, it keeps a
       stale 1, and the first edge after the release finds the selector, its
       descriptor FIFOs and the merge at their reset values. No start, pop,
       drop or buffer release then depends on the copy, and from that edge on
       the copy follows the synchroniser.
   * - Port 1 template fetch: every word counts as a first word
     - Each port asks for its next template word exactly four cycles after its
       last grant, and the macro grants one word per cycle, so later words of
       the two ports never wait in the same cycle and no grant moves. Only the
       end of a list memory test can hold both at once. The mutant then
       changes the grant order of the two held words, and with it the wait
       states of a list read that reaches the macro within about 25 fabric
       cycles (27 against 26 in one case). Frames, status and list contents
       stay the same. The specification fixes no wait count there and leaves
       the grant order between the two ports open, so no test may expect
       either order.
   * - Port 0 GMII clamp: its copy of the clamp register never closes
     - The raw port 0 outputs are 0 whenever the clamp register is closed.
       The port drains before the datapath clocks stop, the clamps close four
       fabric cycles after that, and the datapath reset then holds the
       outputs at 0. At wake the clamps open one fabric cycle after the clocks
       start, before the first datapath line edge. Test mode holds every
       clamp open, as the mutant does, and the drain request stays high
       through sleep and wake, so no port starts a frame on test clocks
       while the block sleeps.

The scan mutant loads ``next_step`` in every cycle from the word that the
list macro of ports 0 and 1 read last, until the scan's own first read
returns. It changes a port only when an entry starts in that gap with the
entry that was prepared before it. A ``LIST_COMMIT`` that reaches the
scheduler a few line cycles before an entry boundary does this, because the
scan starts again while the prepared entry stays valid. The word read last is
then an entry of the committed list, read for its longest windows, and the
first window of the new entry takes that entry's length. The ``switch`` run
therefore commits a one-entry list of 400 units just before class 0 opens for
160 units, while a class 0 frame of 266 line cycles waits for the 400-unit
window later in the list. With the mutant applied to a copy of the RTL, the
port 1 trials that commit 4, 5, 5, 7, 9, 9 and 10 line cycles before the
opening see a window of 400, the frame starts there and runs into the closed
entry, and the run fails 14 checks. Without the mutant the run passes, and
the mutant check in CI now catches it in this run.

The mailbox guard of the list macro of ports 2 and 3 used to stand in this
list, on the reasoning that its set value never acts. The mutant inverts the
guard's whole next state, however, so an idle guard holds back every new
mailbox request for a cycle and then admits it only in every second cycle.
List reads of ports 2 and 3 then take one wait state more than those of ports
0 and 1 at three of the four clock phases, which the ``ahb`` run now checks.

The clamp mutant shows only when the switched supply is really lost. The bench
cannot force that state. The sign-off's bench rules forbid any reference into
``dut``, and its mutant check simulates the RTL flattened by Yosys, in which
the datapath registers have lost their names and only kit cells such as the
clamps keep theirs. The power-cycle check in ``checks/`` covers it on the
netlist instead, where every block output must stay known while the datapath
is off. On a copy of run route11's final netlist with the enable of the nine
port 0 GMII clamps tied high, it fails with 415 unknown output samples while
asleep, and the unchanged netlist passes.

Both mutants were also simulated in lockstep with the unmutated design, on the
netlist that the mutant check simulates, with every block output compared every
0.5 ns. Besides the nine runs, the extra cases were these:

* a line reset with ``line_clk`` stopped from before the assertion until
  after the release, while port 2 held frames behind closed gates, and one
  with the clock stopped only around the release
* ``fabric_rst_n`` while asleep, and a line reset while asleep with
  ``line_clk`` stopped
* test mode entered while asleep with line and fabric captures, left by
  Test-Logic-Reset while asleep and at eight points of a wake

In these cases the fabric-up copy differed from the unmutated one for
14.7 us in all and the clamp enable for 15.1 us, and no output differed in
any run.
