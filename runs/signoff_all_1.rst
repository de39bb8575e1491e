.. ===========================================================================
.. signoff_all_1.rst : make signoff from an empty build folder
.. ===========================================================================

======================================
Run signoff-all-1
======================================

1 What ran
==========

``make signoff`` (``tools/signoff_all.sh``) in a fresh clone of the
project, with ``build/`` a link to an empty folder and nothing else heavy
on the machine for its first two hours, in two parts:

* Part 1, commit ``db32818``, from the empty build folder: it built the
  base slice, its views, the base top and the final slice to their ECO'd
  GDS, signed off both slices and passed every check of the slice level,
  and stopped at the final top's ECO stage: ``eco.tcl`` could not open
  ``build/final/dsc_top/reports/7_eco_swaps.txt``, because the final top's
  first stage made its logs folder but not its reports folder (earlier
  final-top runs had found one there). The steps after it failed on what
  was missing, as the script intends.
* The fix: the ECO stage makes its own logs and reports folders (commit
  ``2667cd3``; ``68fa5bc`` had put it into the final top's first stage,
  which a kept build does not run again).
* Part 2, commit ``2667cd3``, in the same clone and build folder: every
  stage that part 1 had built was up to date by its content stamps; make
  built the final top and the hand-off views, and every sign-off run and
  own check ran again.

So every database was built from an empty folder at commits whose flow
is the same for it, but the run at ``2667cd3`` did not begin empty. That
is not the release run that the project asks for (a clean checkout with
an empty ``build/`` at the release commit); it is its rehearsal.

2 Results
=========

Part 2 gave 27 of 29 steps passed; the two failures are flat timing of
both revisions on clock slew alone, as on the runs it reproduces.

==============================  ===============================================
Step                            Result
==============================  ===============================================
base slice sign-off             SIGNOFF PASS, 28 checks: setup +23.0 ps,
                                hold +6.4 ps, IR 0.69 %, 31.5 mW
final slice sign-off            SIGNOFF PASS, 29 checks: setup +1.7 ps,
                                hold +6.3 ps, IR 0.70 %, 32.0 mW
base top sign-off               SIGNOFF PASS, 29 checks: setup +16.5 ps,
                                hold +2.3 ps, IR 1.69 %, 195.6 mW
final top sign-off              SIGNOFF PASS, 30 checks: setup +16.5 ps,
                                hold +2.3 ps, IR 1.71 %, 198.5 mW,
                                mutants 87 % and 95 %
flat timing, base               fails: clock slew 96.2 ps at SS at
                                ``clock_copy_5/A`` (91.7 ps at TT, 92.2 ps
                                at FF); setup, hold and the slice edge pass
flat timing, final              fails the same way
combined IR drop                2.376 % base, 2.415 % final; 1.646 % and
                                1.738 % at the slice pins' far ends
scan shift                      slice, final slice, top and final top clean
loop bound, four-state,         pass
floorplan, Vt share
bit-off comparison on the       pass (with its self-test)
netlists
hand-off views                  pass (``make handoff``)
==============================  ===============================================

``lock`` is not applicable in that clone, which has no locked limits beside
it; ``signoff lock`` in the project's own checkout at the same commit gave
LOCK PASS (0 of 2 locked files missing or changed).

3 Equal to the signed-off builds
================================

The databases were compared byte for byte (``md5sum``) with those of the
build at commit ``984f35a`` that the README's figures come from:

* base slice (route-3): ``6_route.odb``, ``7_eco.odb``, ``7_eco.gds`` equal;
* base top (route-8): ``1_synth.v``, ``2_floorplan.odb`` to ``4_place.odb``,
  ``5_cts.odb``, ``6_grt.odb``, ``6_route.odb``, ``6_final.odb``,
  ``7_eco.odb``, ``7_eco.gds`` equal; ``7_eco.spef`` equal but for its
  ``*DATE`` line;
* final slice (final-route-2): ``6_route.odb``, ``7_eco.odb``, ``7_eco.gds``
  equal;
* final top (final-top-2): ``6_final.odb``, ``7_eco.odb``, ``7_eco.gds``
  equal.

4 Times
=======

Wall time of part 1 from the empty folder: base slice to GDS 41 min, its
views 2 min, then side by side the base top to GDS in 2 h 05 min (clock
stage 22 min, global route 4 min, detailed routing about 1 h 30 min on 8
threads) and the final slice in 1 h 26 min on 4 threads, with both slices'
sign-offs (13 and 14 min) and the slice checks (10 min) behind it. In part
2 the base top's sign-off took 48 min, the final top's 45 min, each flat
timing 6 min and each combined IR check 4 min; the final top itself 3 min.

A whole run from an empty folder therefore takes about 3 h 50 min on this
machine (base slice 43 min, base top 2 h 05 min, final top 3 min, the
base top's sign-off 48 min beside the final top's, then 10 min of checks),
against the 6.5 hours estimated before.
