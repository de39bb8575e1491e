.. ===========================================================================
.. top_route10.rst : trial of a distance rule and sizing on global routes
.. ===========================================================================

======================================
Trial run route-10 of the top
======================================

1 Build
=======

Route-10 is the fifth attempt at the clock slew that flat timing reads on
route-8 (13 of 33,952 clock network pins over 60 ps at SS, worst 96.2 ps).
Route-9 (``runs/top_route9.rst``) left 3 pins over 60 ps, each the far load
of a relay 68 to 72 um away, which the clock stage's placement wires had
read under 52 ps.

The clock pins were first read on the global routes of route-8 and route-9
(OpenROAD on each ``6_grt.odb``, ``estimate_parasitics -global_routing``,
the flow's ``func`` constraints at SS), to learn whether global routes
foretell the routed figures:

==========================  ===================  ===================
Figure at SS                route-8              route-9
==========================  ===================  ===================
pins over 60 ps, global     over 20, worst       3: 79.5, 79.2 and
routes                      110.7 ps             60.5 ps
pins over 60 ps, routed     13, worst 96.2 ps    3: 64.1, 63.9 and
(``7_eco.spef``)                                 67.5 ps
==========================  ===================  ===================

The global routes named every pin that routing left over 60 ps, mostly
high, once 7 ps low. The clock stage's own check reads placement wires on
M5 (``set_wire_rc -clock -layer M5``), while the router puts the clock on
M4 to M7. Three changes to ``flow/scripts/cts_dsc_top.tcl``, on top of
route-9's, were judged on the global routes of the stage after them, in
this order:

* route-10a: a distance rule, a net split when a clock load lies more than
  one and a half spans (60 um) from its driver: 35 relays, 19 copies; 0
  pins over 60 ps on the global routes, worst 59.9 ps (registers of
  ``g_link[0]``, 9 loads to 56 um) and 57.3 ps at copies' inputs on a
  ``BUFx16f`` net of 8 loads within 36 um.
* route-10b: the rule at one span (40 um), and the tree routed globally
  inside the clock stage and sized once more on those routes: 68 relays,
  37 copies, 2 buffers upsized on the routes; worst 54.0 ps on the global
  routes.
* route-10c, the one built: also a ``BUFx16f`` still over 52 ps on those
  routes hands half its loads, split at the median of their wider spread,
  to a copy beside it (1 copy); worst 58.8 ps on the global routes, at the
  five ``BUFx12f`` inputs that the split left on one net 35 um from their
  driver, and 46.5 ps at any clock gate (route-9: 79.5 ps).

The change, as ``git diff`` wrote it, is ``runs/top_route10_cts.diff``.
The trial was built in a worktree of commit ``c0a7f41`` with that change,
from route-8's placement (``4_place.odb`` and earlier stages copied, with
their stamps), the base slice's route-3 views, the clock stage and global
route on 4 threads and detailed routing, final and ECO stages on 6
(``make eco-gds LEVEL=dsc_top``). It is not the flow of the landing commit,
which still builds route-8.

2 Stages
========

==========================  ==================  ==================
Figure                      route-8             route-10
==========================  ==================  ==================
clock stage: relays,        10, 10              68, 38
copies
global route: extra         12                  32
iterations
global route after repair:  -0.5 ps, -9.0 ps    +73.0 ps, +4.4 ps
setup at SS, hold at FF
global route: overflow      0                   0
detailed route: markers     12,675 to 0 in 8    12,439 to 0 in 9
                            iterations,         iterations,
                            2 h 14 min on 8     1 h 47 min on 6
                            threads             threads
final: setup, hold at FF    -11.5 ps, -12.1 ps  +60.0 ps, +3.7 ps
ECO: setup, hold            +16.5 ps, +2.3 ps   +60.0 ps, +3.7 ps
                                                (0 swaps)
==========================  ==================  ==================

3 Clock slew
============

The top's clock network pins with the routed wires of the ECO stage
(``7_eco.spef``), the same reading as in section 1, at SS: 0 of 6,156
pins over 60 ps, worst 54.4 ps at ``clock_copy_9/A``, 5 over 52 ps (the
five inputs named in section 1). The ECO stage found no clock pin over
60 ps to swap.

4 Sign-off and flat timing
==========================

``signoff run signoff/dsc_top.toml -j 6`` in the worktree, with the base
slice's sign-off run of ``signoff-all-1`` beside it (the same slice, byte
for byte), gave SIGNOFF FAIL on ``record`` alone, 28 checks passed: its
setup (+60.0 ps against +16.5 ps) and wire length (255,639 um against
249,761 um) are not route-8's recorded figures. Hold +3.7 ps at FF,
196.1 mW, DRC 0, LVS clean.

Flat timing (``tools/check_flat_timing.py``) on the same database
**passes** in all six mode and corner runs: setup +23.0 ps at SS (the slice's own),
hold +3.7 ps at FF, across the slice edge +17.9 ps into the slices and
+11.1 ps out of them at FF (6 ps asked); clock network pins at most
58.2 ps at SS (inside ``u_slice_0``, at a correlator store gate's buffer),
52.4 ps at TT and 53.2 ps at FF, of 34,038, none over 60 ps.

The final revision's top on route-10 (``make final-top`` in the
worktree, the reports folder made by hand as commit ``2667cd3`` now does)
does not pass: its ECO stage left hold at -2.1 ps at FF after 5 swaps
(-10.2 ps before), and ``signoff run signoff/dsc_top_final.toml`` gave
SIGNOFF FAIL with 28 checks passed, on ``record`` (route-8's figures) and
``slack``: one endpoint, -1.7 ps at FF in both modes, from
``u_slice_1/sym_i[2]`` to ``g_link[1].u_link.u_symbol_pipe.stage_q[24]``.
The final slice holds its ``chip_i`` inputs 89 to 91 ps after its clock
pin at FF against 35 to 41 ps for the base slice (its Liberty views), and
route-10's clock tree reaches the top's link registers 55 ps after the
slices' pins where route-8's gave the paths more room. The top's hold
repair is run against the base slice's views only, while the same top
layout must serve both revisions.

A second build of the clock stage on 6 threads instead of 4 gave the
same ``5_cts.odb`` byte for byte. Its global route stage on 6 threads
wrote the same log but for the thread count (the same 32 extra
iterations, +73.0 ps and +4.4 ps after repair), and a ``6_grt.odb`` of the
same size whose bytes differ; whether detailed routing from it gives
route-10's database was not run.

5 What it leaves
================

Route-10's clock change closes the clock slew of the base revision, the
fifth attempt and the first with no pin over 60 ps. It is not in the flow
yet, because the final revision's top would then miss hold by 1.7 ps. The
next build takes it with a hold repair of the top that holds the paths
into and out of the slices against both revisions' slice views (the
larger hold requirement of the two at each slice pin), or a hold step
with buffers and incremental routing in the final top's ECO stage, then
signs off all four levels with ``--record``.
