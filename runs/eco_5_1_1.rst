.. ===========================================================================
.. eco_5_1_1.rst : release 1.1 slices routed clean, tops and sign-off
.. ===========================================================================

=====================================================================
Runs slice-eco-5, final-slice-eco-5, top-eco-1 and final-top-eco-1
=====================================================================

The checkout of runs ``slice-eco-4`` and ``final-slice-eco-4``
(``runs/slice_eco_4_1_1.rst``), with its build folder, was taken to commit
``ed9f131``. That commit adds the clean-route stage of the 1.1 slices
(``flow/scripts/route_clean.tcl``) and the router-report check
(``tools/check_route_drc.py``). No script of the function stage changed,
so its stamps held and each slice went on from its function database.
All times are UTC on 2026-12-30.

1 Cause
=======

The final stage of the re-implemented slice runs the hold round and
routes its nets again (``flow/scripts/final.tcl``). When the router stops
with DRT-1231 on a pin without an access point, ``route_retry.tcl`` routes
that pin's net again and starts the router once more. In slice-eco-4 the
base slice's retry ended its iterations at 160 metal spacing violations,
between gated clock nets and the rails on M1 to M3. The stage only checked
that every net was routed, and the sign-off's DRC windows (36 of 117) did
not meet the markers.

2 Fix
=====

The function stage now writes ``6_function.odb``. The new stage reads it
with the router reports that the function stage wrote, takes away the
wires of every signal net that a violation names, and runs the detailed
router on the guides kept in the database (20 iterations at most, with the
DRT-1231 retry). It fails on any violation left, on a report that it cannot
read in full, and on a violation that names no signal net, and the
parasitics are then extracted again. ``tools/check_route_drc.py`` reads
the stage's report once more in the Makefile, and also the reports of the
route stage and of the final stage's hold round. It failed on the 160
violations of slice-eco-4 and on three bad reports in
``tests/cases/route_drc`` (``--self-test``, in CI).

3 Base slice (slice-eco-5)
==========================

``make slice-1.1`` on 8 threads ran the new stage from 03:03 to 03:16 and
finished at 03:19. It routed 109 nets again, and the router went through
365, 17, 3, 1 and then 0 violations in 10 min 44 s. The repair stage
swapped no cell.

.. code-block:: text

   6_route_drc.rpt                                       0 violations
   6_final_drc.rpt                                     160 violations
   6_clean_drc.rpt                                       0 violations
   nets routed again: 109

The figures were as follows.

========================================  ===============  ===============
Figure                                    slice-eco-4      slice-eco-5
========================================  ===============  ===============
router violations                         160              0
setup WNS at SS, ECO stage                +3.8 ps          +2.9 ps
hold WNS at FF, ECO stage                 +5.7 ps          +5.7 ps
sign-off setup at SS                      +10.0 ps         +6.8 ps
sign-off hold                             +5.7 ps          +5.7 ps
wire length                               124,394 um       124,385 um
1.1 endpoints equal in the layout         8,424 of 8,424   8,424 of 8,424
========================================  ===============  ===============

``signoff run signoff/dsc_slice_1_1.toml --record`` (03:27 to 03:41) gave
SIGNOFF PASS with 28 checks. DRC ran on 36 of 117 windows with no
violation, IR drop was 0.63 %, power 31.5 mW, mutants 90 % and 75 %
(27 of 30, 15 of 20), and coverage 97.1 % of lines. Scan shift (8 chains,
563 cycles), the Vt share (SLVT 4.0 % of 31,077 cells), the loop bound
(11 cycles) and the four-state check passed.

4 Base top (top-eco-1)
======================

``make top-1.1`` read route-11's routed top with the views of slice-eco-5.
The ECO stage swapped no cell (setup +51.6 ps at SS, hold +2.7 ps) and the
GDS was streamed in 2 min 20 s. ``signoff run signoff/dsc_top_1_1.toml
--record`` (03:47 to 04:26) gave SIGNOFF PASS with 29 checks, listed in the
following table with the project's own checks.

==========================================  ====================================
Item                                        Result
==========================================  ====================================
setup and hold (sign-off)                   +51.6 ps, +2.7 ps
port-register skew at SS, ``clk``           16.8 ps in func (55.6 ps allowed),
                                            54.4 ps in shift (500 ps allowed)
clock slew, signal slew                     41.7 ps, 273.1 ps at most
DRC, LVS                                    0 on 185 of 924 windows, clean
IR drop                                     1.69 %
mutants, coverage                           90 % and 90 %, 97.9 % of lines
flat timing (``check_flat_timing.py``)      setup +22.8 ps at SS, hold +2.6 ps
                                            at FF, +18.4 ps out of the slices
                                            and +22.3 ps into them at FF, clock
                                            network pins at most 52.5 ps
IR at the slice pins, total                 0.956 % at the pin crossings,
                                            2.318 % total (1.585 % along the
                                            slice pins)
scan shift, Vt share                        9 chains, 3,690 cycles; SLVT 1.1 %
==========================================  ====================================

The worst flat setup path at SS (+22.8 ps) lies inside ``u_slice_0``'s
combiner, and the slice's own sign-off reads the same +22.8 ps there. Its
+6.8 ps is the output budget of ``scan_out[1]`` in func, from
``scan_lockup_1``.

The base slice's layout is drawn in ``runs/dsc_slice_1_1_eco.png`` and the
final slice's in ``runs/dsc_slice_final_1_1_eco.png`` (``tools/gds_image.py``,
M2 to M7).

5 Final slice (final-slice-eco-5)
=================================

The session that ran final-slice-eco-4 stopped while its function stage
was in the final stage. Its function stamp still matched, so that stage's
last two scripts (``final_dsc_slice.tcl`` and ``eco_extract.tcl``) were
run again by hand from 03:01, with make's environment and 4 threads,
before ``make final-slice-1.1`` went on from the new stage. The hold round
inserted 13 buffers and routed 64 nets again (hold +3.0 ps at FF before
it). The router stopped with DRT-1231 twice, on
``estimate_store[17]``'s SE pin and on
``u_interp.g_tap[2].g_used.u_coef.a0_low[10]``'s SI pin, and its third
start ran to the end at 04:37 with 397 violations (390 metal spacing on
M1 to M3, one short on M2, one cut spacing on V3, two rechecks).

The clean-route stage (04:38 to 05:11, 4 threads) routed 140 nets again,
and the router went through 423, 46, 22, 3, 3 and then 0 violations in
28 min 29 s. The repair stage swapped no cell.

========================================  ===============  =================
Figure                                    1.0              final-slice-eco-5
                                          (final-route-2)
========================================  ===============  =================
router violations                         0                0
setup WNS at SS, ECO stage                +1.7 ps          +18.3 ps
hold WNS at FF, ECO stage                 +6.3 ps          +5.5 ps
sign-off setup at SS                      +1.7 ps          +7.0 ps
sign-off hold                             +6.3 ps          +5.5 ps
synthesized cells                         32,106           32,108
1.1 endpoints equal in the layout                          9,214 of 9,214
========================================  ===============  =================

The sign-off's +7.0 ps is the output budget of ``scan_out[0]`` in func,
and its worst register path at SS is +18.3 ps.
``signoff run signoff/dsc_slice_final_1_1.toml --record`` (05:17 to 05:31)
gave SIGNOFF PASS with 28 checks. DRC ran on 36 of 117 windows with no
violation, IR drop was 0.69 %, power 32.0 mW, mutants 90 % and 80 %, and
coverage 97.8 % of lines. Scan shift (8 chains, 611 cycles), the Vt share
(SLVT 6.7 % of 34,907 cells), the loop bound (11 cycles) and the
four-state check passed. ``tools/check_bit_off_netlist.py --release 1.1
--self-test`` gave 3,240 of 3,240 symbols equal between the base and final
netlists and the base model, and failed on the altered copy and on the
fault at ``sym_i[0]``.

The ECO stage reported three clock network pins over 60 ps at SS and
swapped one driver without bringing any under, and the stage let them
pass::

   eco: clock pins over 60 ps: 3 before, 3 after 1 swaps
   eco: clock slew 72.8 ps at clkbuf_0_u_writer.g_lane[1].lane_clk/A
   eco: clock slew 61.0 ps at u_ring_g_bank_0_u_bank_u_sram_clock_buffer/A
   eco: clock slew 60.5 ps at u_ring_g_bank_1_u_bank_u_sram_clock_buffer/A

The first pin's net is driven by ``u_writer.g_lane[1].u_lane_gate.u_icg``
(``ICGx1_ASAP7_75t_R``) at x = 69.1 um, and its only load, the root
buffer ``BUFx12f_ASAP7_75t_L``, stands at x = 89.2 um. The 1.0 final
slice's ECO stage had none over. The slice's sign-off judges clock slew at
TT only (27.0 ps at register pins), so it passed.

6 Final top (final-top-eco-1)
=============================

``make final-top-1.1`` read route-11's routed top with the views of
final-slice-eco-5. The ECO stage swapped no cell (setup +51.6 ps at SS,
hold +2.7 ps). ``signoff run signoff/dsc_top_final_1_1.toml --record``
(05:42 to 06:21) gave SIGNOFF PASS with 29 checks: DRC 0 on 185 of 924
windows, LVS clean, IR drop 1.72 %, power 199.2 mW, mutants 86.7 % and
95 %, coverage 97.4 % of lines, port-register skew 16.8 ps in func at SS.
Scan shift passed (9 chains, 3,978 cycles), and so did the Vt share (SLVT
1.1 %).

``tools/check_flat_timing.py`` failed on clock slew:

.. code-block:: text

   func   SS     setup          18.3          322.8          131.6
   func   FF     hold            2.6           16.4           18.4
   FAIL func SS clock slew 72.8 ps over 60 ps at u_slice_0/clkbuf_0_u_writer.g_lane[1].lane_clk/A, shift SS clock slew 72.8 ps over 60 ps at u_slice_0/clkbuf_0_u_writer.g_lane[1].lane_clk/A

Setup, hold and the 6 ps across the slice edge passed. The IR checks
passed with 1.026 % at the slice pin crossings and 2.408 % in total
(1.719 % along the slice pins).

7 Release runs and hand-off
===========================

Each of the four levels was signed off again with ``--release`` in a
folder of its own, after the recorded run: base slice 04:39 to 04:51,
base top to 05:29, final slice 05:54 to 06:09, final top to 06:58. All
four gave SIGNOFF PASS (29, 30, 29 and 30 checks, each with the record
compared). ``make handoff-1.1`` (06:30 to 06:41) wrote both revisions'
views in ``build/handoff/r1_1``, and their timing views passed their
check against each level's own timing.

8 Open
======

* The final 1.1 slice's three clock network pins over 60 ps at SS fail
  the final top's flat timing. From commit ``0a09617`` the ECO stage fails
  on them, so ``make final-slice-1.1`` now stops there until the lane
  clock gate is sized up or its root buffer is moved nearer.
  A timing-only trial on the final slice's ``7_eco.odb`` with its SS
  parasitics, outside the flow and without routing, swapped the lane's
  clock gate: ``ICGx1_ASAP7_75t_SL`` gave 51.7 ps at the first pin,
  ``ICGx2_ASAP7_75t_R`` 39.8 ps and ``ICGx2_ASAP7_75t_SL`` 28.7 ps. The
  ECO stage's one swap was ``clkbuf_4_7_0_clk_regs`` to SLVT. It also tries the gate's SLVT flavour and keeps a swap only if setup and hold do not get worse, and it refused this one, though its log does not say on which of the two. The two bank clock buffers'
  inputs (61.0 and 60.5 ps) are loads of ``clkbuf_4_7_0_clk_regs``
  (``BUFx12f_ASAP7_75t_SL``, already the fastest flavour, 9 pins), about
  43 um below them, so they need a buffer or a nearer driver.
* The function stage of the final slice was completed by hand after a
  session stop, and the 1.0 databases of this checkout were built by
  ``make`` here. ``make signoff`` of release 1.1 from a clean checkout has
  not run.
* The final stage of the re-implemented slices ends with router
  violations after the DRT-1231 retry (160 and 397). The clean-route stage
  removes them, and the cause was not looked into.
