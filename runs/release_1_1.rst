.. ===========================================================================
.. release_1_1.rst : release 1.1, make signoff from a clean checkout
.. ===========================================================================

==================================
Release 1.1 (run signoff-all-1-1)
==================================

1 What ran
==========

``SIGNOFF_RELEASE=1 SIGNOFF_1_0=0 make signoff`` (``tools/signoff_all.sh``)
ran in a fresh clone of commit ``277980d``, with ``build/`` a link to an
empty folder, from 15:21 to 20:49 UTC on 31 December 2026 (5 h 27 min),
on a new machine. The
clone stood beside the locked limits, so ``lock`` ran in each sign-off.
``SIGNOFF_1_0=0`` left out the sign-off and checks of the release 1.0
levels, which were built only as the start of release 1.1.

Commit ``277980d`` lets each 1.1 slice's function stage decide its path
from the netlists alone (``tools/eco_diff.py pair``), so that a slice
implemented again starts once its 1.0 netlist and the base floorplan
exist. Both 1.1 slices' function stages therefore ran beside the 1.0
slices, from 15:22, instead of after them. In the 1.1 final slice's
``reports/6_function_pair.txt``::

   eco_diff: FAIL: the netlists do not pair:
     endpoint pin:drop_event/CLK is only in build/final/dsc_slice/1_synth.v
     endpoint pin:drop_event/D is only in build/final/dsc_slice/1_synth.v
     endpoint pin:drop_count[0]/CLK is only in build/r1_1/final/dsc_slice/1_synth.v

``build/signoff_all/results``: **41 steps passed, 0 failed**, and the 24
steps of release 1.0 left out by ``SIGNOFF_1_0=0``; the script exited 0. Beside the run, ``signoff run ... --record`` ran
on each 1.1 slice from the working checkout on the same build folder,
with its own ``--out``; it rewrote the final 1.1 slice's figures in
``runs/signoff.csv`` and left the base slice's as they were.

2 Timeline
==========

=========================  ==============================================
Time (UTC)                 Step
=========================  ==============================================
15:21 to 15:22             base 1.0 slice to its power grid
15:22 to 16:23             base 1.0 slice to GDS (8 threads), its views
15:23 to 17:15             final 1.0 slice to GDS (4 threads), its views
15:22 to 17:23             base 1.1 slice, function stage to GDS, record
                           (8 threads, nice 10), views at 17:26
15:23 to 19:24             final 1.1 slice through its repair stage
                           (4 threads); record and GDS to 19:26, views to
                           19:29
16:26 to 16:30             base 1.0 top placed
17:15 to 20:00             base 1.0 top, clock tree to GDS (8 threads)
19:29 to 19:43             base 1.1 slice sign-off, ``--release``
19:43 to 19:57             final 1.1 slice sign-off, ``--release``
19:57 to 20:07             loop bound, four-state, scan shift, Vt share,
                           bit-off comparison of release 1.1
20:00 to 20:04             both 1.1 tops (and the 1.0 final top)
20:04 to 20:41             both 1.1 tops' sign-off, ``--release``
20:04 to 20:21             ``make handoff-1.1``
20:39 to 20:49             flat timing and IR drop of both revisions
=========================  ==============================================

3 Final 1.1 slice
=================

The function stage implemented the slice again from
``build/dsc_slice/3_pdn.odb``. Its final stage's hold round inserted 13
buffers and routed 64 nets again; the router stopped twice with DRT-1231
(``estimate_store[17]``'s SE pin and
``u_interp.g_tap[2].g_used.u_coef.a0_low[10]``'s SI pin) and its third
start ended with 397 violations at 18:05, as in run ``final-slice-eco-5``.

The clock-slew step's plan (``6_clock_slew.plan``) is the one of trial
``final-slice-slew-1`` (``runs/clock_slew_1_1.rst``)::

   move clkbuf_4_7_0_clk_regs 50613 76217
   move clkload7 50613 76217
   resize clkbuf_4_13_0_clk_regs BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
   resize {u_writer.g_lane\[1\].u_lane_gate.u_icg} ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R

The clean route (18:06 to 18:39) applied it, inserted 139 hold buffers,
routed 286 nets for them and 140 that the function stage's router report
names, and ended with 0 violations. The hold round (to 19:22) found hold
at +3.3 ps at FF on the routed wires (setup +18.3 ps at SS), inserted 27
buffers, routed 53 nets again and ended with 0 violations. The ECO stage
found one clock network pin over 60 ps at SS, swapped its driver and left
none over; it swapped no cell for setup or hold.

========================================  ================  =================
Figure                                    1.0               signoff-all-1-1
                                          (final-route-2)
========================================  ================  =================
router violations                         0                 0
setup WNS at SS, ECO stage                +1.7 ps           +18.3 ps
hold WNS at FF, ECO stage                 +6.3 ps           +10.0 ps
sign-off setup at SS                      +1.7 ps           +7.7 ps
sign-off hold                             +6.3 ps           +10.0 ps
clock network pins over 60 ps at SS,      0                 1 before, 0 after
ECO stage
synthesized cells                         32,106            32,108
placed cells                              35,025 (routed)   35,073
1.1 endpoints equal in the layout                           9,214 of 9,214
                                                            (9,047 by
                                                            structure, 167 by
                                                            proof)
========================================  ================  =================

``signoff run signoff/dsc_slice_final_1_1.toml --record -j 6`` (19:37 to
19:50) gave SIGNOFF PASS with 29 checks: setup +7.7 ps, hold +10.0 ps,
32.0 mW, IR drop 0.69 %, DRC 0, LVS clean, mutants 90 % and 80 %,
coverage 97.8 % of lines and 96.1 % of branches, port-register skew
25.5 ps. The run's ``--release`` sign-off gave SIGNOFF PASS with 30
checks, ``record`` among them. The layout is drawn in
``runs/dsc_slice_final_1_1_slew.png`` (``tools/gds_image.py``, M2 to M7).

4 Base 1.1 slice
================

The plan of its clock-slew step was empty, so no hold round ran. 160
violations after the function stage, 0 after the clean route. The record
gives setup +2.9 ps at SS and hold +5.7 ps at FF in the ECO stage, 0 cells
swapped and 8,424 of 8,424 endpoints equal, the figures of runs
``slice-eco-5`` and ``slice-eco-6``. ``--record`` (17:42 to 18:02,
``-j 4``) gave SIGNOFF PASS with 29 checks and left ``runs/signoff.csv``
as it was (setup +6.8 ps, hold +5.7 ps, 31.5 mW); the run's ``--release``
gave SIGNOFF PASS with 30 checks.

5 Slice checks of release 1.1
=============================

All passed, from 19:57 to 20:07:

==============================  ===============================================
Check                           Result
==============================  ===============================================
loop bound                      base and final RTL: 11 cycles over 4,284
                                symbols
four-state                      both revisions: no unknown output over 7,089
                                cycles after reset
scan shift                      base: 8 chains, 563 cycles; final: 8 chains,
                                611 cycles; no wrong bit
Vt share                        SLVT 4.0 % of 31,077 cells (base), 6.7 % of
                                35,073 (final)
bit-off comparison on the       the base and final 1.1 netlists and the base
netlists                        model give the same 3,240 symbols (18,190
                                cycles each); the self-test fails on the
                                altered symbol (1 of 3,240) and on the fault
                                (800 of 3,240)
==============================  ===============================================

6 Tops of release 1.1
=====================

``make top-1.1`` and ``make final-top-1.1`` read route-11's routed top
with the 1.1 slices' views; the ECO stage of each swapped no cell (setup
+51.6 ps at SS, hold +2.7 ps at FF, 0 clock network pins over 60 ps at
SS).

==============================  ===============================================
Step                            Result
==============================  ===============================================
base top sign-off               SIGNOFF PASS with ``--release``, 31 checks:
                                setup +51.6 ps, hold +2.7 ps, 196.2 mW, IR
                                1.69 %, mutants 90 % and 90 %
final top sign-off              SIGNOFF PASS with ``--release``, 31 checks:
                                setup +51.6 ps, hold +2.7 ps, 199.2 mW, IR
                                1.72 %, mutants 86.7 % and 95 %
flat timing, base               pass: setup +22.8 ps at SS, hold +2.6 ps at
                                FF, +18.4 ps out of the slices and +22.3 ps
                                into them at FF; worst clock network pin
                                52.5 ps at SS, none over 60 ps in 6 sessions
flat timing, final              pass: setup +18.3 ps at SS, hold +2.6 ps at
                                FF, +18.4 ps out of the slices and +16.4 ps
                                into them at FF; worst clock network pin
                                55.4 ps at SS
                                (``u_slice_0/clkbuf_leaf_36_clk_regs/A``),
                                53.5 ps at FF, 53.0 ps at TT, none over
                                60 ps in 6 sessions
IR drop                         top at the slice pin crossings 0.956 %
                                (base), 1.026 % (final); both levels
                                2.318 % and 2.406 %, 1.585 % and 1.717 %
                                along the slice pins
scan shift                      9 chains, 3,690 cycles (base) and 3,978
                                cycles (final), no wrong bit
Vt share                        SLVT 1.1 % of 17,620 cells
hand-off views                  ``make handoff-1.1`` passes: 1,329 arcs per
                                top timing model, 0 over the 3 ps tolerance
==============================  ===============================================
