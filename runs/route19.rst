Run route19: the mended RTL, laid out (not finished)
====================================================

Run ``route19`` is one ``make signoff NUM_CORES=12`` in a clean clone of
commit ``a246352``: the RTL that mends frame growth while a descriptor queue
is full, the release order of dropped frames, fill offsets across a region
change, the descriptor FIFO's crossing on a fabric reset alone, ``STATUS``
right behind ``COMMIT``, a past base time taken during the walk after a time
step, and mPackets that ignored the gates, with the flow of ``bf7c541`` and
the ECO's new order of reading parasitics and constraints. While global
routing ran, the clone was brought forward to ``6b5c324`` and then
``543960d``, which take the clock step out of ``make eco`` and change only the
ECO's recipe, the bench, documents and records, none of which the stages
that had run read.

The run had not left global routing when the session that started it had to
end, so it has no routed database, no ECO and no sign-off. Its stages
through global routing, and the same stages of route18 (the RTL of
``bf7c541`` with the same flow), are below.

Figures by stage
----------------

Slacks are at the slow corner in ns, from the flow's repair tables and logs.

==============================  ==========================================  ============================================
Stage                           route19                                     route18
==============================  ==========================================  ============================================
Synthesis                       181,975 cells, 18,813 flip-flops            175,758 cells, 18,561 flip-flops
                                                                            (route19p, the same RTL and flow)
After detailed placement        -0.558 legalized (TNS -12.5), -0.050        -0.164 legalized (TNS -1.7), -0.079
                                (TNS -0.3) after the repair                 (TNS -0.3) after the repair
Clock tree, after repair        -0.332, hold +0.030 (1,389 hold buffers)    -0.048, hold +0.030 (1,504 hold buffers)
Global routing, before repair   -1.496, TNS -141.1, 1,186 endpoints         -1.270, TNS -189.6, 766 endpoints
Global routing, stage's repair  -0.198 by its table (-1.603 read after)     -0.053, TNS -0.4
Global routing, fresh route     -2.397, TNS -52.8, hold -0.213              -0.757, TNS -3.8, hold -0.033
Global routing, repair call 1   -0.182, TNS -2.3, hold +0.019               -0.001 after the repair calls
Overflow at global routing      7 (Metal4 5, Metal5 2)                      0
==============================  ==========================================  ============================================

Global routing took from 00:21 to past 02:15 on twelve threads, where
route18's whole flow to GDS took 79 minutes on ten. Most of it was the
stage's first repair, which worked through 1,186 endpoints for about 2,500
iterations and stood at -0.6 ns for most of them.

The new critical paths are in the gate scheduler. On the clock tree of this
run, ``g_scheduler[3].u_gate_scheduler.gate[36]`` is reached from the
``generation`` register through about 30 cells, among them a chain of 21
``sg13g2_buf_1`` that an earlier repair left on the path, at -0.224 ns by the
placement estimate. On route19p's tree (``bf7c541``) the worst path to the
same endpoint starts at ``next_new_list`` and meets timing by 0.201 ns. The
scheduler's mend for a past base time after a step adds the decision time to
the switch time register and a compare at the last entry of the running
list, and the global routing repair's worst endpoints were then the gate,
``settle_limit`` and ``update_high`` registers of the schedulers.

The chain, not the new logic, made that path fail: the tree stage's setup
repair had inserted it (it is absent from the placed database), and without
its 2.3 ns the path meets timing. Run route20 (:doc:`route20`) removes such
chains after every setup repair from the tree on.

Not run: detailed routing, the ECO, the sign-off, the own checks on the final
netlist and the views. The layout, figures and taps of route18 (the RTL of
``bf7c541``) are the latest complete ones, and they are not of the present
RTL.
