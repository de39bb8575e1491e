.. ===========================================================================
.. slice_eco_2_1_1.rst : ECO stage with new-cell repair, runs of release 1.1
.. ===========================================================================

==========================================
Runs slice-eco-2 and final-slice-eco-2
==========================================

1 Cause and change
==================

In ``final-slice-eco-1`` the new integrator cone came from synthesis at
its mapped sizes, and the worst setup path at SS ran from ``ki_shift[0]``
through 17 new cells to ``u_loop.integrator[14]`` (-169.8 ps after the
repair stage's 45 Vt swaps). The ECO stage at ``a41b426`` therefore repairs
the new logic before routing. It first sizes the new cells with every 1.0
cell set dont_touch, and then lets ``repair_timing`` buffer and swap with
``-match_cell_footprint``, ``-skip_pin_swap`` and ``-skip_buffer_removal``,
so that the 1.0 cells keep their footprints, pins and wires. New buffers
are legalized with the 1.0 cells locked. A first version that buffered
with the 1.0 cells held stopped on RSZ-3006 and ODB-0370.

2 Results
=========

The stage's own slack lines with placement parasitics are given in the
following table (ps, SS).

=======================  ==========  ==========
Step                     Final       Base
=======================  ==========  ==========
after the patch          -216.0      -145.0
after sizing             -143.9      +0.6
after buffering          +6.7        +9.5
=======================  ==========  ==========

``final-slice-eco-2`` (4 threads, from 02:09 UTC) ended its incremental
detailed route with 2 violations, so the stage reported "the incremental
route ends with 2 violations" and fell back to implementing the slice
again from the floorplan, as the flow provides. That re-implementation was
stopped unfinished at 03:54 UTC to close the session. ``slice-eco-2`` (8
threads) was killed by the kernel's out-of-memory handler at 20% of its
detailed route (11 GB, beside two top sign-offs), and its fallback was
stopped too.

3 Open
======

* The 2 violations left by the final slice's incremental route were not
  read; the next run destroys those nets' wires too and routes again, as
  the stage's retry does for a pin without access, or widens the retry to
  any violation left.
* No layout made by the stage as committed exists yet, so every release
  1.1 figure of a routed slice comes from the ``*-eco-1`` runs.
