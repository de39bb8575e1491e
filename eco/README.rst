.. ===========================================================================
.. README.rst : final revision's RTL and bench patches
.. ===========================================================================

======================================
Lousada-DSC final revision patches
======================================

1 Design
========

The final revision adds Doppler-rate tracking to the slice, as the
specification gives it in section 6: a rate estimator on the pilot
estimates, a counter-rotation of the older taps, a rate ramp in the NCO's
frequency input and a third integrator in the loop filter. ``RATE_TRACK``
(``CONTROL`` bit 8) enables it per interval and is 0 after reset, and
``ID.REVISION`` reads 2. The base revision's RTL and bench are frozen, so
every change is a patch in this folder, applied to a copy.

The estimator and the rotation share one CORDIC engine (``dsc_cordic``),
which works 25 cycles on each job. An angle job takes the estimate's angle,
subtracts the previous angle and the prediction 1,476 F of the newest word,
and divides the step by 1,476 on the same adder. Every word after the first
of an acquisition moves by at most four units. A rotation job builds its
angle (T - 1 - t) 1,476 F, rotates the tap and removes the CORDIC gain,
again on the engine's own three adders. Angle jobs go ahead of rotation
jobs. The loop's stages and its delay of 11 chips do not change. A read
with ``RATE_TRACK`` at 1, and the read after one, drops the NCO phase at
its first chip through the load select of the loop clear. The third
integrator's scaled output is registered every cycle and enters the
integral add of cycle 6 with the two rounding carries, and J holds while I
stands at a limit. The settings store compares ``KR_SHIFT`` only for an
interval with ``RATE_TRACK`` at 1.

2 Patches
=========

The patches are unified diffs against the base files, applied in the order
of their numbers. They are listed in the following table.

=================================  ===================================================
Patch                              Change
=================================  ===================================================
``01_dsc_regs.sv.patch``           ``RATE`` at 0x05 (``KR_SHIFT`` rw, reset 16,
                                   ``WORD`` ro), ``REVISION`` 2, ``RATE_TRACK`` and
                                   ``KR_SHIFT`` added to the sampled settings (45 bits)
``02_dsc_cordic.sv.patch``         new: CORDIC engine with the angle and rotation
                                   programs, gain removal and division by 1,476
``03_dsc_rate.sv.patch``           new: rate estimator with the step limit of four
                                   units, word store of four beside the estimates,
                                   rotation of the next read's taps
``04_dsc_sequencer.sv.patch``      wider settings runs, ``KR_SHIFT`` compared only
                                   with ``RATE_TRACK`` at 1, a read with ``RATE_TRACK``
                                   at 1 waits for its rotated taps, word w and the
                                   phase drop fixed at the read start, NCO steps
                                   FREQ + s(0) and FREQ + w
``05_dsc_interp.sv.patch``         the older taps are latched from the rotated taps
                                   when ``RATE_TRACK`` is 1 and the word is not 0
``06_dsc_combiner.sv.patch``       ``RATE_TRACK`` and ``KR_SHIFT`` latched with the
                                   interval's other loop settings
``07_dsc_phase_loop.sv.patch``     NCO step loaded at the first and second chip of a
                                   read, phase drop, third integrator J held while I
                                   is at a limit, rounded integral path
``08_dsc_slice.sv.patch``          the rate estimator and the new connections
``09_dsc_slice_tb.sv.patch``       ``+cases=`` selects the case folder (default
                                   ``tests/cases/slice``), chip memory of 65,536
                                   entries for the longest final case
``10_dsc_slice.json.patch``        the final design description: patched file list,
                                   bench data ``tests/cases/final`` and its twelve runs
``11_design.json.patch``           the top's final description: the same top with the
                                   patched slice files, and the top bench on the cases
                                   of ``tests/cases/top_final``
``12_dsc_top_tb.sv.patch``         the top bench reads ``tests/cases/top_final``, which
                                   ``model/gen_top_cases.py --revision final`` writes:
                                   the base's stimulus, with each slice's ``ID`` at
                                   ``REVISION`` 2 and ``RATE`` mapped, and
                                   ``RATE_TRACK`` at 1 in every slice of ``workload``
                                   and ``resets``, in the three slices enabled again
                                   in ``reassign`` and in slice 5 of
                                   ``short_stalls``; the other runs give the base's
                                   symbols
=================================  ===================================================

3 Applying
==========

``tools/final_rtl.sh`` copies ``rtl/`` and ``tb/`` into ``build/final/``,
applies the patches there with no fuzz, and writes the design descriptions
as ``build/final/dsc_slice_final.json`` and ``build/final/dsc_top_final.json``. Its file paths are relative to the
project root, like the base description's. The script fails and leaves no
copy when a hunk does not apply exactly. The files in ``rtl/`` and ``tb/``
are never changed.

4 Results
=========

4.1 Final cases
---------------

The final bench ran through ``signoff run signoff/dsc_slice_final.toml
--only lock,design,bench``, which builds the patched copy and runs the
twelve runs of the design description. Every run passed. The bench was
also built from the patched copy with Verilator 5.046 (``--binary
--timing``, ``--x-initial unique``) with the kit's flop and clock gate
models. The kit's fakeram model ORs each write into the old word, so a copy
of it with plain writes was used. Each case ran at seed 1 with ``+trace``,
and every traced symbol was compared with the model's ``symbols.hex``. The
results are given in the following table.

===================  ========  ======  ===========================================
Case                 Bit       Bench   Symbols against the model
===================  ========  ======  ===========================================
``workload_off``     off       PASS    3,240 equal
``ramp``             on        PASS    4,680 equal
``ramp_off``         off       PASS    4,680 equal
``rate_change``      on        PASS    9,360 equal
``toggle``           changed   PASS    2,340 equal
``freq_ramp``        on        PASS    1,170 equal
``restart``          on        PASS    5,153 equal (the disable and the reset end
                                       two segments early, as the specification
                                       allows)
``registers``        on        PASS    450 equal
``losses``           on        PASS    2,250, of which 10 differ, all inside the
                                       loss windows where either value is correct
``boundary_stalls``  on        PASS    7,200 equal
``settings_off``     off       PASS    9,360, of which 10 differ, all inside the
                                       loss windows
``fade``             on        PASS    4,680 equal
===================  ========  ======  ===========================================

4.2 Bit-off comparison
----------------------

The base RTL with the base bench, and the final RTL with the patched bench,
were run on the same cases with ``+trace``, and ``tools/check_bit_off.py``
compared their soft symbols. ``workload_off``, ``ramp_off`` and
``settings_off`` ran on the base RTL with the patched bench. Every
comparison passed, as the following table shows.

==========================================  =========  ===========
Run                                         Symbols    Result
==========================================  =========  ===========
``workload_off``, final against base RTL    3,240      PASS
``workload_off``, final RTL against the     3,240      PASS
base model's ``base.hex``
``ramp_off``                                4,680      PASS
``settings_off``                            9,360      PASS
``workload``                                3,240      PASS
``stalls``                                  8,910      PASS
``budget``                                  3,600      PASS
``credits``                                 4,320      PASS
``credits +credit=3``                       4,320      PASS
``backpressure``                            2,160      PASS
``recovery``                                1,350      PASS
``partial``                                 2,880      PASS
``losses``                                  5,040      PASS
``enable``                                  4,413      PASS
``framing``                                 1,601      PASS
==========================================  =========  ===========

The check failed, as it must, on ``altered.hex`` (symbol 1,000 differs).
``registers`` is not a bit-off run: its traffic runs with ``RATE_TRACK``
at 1.

4.3 Cell count
--------------

Both RTL lists were synthesized with a short Yosys script that repeats the
flow's synthesis passes, with the banks as black boxes from their Liberty,
in about 50 seconds each. The slice grows by 3,113 cells, against a budget
of about 2,300, as the following table shows. The flow's own synthesis of
the base gave 28,954 cells.

=====================  ========  ========  ================
Figure                 Base      Final     Difference
=====================  ========  ========  ================
cells                  28,992    32,105    +3,113 (+10.7%)
flops                  3,983     4,367     +384
clock gates            44        55        +11
standard cells (um2)   3,906     4,270     +364 (+9.3%)
=====================  ========  ========  ================

The count is 77 cells below that of the previous patches, whose sequencer
also multiplied the previous read's word to remove its ramp. The phase drop
made that product unnecessary.

5 Open items
============

* The slice is about 810 cells over the budget. Scaled from the base's
  52.9% after scan replacement, the final revision would fill about 58% of
  the outline against the planned 54% (an estimate, from synthesis only).
  The ramp's remaining constant product in the sequencer could still move
  onto the CORDIC engine.
* The rotation of the taps takes about 80 cycles in this RTL, so the read
  after an interval dropped in whole at SF 16 (90 cycles) waits only when
  an angle job comes between the rotation jobs, as the third stall of
  ``losses`` arranges. The model's scenarios cover a wait up to the
  specification's 128 cycles.
* The third integrator keeps its dead band (specification, section 6.5).
* Not run: sign-off beyond ``lock``, ``design``, ``bench`` and
  ``mutants`` (the verification document, section 7), make, gate-level
  simulation, coverage of the final bench, static timing of the new
  paths, the top-level bench, the loop-bound probe and the four-state
  reset bench on this revision of the patches, and ``INTERP_TAPS`` of 2
  or 3.
