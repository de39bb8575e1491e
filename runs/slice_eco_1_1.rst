.. ===========================================================================
.. slice_eco_1_1.rst : base slice of release 1.1 as an ECO of route-3
.. ===========================================================================

======================================
Run slice-eco-1 of the slice
======================================

1 Build
=======

The base slice of release 1.1 was made with ``make slice-1.1`` at commit
``aefe96b`` with the release 1.1 flow files not yet committed
(``tools/eco_diff.py``, ``tools/eco_function.sh``,
``flow/scripts/eco_function.tcl``, ``flow/scripts/eco_function_timing.tcl``
and the release 1.1 rules of the ``Makefile``). It started from the base
slice of release 1.0 in ``build/dsc_slice`` (route-3's flow, built again
from an empty folder in the same session) and patched its routed
``7_eco.odb``. The patches of ``eco/release_1_1/base`` round both the
integral and the proportional term of the residual-phase loop and set
``ID.MINOR`` to 1.

The netlists paired at every endpoint, and the incremental route closed
with no violation, so the slice was not implemented again.

2 Changes
=========

Synthesis of the 1.1 RTL with the same script and a comparison of the two
netlists endpoint by endpoint gave the following lines
(``logs/6_function_diff.log``)::

   eco_diff: 30 of 8474 endpoints changed (6511 equal by structure, 1933 by proof)
   eco_diff: patch build/r1_1/dsc_slice/6_function.eco: 93 cells removed, 201 added,
             201 new nets, 99 existing nets at the boundary

The 30 changed endpoints are ``u_loop.integrator[15:0]``,
``u_loop.proportional[12:0]`` and ``reg_rdata[16]`` (the ID's ``MINOR``
bit). The ECO stage changed the layout as given in the following table
(``reports/6_function_changes.txt``).

==================================  ==========
Change                              Count
==================================  ==========
endpoints reconnected               30
cells removed                       93
cells added                         201
nets created / deleted              201 / 93
nets routed (new or changed)        348
legalization, total / largest       276.5 um / 3.6 um
detailed route violations           351, 125, 108, 1, 0
==================================  ==========

The router's DRC report (``reports/6_function_drc.rpt``) is empty. The
finished layout, compared with the 1.1 netlist at all 8,422 of its
endpoints, differs at none (6,459 equal by structure, 1,963 by proof).

3 Layout kept
=============

The following table compares the finished layout with the 1.0 layout
(``reports/7_function.txt``, fill, taps and decaps left out).

==================================  ========================  ========
Figure                              1.1 against 1.0           Share
==================================  ========================  ========
cells unchanged                     31,040 of 31,135          99.69 %
cells moved                         0
cells of another flavour or size    2
nets with unchanged wiring          30,880 of 31,275          98.74 %
wire unchanged                      122,421.0 of 126,440.5    96.82 %
wire after                          127,497.6 um
==================================  ========================  ========

4 Timing
========

The repair stage (``flow/scripts/eco.tcl``) found setup at -166.5 ps at SS
on the patched layout and closed it with 14 Vt swaps. Both layouts were
then timed with their extracted parasitics in the same script
(``flow/scripts/eco_function_timing.tcl``), with the results below in ps.

==============  =========  =========  =========  =========
Check           1.0 WNS    1.1 WNS    1.0 TNS    1.1 TNS
==============  =========  =========  =========  =========
setup at SS     +23.0      +15.7      0.0        0.0
hold at SS      +14.6      +14.9      0.0        0.0
setup at FF     +108.1     +108.2     0.0        0.0
hold at FF      +6.4       +6.4       0.0        0.0
==============  =========  =========  =========  =========

The worst setup path of 1.1 runs from ``ki_shift[0]`` through the
integrator's shifter and the new adder to ``u_loop.integrator[14]``
(arrival 1,280.4 ps at SS).

5 Run time
==========

The whole make took 28 min (00:24 to 00:52 UTC) beside the 1.0 top's
detailed route and the final slice's ECO, on 8 threads.

==================================  ==========
Step                                Time
==================================  ==========
synthesis                           25 s
netlist comparison and patch        22 s
ECO stage (patch, place, route)     23 min 55 s, detailed route 21 min 35 s
extraction                          21 s
repair stage                        36 s
GDS                                 32 s
record (comparison, two timings)    1 min 48 s
==================================  ==========

6 Sign-off
==========

``signoff run signoff/dsc_slice_1_1.toml -j 4 --out
build/signoff/dsc_slice_1_1`` (01:56 to 02:09 UTC) gave SIGNOFF FAIL on
``record`` alone, 29 checks passing::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dsc_slice_1_1: run once with --record, and commit it
   SIGNOFF FAIL dsc_slice_1_1 (not signed off): 29 passed; failed: record;
                not applicable: antenna, rebuilt, levels, faults

The run was made without ``--record``, so the slice has no row yet. Its
figures are given in the following table.

==================================  ==================================
Figure                              Value
==================================  ==================================
frozen outline, pins, pin order     0 changes each
setup / hold slack                  +15.7 ps at SS / +6.4 ps at FF
clock slew, port skew               41.8 ps, 18.1 ps
static IR drop                      0.688 % (VSS)
power at TT                         31.5 mW
lines / branches covered            97.1 % / 93.8 %
mutants / control mutants           90 % (27 of 30) / 75 % (15 of 20)
DRC                                 0 (11,239 markers in stock rules)
SLVT share (``vt_share.py``)        4.0 % of 31,239 cells
==================================  ==================================

No mutant of the draw lies on the new lines of the loop filter
(``dsc_phase_loop.sv`` lines 276 to 294 and the proportional register).
The nearest, at lines 295 and 299 (the integrator's reset value and its
saturation compare), were caught. ``tools/check_scan_shift.py`` on the
database passed (8 chains, 563 cycles, no wrong bit).

7 Not checked
=============

The 1.0 database in ``build/dsc_slice`` was not compared with route-3's
before this run. The ECO stage of commit ``a41b426`` also sizes and
buffers the new cells before the route, so it will not give this layout
again: the stage stamps no longer match it, and the next ``make
slice-1.1`` makes the slice again.
