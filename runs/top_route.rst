.. ===========================================================================
.. top_route.rst : top placed, clocked and routed on the routed slice
.. ===========================================================================

==========================================
Run route-1 (top): top on the routed slice
==========================================

1 Result
========

The top was placed again on views of the routed slice, written one corner
a session without ``set_driving_cell``, then scanned, clocked and routed on
8 threads. The figures at each stage are given in the following table.
Slack comes from the flow's own session, with placement or global-route
parasitics before routing.

=====================  ==========  ==========  ==========
Figure                 placement   clock tree  global rt
=====================  ==========  ==========  ==========
setup WNS at SS        +112.3 ps   +17.0 ps    -50.4 ps
setup TNS at SS        0           0           -50.4 ps
hold WNS at FF         -9.5 ps     +8.9 ps     +3.6 ps
cells                  14,656      18,665      19,418
hold buffers                       3,070       3,803
cell area (um2)        2,779.8     3,288.4     3,367.0
=====================  ==========  ==========  ==========

Global routing ended without overflow (10.2% of the derated tracks used,
M7 at 0.3%). The stages took about 0.3 minutes for synthesis, 2 for the
floorplan, grid and global placement, 0.2 for scan, 1.2 for placement, 6.5
for the clock tree and 7.6 for global routing. Its picture of the
globally routed top was replaced by that of run ``route-2``.

Detailed routing did not finish in this run. Its violations fell as
follows, at about 7 minutes an iteration::

    [INFO DRT-0199]   Number of violations = 10777.   (iteration 0, 13 min)
    [INFO DRT-0199]   Number of violations = 1684.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 1091.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 66.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 14.      (iteration 4)
    [INFO DRT-0199]   Number of violations = 8.       (iteration 5)

The router was stopped after iteration 5 to end the run, so no routed
database was written.
Iteration 0 left most of its violations on M2 (2,010 end-of-line keep-outs,
1,557 rechecks, 1,001 shorts), in the spine where the top's cells and hold
buffers sit.

2 Slice clock taps
==================

The slices' clock pins come off the tree builder, which would otherwise
give them a macro tree of their own. The SS model gives 130.4 ps and
171.4 ps as the shortest and longest clock tree paths, so each slice pin is
wanted 150.9 ps ahead of the top registers' mean arrival. Each pin gets a
tap buffer fed from the tree net that comes nearest, with a relay buffer
halfway where the source is more than 60 um away. The arrivals after
repair are listed in the following table.

=========  ==========  ==========  ==========================
Slice      SS (ps)     FF (ps)     source
=========  ==========  ==========  ==========================
u_slice_0  217.0       137.9       root register net, 56 um
u_slice_1  231.0       148.8       first branch, 51 um
u_slice_2  243.2       164.4       root net, 157 um, relayed
u_slice_3  206.9       132.4       register net, 75 um, relayed
u_slice_4  218.7       142.3       delay net, 20 um
u_slice_5  240.2       161.9       root net, 142 um, relayed
=========  ==========  ==========  ==========================

The top registers' mean arrival is 378.7 ps at SS and 235.5 ps at FF, so
the slices' registers sit at 358 to 394 ps at SS and 219 to 251 ps at FF.
The east slices (2 and 5) are 23 ps late at SS. A first attempt that only
took sources within 80 um left them 76 to 81 ps late, because the tree
reaches the east end of the spine late.

3 Clock tree
============

The clk tree has 4,951 sinks and the hclk tree 92. The clk skew is the open
problem of this run::

    clk    ss  sinks  4951  insertion min  206.9  mean  378.5  max  439.1 ps  skew 232.2 ps
    clk    ff  sinks  4951  insertion min  132.4  mean  235.4  max  267.9 ps  skew 135.5 ps
    hclk   ss  sinks    92  insertion min  153.4  mean  156.2  max  165.3 ps  skew  11.9 ps

The FIFO entries are clocked through their own ICG wrappers, each with two
buffer levels below, and arrive about 115 ps after the ungated registers of
the same leaf. The tree builder does not balance the gated branches against
the free ones, and ``-balance_levels`` gave the same tree. The clk input
also passes two repair buffers (``wire2547``, ``wire2548``) added before the
tree, about 70 ps that every sink shares. Port registers are not yet held
within 30 ps of the mean.

4 Scan
======

The top's 4,931 clk scan flops form eight lanes along the spine, taken west
to east in groups of eight and dealt to the chains by height. Each lane is
stitched east to west and entered where the slice chains already cross the
spine, between ``u_slice_2`` and ``u_slice_3``, so top chain i runs
``scan_in[i]``, slices 0 to 2, the top lane (616 or 617 flops) and its
lockup latch, then slices 3 to 5 to ``scan_out[i]``. The 87 hclk flops
form chain 8 with a lockup latch on hclk. The eight synchronizer flops and
the reset synchronizer are not scanned.

The shift simulation passed on the netlist of the globally routed top
(``tools/check_scan_shift.py --level dsc_top``, with the slice's routed
netlist and chain file), in 13 minutes::

    chain 0: 3473 flops, inverted, 0 of 71 bits wrong (found by shifting: 3473 flops, inverted)
    chain 8: 87 flops, inverted, 0 of 3457 bits wrong (found by shifting: 87 flops, inverted)
    PASS dsc_top: 9 chains shift 3544 cycles without a wrong bit

That netlist was written with the three relay nets renamed, because the
clock tree script had given each relay net its buffer's name, which
Verilog refuses. The script now names them ``*_clock_feed``; the database
of this run still holds the old names.

5 Constraint fixes
==================

Three constraint faults showed up on the way and were fixed in the top SDC:

* Every chain ends on a lockup latch that opens on the falling edge, so
  ``scan_out`` read -321 ps against the 444 ps functional budget at
  placement. Its setup is now timed in shift mode only.
* In the flow's mode, the bound on the clk to hclk crossings outranked the
  multicycle from ``scan_en``, and repair chased -125 ps into the hclk
  flops. Those paths get the shift period in the flow's mode.
* ``scan_in[8]`` and ``scan_out[8]`` were timed against clk although chain 8
  shifts on hclk. Global routing stopped at its -20 ps floor on that path
  alone (-50.4 ps). They are now timed against hclk.

The third fix came after global routing, so detailed routing was started
from the database that global routing wrote before it stopped
(``6_grt_failed.odb``), with the corrected SDC read from then on. A clean
``make`` rebuilds the top from synthesis.

6 Open after this run
=====================

* Detailed routing, extraction, the final hold round, fill and the GDS
  with the six slices were not reached. The top was not taken through
  sign-off, so no check of ``signoff/dsc_top.toml`` has a verdict from this
  run, and ``levels`` also waits on a complete run of the slice.
* The clk tree skew of 232 ps at SS (section 3) must come down before
  port-register skew (5% of the period or 30 ps) can pass, and it also
  costs most of the 3,803 hold buffers.
* Slices 2 and 5 are clocked 23 ps late at SS against their model.
* The IR-drop sources are the 36 bumps of each rail, one point each. Feed
  points spread under each pad were not tried.
* Flat timing across both levels was not run.
