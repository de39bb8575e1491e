.. ===========================================================================
.. top_route7.rst : top at 15% global-route adjustment, GDS and sign-off
.. ===========================================================================

======================================
Run route-7 of the top
======================================

1 Build
=======

Run route-6 stopped at global route on congestion at the mouth of the
channel between ``u_slice_1`` and ``u_slice_2`` (``runs/top_route6.rst``).
Global routing was first tried alone on route-6's clock-tree database, at
15% capacity adjustment instead of 20%. That cleared overflow in 10 extra
iterations (route-6: 34), with -8.1 ps of setup and -10.7 ps of hold at FF
before repair and +52.6 ps and -4.1 ps after. The top was then built again
from its floorplan with the flow at commit ``5d65304`` (``make eco-gds
LEVEL=dsc_top NUM_THREADS=8``), on the slice's views with early arcs. Its clock-tree
database is byte for byte route-6's, since only global routing's setting
changed.

2 Stages
========

The flow's own figures are given in the following table.

=====================  ==============  ==============  ==============
Figure                 clock tree      global route    repaired
=====================  ==============  ==============  ==============
setup WNS at SS        +59.6 ps        -8.1 ps         +52.6 ps
hold WNS at FF         +8.0 ps         -10.7 ps        -4.1 ps
hold WNS at SS         +20.2 ps                        +19.5 ps
cells                  17,378          17,378          17,533
hold buffers           958             958             1,104
=====================  ==============  ==============  ==============

Global routing used 9.50% of the capacity with no overflow. Detailed
routing went from 12,024 markers to 2,560, 1,665, 202, 17 and 10 in its
first six passes, held at 10 for two more (an end-of-line rule on M5, metal
spacing on M3 to M5, shorts on M2, M3 and M5), and reached 0 in its
"stubborn tiles" pass, in 2 hours 8 minutes on 8 threads. The final stage
read +58.6 ps of setup at SS and +5.7 ps of hold at FF (+28.6 ps at SS) on
the extracted wires.

The ECO stage found 3 pins over 320 ps at SS (24 on route-5). Its
``repair_design`` put no buffer on them, and its first version then sent
the router over the whole top with nothing to route. That run was stopped,
and the stage now routes only where a net changed and puts back the fill
it took out. The clock step swapped 14 drivers of clock nets to a faster
flavour, which left 41 of the top's clock pins over 60 ps (54 before). Setup
ended at +57.9 ps and hold at +5.8 ps.

3 Sign-off and own checks
=========================

``signoff run signoff/dsc_top.toml -j 8 --record`` gave **SIGNOFF OPEN**:
28 checks passed, and ``electrical`` fails on 3 pins over 320 ps at SS
(worst 331.9 ps at ``_13341_/B2``) under its pending row. ``slack`` passed
all 36 items: setup +57.9 ps at SS in func and +557.1 ps in shift, hold
+6.7 ps at FF in both modes and +28.6 ps at SS. The static drop is 1.69%,
power on the workload 195.4 mW at TT, DRC 0 on 185 of 924 windows (151,694
markers in rules that stock blocks break too), LVS clean, mutants 90% of
all and of control, coverage 97.9% of lines and 95.2% of branches, clock
slew 48.1 ps at register clock pins and port skew 37.7 ps.

The project's own checks on the same database are given in the following
table.

=================================  ============================================
Check                              Result
=================================  ============================================
flat timing                        fails on clock slew only. Setup at SS
(``check_flat_timing.py``)         +23.0 ps; hold +17.6 ps at SS, +14.9 ps at
                                   TT, +6.9 ps at FF. Across the slice edge
                                   +15.1 ps at FF out of the slices (route-5:
                                   -32.8 ps) and +38.4 ps into them. 47 of
                                   33,933 clock network pins over 60 ps at SS
                                   (worst 112.3 ps, a clock-gate input of
                                   ``g_fifo[4]``), 55.3 ps at register clock
                                   pins
scan shift                         passes: 9 chains, 3,690 cycles, no wrong
(``check_scan_shift.py``)          bit
SLVT share (``vt_share.py``)       1.2% of 17,533 cells
combined IR drop                   passes: 2.376% (1.687% top, 0.689% slice),
(``check_ir_total.py``,            and 1.646% with the top's worst crossing of
``check_ir_pin_ends.py``)          a slice pin (0.958%, ``u_slice_0``, VSS),
                                   against 3%
=================================  ============================================

The worst paths of sign-off and flat timing are in
``runs/top_route7_paths.txt`` (``tools/path_excerpts.py``).

4 Probe of the clock stage
==========================

A change of the top's clock stage was tried on this run's placement in a
scratch build, to hold every clock network pin to the 52 ps target and not
only register clock pins: the ``clk`` port's first buffer, which the tree
builder's net repair places, is moved to the pin, a span whose loads lie
more than 40 um from their driver gets a relay halfway, and the upsizing
counts every clock pin. With placement wires it left 26 of 6,060 clock
network pins over 52 ps at SS, against 65 in this run's clock tree (worst
78.8 ps, a clock-gate input of ``g_fifo[0]``, against 89.8 ps), with 10
relays, 10 buffers upsized, +132.3 ps of setup and +7.9 ps of hold at FF.
The aggregator's gate inputs and the leaf-buffer inputs fed from the
channels remain, so the change is not yet in the flow.
