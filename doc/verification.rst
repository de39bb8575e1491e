.. ===========================================================================
.. verification.rst : testbenches, runs and what they leave open
.. ===========================================================================

==============================
Lousada-DSC verification
==============================

1 Method
========

The reference model (``model/``) is written from the specification in
Python and is bit-exact at chip and symbol level. Its generators write the
stimulus and the expected soft symbols of every run into ``tests/cases/``.
Each level has one self-checking testbench, written from the specification
apart from the RTL, which reads these files and compares every symbol bit
for bit. The sign-off command builds each bench with Verilator and runs it
on the RTL, on the synthesized and final netlists, with coverage and with
mutants.

The model cannot know the slice's internal delays, so where they decide the
first lost word of an overrun, the generator replays the run under several
delays and lists the outcomes. The bench then accepts the outcome that the
output matches, and checks every symbol bit for bit against it.

2 Slice testbench
=================

``tb/dsc_slice_tb.sv`` runs the cases of ``tests/cases/slice/``. Besides
the symbols, it checks ``reg_ack`` two cycles after each request,
``reg_rdata`` at 0 outside ``reg_ack``, the symbol outputs at 0 whenever
``sym_valid`` is 0, and that no symbol leaves without a credit. The runs are
listed in the following table.

==================  ==========================================================
Run                 Content
==================  ==========================================================
``workload``        900 Mchip/s, credits always, nine intervals. Measures
                    ``chips_per_cycle`` and gives the activity for power.
``stalls``          500 Mchip/s, stalls of 600, 1,300 and 2,100 cycles in a
                    read, credit sweep at SF 2
``budget``          sustained stalls just inside and outside the budget
``credits``         credits always, random and one in three, and register
                    writes on the interval-start boundary
``credits +credit=3``  the same stream shared three ways
``backpressure``    credits stopped past overrun, count per interval
``partial``         900 Mchip/s, SF 4, credits stopped 1,200 cycles after
                    700 chips of a read
``losses``          losses at the end of an interval, trickle of credits
                    across the next read start
``recovery``        5,000-cycle stall at 900 Mchip/s, whole intervals
                    dropped at SF 16 and SF 8, then bit-exact
``enable``          enable in mid-superframe, re-enable, SF change
``registers``       reset in mid-traffic, access in the first cycle after
                    reset, byte and halfword strobes
``framing``         wrong pilot marker, slot marker off position, slot
                    marker without pilot while waiting
==================  ==========================================================

3 Top testbench
===============

``tb/dsc_top_tb.sv`` runs the cases of ``tests/cases/top/`` with an AHB
master of its own. It separates the FEC streams by ``fec_slice`` and
compares each slice's symbols bit for bit. In every run it checks that the
FEC outputs hold while stalled and that the AHB outputs are idle when no
transfer is in its data phase. The runs are listed in the following table.

==================  ==========================================================
Run                 Content
==================  ==========================================================
``workload``        six slices at 900 Mchip/s on distinct ports, settings
                    changed in mid-traffic, ``chips_per_cycle``
``overrun``         three slices on a port at SF 2 and 500 Mchip/s without
                    loss, and at 900 Mchip/s with the overrun flag
``ready``           one stream through four slices, FEC always ready, random
                    and shared three ways
``backpressure``    both FEC ports held for 5,000 cycles, count per interval
                    and bit-exact output after recovery
``reassign``        refused route writes, slice 3 moved in mid-traffic while
                    slices 0 to 2 stay bit-exact
``resets``          each reset alone in mid-traffic, accesses in the first
                    cycles after each release
``reset_sweep``     each reset and both together at the minimum length,
                    started in every ``hclk`` cycle of a write and a read
``registers``       byte and halfword lanes, ERROR responses, AHB protocol
==================  ==========================================================

4 Runs on the routed top
========================

The following checks ran on run ``route-2`` of the top (``runs/top_route2.rst``).
The four-state simulation of both levels also runs and passes
(``tools/check_four_state.py``).

===============================  =============================================
Check                            Result
===============================  =============================================
flat timing                      fails: -399.9 ps of setup at SS into the
(``check_flat_timing.py``)       slices' register-bus inputs, and -9.0 ps of
                                 hold at FF in both modes into ``u_slice_5``
                                 (design review R10 and R11)
scan shift simulation            passes: nine chains of the final top, the
(``check_scan_shift.py``)        longest 3,498 flops, 0 wrong bits
combined IR drop                 fails: 9.421% against 3% (the top's 8.768%
(``check_ir_total.py``)          on VSS and the slice's 0.653%)
===============================  =============================================

Before it could read the top's parasitics, the flat-timing check failed on
921 references that named nothing (section 3 of the run record). It now
reads a copy of each SPEF under the divider ``/``, and it fails on a SPEF
whose names come before any ``*DIVIDER`` line (tried on a hand-made file of
four lines: ``FAIL ... has no *DIVIDER line ahead of its names``).

Two weaknesses of the flat run were found by a probe and are not yet
checked: 1,373 drivers carry no parasitics (dummy clock loads, unread
inputs, and 12 of the top's clock buffers), and the nets that the top
broadcasts to all six slices, where its worst setup paths end, may not be
read as one net across the slice pins (section 3 of the run record).

The final revision's rate-tracking case and its bit-off comparison (design
review C3) have not been run: that revision is not built.

5 Mutants that no test reaches
==============================

Some mutants of the slice survive because no input can make them visible.
They are listed in the following table, with the reason found for each.

=====================================  =======================================
Mutant                                 Reason
=====================================  =======================================
carry of tap 3's a2 accumulator        a2 of tap 3 starts at 106,683 and grows
                                       by 5,471 per chip, so it never reaches
                                       the carry
chip writer mode compare               matters only for chips while waiting,
                                       which the ring overwrites before any
                                       read
reset of the loop queue count and of   enabling the slice clears the loop
the applied correction                 before it is used
bank reads of lost words               no output uses the data
second slot of the write buffer        one read in four cycles never fills it
bank write during reset                the word is written again before any
                                       read
=====================================  =======================================

Some mutants of the top survive for the same kind of reason. They are
listed in the following table.

=====================================  =======================================
Mutant                                 Reason
=====================================  =======================================
spine busy counter without reset       the slice stops sending one cycle into
                                       its reset, so the counter drains long
                                       before the 36-cycle minimum reset ends
busy flag one cycle short              a route write comes a whole AHB round
                                       trip after the disable, far more than
                                       the 7-cycle window
aggregator reset released two cycles   the slice registers ``rst_n`` and
early                                  ``sym_ready`` at its pins, so no credit
                                       is lost
bit 15 of the slice's chip count       needs more than 32,768 chips on one
                                       port, twice the longest top case
=====================================  =======================================

The top's sign-off run of ``route-2`` draws its mutants from both levels'
RTL, since the slices are simulated as RTL there. It caught 90% of all and
85% of the control mutants, above the bars, and left six survivors that no
test answers yet and whose reasons have not been worked out:

=====================================  =======================================
Mutant (number in the run)             Place
=====================================  =======================================
8: ``!word_lost`` stuck at 1           ``dsc_sequencer.sv:252``, issue of a
                                       read in ``u_slice_3``
20: reset pipe output stuck at 0       ``dsc_slice_link.sv:124``, busy count
                                       of ``g_link[1]``
31: bit 15 of ``accepted`` stuck at 0  ``dsc_sequencer.sv:185``, gap start in
                                       ``u_slice_5``
92: ``d4_valid`` stuck at 0            ``dsc_combiner.sv:222``, first interval
                                       of ``u_slice_2``'s accumulator
101: reset value of ``write_valid``    ``dsc_chip_writer.sv:218``, in
inverted                               ``u_slice_0``
109: ``settings_write`` stuck at 1     ``dsc_sequencer.sv:66``, enable of a
                                       settings entry's clock gate in
                                       ``u_slice_4``
=====================================  =======================================
