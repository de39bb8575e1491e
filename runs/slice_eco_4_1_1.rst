.. ===========================================================================
.. slice_eco_4_1_1.rst : release 1.1 slices implemented again
.. ===========================================================================

==========================================
Runs slice-eco-4 and final-slice-eco-4
==========================================

Commit ``bef2dd8``, in a clean checkout whose build folder started empty.
``make pdn``, ``make eco-gds`` and ``make abstract`` of both release 1.0
slices ran first (base 21:35 to 22:33 UTC on 8 threads, final 21:35 to
23:32 on 4 threads). ``make slice-1.1`` (8 threads) and
``make final-slice-1.1`` (4 threads) started at 00:06 UTC.

1 Cause
=======

Release 1.1 now holds two mends of the slice besides the rounded loop. The
``DROPS`` mend widens the sequencer's drop flag to ``drop_count[1:0]``, a
new flop, so the ECO stage's netlist comparison stops at once::

   eco_diff: FAIL: the netlists do not pair:
     endpoint pin:drop_event/D is only in build/dsc_slice/1_synth.v
     endpoint pin:drop_count[1]/D is only in build/r1_1/dsc_slice/1_synth.v

The stage then implements each slice again from the base slice's 1.0
floorplan and power grid (``reports/6_function_fallback.txt``), with the
outline, pins and pin order of release 1.0.

2 Base slice
============

The slice was finished at 01:31 UTC (1 h 25 min). Its final stage's hold
round (hold 4.9 ps at FF against the 6 ps margin) inserted 3 buffers and
routed 10 nets again. The router stopped with DRT-1231 on
``settings_sampled[22]``, the retry routed that net again, and the second
pass ended its 64 iterations at 160 violations, all metal spacing (137 on
M2, 22 on M1, 1 on M3), between gated clock nets and the ``VDD`` and
``VSS`` rails. The stage checks only that every net is routed, so the
flow went on. In release 1.0 the same round started from 161 violations
and reached 0 in five iterations, without the retry.

========================================  ===============  ===============
Figure                                    1.0 (route-3)    1.1
========================================  ===============  ===============
setup WNS at SS, ECO stage                +23.0 ps         +3.8 ps
hold WNS at FF, ECO stage                 +6.4 ps          +5.7 ps
synthesized cells                         28,954           28,964
routed cells                              31,131           31,077
router violations after the final stage   0                160
1.1 endpoints equal in the layout                          8,424 of 8,424
========================================  ===============  ===============

``signoff run signoff/dsc_slice_1_1.toml --record`` gave SIGNOFF PASS with
28 checks (setup +10.0 ps, hold +5.7 ps, 31.5 mW, DRC on 36 of 117
windows). The deck's windows did not flag the router's 160 markers, which
stand as an open fault of this layout. Scan shift (8 chains, 563 cycles),
Vt share (SLVT 4.0 %), loop bound (11 cycles) and four-state passed.

3 Final slice
=============

The final slice (32,112 cells synthesized, 36,000 allowed) reached global
route at -94.1 ps of setup at SS and -26.3 ps after the repair there
(1.0: -54.0 and -25.6 ps), and its detailed route ended clean at 01:29
UTC. The final stage's hold round (3.0 ps at FF) inserted 13 buffers and
routed 64 nets again; its route was at 491, then 198 violations after two
iterations at 02:11 UTC (1.0: 352, 212, 202, 12, 0). The router then
stopped on ``estimate_store[17]``'s SE pin without an access point, and the
retry's pass gave 697, then 399 violations by 02:33 UTC. The run was not
finished when this record was written, so the final slice has no ECO
stage, sign-off or checks here.

4 Trial route of the violating nets
===================================

A script outside the flow read the base slice's ``7_eco.odb``, took away
the wires of the 109 signal and clock nets that ``6_final_drc.rpt`` names,
and ran the detailed router on 3 threads (02:00 to 02:32 UTC). Its
iterations gave 365, 17, 3, 1 and 0 violations, which points at the
retry's second pass rather than at the placement. The result was not written back
and was not timed or signed off.

5 Open
======

* The base slice's 160 router violations need a route of their nets on
  the routed database, and the final stage a check that fails on any
  violation left.
* The 1.1 tops were not built: route-11's database was still in detailed
  routing in the same checkout.
