.. ===========================================================================
.. top_route6.rst : top on early-arc views, stopped at global route
.. ===========================================================================

======================================
Run route-6 of the top
======================================

1 Purpose
=========

Run route-5 signed off open on slew, and flat timing failed on hold out of
the slices. This run was to close both at their cause: the slice's views
with an early clock-to-output arc per output, so that the top's hold repair
sees what flat timing sees, and the top's flow repairing slew to 250 ps
instead of the kit's 320 ps. It was built with the flow at commit
``add9bf2`` (``make eco-gds LEVEL=dsc_top NUM_THREADS=8``) on the slice's
database of its run route-3, whose ECO stage ran again without a change
(setup +23.0 ps, hold +6.6 ps, 0 swaps). The run stopped at global route on
the stage's -20 ps setup floor.

2 Views
=======

The views of route-3 and route-5 came from ``7_eco`` with placement
estimates, since ``abstract.tcl`` extracted only a ``6_*`` source. With
extraction the slice's clock pin reads 176.5 ps (earliest) and 228.8 ps
(latest) of insertion at SS, against 213.7 and 274.8 ps before, and
``reg_rdata[17]`` leaves the slice between 306.5 and 326.3 ps after its
clock pin, against 375.9 ps in the old view's only arc.

``tools/view_arcs.py`` then sets each output's arc to the slice's own latest
arrival and adds a twin at its earliest, and compares every port of each
view, as sta reads it, with the slice's own timing. The model as written
(before the change) failed that comparison by up to +47.3 ps on the late
arrivals (the ``sym_weight`` outputs) and +25.0 ps on the early ones. The
finished views pass at every corner.

=======  ======  =====================================================
Corner   Arcs    Largest difference from the slice's own timing (ps)
=======  ======  =====================================================
SS       520     0.0 (setup, hold, early and late)
TT       520     0.0
FF       520     0.0
=======  ======  =====================================================

The slice's LEF and models did not change when the slice's ECO stage ran
again (byte-compared in a scratch run).

3 Stages
========

The flow's own figures are given in the following table, against route-5.

=====================  ==============  ==============  ==============
Figure                 placement       clock tree      global route
=====================  ==============  ==============  ==============
setup WNS at SS        +172.2 ps       +59.6 ps        -569.3 ps
hold WNS at FF         -19.7 ps        +8.0 ps         -398.5 ps
cells                  15,505          17,378          17,999 after
                       (14,977)        (16,723)        repair (16,793)
hold buffers                           958 (812)       1,419 (882)
=====================  ==============  ==============  ==============

With the early arcs the top's own timing sees the paths out of the slices
from placement on (-19.7 ps at FF, route-5 -6.4 ps), and the clock stage's
hold repair took 958 buffers. The repair at placement, now to 250 ps, put
142 buffers on 36 nets.

Global routing needed 34 extra iterations to clear overflow (route-5: 6).
The congestion report names one place, the mouth of the channel between
``u_slice_1`` and ``u_slice_2`` at the spine (x 277 to 282 um, y 110 to
123 um), with the clock nets of the aggregator's FIFO ``g_fifo[1]`` and the
scan links. Cells in the 35 by 35 um window round it cover 394.6 um2 after
the clock stage, against 378.9 um2 in route-5 after its whole global-route
repair: 180 placement buffers (141) and 127 clock cells (106). The detours
put long nets on M1 to M3. Before repair the worst setup path at SS ran
through a ``BUFx2`` (``place3236``) driving 81 fF and an ``INVx1`` with
815 ps of output slew and 1.36 ns of delay (-569.3 ps), and a clock leaf of
``u_reg_master``'s gated clock reached ``g_link[0].u_link.master_write``
with 1.75 ns of slew (-398.5 ps of hold at FF). The repair made setup worse
(-899.0 ps), and the stage stopped:

::

  Error: grt.tcl, 50 grt: setup WNS -899.0 ps at global route is below the floor of -20.0 ps

4 Probes on route-5
===================

The checks written for this run were tried on route-5's database and
sign-off results first.

Flat timing (``tools/check_flat_timing.py``, now at SS, TT and FF) failed,
as before, on hold out of the slices (-43.0 ps at SS, -36.5 ps at TT,
-32.8 ps at FF), and now also on the 6 ps margin at the slice edge and on
clock slew. Of 33,952 clock network pins, 41 read over 60 ps at SS: the
first buffer on the ``clk`` port's net (87.5 ps, 93 um from the pin), the
root buffer fed from the last root delay buffer 89 um away (86.4 ps), six
clock-gate inputs of ``g_fifo[5]`` (up to 76.8 ps), 27 leaf-buffer inputs
(60.3 to 71.8 ps), and inside every slice the root buffer behind the
correlator's ``g_store[2]`` gate (66.1 ps, an ``ICGx1`` in RVT driving a
``BUFx12f``). At TT the worst is 81.3 ps and at FF 79.9 ps, at the root
buffer.

The ECO stage's new steps were run on a copy of route-5's final database.

* Clock drivers to a faster flavour: 35 of the top's pins over 60 ps before,
  27 after 8 swaps. The port buffer, the root and the channel gates stay
  over, so the tree itself must change (section 5).
* Slew: 25 pins over 320 ps at SS and 7 at FF before repair. 13 were over
  the repair's 300 ps after the ``repair_design`` pass (RSZ-0034) and 21 nets
  were routed again. The router's first pass over the whole top took about
  30 minutes on 4 threads, stopped on a pin without access point
  (DRT-1231) on an untouched net, and after the retry ended its first pass
  with 1,463 violations. A slew repair on the routed top is therefore no
  short step, and the repair belongs before routing.
* The slice's own clock-gate swap (``ICGx1`` RVT to LVT, 66.1 to under
  60 ps) left the slice's hold at +6.4 ps, but changes the slice's LEF, so
  it waits for a build of the top on it. The ECO stage applies the clock
  swaps at the top only.

The drop at the slice pins' far ends (design review D4) was measured on
route-5's sign-off database with ``tools/check_ir_pin_ends.py``: at most
0.958% of the top's share at any crossing of a top M7 strap with a slice
M6 pin (``u_slice_0``, VSS), 1.646% with the slice's own 0.689%, against
3%. Its cross-check reproduces sign-off's own figure (1.687%) to 0.001%.

5 Next
======

The congestion at the channel mouths is the cause to fix before the next
route, together with the clock tree's long spans:

* hold out of the slices, now seen, to be repaired with less area at the
  channel mouths (the slices' tap target, which balances on the midpoint
  of the slice's insertion, can move toward its earliest register);
* the clock stage to hold every clock network pin, not only register clock
  pins, to its slew target: the port's first buffer at the pin, and relays
  on spans over about 60 um;
* two global-route probes from placement were started on this run's flow:
  without the 250 ps slew target, and with 15% of capacity adjustment
  instead of 20%.
