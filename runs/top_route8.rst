.. ===========================================================================
.. top_route8.rst : top rebuilt with relays and copies on clock spans
.. ===========================================================================

======================================
Run route-8 of the top
======================================

1 Build
=======

Route-7 left three pins over the 320 ps slew limit at SS and 47 clock
network pins over 60 ps (``runs/top_route7.rst``). Three changes were put
into one rebuild of the top from its floorplan (``make eco-gds
LEVEL=dsc_top NUM_THREADS=8``):

* The slice's ECO stage now swaps drivers of clock nets over 60 ps, as the
  top's did. It moved the correlator's ``g_store[2]`` gate from ICGx1 R to
  L, which left no slice clock pin over 60 ps and the slice's hold at
  +6.4 ps (its own margin is 6 ps). The slice signs off again with SIGNOFF
  PASS (28 checks), and its views were rebuilt on it.
* The top's clock stage moves the ``clk`` port's first buffer to the pin,
  puts a relay halfway on a span whose loads' centroid lies over 40 um
  from its driver, gives loads beyond 40 um on either side of a driver a
  copy of that driver at their centroid, and sizes for every clock pin.
* The top's ECO stage repairs slew by moving each driver of a miss to a
  faster flavour of the same footprint, so that no wire changes. Route-7's
  misses sit on nets that global routing sent round the spine (``net3125``
  ran 270 um for a 104 um span), and a buffer there needed the router over
  the whole top: a trial left 459 violations after two passes and 50
  minutes.

A first version of the clock change, tried on route-7's placement, put one
copy at the centroid of loads on both sides of its driver, 12 um from it,
and its gates read 81.7 ps. Far loads are now split at the driver, and the
sizing runs again after legalization. The build then started from its
floorplan again at commit ``be53ed7``.

2 Stages
========

The clock stage made 10 relays and 10 driver copies and moved one driver
80 um to its far load. Its count after legalization gave no clock pin over
52 ps with placement wires, but its closing report reads 85.1 ps at
``clock_copy_2/A``: the copies for single far gates hang 85 to 88 um from
their parent's net, and the sizing did not see them. Hold repair at the
clock stage ended at +10.0 ps in the resizer and at -25.0 ps at FF after
the legalization that follows it.

The flow's own figures are given in the following table.

=====================  ==============  ==============  ==============
Figure                 clock tree      global route    repaired
=====================  ==============  ==============  ==============
setup WNS at SS        +123.7 ps       +108.6 ps       -0.5 ps
hold WNS at FF         -25.0 ps        -40.7 ps        -9.0 ps
hold WNS at SS         -22.4 ps        -35.2 ps        +18.3 ps
cells                  17,015          17,015          17,705
hold buffers           576             576             1,252
=====================  ==============  ==============  ==============

Global routing used 9.48% of the capacity with no overflow, after 12
extra iterations. Detailed routing went from 12,675 markers to 2,433,
1,855, 288, 22, 10 and 10, and to 0 in its stubborn-tiles pass, in 2 hours
14 minutes on 8 threads. The final stage read -11.5 ps of setup at SS and
-12.1 ps of hold at FF on the extracted wires.

The ECO stage found no pin over 320 ps at SS or FF. Its clock step swapped
six drivers and left 13 of the top's clock pins over 60 ps (21 before,
route-7: 41), all at the copies' inputs, at the inputs of the two buffers
whose loads they took, and at three aggregator gates. Its setup swaps
brought setup to +16.5 ps. The one hold miss left ran from
``crossbar_chip_i[34]`` through one inverter already in R, so the stage
now may slow a flop at the top and counts a swap that raises the total
negative slack. It swapped five cells for hold and reported -3.9 ps at FF
on ``fec_ready[1]`` into ``u_port_1``, an input path whose reference
register the constraints choose when they are read, before the stage's
swaps.

=============================  ==============  ==============
Figure                         route-7         route-8
=============================  ==============  ==============
pins over 320 ps at SS         3               0
top clock pins over 60 ps      41              13
slice clock pins over 60 ps    1 per slice     0
setup WNS at SS (ECO)          +57.9 ps        +16.5 ps
hold WNS at FF (ECO)           +5.8 ps         -3.9 ps
=============================  ==============  ==============

3 Sign-off and own checks
=========================

The first sign-off run of route-8 failed ``electrical`` only because
nothing was left under its pending row, which was then removed.
``signoff run signoff/dsc_slice.toml -j 3 --record`` on the slice with its
new ECO stage and ``signoff run signoff/dsc_top.toml -j 8 --record`` on
route-8 both gave **SIGNOFF PASS** (28 and 29 checks). At the top,
``slack`` passed all 36 items: setup +16.5 ps at SS in func and +550.1 ps in
shift, hold +2.3 ps at FF in both modes (``crossbar_chip_q[11]`` into
``crossbar_chip_i[33]/SI``) and +17.1 ps at SS. ``electrical`` found no pin
over the slew limit. The static drop is 1.69% (VSS, over ``u_slice_0``),
power on the workload 195.6 mW at TT, DRC 0 on 185 of 924 windows (151,671
markers in rules that stock blocks break too), LVS clean, clock slew 46.0 ps
at register clock pins and port skew 20.2 ps.

The project's own checks on the same database are given in the following
table.

=================================  ============================================
Check                              Result
=================================  ============================================
flat timing                        fails on clock slew only. Setup at SS
(``check_flat_timing.py``)         +16.5 ps; hold +17.1 ps at SS, +9.6 ps at
                                   TT, +2.3 ps at FF. Across the slice edge
                                   +18.1 ps at FF out of the slices and
                                   +39.7 ps into them. 13 of 33,952 clock
                                   network pins over 60 ps at SS (worst
                                   96.2 ps, ``clock_copy_5/A``), 8 at TT and
                                   FF, 53.9 ps at register clock pins
scan shift                         passes at both levels: the slice's 8
(``check_scan_shift.py``)          chains in 563 cycles, the top's 9 chains in
                                   3,690 cycles
SLVT share (``vt_share.py``)       1.1% of 17,705 cells at the top, 4.0% of
                                   31,131 at the slice
combined IR drop                   passes: 2.376% (1.687% top, 0.689% slice),
(``check_ir_total.py``,            and 1.646% with the top's worst crossing of
``check_ir_pin_ends.py``)          a slice pin (0.958%, ``u_slice_0``, VSS),
                                   against 3%
=================================  ============================================

The worst paths of sign-off and flat timing are in
``runs/top_route8_paths.txt`` (``tools/path_excerpts.py``).

4 Open
======

The clock pins left over 60 ps are the inputs of the copies that the clock
stage made for single far gates of the aggregator's FIFO entries (copies 2
to 5, 44 to 88 um from the buffers whose loads they took), the inputs of
those two buffers, and three gates. The stage's sizing, which ran on its
own placement estimates, read them under its 52 ps target, while its
closing clock report read 85.1 ps at ``clock_copy_2/A``. This run is the
third attempt at the clock pins that the tree builder leaves, and the miss
stands in ``signoff/pending`` with these figures.
