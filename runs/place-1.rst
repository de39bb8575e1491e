.. ===========================================================================
.. place-1.rst : first placement of both levels
.. ===========================================================================

======================================
Run place-1: both levels placed
======================================

1 Result
========

Both levels were taken from RTL through placement at 1.111 ns with scan
flops and clock gates in, at commit ``ec3189c``, on 4 threads in 8 minutes.
Timing uses ideal clocks, so hold at FF is repaired only after the clock
tree. The figures are given in the following table.

=====================  ============  ============
Figure                 dsc_slice     dsc_top
=====================  ============  ============
cells after synthesis  27,753        14,217
setup WNS at SS        +15.4 ps      +1.5 ps
setup TNS at SS        0             0
hold WNS at FF         -14.7 ps      -11.8 ps
utilization            50.7 %        
SLVT share             3.9 %         1.0 %
=====================  ============  ============

2 Synthesis recipe
==================

The stock ``synth`` with ``abc -D 1000`` left the interpolator's 48-bit
coefficient sums and the tap products at about 1 ns before placement
(``synth-1``). Booth multipliers, a Kogge-Stone carry map and ABC at 900 ps
brought the worst register-to-register path to 869 ps, and the placed slice
then met setup with 15 ps to spare.

3 Scan enable in the flow
=========================

The flow times ``scan_en`` at the functional period, because it leaves the
test controls free so that repair sees the shift paths. Repair first built a
13-buffer chain to the 3,800 SE pins and still read -480 ps on it::

    scan_en (in) ... u_interp/.../SE   slack -480.2

In both sign-off modes ``scan_en`` is a constant, so the flow's own mode
gives paths from ``scan_en`` nine cycles of setup. Shift paths from
``SI`` keep their hold repair.

4 Open after this run
=====================

The paths nearest the limit at SS are the phase detector (output shift to
phase error, +15.4 ps), the coefficient carries (+15.5 ps), the tap and
coefficient products (+19 to +27 ps) and the gain squares (+20 to +30 ps).
The clock tree and routing will take some of this margin. Hold, skew and
routing were not measured in this run.
