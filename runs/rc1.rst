Trial rc1: corner capacitance, long-wire repeaters and the clock fanout split
=============================================================================

Trial ``rc1`` ran the flow of commit ``bcf1dca``, with the long-wire repair
of commit ``dd621db`` in the working tree, from synthesis to global routing
on three threads (``make cts``, then the ORFS target ``grt``). It tests three
changes at the stages where they act, before any of them runs in a full run:

* ``flow/set_rc.tcl`` sets the platform's layer values for each corner with
  the capacitance scaled as the sign-off scales it (1.12 at slow, 0.88 at
  fast), so every estimate of the flow times the slow corner as the sign-off
  does (see :doc:`eco5`).
* The placement repair of constant nets also puts repeaters on every wire
  over 600 um (``repair_design -max_wire_length 600``).
* ``flow/clock_fanout.tcl`` splits clock buffers over the fanout limit after
  the tree.

Figures
-------

Run route10 is the same flow at commit ``b5e94d5``, without the three
changes, so its slacks are at nominal capacitance and are not directly
comparable.

==================================  ===========================  ===========================
Stage (slow corner)                 rc1 (scaled capacitance)     route10 (nominal)
==================================  ===========================  ===========================
Placement, long wires buffered      2,392 wires, 3,594 buffers   --
Placement, after repair (ideal)     -0.660 ns, TNS -10.0         -0.551 ns, TNS -4.8
Clock tree, after repair            -0.505 ns, TNS -18.7         -0.496 ns, TNS -48.2
Clock buffers over 8 pins           49 split, 0 left             not split
Hold buffers after the tree         1,132                        1,204
Global routing overflow             0                            9 tracks
Global routing, after repair        -0.316 ns, TNS -2.4          -0.170 ns, TNS -0.8
Hold after global routing           +0.018 ns                    +0.027 ns
==================================  ===========================  ===========================

The repeaters cost 2% of cell area at placement, and the worst placed path
moved from the time base to the port 0 selector. With 12% more wire
capacitance at the slow corner, the tree and global-routing repairs reached
about the same worst slack as route10 at nominal capacitance, with less
total negative slack after the tree, and global routing had no overflow.

The repair warned that repeaters on wires under 1,399 um add delay::

  [WARNING RSZ-0065] max wire length less than 1399u increases wire delays.

That figure is the delay-optimal spacing for strong buffers. The limit of
600 um is aimed at the weak gates that drove 1.1 mm nets in route8 and eco5,
and was not varied in this trial.

Not checked
-----------

The trial stopped after global routing: there is no detailed routing, ECO or
sign-off figure for it. Whether the repeaters shorten the long paths of
route8 and eco5 at sign-off is decided only by the next full run.
