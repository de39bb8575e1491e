.. ===========================================================================
.. final_slice_eco_1_1.rst : final slice of release 1.1 as an ECO
.. ===========================================================================

======================================
Run final-slice-eco-1 of the slice
======================================

1 Build
=======

The final slice of release 1.1 was made with ``make final-slice-1.1`` at
commit ``aefe96b`` with the release 1.1 flow files not yet committed, from
the final slice of release 1.0 in ``build/final/dsc_slice``
(final-route-2's flow, built again in the same session), on 4 threads as
that build. The patches of ``eco/release_1_1/final`` round both loop terms,
set ``ID.MINOR`` to 1 and answer a RATE read in the third cycle after a
framing-error chip with word 0.

The netlists paired and the incremental route closed, but the layout
misses setup at SS by 169.8 ps. The slice is not signed off.

2 Changes
=========

The comparison gave the following lines (``logs/6_function_diff.log``)::

   eco_diff: 38 of 9275 endpoints changed (7121 equal by structure, 2116 by proof)
   eco_diff: patch build/r1_1/final/dsc_slice/6_function.eco: 186 cells removed, 273 added,
             273 new nets, 145 existing nets at the boundary

The 38 changed endpoints are ``u_loop.integrator[15:0]``,
``u_loop.proportional[12:0]`` and ``reg_rdata[16:8]``. The ECO stage
changed the layout as given in the following table.

==================================  ==========
Change                              Count
==================================  ==========
endpoints reconnected               38
cells removed                       186
cells added                         273
nets created / deleted              273 / 186
nets routed (new or changed)        531
legalization, total / largest       454.8 um / 3.7 um
detailed route violations           807, 231, 210, 4, 3, 3, 0
==================================  ==========

The router's DRC report is empty. The finished layout, compared with the
1.1 netlist at all 9,212 of its endpoints, differs at none (7,058 equal by
structure, 2,154 by proof).

3 Layout kept
=============

The following table compares the finished layout with the 1.0 layout
(fill, taps and decaps left out).

==================================  ========================  ========
Figure                              1.1 against 1.0           Share
==================================  ========================  ========
cells unchanged                     34,824 of 35,029          99.41 %
cells moved                         0
cells of another flavour or size    19
nets with unchanged wiring          34,491 of 35,122          98.20 %
wire unchanged                      144,756.9 of 149,650.4    96.73 %
wire after                          151,509.7 um
==================================  ========================  ========

4 Timing
========

The repair stage found setup at -227.7 ps at SS on the patched layout and
brought it to -169.8 ps with 45 Vt swaps, most of them the new cells and
the integrator's flops. Both layouts were timed with their extracted
parasitics, with the results below in ps.

==============  =========  =========  =========  =========
Check           1.0 WNS    1.1 WNS    1.0 TNS    1.1 TNS
==============  =========  =========  =========  =========
setup at SS     +1.7       -169.8     0.0        -2,542.5
hold at SS      +13.3      +12.9      0.0        0.0
setup at FF     +122.0     +121.9     0.0        0.0
hold at FF      +6.3       +6.3       0.0        0.0
==============  =========  =========  =========  =========

Every bit of ``u_loop.integrator`` misses setup. The worst path runs from
``ki_shift[0]`` through the shifter of release 1.0 (arrival 965.8 ps) and
then through 17 new cells (``eco11_cell_120`` to ``eco11_cell_156``,
521.5 ps, most of them x1 and x2 sizes as synthesis mapped them) to
``u_loop.integrator[14]``, arriving at 1,487.3 ps against 1,317.6 ps
required. The same path of the base slice arrives at 1,280.4 ps.

The new logic comes from synthesis, which maps it without the placement
and the setup repair that sized and buffered the 1.0 logic in the clock
tree and global route stages. The ECO stage places it and the repair stage
only swaps Vt, so the new cone keeps synthesis sizes. That was enough for
the base slice (23.0 ps of slack in 1.0) and is not for the final slice
(1.7 ps in 1.0), whose integrator sum also takes the third integrator's
carry.

5 Run time
==========

The whole make took 42 min (00:24 to 01:06 UTC), on 4 threads.

==================================  ==========
Step                                Time
==================================  ==========
synthesis                           27 s
netlist comparison and patch        53 s
ECO stage (patch, place, route)     36 min 49 s, detailed route 32 min 42 s
extraction                          25 s
repair stage                        1 min 6 s
GDS                                 35 s
record (comparison, two timings)    1 min 40 s
==================================  ==========

6 Sign-off
==========

``signoff run signoff/dsc_slice_final_1_1.toml -j 4 --out
build/signoff/dsc_slice_final_1_1`` (01:56 to 02:10 UTC) gave SIGNOFF
FAIL on ``slack`` and ``record``, 28 checks passing::

   FAIL  slack        35 of 36 items passed
         setup/func/SS: -0.16975 ns (at least 0), ki_shift[0]$_DFFE_PP_/QN to
         u_loop.integrator[14]$_SDFFE_PP0P_/D; 16 of 9091 endpoints miss, by 2.542 ns in all
   ERROR record       runs/signoff.csv has no row for dsc_slice_final_1_1
   SIGNOFF FAIL dsc_slice_final_1_1 (not signed off): 28 passed; failed: slack, record;
                not applicable: antenna, rebuilt, levels, faults

Its other figures are given in the following table.

==================================  ==================================
Figure                              Value
==================================  ==================================
frozen outline, pins, pin order     0 changes each
hold slack                          +6.3 ps at FF
clock slew                          27.7 ps
static IR drop                      0.701 %
power at TT                         32.0 mW
lines / branches covered            97.8 % / 95.8 %
mutants / control mutants           90 % / 80 %
SLVT share (``vt_share.py``)        6.8 % of 35,112 cells
==================================  ==================================

No mutant of the draw lies on the loop filter's changed lines (from line
322 of ``dsc_phase_loop.sv``). ``tools/check_scan_shift.py`` on the
database passed (8 chains, 611 cycles, no wrong bit).

7 Open
======

The setup miss must be repaired on the new cells before the route, with
every cell and net of the 1.0 layout held. Three trials on this database
showed the limits of that repair:

* ``repair_timing`` with buffering, cells and unchanged nets held by
  ``setDoNotTouch``, stopped on ``[ERROR RSZ-3006] Failed to insert buffer
  before loads for net _02106_``;
* a first version of the ECO stage that held the cells by
  ``set_dont_touch`` stopped on ``[ERROR ODB-0370] Attempt to disconnect
  term A1 of dont_touch instance _47870_``;
* sizing alone (no buffering, cloning or pin swaps) took setup from
  -216.0 ps to -141.3 ps with placement parasitics (-146.3 ps after
  legalization).

The ECO stage of commit ``a41b426`` sizes the new cells and then buffers
with the 1.0 cells' footprints kept, which reached +6.7 ps before routing
in its own trial. This layout was made before that commit, so the final
slice must be made again with it and signed off, and the 1.1 views and the
final top with them.
