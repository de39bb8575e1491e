.. ===========================================================================
.. final_top2.rst : top with six final slices, with rate tracking in its cases
.. ===========================================================================

======================================
Run final-top-2
======================================

1 Build
=======

The build is ``make final-top`` at commit ``22c8f8b``, from the state that
run ``final-top-1`` left: the final slice's own stamps had been cleared
after a fault of the first ``make final-top`` (``runs/final_top1.rst``),
so make redid the final slice's final stage, its extraction, ECO stage,
GDS and views (4 threads), and then the final top's start, ECO and GDS
stages (8 threads), in 53 minutes in all. Every database came out equal, byte for byte,
to those that were signed off before: the final slice's ``7_eco.odb`` and
``7_eco.def`` to run ``final-route-2``'s, and the final top's
``7_eco.odb`` to run ``final-top-1``'s. Only the SPEF's date line and the
GDS differ. The final top's ECO stage read +16.5 ps of setup at SS and
+2.3 ps of hold at FF, and swapped no cell.

The top cases of the final revision changed (``model/gen_top_cases.py``,
table ``RATE_TRACKED``): ``RATE_TRACK`` is 1 in every slice of
``workload`` and ``resets``, in the three slices enabled again in
``reassign`` and in slice 5 of ``short_stalls``. The top bench passes on
the final RTL with them (``doc/verification.rst`` section 9).

2 Faults on the way
===================

* The first sign-off run of this build failed ``levels`` alone (29 checks
  passed): ``dsc_slice: no run of its own has judged this GDS``. Make had
  streamed the final slice's GDS again from the same DEF, and KLayout
  writes the library's dates into it, so the file differed from the one
  that ``final-route-2``'s sign-off had judged. Without a judged slice the
  top's power also fell to its own 6.63 mW. ``flow/scripts/stream_gds.py``
  now writes no dates: two streams of the final slice in a row gave the
  same file. Every level's GDS was streamed again (commit ``984f35a``),
  and both slices were signed off again on them before the tops.
* A first ``make handoff`` for both revisions sent the top's sub-make into
  the slice's build folder, because make exports ``BUILD_DIR``: it wrote
  the slice's netlist again (the same file) and its floorplan stamp, and
  stopped in the floorplan on the missing top module. The stamp and logs
  were put back from a copy of the folder taken before, and each sub-make
  of ``make handoff`` now names its folders.

3 Sign-off and own checks
=========================

``signoff run signoff/dsc_top_final.toml -j 5 --record`` at commit
``984f35a`` gave **SIGNOFF PASS** (30 checks): ``frozen`` on the outline,
the pins and the placement of the six slices against route-8's database,
``levels`` on the final slice's own sign-off of its GDS, ``slack`` on all
36 items (setup +16.5 ps at SS, hold +2.3 ps at FF), ``bench`` and
``gatesim`` on the final top cases, coverage 97.4% of lines and 94.9% of
branches, ``mutants`` 26 of 30 (87%, bar 85%) and 19 of 20 control
mutants (95%), DRC 0 on 185 of 924 windows (153,163 markers in rules that
stock blocks break too), LVS clean, static drop 1.71% (VSS, ``u_slice_0``),
power 198.5 mW at TT (the top's own 6.63 mW on its ``workload`` and, for
each slice copy, the final slice's own sign-off figure of 32.0 mW, on its
case with ``RATE_TRACK`` at 0), clock slew 46.0 ps at register clock pins and port skew 24.3 ps at
SS. The mutants' survivors are given in ``doc/verification.rst`` section
9.2. The base top was signed off again on the same day on its own GDS,
streamed again without dates (``signoff run signoff/dsc_top.toml -j 5
--record``, SIGNOFF PASS, 29 checks, the same figures as route-8's), after
both slices' sign-off runs had passed again (SIGNOFF PASS, 28 and 29
checks).

The project's own checks on the same database gave the following results.

=================================  ============================================
Check                              Result
=================================  ============================================
flat timing                        fails on clock slew only, as the base top.
(``check_flat_timing.py``)         Setup +1.7 ps at SS (the final slice's
                                   own), hold +16.2 ps at SS, +9.6 ps at TT,
                                   +2.3 ps at FF in both modes; across the
                                   slice edge +7.9 ps at FF out of the
                                   slices and +23.8 ps into them, against
                                   6 ps. 12 of 37,084 clock network pins over
                                   60 ps at SS, worst 96.2 ps at
                                   ``clock_copy_5/A`` (91.7 ps at TT,
                                   92.2 ps at FF)
scan shift                         passes: 9 chains, 3,978 cycles, no wrong
(``check_scan_shift.py``)          bit (2,552 s)
combined IR drop                   passes: 2.415%, and 1.738% with the top's
(``check_ir_total.py``,            worst crossing of a slice pin (1.037%,
``check_ir_pin_ends.py``)          ``u_slice_0``, VSS), against 3%
SLVT share                         1.1% of 17,705 cells, as route-8
=================================  ============================================

4 Hand-off
==========

``make handoff`` wrote the views of both levels of both revisions
(``build/handoff/base`` and ``build/handoff/final``). Every top model, at
SS, TT and FF and for both revisions, agrees with the top's own timing on
all 1,329 arcs within 0.0 ps. The clock insertion of each level is in
``doc/integration.rst`` section 1.1.
