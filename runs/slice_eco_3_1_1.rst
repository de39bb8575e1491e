.. ===========================================================================
.. slice_eco_3_1_1.rst : functional ECO of both slices, release 1.1
.. ===========================================================================

==========================================
Runs slice-eco-3 and final-slice-eco-3
==========================================

Commit ``7e8533f`` (flow as committed there), started from the release 1.0
databases ``build/dsc_slice/7_eco.odb`` (route-3) and
``build/final/dsc_slice/7_eco.odb`` (final-route-2), rebuilt from an empty
build folder in the previous session. ``make final-slice-1.1`` on 4 threads
from 05:13 UTC, ``make slice-1.1`` on 8 threads from 07:35 UTC.

1 Cause and change
==================

``final-slice-eco-2`` ended its incremental detailed route with two M1
violations, a short between nets ``_02107_`` and ``_24849_`` and a spacing
error between ``_22924_`` and a clock leaf net, at (102.9, 5.9) um, after
an hour on them (it was down to one violation after 7 of its 64
iterations). Its log showed why: the kit's Liberty gives no cell
footprints, so ``repair_timing -match_cell_footprint`` held no 1.0 cell to
its size, and its second pass resized 57 cells of the 1.0 layout, 14 of
them to a larger drive. Their pins then no longer met their wires, whose
nets were not routed again.

The ECO stage at ``7e8533f`` keeps each 1.0 cell's master and connections
from before the repair and compares them after it:

* a change of threshold voltage alone keeps the cell's layout (the kit's
  R, L and SL cells share it) and its wires;
* a cell of another size is set free in legalization, and its nets are
  routed again;
* a cell whose connections changed has its nets routed again.

The first route pass now stops at 16 iterations. Each violation left is
then read from the router's report (the stage stops on a report line it
can't read; seen on a hand-altered report), the new cells within a micron
of it are moved a row and legalized with a padding of two sites, and the
nets of those cells and of the violation are routed again, for up to three
rounds. Neither run needed such a round, so that part of the stage has not
been run on a real violation.

2 Results
=========

Each figure is from the slice's ``reports/7_function.txt`` and
``reports/6_function_changes.txt``.

======================================  =================  =================
Figure                                  Base slice         Final slice
======================================  =================  =================
endpoints compared / changed            8,474 / 30         9,275 / 38
cells removed / added                   93 / 201           186 / 273
1.0 cells resized / Vt / reconnected    0 / 1 / 0          10 / 29 / 6
nets routed (new or changed)            348                558
new cells' legalization, total / most   277.2 / 3.6 um     494.2 / 4.3 um
route rounds on violations left         0                  0
cells unchanged (name, master, place)   99.69 %            99.34 %
nets with unchanged wiring              98.74 %            98.02 %
wire unchanged                          96.83 %            95.98 %
stage time, patch to routed database    15 min             40 min
1.1 netlist against the layout          8,422 endpoints,   9,212 endpoints,
                                        0 differ           0 differ
======================================  =================  =================

The stage's own slack lines with placement parasitics (ps, SS) were, for
the final and base slices: after the patch -216.0 and -145.0, after sizing
the new cells -143.9 and +0.6, after buffering +6.7 and +9.5. The timing
of each finished layout with extracted parasitics, beside its 1.0 start,
is given in the following table (ps, worst slack; total negative slack 0
in every cell).

===============  ===========  ===========  ===========  ===========
Check            Base 1.0     Base 1.1     Final 1.0    Final 1.1
===============  ===========  ===========  ===========  ===========
setup at SS      +23.0        +10.4        +1.7         +1.7
hold at SS       +14.6        +15.1        +13.3        +13.0
setup at FF      +108.1       +109.1       +122.0       +121.8
hold at FF       +6.4         +6.4         +6.3         +6.3
===============  ===========  ===========  ===========  ===========

The repair stage (``eco.tcl``) after the patch took the base from -3.2 to
+10.4 ps with 2 swaps and the final slice from -10.3 to +1.7 ps with 7. The
final slice's resized 1.0 cells are ``place2659``, ``_49961_``,
``_49973_``, ``_50028_``, ``_50042_``, the scan flops ``ki_shift[0]`` and
``ki_shift[1]`` (to SDFHx4) and ``symbol_error[5]``, ``[6]`` and ``[9]``.

The slice views of both (``tools/view_diff.py build/views
build/r1_1/views``, and the same for the final views) are compared with
release 1.0's in ``doc/integration.rst`` section 4.

3 Open
======

* The rounds on violations left after the first route pass were not needed
  and so were not run on a real violation.
* The base slice's setup slack falls from +23.0 to +10.4 ps; the final
  slice's stays at +1.7 ps, its 1.0 figure, the thinnest margin of the
  slices.
