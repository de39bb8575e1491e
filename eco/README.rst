.. ===========================================================================
.. README.rst : final revision and release 1.1 patches
.. ===========================================================================

=====================================================
Lousada-DSC final revision and release 1.1 patches
=====================================================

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

6 Release 1.1
=============

6.1 Patches
-----------

Release 1.1 rounds both terms of the loop filter, rnd(e, ``KI_SHIFT``) into
I and rnd(e, ``KP_SHIFT``) into the correction, in both revisions and
whatever ``RATE_TRACK`` is (specification, sections 3.9 and 10), and
``ID.MINOR`` reads 1. The final revision's RTL also masks ``RATE.WORD`` on
the read path in the cycle of a framing error's flush. The release 1.0
patches above and the files in ``rtl/`` and ``tb/`` do not change, so
release 1.0 still builds as it was signed off. The patches of release 1.1
are in ``release_1_1/base``, applied to a copy of the base revision, and in
``release_1_1/final``, applied to a copy of the final revision of release
1.0, each folder in the order of its numbers. They are listed in the
following table.

===========  =================================  ===============================================
Folder       Patch                              Change
===========  =================================  ===============================================
``base``     ``01_dsc_phase_loop.sv.patch``     {e, 0} shifted right by ``KI_SHIFT`` gives the
                                                floor and its carry into the 17-bit integral
                                                add, and the ``proportional`` register takes
                                                rnd(e, ``KP_SHIFT``) from a second shifter
``base``     ``02_dsc_regs.sv.patch``           ``ID.MINOR`` (bits 19:16) reads 1
``base``     ``03_dsc_slice_tb.sv.patch``       ``+cases=`` selects the slice bench's case
                                                folder (default ``tests/cases/slice``)
``base``     ``04_dsc_top_tb.sv.patch``         ``+cases=`` for the top bench (default
                                                ``tests/cases/top``)
``base``     ``50_dsc_slice_tb.sv.patch``       ``+test`` lists run in one simulation, judged
                                                symbols with a bound on those outside their
                                                decision regions (command 0x0E), chip memory
                                                of 131,072 entries
``final``    ``01_dsc_phase_loop.sv.patch``     the carry of e enters the integral add with
                                                ``RATE_TRACK`` at 0 as well, and the
                                                ``proportional`` register takes rnd(e,
                                                ``KP_SHIFT``)
``final``    ``02_dsc_regs.sv.patch``           ``ID.MINOR`` reads 1
``final``    ``03_dsc_top_tb.sv.patch``         ``+cases=`` for the top bench (default
                                                ``tests/cases/top_final``)
``final``    ``10_dsc_regs.sv.patch``           ``RATE.WORD`` reads 0 in the cycle of a
                                                framing error's flush, one cycle before the
                                                rate word clears (specification, section 6.8)
``final``    ``50_dsc_slice_tb.sv.patch``       as the base's, on the final bench
===========  =================================  ===============================================

The rounded proportional term is registered in the existing 13-bit
register, so no flop is added, the correction add of cycle 7 keeps two
inputs and the loop keeps its 11 cycles.

6.2 Applying
------------

``tools/release_rtl.sh`` (``make release-rtl-1.1``) copies ``rtl/`` and
``tb/`` twice into stage folders under ``build/r1_1/``. It applies
``release_1_1/base`` to the first copy, and the release 1.0 patches of this
folder and then ``release_1_1/final`` to the second, with no fuzz. A hunk
that does not apply fails the script and leaves no stage behind. The script
writes the outputs in the following table. A copy equal to the one in
place is left as it is, so that a run that reads it never sees it
rewritten.

===================================  ==========================================
Output                               Content
===================================  ==========================================
``build/r1_1/base/rtl``, ``tb``      base revision 1.1
``build/r1_1/base/dsc_slice.json``   slice description of base 1.1
``build/r1_1/base/dsc_top.json``     top description with the base 1.1 slice
``build/r1_1/final/rtl``, ``tb``     final revision 1.1
``build/r1_1/final/dsc_slice.json``  slice description of final 1.1
``build/r1_1/final/dsc_top.json``    top description with the final 1.1 slice
===================================  ==========================================

The descriptions are those of release 1.0 with the source files moved to
the copy, the bench data moved to the case folders of release 1.1
(``tests/cases/slice_1_1``, ``final_1_1``, ``top_1_1`` and
``top_final_1_1``), and ``+cases=`` on every bench run. The lines of
``bench_runs.txt`` in each patch folder are added to the slice bench's runs,
and those of a ``top_bench_runs.txt``, of which there is none, would be
added to the top's.

6.3 Bench runs
--------------

The design check takes at most twelve bench runs, and release 1.0 already
has twelve in each slice description. A ``bench_runs.txt`` line whose
``+test`` names a list (``+test=a,b``) therefore replaces every release 1.0
run that is exactly one of its tests, which then runs inside the list from
its own reset. Runs with other plusargs, such as ``+credit=3``, are never
replaced. The runs of release 1.1 are given in the following table.

========  ============================================================  =================
Bench     Run added                                                     Runs replaced
========  ============================================================  =================
base      ``+test=weak,loop_shifts``                                    none
base      ``+test=partial,losses``                                      ``partial``,
                                                                        ``losses``
final     ``+test=weak_off``                                            none
final     ``+test=third_band,integrator_hold,limits,restart_inflight``  none
final     ``+test=ramp,ramp_off,weak_track``                            ``ramp``,
                                                                        ``ramp_off``
final     ``+test=rate_change,toggle,loop_shifts``                      ``rate_change``,
                                                                        ``toggle``
========  ============================================================  =================

Each slice description of release 1.1 holds twelve runs. The top
descriptions keep release 1.0's twelve runs on the cases of release 1.1.

6.4 Results
-----------

The cases of release 1.1 are written by the generators of release 1.0 run
with ``--release 1.1`` (``model/gen_slice_cases.py``,
``model/gen_final_cases.py``, and ``model/gen_top_cases.py`` with and
without ``--revision final``). With ``--check`` a generator writes its cases
to a scratch folder and compares them byte for byte with the committed
ones, and a committed case folder that carries its header but is no longer
written fails. Without ``--release`` the cases of release 1.0 come out
equal to the committed ones. A case file with one character changed, and a
folder that no generator writes, were both refused.

The function runs were made on the patches and cases as they stand, with
``signoff run CONFIG --only ... -j 3`` (``-j 2`` where noted), and are
listed in the following table.

==================================  =========================  ======================  =========
Configuration                       Checks                     Result                  Time
==================================  =========================  ======================  =========
``dsc_slice_1_1.toml``              lock, design, bench        PASS, 12 runs           31 s
``dsc_slice_final_1_1.toml``        lock, design, bench        PASS, 12 runs           30 s
``dsc_top_1_1.toml``                lock, design, bench        PASS, 12 runs           34 s
``dsc_top_final_1_1.toml``          lock, design, bench        PASS, 12 runs           32 s
``dsc_slice_1_1.toml``              with coverage, mutants     PASS                    4 min 5 s
                                    (``-j 2``)
``dsc_slice_final_1_1.toml``        with coverage, mutants     PASS                    4 min 41 s
                                    (``-j 2``)
``dsc_top_1_1.toml``                with coverage, mutants     PASS                    12 min 27 s
``dsc_top_final_1_1.toml``          with coverage, mutants     PASS                    11 min 19 s
==================================  =========================  ======================  =========

Coverage and mutants are held to the bars of release 1.0, as the following
table shows.

==============  ==========  ============  ==================  ==================
Level           Lines       Branches      Mutants, all        Mutants, control
==============  ==========  ============  ==================  ==================
base slice      97.1 %      93.8 %        27 of 30            15 of 20
final slice     97.8 %      95.8 %        27 of 30            16 of 20
base top        97.9 %      95.2 %        27 of 30            18 of 20
final top       97.4 %      94.9 %        26 of 30            19 of 20
==============  ==========  ============  ==================  ==================

The draw of mutants follows each expression's own text and can't be
pointed at given lines. Of the new logic, only the base top's draw holds a
mutant: ``error_scaled[0]`` stuck at 1 in the integral add of
``dsc_phase_loop.sv`` (line 291 of the base copy), which the ``workload``
run catches. No draw holds a mutant of the rounded proportional term or of
the final revision's integral carry. Of the survivors, two are in the loop
filter's file and neither is in new logic: the reset of ``queue_count``
stuck inactive (base line 141, final line 151), and the bank reset reaching
``correction`` stuck inactive (base line 127, final line 137).

The bit-off comparison of release 1.1 runs the final bench's
``workload_off`` case (``RATE_TRACK`` at 0) on the RTL of both revisions,
built with Verilator 5.046, and compares the traced symbols with
``tools/check_bit_off.py``. The base RTL fails only the ``ID`` read, where
the final bench expects ``REVISION`` 2. The results are given in the
following table.

==================================================  ==============================
Comparison                                          Result
==================================================  ==============================
base model against final model (``base.hex``,       PASS, 3,240 symbols equal
``symbols.hex``)
base RTL against final RTL                          PASS, 3,240 symbols equal
base model against base RTL                         PASS, 3,240 symbols equal
``base.hex`` against ``altered.hex``                FAIL, as required (symbol 1,000)
release 1.0's ``base.hex`` against base RTL 1.1     FAIL, as required (3,228 of
                                                    3,240 differ)
==================================================  ==============================

``tools/check_bit_off_netlist.py --release 1.1 --self-test`` runs the same
case on the synthesized netlists of both revisions in Icarus Verilog. It
passed, with 3,240 symbols equal to ``base.hex`` from each netlist, and it
refused ``altered.hex`` and the base netlist with ``sym_i[0]`` ANDed with
``sym_weight[0]`` (800 of 3,240 symbols differ). A synthesized netlist
drives the port from a flop's inverter rather than a buffer, so the fault
is added there as a new AND gate on the moved net. The same check with the
base netlist of release 1.0 failed, as it must (3,228 of 3,240 symbols
differ).
