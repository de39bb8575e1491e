.. ===========================================================================
.. release_1_0.rst : release 1.0, make signoff from a clean checkout
.. ===========================================================================

======================================
Release 1.0 (run signoff-all-2)
======================================

1 What ran
==========

Release 1.0 is commit ``4ec75f5``. Its flow, RTL, patches, constraints,
sign-off configurations and tools are those of commit ``dd62630``; the
commits after it changed the README and run records only.

``SIGNOFF_RELEASE=1 make signoff`` (``tools/signoff_all.sh``) ran in a
fresh clone of that commit, with ``build/`` a link to an empty folder, from
05:38 to 11:54 UTC on 28 December 2026, with nothing else heavy on the
machine. It built both levels of both revisions to their ECO'd GDS, the
views of both slices, the hand-off views of both revisions, ran the
machine's ``signoff`` command at every level with ``--release`` (every
check, nothing pending) and ran every own check of the project. The clone
stood beside the locked limits, so ``lock`` ran in each sign-off.

2 Results
=========

``build/signoff_all/results``: **32 steps passed, 0 failed**.

==============================  ===============================================
Step                            Result
==============================  ===============================================
base slice sign-off             SIGNOFF PASS with ``--release``, 29 checks
                                (``lock`` and ``record`` among them): setup
                                +23.0 ps, hold +6.4 ps, 31.5 mW
final slice sign-off            SIGNOFF PASS with ``--release``, 30 checks:
                                setup +1.7 ps, hold +6.3 ps, 32.0 mW
base top sign-off               SIGNOFF PASS with ``--release``, 30 checks:
                                setup +51.6 ps, hold +2.7 ps, 196.1 mW
final top sign-off              SIGNOFF PASS with ``--release``, 31 checks:
                                setup +51.6 ps, hold +2.7 ps, 199.0 mW
flat timing, base               pass: setup +23.0 ps at SS, hold +2.6 ps at
                                FF, +11.8 ps across the slice edge at FF,
                                clock network pins at most 50.1 ps at FF and
                                none over 60 ps in 6 sessions
flat timing, final              pass: setup +1.7 ps, hold +2.6 ps,
                                +10.7 ps across the slice edge at FF, clock
                                network pins at most 58.6 ps at SS
IR drop                         top at the slice pin crossings 0.958 % base,
                                1.037 % final; both levels 2.376 % and
                                2.415 %, 1.646 % and 1.738 % along the
                                slice pins
scan shift                      slice and final slice clean; top 9 chains,
                                3,690 cycles, and 3,978 cycles through the
                                final slices, no wrong bit
Vt share                        SLVT 1.1 % of 17,620 top cells, within the
                                bar at every level
loop bound, four-state          pass (loop bound on both revisions' RTL)
final slice floorplan           pass, utilization 57.9 % planned, 58.8 %
                                placed
bit-off comparison on the       pass with its self-test: both netlists give
netlists                        the symbols of
                                ``tests/cases/final/workload_off/base.hex``
hand-off views                  ``make handoff`` passes: 1,329 arcs per top
                                timing model within 0.0 ps of the top's own
                                timing
==============================  ===============================================

The sign-offs' figures equal those recorded in ``runs/signoff.csv``, so
``record`` passed at every level.

3 Equal to the signed-off builds
================================

The built files were compared byte for byte (``md5sum``) with those of
the build at ``dd62630`` that the run records ``runs/slice_route3.rst``,
``runs/final_route2.rst`` and ``runs/top_route11.rst`` come from:

* base slice (route-3): ``6_route.odb``, ``7_eco.odb``, ``7_eco.gds``,
  ``7_eco.def`` equal;
* base top (route-11): ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
  ``4_place.odb``, ``5_cts.odb``, ``6_grt.odb``, ``6_route.odb``,
  ``6_final.odb``, ``7_eco.odb`` and ``7_eco.gds`` equal;
* final top (final-top-3): ``6_final.odb``, ``7_eco.odb`` and
  ``7_eco.gds`` equal;
* final slice (final-route-2): ``1_synth.v`` to ``5_cts.odb``,
  ``6_final.def``, ``7_eco.def`` and ``7_eco.gds`` equal; its databases from
  ``6_grt.odb`` on differ in their bytes (16 bytes shorter, from byte
  20,225,936 of ``6_grt.odb``) while the global route's log, its guides
  (309,358, dumped net by net in OpenROAD from both files), the DEFs, the
  SPEF and the GDS are equal;
* the SPEF of every level, and each hand-off view's SPEF, equal but for
  its ``*DATE`` line; every other file of ``build/handoff`` (52 files)
  equal.

The release therefore rebuilt from committed files the layouts that the
README's figures were measured on.

4 Times
=======

Wall time 6 h 15 min on 15 cores, about an hour more than the 5 hours
expected:

* base slice's power grid 1 min, then side by side the base slice to GDS
  in 58 min (41 min alone in ``signoff-all-1``) and the final slice in
  2 h 00 min on 4 threads; the base top placed in 6 min meanwhile;
* both slices' sign-offs 14 and 15 min, the slice checks and the bit-off
  comparison on the netlists 14 min;
* the base top from its clock stage to GDS in 3 h 13 min (07:43 to 10:56;
  clock stage 65 min, global route 6 min, detailed routing 1 h 51 min on
  8 threads), the final top 3 min;
* both tops' sign-offs side by side 43 and 44 min, the hand-off views
  17 min and the top scan checks 23 and 26 min beside them; flat timing
  6 min each, the IR checks 5 and 4 min.

The base top's clock stage waits for the final slice's views, so the
final slice, on 4 threads, sets the start of the longest chain.
