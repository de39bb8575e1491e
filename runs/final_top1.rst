.. ===========================================================================
.. final_top1.rst : top with six final slices on the base floorplan
.. ===========================================================================

======================================
Run final-top-1
======================================

1 Build
=======

The top does not change in the final revision, so the top with six final
slices keeps the base top's netlist, placement and routing (route-8). Its
start stage (``flow/scripts/start_final_top.tcl``) reads the base top's DEF
with the final slice's abstract, checks that all 583,639 components and
18,178 nets came over, and takes the base's extracted wires. Its ECO stage
then runs again against the final slice's views (``build/final/views``,
with early arcs, 0.0 ps from the final slice's own timing at SS, TT and
FF), and its layout is streamed with the final slice's. This is ``make
final-top``. In this run the stages after the final slice's views were
started by hand with the same commands, since the final slice's own stamps
had been cleared after a fault of the first ``make final-top`` (below).

The ECO stage read +16.5 ps of setup at SS and +2.3 ps of hold at FF before
and after, found no pin over 320 ps, and swapped one clock driver (13 top
clock pins over 60 ps before, 12 after).

2 Faults on the way
===================

* The first ``make final-top`` passed ``TOP_START`` on to the sub-make that
  writes the final slice's views, whose rules then copied the base top's
  database into the final slice's folder as its ``6_final``. The ECO stage
  of that sub-make stopped on the top's constraints, so no result was
  written over. The copies and the final slice's later stamps were removed,
  and the sub-make now clears ``TOP_START``.
* A first sign-off run failed ``bench`` and ``gatesim`` on every top run at
  the first read of a slice's ``ID`` register, which reads ``REVISION`` 2
  (0x204 against the base cases' 0x104), and ``macros`` on the database's
  slice abstract, the base's, whose implant obstructions differ from the
  final's. The top cases of the final revision are now written by
  ``model/gen_top_cases.py --revision final`` into ``tests/cases/top_final``
  (the same stimulus and soft symbols, byte for byte, with the final
  register map), which ``eco/12_dsc_top_tb.sv.patch`` points the final top
  bench at, and the start stage reads the DEF with the final abstract.

3 Sign-off and own checks
=========================

``signoff run signoff/dsc_top_final.toml -j 8 --record`` gave SIGNOFF FAIL
on ``mutants`` alone: 29 checks passed. ``frozen`` passed on the outline,
the pins and the placement against route-8's database, ``slack`` on all 36
items (setup +16.5 ps at SS, hold +2.3 ps at FF), ``bench`` and
``gatesim`` on the final top cases, ``macros`` on the final abstract, DRC
0 on 185 of 924 windows, LVS clean, static drop 1.71%, power 198.5 mW at
TT, clock slew 46.0 ps at register clock pins and port skew 24.3 ps.
``mutants`` caught 24 of 30 (80%, limit 85%). The survivors lie in the
slices' rate tracking (``dsc_cordic``, ``dsc_rate``, the rotated-tap
gates) and in two sequencer and link conditions: the top runs are the
base's, with ``RATE_TRACK`` at 0, so none of them enables rate tracking.
The miss stands under the pending row ``dsc_top_final:mutants``, which was
added after this run.

The project's own checks on the same database gave the following results.

=================================  ============================================
Check                              Result
=================================  ============================================
flat timing                        fails on clock slew only. Setup +1.7 ps at
(``check_flat_timing.py``)         SS (the final slice's own), hold +16.2 ps
                                   at SS, +9.6 ps at TT, +2.3 ps at FF; across
                                   the slice edge +7.9 ps at FF out of the
                                   slices and +23.8 ps into them. 12 of 37,084
                                   clock network pins over 60 ps at SS, worst
                                   96.2 ps at ``clock_copy_5/A``, as in the
                                   base top
scan shift                         passes: 9 chains, 3,978 cycles
SLVT share                         1.1% of 17,705 cells
combined IR drop                   passes: 2.415%, and 1.738% with the top's
(``check_ir_total.py``,            worst crossing of a slice pin (1.037%,
``check_ir_pin_ends.py``)          ``u_slice_0``, VSS), against 3%
bit-off on netlists                passes: the base and final slice netlists
(``check_bit_off_netlist.py``)     give the same 3,240 symbols as the base
                                   model, and the self-test fails on both bad
                                   inputs
=================================  ============================================
