Run eco1: repair on run route3's routed database
================================================

Run ``eco1`` tried the repair stage ``flow/eco.tcl`` (``make eco``, commit
``a9f006f``) on run route3's routed database, with 6 threads. It is a trial:
its result was not signed off, and the stage is not yet part of ``make
signoff``.

The stage extracts the routed wires with the kit's rules, repairs design
rules, setup and hold against the extracted parasitics, legalizes the new and
resized cells with every other cell locked, routes every signal net again
from new global routes, and fills. The first attempt routed only the changed
nets and stopped while the detailed router read the database back::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4939.44, 944.58) end=(4939.68, 944.16), layer Metal2 on net net1019

==============================  ==============  ==============  ==============
Figure (slow corner, own RCX)   Before          After repair    After routing
==============================  ==============  ==============  ==============
Setup WNS (ns)                  -3.274          -1.957          -1.765
Setup TNS (ns)                  -294.1          -24.1           -88.6
Hold WNS (ns)                   -0.384          +0.030          -0.087
Design-rule violations          637             553             598
==============================  ==============  ==============  ==============

Repair resized 199 cells, swapped pins on 99 and added 930 hold buffers.
Global routing left 275 tracks of overflow (7 horizontal, 11 vertical
gcells at most), as in run route3, and detailed routing ended with 0
violations. The flow's final report on the result gives -1.765 ns setup and
-0.106 ns hold.

Two weaknesses stand:

* Design-rule repair fixed only 73 nets. With extracted parasitics read, the
  resizer has no estimate for the nets that it builds (``EST-0027``), and it
  could not rebuffer the worst net of run route3, a 320 um net in the gate
  scheduler (``RSZ-0075 makeBufferedNet failed for driver _163430_/Y``). Most
  of the 510 slew violations left are on the test mode net, which the flow
  now buffers at placement.
* Setup slack after routing is 0.19 ns better than after repair, but TNS is
  64 ns worse, since the new routes differ from the extracted ones that
  repair saw.

On run route5
-------------

The same stage ran on run route5's routed database (run ``eco2``, 6
threads, about 55 min), which has the test mode trees:

==============================  ==============  ==============  ==============
Figure (slow corner, own RCX)   Before          After repair    After routing
==============================  ==============  ==============  ==============
Setup WNS (ns)                  -2.620          -1.099          -1.902
Setup TNS (ns)                  -781.6          -9.0            -117.1
Hold WNS (ns)                   -0.280          +0.030          -0.538
Design-rule violations          852             256             214
==============================  ==============  ==============  ==============

Global routing left 127 tracks of overflow, and detailed routing ended with
0 violations in 18 min 55 s. Because every signal net is routed again, the
wires after routing are not the ones that repair saw: hold came out 0.57 ns
worse than after repair and setup 0.80 ns worse. A second round of repair
on the new wires, or routing only the changed nets, is needed before the
stage can join ``make signoff``.
