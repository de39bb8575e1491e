.. ===========================================================================
.. top_route11.rst : the top timed with both revisions' slices
.. ===========================================================================

======================================
Run route-11 of the top
======================================

1 Change
========

Route-11 is the top of commit ``dd62630``, built by ``make eco-gds
LEVEL=dsc_top`` on 8 threads. It takes two changes:

* Trial route-10's clock stage (``runs/top_route10.rst``; the change of
  ``runs/top_route10_cts.diff``, applied as it stood): every clock net
  with a load more than one span (40 um) from its driver is split, the tree
  is routed globally inside the clock stage and sized once more on those
  routes, and a ``BUFx16f`` still over 52 ps hands half its loads to a
  copy beside it.
* The final revision's top is the base's routed top read with the final
  slice's views, so the base top's clock tree, global route and ECO stages
  now time the top with both revisions' slices: two more corners,
  ``ss_final`` and ``ff_final``, take the kit's SS and FF cells with the
  final slice's views (``flow/settings/dsc_top.tcl``, ``CORNERS`` in the
  ``Makefile``). On route-10 the top's repair had seen the base slice's
  views only; the final slice's inputs ask for 85 to 91 ps of hold after
  its clock pin at FF where the base's ``chip_q`` and ``reg_wdata`` inputs
  ask for 35 to 51 ps, and the final top's ECO stage left hold at -2.1 ps.

Before the build, route-10's own global routes (``6_grt.odb``) and its
routed database (``7_eco.odb`` with ``7_eco.spef``) were read in OpenROAD
with the four corners and the flow's ``func`` constraints:

==========================  ====================  ====================
Hold at FF                  global routes         routed
==========================  ====================  ====================
base views (``ff``)         +4.4 ps, 32           +3.7 ps, 64
                            endpoints under       endpoints under
                            10 ps, none under 0   10 ps, none under 0
final views (``ff_final``)  -11.2 ps, 66 under    -10.2 ps, 90 under
                            10 ps, 10 under 0     10 ps, 5 under 0
==========================  ====================  ====================

Setup at SS read the same with either view (+73.0 ps and +60.0 ps), its
worst paths lying inside the top.

Synthesis, floorplan, power grid and placement ran again, the top's
settings having changed, and gave route-8's ``1_synth.v``, ``3_pdn.odb``,
``4_gpl.odb`` and ``4_place.odb`` byte for byte (md5).

2 Stages
========

==========================  ==================  ==================
Figure                      route-10 (trial)    route-11
==========================  ==================  ==================
clock stage: relays,        68, 38              68, 38 (37 on long
copies                                          spans, 1 split on
                                                global routes)
clock stage: hold buffers   903                 962
and setup, hold at FF       +101.4 ps, +8.7 ps  +101.4 ps, +8.7 ps
global route: extra         32                  14
iterations, overflow        0                   0
global route after repair:  +73.0 ps, +4.4 ps   +71.3 ps, +7.1 ps
setup at SS, hold at FF
hold at FF with the final   -11.2 ps            +5.3 ps
views, global routes
detailed route: markers     12,439 to 0 in 9    11,948 to 0 in 9
                            iterations,         iterations,
                            1 h 47 min on 6     1 h 49 min on 8
                            threads             threads (CI ran
                                                beside it)
final: setup, hold at FF    +60.0 ps, +3.7 ps   +51.6 ps, +2.7 ps
ECO: setup, hold (every     +60.0 ps, +3.7 ps   +51.6 ps, +2.7 ps
corner), swaps              (base views), 0     (all four corners),
                                                0
==========================  ==================  ==================

The clock stage took 55 minutes with four corners. Its global routes read
the top's clock pins at most 52.2 ps at SS (at aggregator FIFO gate
buffers), against 58.8 ps on route-10's. The ECO stage found no slew over
320 ps and no clock network pin over 60 ps in any of the four corners.

The final revision's top, ``make final-top`` on route-11 (run
``final-top-3``), ran its ECO stage against the final slice's views:
setup +51.6 ps at SS and hold +2.7 ps at FF before and after, 0 swaps
(route-10: hold -10.2 ps before, -2.1 ps after 5 swaps).

3 Sign-off
==========

The slices were signed off again at commit ``dd62630`` before the tops,
on their unchanged databases, each with ``--record`` (the recorded figures
did not change): ``signoff run signoff/dsc_slice.toml -j 4`` gave SIGNOFF
PASS with 28 checks, and ``signoff/dsc_slice_final.toml`` SIGNOFF PASS with
29.

A release run of the base slice's sign-off (``signoff run
signoff/dsc_slice.toml --release -j 6``), which runs every check and allows
nothing pending, gave SIGNOFF PASS with 29 checks, ``record`` among them.
After the tops' figures were recorded, release runs of both tops'
sign-offs (``--release -j 5``, side by side) gave SIGNOFF PASS with 30
checks at the base top and 31 at the final top, ``record`` passing.

``signoff run signoff/dsc_top.toml -j 6 --record`` on route-11 gave
**SIGNOFF PASS**, 29 checks passed (``record`` wrote its figures to
``runs/signoff.csv``): setup +51.6 ps at SS, hold +2.7 ps at FF, register
clock pins at most 41.7 ps, port-register skew 54.4 ps (route-8: 20.2 ps;
the limit is 5 % of the period, 55.6 ps), 196.1 mW, wire length
250,495 um, DRC 0 on 185 of the die's 924 windows, LVS clean, IR drop
1.69 %, mutants 90 % of all and 90 % of control.

``signoff run signoff/dsc_top_final.toml -j 6 --record`` on
``final-top-3`` gave **SIGNOFF PASS**, 30 checks passed: setup +51.6 ps,
hold +2.7 ps at FF with the final slice's views, 199.0 mW, IR drop 1.71 %,
mutants 87 % and 95 %.

4 Flat timing and the other checks
==================================

``tools/check_flat_timing.py`` (the top with its own revision's slices'
netlists and parasitics) **passes** on both revisions in all six mode and
corner sessions:

==========================  ==================  ==================
Figure                      base (route-11)     final (final-top-3)
==========================  ==================  ==================
setup at SS                 +23.0 ps (the       +1.7 ps (the final
                            slice's own)        slice's own)
hold at FF                  +2.6 ps             +2.6 ps
hold across the slice edge  +30.5 ps into the   +20.0 ps into the
at FF (6 ps asked)          slices, +11.8 ps    slices, +10.7 ps
                            out of them         out of them
clock network pins, worst   58.2 ps at SS,      58.6 ps at SS,
                            51.0 ps at TT,      53.5 ps at TT,
                            50.1 ps at FF, of   52.5 ps at FF, of
                            34,038; none over   37,170; none over
                            60 ps               60 ps
==========================  ==================  ==================

The worst clock network pins of both revisions lie inside ``u_slice_0``
(route-8: 13 top pins over 60 ps, worst 96.2 ps at ``clock_copy_5/A``).

Combined IR drop (``tools/check_ir_total.py``): 2.376 % on the base
revision and 1.646 % along the slice pins (``u_slice_0`` VSS), and
2.415 % and 1.738 % on the final, against 3 %; the top's drop at its slice
pin crossings 0.958 % and 1.037 %. SLVT share at the top 1.1 % of 17,620
cells (``tools/vt_share.py``). Scan shift at the
top (``tools/check_scan_shift.py --level dsc_top``): 9 chains shift 3,690
cycles without a wrong bit, and 3,978 cycles through the final slices. ``make handoff`` wrote the hand-off views of
both revisions; each top timing model's 1,329 arcs per corner agree with
the top's own timing within 0.0 ps. Worst paths of the sign-off and flat
runs of the base revision are in ``runs/top_route11_paths.txt``
(``tools/path_excerpts.py``).

5 What it leaves
================

Route-11 closes the clock slew of both revisions and the final top's hold,
with every level signed off on one build of one commit. The clock stage
now takes 55 minutes, and the base top waits for the final slice's views,
so ``make signoff`` from an empty build folder is expected to take about
5 hours against 3 h 50 min for ``signoff-all-1``. The tree's six slice
pins now lie 305 to 367 ps from the ``clk`` port at SS (route-8: 255 to
296 ps), since the relays and copies come after the slices' balancing,
and the port-register skew stands at 54.4 ps of the 55.6 ps allowed.

The 54.4 ps above is the port-register skew of ``clk`` in shift mode at
SS, whose bar is 500 ps. In func at SS the sign-off of the same top
database with the 1.1 slices' views reads 16.8 ps of the 55.6 ps allowed
(run ``top-eco-1``, ``runs/eco_5_1_1.rst``).
