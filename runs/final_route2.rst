.. ===========================================================================
.. final_route2.rst : final slice with leaf buffers at their registers
.. ===========================================================================

======================================
Run final-route-2 of the slice
======================================

1 Build
=======

Run final-route-1 failed sign-off's clock check on 14 flops at 76.0 ps at
TT, behind a gated-clock leaf buffer that the tree builder had left 40 um
from them (``runs/final_route1.rst``). The final revision's clock stage
now wraps the slice's (``flow/scripts/cts_final.tcl``) and moves every
leaf buffer that stands over 20 um, the tree builder's cluster diameter,
from its loads' centroid there before the first legalization. The bank
clock buffers, which stand at the banks' clock pins, are left alone. A
first version moved them too, to the banks' origins, and was stopped.

On the final slice's placement the stage moved 10 leaf buffers of the
interpolator's tap clocks, by 27.6 to 45.0 um, and the worst sink slew with
placement wires fell from 55.8 to 39.9 ps at SS. The slice was then built
again from its clock tree with ``make final-slice NUM_THREADS=4`` (commit
``b679034``).

2 Stages
========

The flow's own figures are given in the following table.

==========================  =========  =========  =========  =========
Figure                      tree       global     final      ECO
==========================  =========  =========  =========  =========
setup WNS at SS (ps)        +2.3       -25.6      -6.3       +1.7
hold WNS at FF (ps)         -0.3       +3.6       +6.4       +6.3
hold WNS at SS (ps)         +21.6      +20.1      +12.8      +13.3
cells                       34,886     35,011     35,025     35,025
hold cells                  1,884      1,974      1,988      1,988
==========================  =========  =========  =========  =========

Global routing used 23.3% of the capacity with no overflow. Its setup after
repair, -25.6 ps, lies above the final revision's floor of -30 ps. Detailed
routing went from 8,450 markers to 0 in 57 minutes. The final stage's hold
round read -0.4 ps on the routed wires and rerouted 72 nets. The ECO stage
found no clock pin over 60 ps and brought setup to +1.7 ps with one swap.
Hold stays at +6.3 ps, above the slice's own 6 ps.

3 Sign-off and own checks
=========================

``signoff run signoff/dsc_slice_final.toml -j 6 --record`` gave **SIGNOFF
PASS** (29 checks), after the pending row of its clock check was removed:
the first run failed that check only because nothing was left under the
row. ``frozen`` passed on the outline, the pins and their order against
``build/dsc_slice/7_eco.odb``, and ``mutants`` on the cases of
``doc/verification.rst`` section 7. The project's own checks gave the
following results.

=================================  ============================================
Check                              Result
=================================  ============================================
floorplan (``check_floorplan.py    passes 43 targets, 57.9% planned and 58.8%
--revision final``)                placed against the planned 54%
scan shift                         passes: 8 chains in 611 cycles
SLVT share                         6.6% of 35,025 cells
loop bound (``check_loop_bound.py  11 cycles over 4,284 symbols, against 14
--design``)
=================================  ============================================
