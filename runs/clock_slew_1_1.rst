Run final-slice-slew-1: clock-slew step on the final 1.1 slice (trial)
=====================================================================

Release 1.1, final revision, slice level. Flow at commit ``17fe622``
(``flow/scripts/clock_slew.tcl``, ``flow/scripts/route_clean.tcl``,
``flow/scripts/hold_round.tcl``), 4 threads, 30 December 2026.

What was run
------------

This session began on a new machine with an empty build folder. ``make``
built the release 1.0 databases from the committed files (base slice,
final slice and the base top's placement and clock tree; the base top's
routing was still running when this record was written), then
``make slice-1.1`` and ``make final-slice-1.1``.

For the final slice, the scripts of the function stage's re-implementation
path (``tools/eco_function.sh``, floorplan to final stage) were also run by
hand in a scratch folder with make's environment and 4 threads, to have
the function database two hours earlier. Its ``6_final.def`` equals, byte
for byte, the ``6_function.def`` that ``make final-slice-1.1`` wrote later.
On that database, in scratch folders, the trial ran the stage's steps in
the Makefile's order: ``clock_slew.tcl``, ``route_clean.tcl`` with the plan
and the function stage's router reports, ``check_route_drc.py``,
``eco_extract.tcl``, ``hold_round.tcl``, ``check_route_drc.py``,
``eco_extract.tcl`` and the ECO stage (``eco.tcl``). Sign-off did not run
on the trial, and the make run of the same stage had not finished when
this record was written.

Figures
-------

========================================  ==================================================
Step                                      Result
========================================  ==================================================
clock network pins over 55 ps at SS       8 on the function database: 72.8 ps at
(limit 60 ps less 5)                      ``clkbuf_0_u_writer.g_lane[1].lane_clk/A``,
                                          64.0 and 63.5 ps at the two banks' clock
                                          buffers, 55.4 to 58.4 ps at five leaf buffers
plan                                      ``clkbuf_4_7_0_clk_regs`` and its dummy load
                                          ``clkload7`` moved 35.4 um to the centre of its 7
                                          loads (it stood 28 to 64 um from them);
                                          ``clkbuf_4_13_0_clk_regs`` BUFx12f to BUFx24 (L);
                                          the lane 1 gate ICGx1 to ICGx2 (R)
hold on the same wires after the plan     +5.8 ps to -3.5 ps (worst corner)
route_clean.tcl                           139 hold buffers (hold +10.0 ps on the old
                                          wires), 286 nets routed again for the plan and
                                          140 for the function stage's 397 router
                                          violations; 0 violations, 31 min
after extraction                          setup +18.3 ps at SS, hold +3.3 ps at FF
                                          (``u_ring.tail_data[25]`` to bank 0's
                                          ``write_data[25]``, clocked by the moved buffer);
                                          the lane gate's output 72.0 ps at SS on its new
                                          wire
hold_round.tcl                            hold +3.3 ps, under the slice's 6 ps, repaired
                                          with the final stage's 10 ps margin; 53 nets
                                          routed again, 0 violations, 31 min
ECO stage                                 1 clock network pin over 60 ps before, 0 after:
                                          the lane gate to ``ICGx2_ASAP7_75t_SL``;
                                          setup +18.3 ps at SS, hold +10.0 ps at FF and
                                          +27.0 ps at SS, 35,073 cells, 2,062 hold buffers
worst clock network pin after the ECO     55.4 ps at SS (``clkbuf_leaf_36_clk_regs/A``),
stage                                     read by ``clock_slew.tcl`` on ``7_eco.odb``,
                                          which then failed, as it should, on that pin
                                          over its 55 ps target
========================================  ==================================================

Make run final-slice-eco-6
--------------------------

``make final-slice-1.1`` read the Makefile at 19:35 UTC, before the hold
round (``hold_round.tcl`` and its recipe lines) was added; its clock-slew
step and clean route ran at 22:06 with the scripts of ``17fe622`` but
for one line of ``hold_round.tcl`` (a count in its report). It therefore
built the state before the hold round: its ``6_final.def`` and
``7_eco.def`` equal the trial's, byte for byte. Its ECO stage found one
clock network pin over 60 ps and none after (the lane gate to SLVT), and
its record reads 9,214 of 9,214 endpoints of the 1.1 netlist equal in the
layout, setup +18.3 ps at SS and hold +3.3 ps at FF. ``signoff run
signoff/dsc_slice_final_1_1.toml`` (no ``--record``, its own ``--out``)
on that state gave **SIGNOFF PASS**, 30 checks: setup +10.1 ps, hold
+3.3 ps, 32.01 mW, DRC on 36 of 117 windows and LVS clean. The committed
flow adds the hold round to this state, so this sign-off does not stand
for it; ``make final-slice-1.1`` redoes the stage from the clock-slew
step.

Run final-slice-eco-5 (``runs/eco_5_1_1.rst``) had left the same three
pins over 60 ps that flat timing of its top failed on, with hold +5.5 ps
at FF.

What is left
------------

* The plan's estimate for a resized gate is made on its old wire: the
  lane gate read 39.8 ps as ICGx2 there and 72.0 ps once legalized and
  routed again. The ECO stage's Vt swap then brought it under the limit.
* The final 1.1 slice with the hold round, built by make, its sign-off,
  the final 1.1 top and its flat timing are still to be run. The release
  1.0 top that the 1.1 tops start from was built by make in this session
  (22:17 UTC).
