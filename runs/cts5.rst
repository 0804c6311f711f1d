Trial cts5: a strong buffer at every always-on clock gate, on run route16's placement
=====================================================================================

Trial ``cts5`` ran the clock tree stage alone (``make do-4_1_cts``, five
threads, about 20 minutes) on run route16's placed database (commit
``d13dadd``), with the flow scripts of commit ``7130b7b`` plus the change
below. It was judged on the stage's database at the slow corner on placement
parasitics and was not routed or signed off.

Cause
-----

``flow/pre_cts.tcl`` holds the always-on clock gates where placement put
them, beside their enable logic, and the tree builder puts its first buffer
at the centre of each gate's registers, so the gate, an ``sg13g2_slgcp_1``,
drives the wire between. Run route15's worst functional hold, -0.251 ns at
the slow corner, ran from scheduler 1's ``difference_high[4]`` into the scan
input of ``u_config_sync.line_cfg[89]``, a register behind the configuration
commit gate that arrived 0.88 ns after the launching register. At sign-off
that gate drove 131.5 fF through 0.73 ns (0.83 ns of slew). On route16's
tree with placement parasitics the same gate drove 0.08 pF through 0.18 ns:
the weak gate's delay grows fastest of any stage once its wire is routed and
extracted, which the tree and the hold repair, both on estimates, cannot see.

Change
------

``flow/clock_roots.tcl`` puts an ``sg13g2_buf_16`` against the east side of
every always-on clock gate whose registers spread over more than 50 um, as
it already did for the four root and datapath gates, and moves the gate's
loads to it. The buffer creation is shared with ``flow/clock_fanout.tcl``
(``flow/clock_buffer.tcl``).

Figures
-------

76 always-on clock gates were buffered.

==========================================================  ===============  ===============
Figure, after the clock tree stage                          route16          trial cts5
==========================================================  ===============  ===============
setup WNS, TNS after the stage's repair (ns)                -0.129, -8.2     -0.129, -8.2
hold endpoints before repair, hold buffers                  846, 997         865, 1,008
``line_clk`` latency, earliest and latest register (ns)     1.416, 5.253     1.416, 5.253
commit gate ``GCLK``: load, delay (ns)                      0.08 pF, 0.18    0.02 pF, 0.11
commit gate's buffer: load, delay (ns)                      none             0.08 pF, 0.07
hold from ``difference_high[4]`` into ``line_cfg[89]``      +0.02            +0.04
==========================================================  ===============  ===============

On placement parasitics the change moves nothing at the stage's level. What
it is for, the routed delay of the gated branches, only a routed run shows;
none has been made with it yet.
