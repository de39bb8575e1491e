.. ===========================================================================
.. top_route9.rst : trial of driver copies beside their drivers
.. ===========================================================================

======================================
Trial run route-9 of the top
======================================

1 Build
=======

Route-9 is the fourth attempt at the clock slew that flat timing reads on
route-8: 13 of 33,952 clock network pins over 60 ps at SS, worst 96.2 ps
at ``clock_copy_5/A`` (``runs/top_route8.rst`` section 2). The cause found
there: the clock stage placed each copy of a driver at its far loads'
centroid and fed it from the driver's input net, so that net ran 85 to
88 um to the copy, and the copies' inputs and their parents' inputs read
up to 96.2 ps with the routed wires, where the placement wires had read
under 52 ps.

In route-9 each copy stands beside its driver, and a side whose centroid
lies a span (40 um) or more away is fed through a relay halfway; a driver
left with no near load keeps its last side the same way instead of moving
to it. The change to ``flow/scripts/cts_dsc_top.tcl`` is kept, as ``git
diff`` wrote it, in ``runs/top_route9_cts.diff``. It was built whole, from
synthesis, in a worktree of commit ``22c8f8b`` with that change, the same
slice views as route-8, and the top on 10 threads instead of 8 (``make
eco-gds LEVEL=dsc_top``, 3 h 20 min). It is not the flow of the landing
commit, which still builds route-8.

2 Stages
========

The flow's own figures are given in the following table, with route-8's
beside them.

==========================  ==================  ==================
Figure                      route-8             route-9
==========================  ==================  ==================
clock stage: relays,        10, 10              21, 10
copies
clock stage: setup at SS    +123.7 ps           +132.9 ps
global route: extra         12                  16
iterations
global route after repair:  -0.5 ps, -9.0 ps    +54.9 ps, -3.2 ps
setup at SS, hold at FF
detailed route: markers     12,675 to 0 in 8    12,551 to 0 in 9
                            iterations,         iterations, 2 h 30 min
                            2 h 14 min          (30 left for three
                                                iterations)
final: setup, hold at FF    -11.5 ps, -12.1 ps  +60.2 ps, -0.9 ps
ECO: setup, hold            +16.5 ps, +2.3 ps   +60.2 ps, +0.7 ps
                                                (2 swaps)
==========================  ==================  ==================

The clock stage made the same ten copies as route-8, now with eleven
relays more, one on each copy's far side and one on the side that
``clkbuf_3_0_0_clk_regs`` keeps. Ten threads did not shorten detailed
routing: its last iterations held 30 markers and ran on few workers.

3 Clock slew
============

The top's clock network pins were read with the routed wires of the ECO
stage at SS (a session of OpenROAD on ``7_eco.odb`` and ``7_eco.spef``
with the flow's ``func`` constraints, the same reading that gives route-8
its 13 pins at 96.2 ps, as flat timing reads them):

* route-8: 13 pins over 60 ps, worst 96.2 ps at ``clock_copy_5/A``; 52
  over 52 ps of 6,070.
* route-9: 3 pins over 60 ps, 36 over 52 ps of 6,081. The copies' inputs
  and their parents no longer appear. The three left are aggregator FIFO
  gates: ``g_fifo[0].g_entry[6]`` at 67.5 ps and ``g_fifo[4].g_entry[14]``
  and ``[12]`` at 64.1 and 63.9 ps, each the far load of a relay
  (``clock_relay_span_2``, 68 um, with its other loads at 16 to 27 um;
  ``clock_relay_span_16``, 70 and 72 um, with the other at 31 um). The
  ECO stage's clock-driver swap took both relays to SL and left them.

The next step follows from this: the relays' own spans are judged by the
placement wires' slew estimate, which reads them under 52 ps, so a rule on
distance alone (no clock load further than the span from its driver) would
split these three too.

4 Sign-off
==========

``signoff run signoff/dsc_top.toml -j 8`` ran in the worktree on this
database, with the base slice's sign-off run of commit ``984f35a`` beside
it, and gave SIGNOFF FAIL on ``record`` alone, with 28 checks passed:
setup +60.2 ps at SS against the recorded +16.5 ps of route-8, which is
the build that the record holds (``record`` compares the figures with
``runs/signoff.csv`` within its tolerance). ``lock`` was not applicable
there, since the worktree has no locked limits beside it; its copies in
``signoff/`` are those of the landing commit. Hold +0.7 ps at FF, DRC 0 on
185 of 924 windows, LVS clean, 195.65 mW, clock slew and port skew within
their limits at the register pins.

Flat timing (``check_flat_timing.py``) on the same database failed on
clock slew alone: 3 of 33,963 clock network pins over 60 ps at SS
(67.5 ps), 1 at TT (64.5 ps) and 1 at FF (64.6 ps): the gate of
``g_fifo[0].g_entry[6]`` at every corner, and at SS also the two gates of
``g_fifo[4]`` named in section 3. Setup +23.0 ps
at SS (the slice's own), hold +0.7 ps at FF; across the slice edge
+42.5 ps into the slices and +15.2 ps out of them at FF, against 6 ps.

Against route-8 the trial cuts the pins over 60 ps from 13 to 3 at SS and
the worst from 96.2 to 67.5 ps, keeps setup (+60.2 against +16.5 ps) and
every sign-off check, and leaves 1.6 ps less hold at FF (+0.7 against
+2.3 ps). It does not close the item. A build of the flow with it, and
with the distance rule of section 3, would be a fifth attempt.
