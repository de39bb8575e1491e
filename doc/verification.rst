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

======================  ==========================================================
Run                     Content
======================  ==========================================================
``workload``            900 Mchip/s, credits always, nine intervals. Measures
                        ``chips_per_cycle`` and gives the activity for power.
``stalls``              500 Mchip/s, stalls of 600, 1,300 and 2,100 cycles in a
                        read, credit sweep at SF 2, then a stall of about 15,800
                        cycles that fills the settings store
``budget``              sustained stalls just inside and outside the budget
``credits``             credits always, random and one in three, and register
                        writes on the interval-start boundary
``credits +credit=3``   the same stream shared three ways
``backpressure``        credits stopped past overrun, count per interval
``partial``             900 Mchip/s, SF 4, credits stopped 1,200 cycles after
                        700 chips of a read
``losses``              losses at the end of an interval, trickle of credits
                        across the next read start
``recovery``            5,000-cycle stall at 900 Mchip/s, whole intervals
                        dropped at SF 16 and SF 8, then bit-exact
``enable``              enable in mid-superframe, re-enable, SF change
``registers``           reset in mid-traffic, access in the first cycle after
                        reset, byte and halfword strobes
``framing``             wrong pilot marker, slot marker off position, slot
                        marker without pilot while waiting
======================  ==========================================================

The last phase of ``stalls`` fills the settings store of specification
section 3.7. The read of interval 9 is stalled for about 15,800 cycles while
``FORMAT`` and ``FREQ`` are written for each of intervals 10 to 18.
Intervals 10 to 16 open seven runs beside the run of interval 0, so interval
17 is sampled with all eight entries in use. It joins the run of interval 16
and must be read whole at SF 16 with that run's output scaling, which gives
90 symbols instead of the 360 at SF 4 written for it. After the stall,
intervals 10 to 15 leave as zero symbols at one symbol per cycle, and
interval 18 opens a new run once the read of interval 10 has freed an
entry. Eight run changes are read in turn and neighbouring runs differ in
SF, so a wrong first-interval number in any of the eight entries changes the
symbol count of a read. The generator fails unless all of this holds under
every set of slice delays. The testbench compares its scenario reads of
``DROPS`` with the drops of the whole segment, so the reads of ``DROPS`` and
``STATUS`` before this phase expect exact values.

The sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` were run on the slice with this case. All twelve runs passed,
with 97.1% of lines and 93.5% of branches covered. The mutant check caught
27 of 30 mutants (90%) and 15 of 20 control mutants (75%), and ``stalls``
caught an inverted bit 8 of the first-interval number of entry 6 and a
store-full flag stuck at 0.

3 Top testbench
===============

``tb/dsc_top_tb.sv`` runs the cases of ``tests/cases/top/`` with an AHB
master of its own. It separates the FEC streams by ``fec_slice`` and
compares each slice's symbols bit for bit. In every run it checks that the
FEC outputs hold while stalled and that the AHB outputs are idle when no
transfer is in its data phase. A run can hold one FEC port's ``fec_ready``
low for a set number of cycles from a set chip of a channelizer port, each
FEC port taking its own stalls in order, and a run longer than the stored
streams repeats them from their start every ten intervals. Sign-off takes
at most 12 runs, so the stall runs hold one stall on each FEC port. The
runs are listed in the following table.

====================  ==========================================================
Run                   Content
====================  ==========================================================
``workload``          six slices at 900 Mchip/s on distinct ports, settings
                      changed in mid-traffic, ``chips_per_cycle``
``overrun``           three slices on a port at SF 2 and 500 Mchip/s without
                      loss, and at 900 Mchip/s with the overrun flag
``ready``             one stream through four slices, FEC always ready, random
                      and shared three ways
``backpressure``      both FEC ports held for 5,000 cycles, count per interval
                      and bit-exact output after recovery
``reassign``          refused route writes, slice 3 moved in mid-traffic while
                      slices 0 to 2 stay bit-exact
``resets``            each reset alone in mid-traffic, accesses in the first
                      cycles after each release
``reset_sweep``       each reset and both together at the minimum length,
                      started in every ``hclk`` cycle of a write and a read
``registers``         byte and halfword lanes, ERROR responses, AHB protocol
``short_stalls``      slice 2 on FEC port 0 stalled for 500 cycles in the read
                      of interval 3, so that interval 4 is read right behind
                      it with new output scaling and loop gains, and slice 5
                      on FEC port 1 at SF 4 for 36,936 chips, stalled near the
                      end of the read of interval 19, so that interval 20
                      starts past the ring margin with its taps still held
``far_behind``        slice 4 stalled for 8,850 cycles from the read of
                      interval 8, with SF 4 changed to SF 8 from interval 13,
                      so that the dropped interval 9 is read seven intervals
                      late and still takes SF 4
``long_stalls``       from chip 4,600 of port 6, slice 2 on FEC port 0 at SF 16
                      stalled for 31,000 cycles, so that its reader waits more
                      than 32,767 chips on one word, and slice 5 on FEC port 1
                      stalled for 10,600 cycles with SF 16 changed to SF 8 from
                      interval 10, so that the dropped interval 2 is read eight
                      intervals late and still takes SF 16
``very_long_stall``   slice 0 at SF 16 stalled for 200,000 cycles, so that
                      about 145 intervals are dropped, more than an 8-bit count
                      holds, before the reads catch up
====================  ==========================================================

4 Runs on the routed top
========================

The following checks ran on run ``route-5`` of the top
(``runs/top_route5.rst``), built on run ``route-3`` of the slice, with the
checks as they stand after run ``route-6`` (``runs/top_route6.rst``), which
stopped at global route. The
four-state simulation of both levels also runs and passes
(``tools/check_four_state.py``: no unknown output over 7,092 cycles in the
slice and 7,089 in the top).

===============================  =============================================
Check                            Result
===============================  =============================================
flat timing                      fails. Hold out of the slices -43.0 ps at
(``check_flat_timing.py``)       SS, -36.5 ps at TT and -32.8 ps at FF in
                                 both modes, into the top's register-read
                                 captures (``u_slice_2/reg_rdata[17]`` to
                                 ``g_link[2].u_link.master_rdata[17]``),
                                 below the 6 ps kept at the slice edge.
                                 Clock slew over 60 ps at 41 of 33,952 clock
                                 network pins at SS (worst 87.5 ps), 81.3 ps
                                 at TT and 79.9 ps at FF. Setup at SS
                                 +23.0 ps; hold into the slices +99.6 ps at
                                 SS and +70.0 ps at FF. On ``route-3`` it
                                 read -5.2 ps of hold at FF into
                                 ``u_slice_0``
scan shift simulation            passes: nine chains of the final top, 3,690
(``check_scan_shift.py``)        cycles, 0 wrong bits; the slice's eight
                                 chains, 563 cycles, 0 wrong bits
combined IR drop                 passes: 2.376% against 3% (the top's 1.687%
(``check_ir_total.py``)          and the slice's 0.689%), and 1.646% with the
                                 top's worst crossing of a slice pin from
                                 ``check_ir_pin_ends.py``. On ``route-3`` it
                                 failed at 9.727%
===============================  =============================================

The flat check's new failures were seen on this run's real data: the hold
under the edge margin and the clock network pins over 60 ps, each listed in
``MODE_CORNER/clock_slew.txt`` of the check's folder. The pin-end IR check
was seen to fail on ``tests/cases/ir_total/vss_missing.json``, which lacks
one slice's VSS figures.

The slice's timing views are compared with the slice's own timing when
they are built (``tools/view_arcs.py``). The model as
``write_timing_model`` writes it, with one late arc per output, fails that
comparison by up to 25 ps early and 47 ps late, and the check is seen to
fail in CI on the hand-written model in ``tests/cases/view_arcs/``.

The top's hand-off models are compared the same way, on each of its two
clocks (``make handoff``). On ``route-7`` the SS model as written failed on
all 238 early arrivals, by 10.3 to 38.0 ps, with its late arrivals within
1.7 ps and its setup and hold requirements equal, and every corner passed
with the early arcs added. In CI the check is seen to fail on a hand-written
two-clock model in the same folder, on each clock's early arrivals, and to
pass once the arcs are added.

Before it could read the top's parasitics, the flat-timing check failed on
921 references that named nothing (section 3 of the run record). It now
reads a copy of each SPEF under the divider ``/``, and it fails on a SPEF
whose names come before any ``*DIVIDER`` line (tried on a hand-made file of
four lines: ``FAIL ... has no *DIVIDER line ahead of its names``).

A probe on the same run then showed that the flat run reads every net as
one network across the slice pins (``reg_addr[4]`` carries the top's
107.5 fF and the six slice copies' port nets together), and that its
1,841 ps slew is the top's own route: three register-bus nets that the top
broadcasts to all six slices run round the north edge of the upper row,
14.6 kOhm to ``u_slice_2`` and ``u_slice_5``. The top's sign-off did not see
it, because the slice's timing model stated no input slew limit and only
scalar setup and hold. The same probe found that the slice's models had been
written without the slice's wire parasitics, 33 to 60 ps short in insertion
delay, which explains the -9.0 ps of hold at FF. Both are mended in the
views (specification section 8.2), and the top is built again on them.

The flat check now fails on a driver with loads that carries no
parasitics, and on a driver whose parasitics miss some of its loads, which
is where sta times a slice's loads with no wire and gives no warning. Both
were seen to fail on route-2 with the patches in ``tests/cases/flat_timing/``
(``--spef-patch``). Drivers with no load at all (1,373 on route-2, dummy
clock loads and unread inputs) are counted and passed.

The final revision's rate-tracking cases and its bit-off comparison run on
the model (``model/gen_final_cases.py``, ``tests/cases/final/``): with the
bit on, the Doppler ramp keeps all 4,680 symbols inside their decision
regions, and with the bit off the sustained workload's 3,240 symbols equal
the base model's (``tools/check_bit_off.py``, which fails on the altered
copy beside them). Its bench runs on the patched RTL (section 7), and
section 8 gives the bit-off comparison on both revisions' slice netlists.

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
chip writer mode compare               bit 0 of the mode stuck at 0 in the
                                       running compare reads mode 3 as
                                       running, and no state reaches mode 3,
                                       as proved in section 7.3
reset of the loop queue count and of   enabling the slice clears the loop
the applied correction                 before it is used
bank reads of lost words               no output uses the data
second slot of the write buffer        one read in four cycles never fills it
bank write during reset                the word is written again before any
                                       read
read issue at 1 in reset and flush     the added bank reads fall while the
cycles                                 slice is disabled or in the cycle of
                                       an acquisition start, with no issue
                                       and so no symbol. A ring write that
                                       meets one waits one cycle in the
                                       write buffer.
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
                                       port, which only ``late_start``
                                       reaches. Patched by hand into slice
                                       5, the bit stuck at 0 fails
                                       ``late_start`` in the start and hold
                                       comparisons of the ring check, and
                                       passes in the step comparison, whose
                                       result is replaced before the next
                                       word is issued
=====================================  =======================================

The top's sign-off run of ``route-2`` draws its mutants from both levels'
RTL, since the slices are simulated as RTL there. It caught 90% of all and
85% of the control mutants, above the bars, and left six survivors. Three
of them are now killed by runs added for them, as the following table
shows. Each of the three was patched by hand into a copy of the RTL, in its
own instance only, and the named run failed there, while all eleven runs
pass on the RTL as it stands. The mutant check alone (``--only mutants``)
then ran again with the new runs in the bench and the same draw. It caught
28 of 30 mutants (93%) and 19 of 20 control mutants (95%), named the same
run for each of the three, and left 8, 20 and 101.

=====================================  =======================================
Mutant (number in the run)             Run that kills it
=====================================  =======================================
31: bit 15 of ``accepted`` stuck at 0  ``late_start``. The read of interval
in the gap start of ``u_slice_5``      20 starts 4,232 chips behind its first
(``dsc_sequencer.sv:185``)             data chip, after 33,788 chips, so its
                                       first word is lost. The mutant keeps
                                       it, and symbol 0 leaves non-zero.
92: ``d4_valid`` stuck at 0 for the    ``catch_up``. The flag keeps its
first-interval flag of ``u_slice_2``   initial value. At 1 the output scaling
(``dsc_combiner.sv:222``)              is taken at every symbol, and the last
                                       symbols of interval 3 leave with the
                                       scaling of interval 4. At 0 every run
                                       with traffic in slice 2 fails.
109: ``settings_write`` stuck at 1     ``far_behind``. Entry 1 follows the
for entry 1 of ``u_slice_4``           registers through interval 16, so the
(``dsc_sequencer.sv:66``)              dropped interval 9 takes SF 8 and
                                       sends 180 symbols instead of 360.
=====================================  =======================================

The other three survivors cannot be shown at any port, for the reasons in
the following table. Patched by hand in the same way, each passes all
eleven runs.

=====================================  =======================================
Mutant (number in the run)             Reason
=====================================  =======================================
8: ``!word_lost`` stuck at 1 in the    the added bank reads are of lost
read issue of ``u_slice_3``            words, whose symbols leave as zero.
(``dsc_sequencer.sv:252``)             Lost words are read in word order, at
                                       most one per cycle, so no bank is read
                                       in two cycles in a row, a write waits
                                       one cycle at most, and the write
                                       buffer never fills.
20: reset pipe output stuck at 0 for   the busy flag of slice 1 is never set.
the busy count of ``g_link[1]``        The flag covers the 8 cycles after the
(``dsc_slice_link.sv:124``)            slice's last symbol, which comes at
                                       most 4 cycles after the register
                                       master takes the write that disables
                                       the slice. The next AHB transfer
                                       reaches the register master at least
                                       20 cycles after that write (the least
                                       of 41 back-to-back pairs in
                                       simulation).
101: reset value of ``write_valid``    one extra ring write in the first
inverted in ``u_slice_0``              cycle after a reset and after each
(``dsc_chip_writer.sv:218``)           acquisition start. The acquisition
                                       writes that word again before its
                                       first read, which needs 4,464 of its
                                       chips, more than the ring's 4,096.
=====================================  =======================================

The stall runs were merged afterwards: ``catch_up`` and ``late_start`` are
the two stalls of ``short_stalls``, with the same slices, ports and stalls.
The top's function checks on the RTL of commit ``3430bbb`` (``lock``,
``design``, ``bench``, ``coverage`` and ``mutants``) passed with 97.9% of
lines and 95.2% of branches, and caught 27 of 30 mutants (90%) and 18 of 20
control mutants (90%). Its survivors were 8, 20 and 101 of the table above,
and two mutants of the settings store that no top run reaches, because no
top run changes a slice's settings more than once and the generator refuses
a run that could fill the store. Each was patched by hand into a copy of
the slice RTL, and the slice bench failed, as the following table shows.

=====================================  =======================================
Mutant (number in the run)             Slice bench on the patched copy
=====================================  =======================================
27: ``!store_empty`` stuck at 0 in     ``stalls`` fails at read 15, symbol 0
the store-full flag of ``u_slice_2``   (zeros where a symbol is expected).
(``dsc_sequencer.sv:79``)
105: ``write_entry == 3'(e)``          ``stalls`` and both ``credits`` runs
inverted for entry 4 of                fail, for example ``credits`` at
``u_slice_1``                          read 4, symbol 0 (weight 3ff, not 207).
(``dsc_sequencer.sv:93``)
=====================================  =======================================

6 Known misses
==============

No run of either testbench fails on the RTL as it stands. A run that fails
is listed with its reason in ``tests/cases/top/known_misses.txt``, which
``model/gen_top_cases.py`` writes, and is kept out of ``design.json`` until
the RTL change that fixes it. ``python3 tools/run_known_misses.py`` builds
the top testbench as the sign-off bench check does and runs the listed
runs. It exits 0 when every run reached a verdict, and 1 on a build error,
a crash or a time-out. With the list empty it builds nothing and exits 0.

Three runs were listed until the sequencer change of commit ``3430bbb``.
Each held ``fec_ready`` of its slice's FEC port low from chip 4,600 of the
slice's channelizer port, in the read of interval 1. The following table
gives what failed and the cause.

====================  ====================================  ====================================
Run                   What failed                           Cause in the RTL
====================  ====================================  ====================================
``long_stall``        Slice 2 at SF 16, stalled for 31,000  ``gap_start``, ``gap_step`` and
                      cycles. The overwritten words of      ``gap_hold`` in
                      interval 1 left as symbols with a     ``dsc_sequencer.sv`` are 16-bit
                      weight.                               signed distances, which turn
                                                            negative beyond 32,767 chips, and
                                                            the overwrite flag followed them.
``very_long_stall``   Slice 0 at SF 16, stalled for         ``lead`` had 8 bits and wrapped
                      200,000 cycles. No read started       after 126 pilot fields.
                      again (``INTERVALS`` gave 1 instead
                      of 151).
``late_settings``     Slice 4, SF 16 changed to SF 8 from   The settings store had one entry per
                      interval 10, stalled for 10,600       interval, eight in all, so interval
                      cycles. The dropped interval 2 left   10 overwrote the entry of interval 2
                      180 symbols instead of 90.            before its read.
====================  ====================================  ====================================

The fix keeps an overwrite flag set while its word waits, gives ``lead``
16 bits that stop at 32,767, and keeps the settings by runs of equal
settings with their first interval number (specification sections 3.5 and
3.7). The runs now stand in ``design.json``. ``very_long_stall`` is
unchanged, while ``long_stall`` and ``late_settings`` are the two stalls of
``long_stalls`` (slice 4 of ``late_settings`` is slice 5 there). On a copy
with the RTL before the fix, ``long_stalls`` failed at slice 5 (``slice 5
interval 9 symbol 0: got i 793 q -774 w 417, want i 233 q 214 w 130``) and
``very_long_stall`` failed (``slice 0 stopped at interval 1 symbol 0 of
phase 0``). On a copy with only the overwrite flag put back,
``long_stalls`` failed at slice 2 (``slice 2 interval 0 symbol 24: got i
-641 q -564 w 415, want i -823 q 718 w 415``).


7 Final revision testbench
==========================

7.1 Runs
--------

The final revision's bench is the slice testbench with the patch
``09_dsc_slice_tb.sv.patch``, which takes its case folder from ``+cases=``.
It runs the twelve cases of ``tests/cases/final/``, which
``model/gen_final_cases.py`` writes, with the checks of section 2. The runs
are listed in the following table.

=====================  ======================================================
Run                    Content
=====================  ======================================================
``workload_off``       the sustained workload with ``RATE_TRACK`` at 0, equal
                       to the base revision
``ramp``               Doppler from 0.30 to 0.78 turn per interval, bit at 1
``ramp_off``           the same chips with the bit at 0
``rate_change``        Doppler rate of +0.05 then -0.08 turn per interval
                       squared
``toggle``             ``RATE_TRACK`` cleared and set between intervals and
                       within one
``freq_ramp``          ``FREQ`` stepped in every interval
``restart``            disable and enable, then a core reset, bit at 1
``registers``          the base register case against the final register map
``losses``             SF 16 at 900 Mchip/s, five stalls: a lost tail, whole
                       intervals dropped, a wait for the oldest rotated tap, a
                       lost tail with the next read's first chip held for a
                       credit, and the last three symbols of a read lost
``boundary_stalls``    500 Mchip/s, stalls across the first chip of reads at
                       SF 2 and 16, and one credit in 11 cycles for 60
                       symbols at SF 2, equal to the same chips without
                       stalls
``settings_off``       the settings store filled, with a ``RATE`` write as
                       the only change of one interval, bit at 0
``fade``               the steep ramp at SF 4 with interval 6 faded
=====================  ======================================================

The third stall of ``losses`` (2,690 cycles) ends its catch-up with read 14
lost in whole, started 23 cycles before estimate 17 is available. The angle
of estimate 17 then goes ahead of the rotation of read 15's taps, so read
15 waits 18 cycles for its oldest tap, where the rotation alone (80 cycles)
would end before the 90 cycles of read 14. The wait shows only for stalls
of 2,670 to 2,720 cycles. The fourth stall loses the tail of interval 18,
and the credits then come back one in four cycles, so the first chip of
read 19 waits three cycles with its loop clear pending. ``RATE_TRACK`` is 0
from interval 17 to 21, so that the clear also decides the NCO phase. The
fifth stall holds the reader at symbol 87 of read 21 until that symbol is
lost, and the correction of symbol 86 is still pending at the loop clear of
read 22. Read 22 stays whole for stalls of 460 to 540 cycles only. These
lengths depend on the sequencer's and the estimator's cycle timing and must
be checked again when either changes.

In ``boundary_stalls``, one symbol per 11 cycles at SF 2 queues each
correction in the cycle in which the correction of five symbols earlier is
taken, with five waiting. That is the only case in which the queue's fifth
entry is written while the queue shifts, and it occurs 42 times in the run.

Every run passes on the patched RTL. With ``+trace``, ``losses`` gives 2,250
symbols, of which 10 differ from the model's ``symbols.hex``, all inside
the loss windows where either value is correct, and ``boundary_stalls``
gives 7,200 equal symbols.

7.2 Mutants
-----------

The mutation check was run as ``signoff run signoff/dsc_slice_final.toml
--only lock,design,bench,mutants``, with the same draw of 50 mutants before
and after the new phases. Its figures are given in the following table.

=========================  ==================  ==================
Cases                      All (bar 85%)       Control (bar 70%)
=========================  ==================  ==================
before the new phases      24 of 30 (80%)      15 of 20 (75%)
with them                  27 of 30 (90%)      16 of 20 (80%)
=========================  ==================  ==================

The mutants that the new phases catch are listed in the following table.
Each was also patched by hand into a copy of the RTL, where the named run
failed and the other eleven passed.

======================================  ======================================
Mutant (number in the run)              Run that kills it
======================================  ======================================
15: ``start`` stuck at 1 for            ``losses``, read 19 symbol 0. The
``clear_first``                         clear flag follows the new read while
(``dsc_sequencer.sv:235``)              its first chip waits for a credit, so
                                        the loop is not cleared.
16: ``op_tap == 2'd0`` read as          ``losses``, read 15 symbol 0. The
``op_tap == 2'd1`` for                  rotated taps read as ready after the
``rotated_ready``                       second tap, the read starts without
(``dsc_rate.sv:269``)                   waiting and its oldest tap is the
                                        previous rotation's.
22: ``pop`` stuck at 0 in the slot      ``boundary_stalls``, read 2 symbol
of queue entry 4                        127. Entry 4 takes the shifted entry
(``dsc_phase_loop.sv:161``)             5 instead of the new correction.
110 (control): ``!clear`` stuck at 1    ``losses``, read 22 symbol 0. The
in ``due``                              pending correction of symbol 86 is
(``dsc_phase_loop.sv:131``)             applied at the loop clear.
======================================  ======================================

7.3 Mutants that no input shows
-------------------------------

The remaining survivors change no port under any input after a reset, for
the reasons given in the following table. Each of 6, 9 and 18 also
survives the base bench.

======================================  ======================================
Mutant (number in the run)              Reason
======================================  ======================================
6: load stuck at 1 for tap 3's a2       The carry is then always 0, and it is
carry (``dsc_coef_gen.sv:117``)         never 1 in the RTL. A read start
                                        loads the low 24 bits of a2 with
                                        106,683, and each advance adds 5,471.
                                        Advances are issues, one per data
                                        chip at least, and a read ends at
                                        chip 1,439, so at most 1,440 come
                                        before the next load and a2 stays at
                                        or below 7,984,923, under 2^24.
9: bit 0 of ``mode`` stuck at 0 in      The compare then also takes mode 3
the running compare of                  as running. The writer assigns only
``candidate``                           modes 0, 1 and 2 and resets to 0, so
(``dsc_chip_writer.sv:48``)             mode 3 is never reached. This is
                                        proved by induction (below).
18: queue count without its reset       The reset clears ``CONTROL.ENABLE``
(``dsc_phase_loop.sv:151``), and        in its first edge, so ``flush``
102 (control): the applied              clears both registers one edge later
correction without its reset            and holds them until the slice is
(``dsc_phase_loop.sv:137``)             enabled. In the cycle between, the
                                        NCO and filter valid flags are
                                        already reset, so the queue neither
                                        shifts nor takes an entry. The stale
                                        values reach only that cycle's NCO
                                        phase and ``rot_applied``, which
                                        nothing reads. The phase moves down
                                        plain pipeline registers with valid
                                        at 0, and the despreading sums take
                                        a chip only with its valid.
93 (control): ``!word_lost`` stuck      The ring also reads the words of
at 1 in ``issue_read``                  lost chips. Their data reach no
(``dsc_sequencer.sv:389``)              output, because a symbol with a lost
                                        chip leaves as 0 with weight 0 and
                                        updates no loop. The extra reads come
                                        in word order, so a bank is read in
                                        at most two cycles in a row (the
                                        last lost word of a read and the
                                        first word of the next), a ring write
                                        waits at most two cycles, and the
                                        next write comes four cycles after
                                        the last. A word is read more than
                                        2,000 chips after it was written and
                                        at least 64 chips before it is
                                        overwritten, so no read changes.
100 (control): ``!head_load``           Every ring write is written twice,
inverted in ``tail_load``               with the same data to the same row.
(``dsc_ring.sv:34``)                    A bank is read at most once in four
                                        cycles, so both copies are written
                                        within three cycles, and the next
                                        write, at least four cycles later,
                                        finds the buffer empty.
105 (control):                          The NCO step is loaded at every chip
``issue_interval_second`` stuck at 1    after the first, instead of at the
(``dsc_sequencer.sv:395``)              second alone. Its source, ``FREQ``
                                        plus the read's rate word, is
                                        registered from the settings that a
                                        read start latches, so it changes
                                        only after the previous read's last
                                        chip has loaded it, and every extra
                                        load repeats the value held.
======================================  ======================================

Survivor 7 of release 1.1's base slice draw is the same mutant, on line 49
of that release's writer. ``tools/check_writer_mode.py`` proves with SBY
(``smtbmc yices``, depth 6) that the writer's ``mode`` never holds 3 in
either revision of release 1.1, after a reset in the first cycle and with
every input, reset included, free from then on (``tests/cases/writer_mode``).
Since the mutant differs from the RTL in mode 3 alone, it is equivalent to
it. The results of its run on ``build/r1_1`` are given in the following
table.

==========================================  ==================================
Proof                                       Result
==========================================  ==================================
base revision                               PASS by k-induction, 0.7 s
final revision                              PASS by k-induction, 0.7 s
each writer with ``mode <= 2'd3`` on        FAIL, mode 3 three cycles after
acceptance (``--self-test``)                the reset cycle, 0.8 and 0.6 s
==========================================  ==================================

The whole check with ``--self-test`` took 3.1 s. The writer of release 1.0,
whose mode logic is the same, passes the same proof.

8 Bit-off comparison on netlists
================================

``tools/check_bit_off_netlist.py`` runs the final revision's slice bench
(``build/final/tb/dsc_slice_tb.sv``, written by ``make final-rtl``) on the
base and the final slice netlists in Icarus Verilog, on case
``workload_off`` of ``tests/cases/final/`` with ``RATE_TRACK`` at 0, with
``+trace`` and ``+keep_going``. Each netlist is written from its revision's
``7_eco.odb`` (``build/dsc_slice/`` and ``build/final/dsc_slice/``), or
given with ``--base-netlist`` and ``--final-netlist``. The cells take the
models of ``tools/check_scan_shift.py``, and the banks the model of
``tests/four_state/``. The soft symbols of the ``SYMBOL`` lines are written
to ``symbols.hex`` in each netlist's folder under
``build/checks/bit_off_netlist/``. ``tools/check_bit_off.py`` then compares
the base netlist's symbols with the final netlist's, and each with the base
model's ``base.hex``.

The bench must pass on both netlists. The base revision reads ``REVISION``
1 in ``ID`` where the final bench expects 2, and that read is the only
failure excused on the base netlist. The check fails on a missing file, a
build error, a simulation that crashes or outlasts ``--timeout``, an
unparsed line, a run without symbols, and any difference in the symbols or
their count.

With ``--self-test`` the check must also fail twice: on the base netlist's
symbols against ``altered.hex``, and on a copy of the base netlist in which
the output buffer of ``sym_i[0]`` is an AND2 with the input of the
``sym_weight[0]`` buffer. That fault keeps the idle outputs at 0 and clears
bit 0 of I wherever the weight's bit 0 is 0.

The check ran with ``--self-test`` on both slices' ``7_eco.odb``, in
1,027 s. Each of its three simulations covers 18,190 cycles and took 300 to
401 s on one core of the shared machine. The results are given in the
following table.

========================================  ========  ==============================
Run                                       Symbols   Result
========================================  ========  ==============================
base netlist, bench                       3,240     PASS, with the ``ID`` read
                                                    excused
final netlist, bench                      3,240     PASS
base netlist against final netlist        3,240     PASS, all equal
``base.hex`` against base netlist         3,240     PASS, all equal
``base.hex`` against final netlist        3,240     PASS, all equal
base netlist against ``altered.hex``      3,240     FAIL, symbol 1,000 differs
base netlist against the fault            3,240     FAIL, 780 symbols differ from
                                                    symbol 1 on, and the bench
                                                    fails
========================================  ========  ==============================

9 Top with final slices
=======================

9.1 Runs
--------

The top bench of the final revision (``build/final/tb/dsc_top_tb.sv``,
patch ``eco/12_dsc_top_tb.sv.patch``) runs the twelve runs of section 3 on
``tests/cases/top_final/``, which ``model/gen_top_cases.py --revision
final`` writes from the base's stimulus. Every slice reads ``REVISION`` 2
in ``ID`` and maps ``RATE``. ``RATE_TRACK`` is set at the enable write in
the slots of the generator's table ``RATE_TRACKED``, and is 0 everywhere
else, so that those runs give the base revision's symbols, as the
following table shows.

==================  ==========================================================
Run                 ``RATE_TRACK`` at 1
==================  ==========================================================
``workload``        all six slices, through the mid-traffic settings change
``resets``          all slices of both phases, through each reset in
                    mid-traffic
``reassign``        slices 3, 4 and 5 when enabled again, after an
                    acquisition with the bit at 0
``short_stalls``    slice 5, through its stall past the ring margin and the
                    restart after it
others              none: the base's symbols
==================  ==========================================================

Before these runs the top bench never set ``RATE_TRACK``, and the top's
mutant check caught 24 of 30 mutants (80%, bar 85%) on run
``final-top-1``. The check (``signoff run signoff/dsc_top_final.toml --only
design,bench,coverage,mutants``) ran again with the new runs in the bench
and the same draw: every run passes on the RTL, coverage passes, and it
caught 26 of 30 mutants (87%) and 19 of 20 control mutants (95%). The new
runs caught mutants 2 (the enable of a rotated tap's clock gate stuck at 0,
``workload``: slice 2's first symbol differs), 7 (the CORDIC engine's done
flag stuck at 0, ``workload``: slice 1 stops at its first symbol), 91, 105
and 107 (the CORDIC's z enable, its gain step and its busy flag,
``workload``). The sign-off run ``final-top-2`` (``runs/final_top2.rst``)
gave the same figures on the same draw, with coverage at 97.4% of lines
and 94.9% of branches.

CI writes the top cases of both revisions again and compares them with
the committed ones (``gen_top_cases.py --check`` and ``--revision final
--check``); on a copy of ``tests/cases/top_final`` with one digit changed in
``workload.exp.hex`` the comparison failed, naming that file. CI also runs
the final top's function checks (``lock``, ``design``, ``bench``,
``coverage`` and ``mutants``).

The top's streams are written for bit-exact comparison through the top,
not for reception. ``python3 model/top_stream_probe.py --release R``
decodes each channelizer port's stream (eleven intervals of chips, reads 1
to 8) with the final model at a slot's default settings (``KP_SHIFT`` 8,
``KI_SHIFT`` 12, ``KR_SHIFT`` 16 and ``FREQ`` 0) and counts the symbols
outside the decision region of the symbol sent. Its figures for both
releases are given in the following table.

====================  =====================================  ===================================
Release, RATE_TRACK   Ports with symbols outside             Symbols outside
====================  =====================================  ===================================
1.0, 0                0 to 5 from read 2, 6 from read 4      4,176, 4,223, 1,966, 2,054, 980,
                      (at most 29% of a read's symbols       967 and 352 of ports 0 to 6, 0 of
                      inside), 7 none                        port 7
1.0, 1                0 to 3 from read 3, 4 or 5 (19% to     2,998, 3,031, 1,295 and 700 of
                      68% inside), 4 to 7 none               ports 0 to 3
1.1, 0                none                                   0 of every port
1.1, 1                none                                   0 of every port
====================  =====================================  ===================================

The change of release 1.1 moves the probe with either setting of
``RATE_TRACK``. The base loop of release 1.0 lost lock on every port but
port 7 by the floor of its integral path, and the rounded path of release
1.1 holds all eight. With ``RATE_TRACK`` at 1, ports 0 to 3 of release 1.0
lose lock to J at the slot's gains, which break the rule of specification
section 6.6 (``KR_SHIFT`` at least ``KP_SHIFT`` + ``KI_SHIFT`` + 5, here
25); release 1.1, whose proportional term rounds as well, keeps every
symbol of every port inside its region at the same gains. With
``--kr-shift 25``, release 1.0 with ``RATE_TRACK`` at 1 and release 1.1
with either setting keep every symbol inside; release 1.0 with the bit at
0 gives the figures of the first row, since ``KR_SHIFT`` acts only through
J. These figures come from the probe run at commit ``b18f85d`` on
2026-12-29; the earlier version of this table gave release 1.1 with
``RATE_TRACK`` at 1 the figures of release 1.0, from a run before the
proportional term was rounded (review finding G1), and said wrongly that
``--kr-shift 25`` puts every symbol inside in release 1.0 with the bit at
0. The figures of release 1.0 equal those of the first run of this probe,
whose script was not kept. The top bench judges no decision. Reception, with
every symbol inside its decision region, is checked by the slice benches
of both revisions (section 7 and ``tests/cases/final``).

9.2 Survivors
-------------

The survivors are listed in the following table. Four are the base top's,
with the same reasons (section 5).

======================================  ======================================
Mutant (number in the run)              Reason
======================================  ======================================
10: ``!word_lost`` stuck at 1 in        base survivor 8: the added bank
``issue_read`` of ``u_slice_3``         reads are of lost words, whose
(``dsc_sequencer.sv:389``)              symbols leave as zero
22: reset pipe output stuck at 0 for    base survivor 20: the busy window
the busy count of ``g_link[1]``         ends long before the next AHB
(``dsc_slice_link.sv:124``)             transfer reaches the register master
29: ``!store_empty`` stuck at 0 in      base survivor 27: no top run changes
the store-full flag of ``u_slice_2``    a slice's settings more than once;
(``dsc_sequencer.sv:94``)               the slice bench's ``stalls`` fails
                                        on it
101 (control): reset value of           base survivor 101: the extra ring
``write_valid`` inverted in             write is written again before the
``u_slice_0``                           first read
(``dsc_chip_writer.sv:213``)
14: ``rst_n`` stuck at 1 in the reset   The reset clears ``CONTROL.ENABLE``
of ``rotation_due`` and                 at its first edge, so ``flush``
``rotation_pending`` of ``u_slice_4``   (``!enable || acquire``) loads both
(``dsc_rate.sv:83``)                    registers with their reset values at
                                        the second edge and holds them until
                                        the slice is enabled. In the cycle
                                        between, ``abandon`` is 1, so no
                                        rotation begins, and the engine's
                                        own registers are in reset, so
                                        ``engine_load`` starts nothing that
                                        outlasts the reset. Every reset of
                                        the slice lasts more than two
                                        cycles (section 2.4 of the
                                        integration notes: 40 ns).
======================================  ======================================

The mutant check ran all twelve runs with each survivor in place, and
they passed. Mutant 14's reason was worked through from the RTL of
``dsc_rate.sv`` as written above, and no proof of it was run.

10 Review cases of release 1.1
==============================

10.1 Bench additions
--------------------

The cases of review findings F3, F4, F6 and F8 (design review, section 4)
and G1 and G2 (design review, section 5) are written by
``model/gen_review_cases.py`` into ``tests/cases/slice_1_1`` and
``tests/cases/final_1_1``. Their expected symbols come from the models of
release 1.1, which round both the integral and the proportional term of
the loop. The slice bench of both revisions of release 1.1 takes patch
``50_dsc_slice_tb.sv.patch`` of the release's patch folders to run them.
The patch adds the following to the bench.

* A ``+test`` list separated by commas runs its cases one after another in
  one simulation. Each case starts from its own reset, its command cycles
  are counted from its first command, and the chip feed, the credit
  generator and their pseudo-random states are set back to the values that
  the case has when it runs alone, so the cycle-level prediction of every
  case still holds.
* An expected symbol can carry a judged flag (0x10) with the signs of the
  symbol sent in bits 37 and 36. The bench counts, per segment, the judged
  symbols that lie outside the decision region of the symbol sent, and
  command 0x0E holds that count to a bound and the number of judged symbols
  to a minimum. It prints both in a ``DECISIONS`` line.
* The chip memory holds 131,072 chips.

A symbol lies inside its decision region when ``sym_i`` and ``sym_q`` are
both nonzero and have the signs of the I and Q of the symbol sent, which is
the same as lying less than 45 degrees from it. The count does not read the
expected soft symbols, so the bound is a check of its own beside the
bit-exact comparison, which every run still makes. A scratch copy of
``third_band`` with the bound of its first acquisition set to 3,060, one
below the count, failed on the final RTL of release 1.1 with ``BENCH FAIL
segment 0 has 3061 of 5040 symbols outside their regions, at most 3060``
and no other error. The same copy with 3,061 passed.

Chained runs of release 1.0's cases gave the same verdicts as the cases
alone: ``losses,boundary_stalls,settings_off,restart,registers`` of
``tests/cases/final`` on the final RTL of release 1.0, and
``budget,framing,enable,registers,backpressure,recovery,partial,losses,credits``
and ``stalls,credits`` of ``tests/cases/slice`` on the base RTL, all passed
with the patched bench built by Verilator 5.046.

10.2 Runs
---------

Each slice bench of release 1.1 keeps twelve runs, the most that the
``design`` check allows. The lines of ``bench_runs.txt`` in each patch
folder replace release 1.0's runs of ``framing``, ``partial`` and
``losses`` (base) and of ``ramp``, ``ramp_off``, ``rate_change``,
``toggle``, ``restart`` and ``losses`` (final) with chains that also hold
the new cases of this section and of section 11. They are listed in the
following table, with the ``FIGURE cycles`` of each run on the RTL of
release 1.1 (section 11.3).

=======================================================  ======  ========  =============
Run                                                      Bench   Cycles    Result on 1.1
=======================================================  ======  ========  =============
``weak,loop_shifts``                                     base    103,509   PASS
``framing,reacquire,reacquire_slow,reacquire_short``     base    114,260   PASS
``partial,losses,double_drop``                           base    61,500    PASS
``weak_off``                                             final   121,795   PASS
``third_band,integrator_hold,limits,restart_inflight``   final   166,399   PASS
``ramp,ramp_off,weak_track``                             final   137,221   PASS
``rate_change,toggle,loop_shifts``                       final   102,935   PASS
``restart,reacquire,reacquire_slow,reacquire_short``     final   124,592   PASS
``losses,double_drop``                                   final   61,161    PASS
=======================================================  ======  ========  =============

The twelve runs hold 503,669 cycles in the base bench and 904,605 in the
final bench, where the longest run of release 1.0 holds 57,775. Before
``reacquire_short`` was added, Verilator simulated them in 1.7 s and 4.0 s
(the ``rtl_simulation_s`` figure of the ``bench`` check of section 11.3).

The cases are listed in the following table. Every acquisition runs at 900
Mchip/s with credits always, ``CODE`` 1, the reset loop shifts (``KP_SHIFT``
3, ``KI_SHIFT`` 8, ``KR_SHIFT`` 16) unless the table says otherwise. Each
acquisition starts from a disabled slice, and its chip feed stops in its
last interval, whose pilot field completes the last estimate that a read
needs.

======================  ==============================================================
Case                    Content
======================  ==============================================================
``weak``                the points of finding F3, one acquisition of eight intervals
                        (reads 1 to 5) each: SF 2, 4, 8 and 16 at 16.5 dB with
                        ``OUT_SHIFT`` 8, 10, 12 and 14, and SF 2 at +3 dB with
                        ``OUT_SHIFT`` 6
``weak_off``            the same five acquisitions with ``RATE_TRACK`` at 0, equal to
                        the base revision, then the five points with the bit at 1
                        over three reads
``weak_track``          finding G1: the SF 4 point with the bit at 1 over 60
                        intervals (88,560 chips, reads 1 to 57), amplitude 35 with a
                        constant envelope and no Doppler, as in
                        ``model/loop_lock.py``
``loop_shifts``         finding G2: SF 2 at 16.5 dB, ``OUT_SHIFT`` 8, one acquisition
                        of five intervals (reads 1 and 2) at each of ``KI_SHIFT`` 0
                        and 15 with ``KP_SHIFT`` 3, and ``KP_SHIFT`` 0 and 15 with
                        ``KI_SHIFT`` 8. The base case runs the four with the bit at
                        0. The final case runs the two ``KI_SHIFT`` acquisitions
                        with the bit at 0 and again at 1, and the two ``KP_SHIFT``
                        acquisitions at 1
``third_band``          SF 2, bit at 1, ``FREQ`` raised by 4 in every interval, at M
                        96, 149 and 390 (1, 1.5 and 4 times the lower bound of
                        specification section 6.6), seven reads each
``integrator_hold``     SF 2, M 844, bit at 1. ``KR_SHIFT`` 10 in intervals 0 to 4
                        runs the loop away until I stands at -32,768, then
                        ``KR_SHIFT`` 16 with ``FREQ`` asking for a correction 60
                        units beyond I's limit in intervals 5 to 7 and 60 units
                        inside it from interval 8, reads 1 to 11
``limits``              bit at 1: a Doppler of 0.51 turn per interval at SF 4 (reads
                        1 to 5), chips at full scale (amplitude 130, noise 6, pilots
                        8 degrees off a diagonal, 0.25 turn per interval, SF 16),
                        and a ramp from 0.45 turn per interval at 0.085 turn per
                        interval squared over 34 intervals at SF 16 (reads 1 to 31),
                        ``RATE`` read in each
``restart_inflight``    bit at 1, SF 4: a pilot marker on the chip ten cycles after
                        the pilot field of interval 2, a slot marker on the next
                        chip, and ``ENABLE`` written 0 and 1 sixty cycles after the
                        pilot field of interval 2 of that acquisition, with
                        ``RATE`` read every third cycle from the third cycle after
                        each event (24 reads), then a third acquisition of four
                        reads. The carriers turn by +0.44, -0.44 and +0.44 turn per
                        interval, so that a word of the old acquisition would show
                        in the new one
======================  ==============================================================

The carriers are those of the generated cases (amplitude 40 and noise 6 per
rail for 16.5 dB, noise 28.3 for +3 dB, a Doppler of 0.015 turn per
interval rising by 0.004 per interval, and fading of 0.3 over seven
intervals) unless the table says otherwise. M is taken over the reads of
the case, so it differs from the review's figures over twenty intervals
(173, 89, 43, 22 and 957 at the F3 points), because the fading has a period
of seven intervals.

The generator holds every bound to two rules and stops when one fails. The
model of release 1.1 must lie at or below 80% of the bound. Where the case
separates the releases (``weak``, the first five acquisitions of
``weak_off``, and ``weak_track``), the model of release 1.0 must lie at or
above twice the bound. ``python3 model/gen_review_cases.py --check``
rewrites every case in a scratch folder, applies both rules and compares
the files with ``tests/cases``.

10.3 Outcomes at the F3 points
------------------------------

Each acquisition of ``weak`` and ``weak_off`` is held to a bound on the
symbols outside their regions: 1% of its symbols at 16.5 dB and 10% at
+3 dB. The figures of ``python3 model/gen_review_cases.py`` are given in
the following table, where RT is ``RATE_TRACK``. The RTL of each release
gave exactly its model's counts (section 10.8).

================  =====  =====  ============  ===========  =====
Point             RT     M      Outside 1.1   Outside 1.0  Bound
================  =====  =====  ============  ===========  =====
SF 2, 16.5 dB     0      235    0 of 3,600    587          36
SF 4, 16.5 dB     0      119    0 of 1,800    421          18
SF 8, 16.5 dB     0      60     0 of 900      283          9
SF 16, 16.5 dB    0      29     0 of 450      29           4
SF 2, +3 dB       0      853    261 of 3,600  1,048        360
SF 2, 16.5 dB     1      307    0 of 2,160    0            21
SF 4, 16.5 dB     1      156    0 of 1,080    0            10
SF 8, 16.5 dB     1      78     0 of 540      0            5
SF 16, 16.5 dB    1      39     0 of 270      0            2
SF 2, +3 dB       1      1,100  54 of 2,160   51           216
================  =====  =====  ============  ===========  =====

With ``RATE_TRACK`` at 0 the symbols of ``weak_off`` equal those of the
base revision 1.1 on ``weak``, and the base loop of release 1.1 keeps every
symbol at 16.5 dB inside its region at every SF. The +3 dB point loses 7.3%
to noise in both revisions of release 1.1, against 29% in release 1.0.
With the bit at 1 the releases differ only in the proportional term. Over
three reads that changes 206 to 582 symbols of each acquisition, but no
count at 16.5 dB, and at +3 dB it gives 54 outside against 51, both far
inside the bound. Three reads are too short to show finding G1, which
``weak_track`` covers.

10.4 Outcome of ``weak_track`` (finding G1)
-------------------------------------------

``weak_track`` is held to at most 1% of its 20,520 symbols outside their
regions (205). The figures of the generator and of the runs of section
10.8 are given in the following table.

==========================  ================  =======================================
Model or RTL                Outside           Notes
==========================  ================  =======================================
final model, release 1.1    0 of 20,520       M 86, rate word 0 in every read
final model, release 1.0    5,043 of 20,520   every read from 38 on has more than a
                                              quarter of its 360 symbols outside
                                              (150 to 276), M 82
final RTL, release 1.1      0 of 20,520       ``BENCH PASS``
final RTL, release 1.0      5,043 of 20,520   differs from symbol 22 on, and
                                              ``DECISIONS`` is over the bound
==========================  ================  =======================================

Release 1.0 took the floor of the proportional term, whose standing error J
sums with the bit at 1 until rnd(J, 16) moves I, and the loop slips. The
rounded term of release 1.1 holds the loop over all 57 reads. The model of
release 1.0 gives 24.6% outside against a bound of 1%, so the case fails on
release 1.0 by its bound and not only on the exact symbols.

10.5 Outcome of ``loop_shifts`` (finding G2)
--------------------------------------------

``loop_shifts`` is held to its exact symbols and has no bound. At
``KI_SHIFT`` 0 the loop breaks the rule of specification section 6.6
(``KI_SHIFT`` at least ``KP_SHIFT`` + 5) and does not hold lock, so a
bound there would claim nothing. The generator runs every acquisition
twice more and stops unless both differ where they must. The first run is
the model of release 1.1 with the fill bit of every rounding at 1, so that
rnd(e, 0) gives e + 1 and every other shift is unchanged. It must change a
symbol of every acquisition at a shift of 0. The second is the model of
release 1.0, which must change a symbol of every acquisition where release
1.0 took the floor at a shift of 15 (``KP_SHIFT`` 15, and ``KI_SHIFT`` 15
with the bit at 0). The figures are given in the following table. The
first four rows are the base case, and the final case's first two
acquisitions equal them.

======  ==  ==  ==  ===========  ===========  ==================  ==================
Case    RT  KP  KI  Outside 1.1  Outside 1.0  First symbol        First symbol
                                              changed by 1.0      changed by fill bit
======  ==  ==  ==  ===========  ===========  ==================  ==================
base    0   3   0   1,069        1,054        10                  13
base    0   3   15  0            0            22                  none
base    0   0   8   0            0            15                  11
base    0   15  8   0            200          7                   none
final   1   3   0   1,069        1,062        17                  10
final   1   3   15  0            0            20                  none
final   1   0   8   0            0            none                20
final   1   15  8   0            0            58                  none
======  ==  ==  ==  ===========  ===========  ==================  ==================

Each acquisition holds 1,440 symbols, and M lies between 307 and 359. At
``KP_SHIFT`` 0 with the bit at 1 the two releases agree, because floor and
rnd are equal at a shift of 0 and release 1.0 already rounded the integral
path with the bit at 1. On the RTL of release 1.0, ``loop_shifts`` fails in
both revisions at its first acquisition (``BENCH FAIL segment 0 symbol
10``). The fill bit was run only in the model. Whether the sign-off
mutants draw the fill bit of the RTL's shifters was not checked with these
cases.

10.6 Outcomes of the other cases
--------------------------------

``third_band``, ``integrator_hold`` and ``limits`` are bit-exact against
the final model of release 1.1. Their figures from the generator are given
in the following table, with the bounds that the bench holds and the count
that release 1.0 gives on the same chips.

======================  ===========================================================  =====  =======
Case, acquisition       Outcome in the model of release 1.1                          Bound  1.0
======================  ===========================================================  =====  =======
``third_band``, M 96    3,061 of 5,040 outside (1,323 with J inert at                4,032  2,710
                        ``KR_SHIFT`` 31), J first changes symbol 1,027
``third_band``, M 149   0 of 5,040 outside (327 with J inert), J first changes       50     1,971
                        symbol 1,020
``third_band``, M 390   0 of 5,040 outside (0 with J inert), J first changes         50     0
                        symbol 4,019
``integrator_hold``     I at -32,768 at the end of read 4 and within 27 of it in     28     2,092
                        reads 5 to 7, at a limit before 1,289 symbols. J reads
                        -27,349 to -39,206 at the ends of reads 4 to 7 (-465,648
                        at read 7 without the hold), and the hold changes the
                        symbols from symbol 2,942. From read 8, 0 of 2,880
                        outside with a mean phase error of 0.1 degrees, against
                        3.0 without the hold
``limits``, D 0.51      words -22 and -21, 0 of 1,800 outside                        18     0
``limits``, full scale  estimates up to 2,056 in magnitude, all 15 rotated taps      4      0
                        clip, 0 of 450 outside
``limits``, ramp        word held at 127 from read 28, where 139 is needed at read   27     0
                        31, 0 of 2,790 outside, M from 114 to 377 over the reads
======================  ===========================================================  =====  =======

``third_band`` records finding F4 as it stands in release 1.1. At the
reset shift J acts as a relay, and at the lower bound of section 6.6 it
loses lock (61% outside, against 26% with J inert). The bound of 80% there
records that loss and claims no reception. With the rounded proportional
term the loop holds at 1.5 and 4 times the lower bound, where release 1.0
put 39% outside at 1.5 times. At M 149 J helps, since the loop with J
inert puts 6.5% outside. The pull-in at 0 dB over 150 intervals named in
the review has no case, because 150 intervals at SF 2 are 221,400 chips,
more than a bench run holds. SF 4 to 16 have no point, because in a
scratch model run over ten intervals with the same ramp of ``FREQ`` J did
not act at SF 8 and 16, and at SF 4 it acted as at SF 2.

10.7 ``restart_inflight`` and the RTL
-------------------------------------

``restart_inflight`` failed on the final RTL of release 1.0 and on that of
release 1.1 before patch ``10_dsc_regs.sv.patch`` of the final revision. The
first ``RATE`` read after the framing error, answered in the third cycle
after the chip that causes it is on the ports, returned the old
acquisition's word, where specification section 6.8 requires ``WORD`` 0:
``BENCH FAIL register 05 reads 00001310, expected 00000010``. The patch
clears ``WORD`` for that read, with this case as its reason, and the case
now passes on the final RTL of release 1.1. On the RTL of release 1.0 the
read still fails, and the symbols of its last acquisition differ from
symbol 17 on through the proportional term.

10.8 Runs on the RTL
--------------------

On release 1.1, ``python3 model/gen_review_cases.py --check`` passed, and
``tools/release_rtl.sh`` wrote both copies and their design descriptions.
The checks ``lock``, ``design`` and ``bench`` then ran with the release's
configurations by ``signoff run signoff/dsc_slice_1_1.toml --only
lock,design,bench -j 3`` and the same with
``signoff/dsc_slice_final_1_1.toml``. Both passed every run, with the times
given in the following table.

==========================  ==========  ==========  ===========  ======
Configuration               ``design``  ``bench``   Whole run    Runs
==========================  ==========  ==========  ===========  ======
``dsc_slice_1_1``           14 s        25 s        27 s         12
``dsc_slice_final_1_1``     13 s        22 s        25 s         12
==========================  ==========  ==========  ===========  ======

The bench of release 1.1 was run on the RTL of release 1.0 through scratch
design descriptions that list ``rtl/`` (base) and the final revision's RTL
of release 1.0, each with the cases as its runs, by ``signoff run ...
--only lock,design,bench``. Every run failed on the first differing
symbol, and the same runs with ``+keep_going``, so that the bounds are
checked past it, gave the following ``DECISIONS`` lines, each of
``weak``'s and ``weak_track``'s over its bound.

.. code-block:: text

   DECISIONS weak segment 0: 587 of 3600 symbols outside their regions, at most 36
   DECISIONS weak segment 1: 421 of 1800 symbols outside their regions, at most 18
   DECISIONS weak segment 2: 283 of 900 symbols outside their regions, at most 9
   DECISIONS weak segment 3: 29 of 450 symbols outside their regions, at most 4
   DECISIONS weak segment 4: 1048 of 3600 symbols outside their regions, at most 360
   DECISIONS weak_track segment 0: 5043 of 20520 symbols outside their regions, at most 205

``weak_off`` gave the counts of ``weak`` in its first five acquisitions and
0, 0, 0, 0 and 51 in its last five. On the final RTL of release 1.0,
``third_band`` gave 2,710, 1,971 and 0 outside and ``integrator_hold``
2,092, which fail their bounds of 50 and 28 at the second and the only
acquisition, and ``limits`` failed on its symbols alone. Every count on
either RTL equals its release's model.

10.9 Open items
---------------

* The twelve runs of release 1.1 hold 486,216 cycles (base) and 887,152
  (final), against about 293,000 and 365,500 in release 1.0's twelve runs
  of the same benches. A Verilator simulation of the final slice's synthesized
  netlist of release 1.0 ran about 700 cycles per second on this machine
  (``settings_off`` in 83 s), so the gate-level check will take about four
  minutes for the longest run and about 21 minutes for the final bench's
  twelve runs in series. That was not run.
* Not run with the new cases: ``coverage``, ``mutants`` and ``gatesim``.
* ``loop_shifts`` shows in the model that the fill bit of the rounding
  changes its symbols. It was not run against a mutant of the RTL.
* The bound of ``third_band`` at the lower bound (80%) records a loss of
  lock and is no check of reception.

11 Mend cases of release 1.1
============================

11.1 Cases
----------

Release 1.1 mends two faults of the slice RTL in both revisions
(specification section 10). ``model/gen_slice_cases.py --release 1.1``
writes a case for each into ``tests/cases/slice_1_1``, and
``model/gen_final_cases.py --release 1.1`` writes the same chips and
scripts into ``tests/cases/final_1_1``, where they run with ``RATE_TRACK``
at 1. Neither generator writes them for release 1.0. The cases are listed in
the following table. Each runs at SF 4 with the reset loop shifts and
credits always, unless the table says otherwise.

======================  ==============================================================
Case                    Content
======================  ==============================================================
``reacquire``           900 Mchip/s, a superframe at every interval. A pilot marker on
                        the last chip of interval 4 (pos 1,475) is a framing error
                        that stops the open read of interval 2, and the next chip, in
                        the next cycle, carries the slot marker. The new acquisition
                        of 20 intervals must give reads 1 to 17 bit for bit, and
                        ``STATUS`` must then read 0x7 (``FRAME_ERR`` set,
                        ``OVERRUN`` clear), ``DROPS`` 0
``reacquire_slow``      the same at 500 Mchip/s, where the error chip (chip 7,379)
                        is the last of a group of nine cycles and the slot chip
                        falls in the next cycle. Eight intervals, reads 1 to 5
``reacquire_short``     900 Mchip/s, the pilot marker on chip 739 of interval 0, and
                        the rest of that interval left out of the stream, so that
                        the next superframe's slot chip follows in the next cycle.
                        The old acquisition holds 739 chips. Reads 1 to 8 of the
                        new acquisition must be bit for bit
``double_drop``         900 Mchip/s, credits stopped for 1,620 cycles after 343
                        symbols of the read of interval 2. Where the reader waits on
                        the last symbol, its word is overwritten and E_6 becomes
                        available, so the read of interval 3 starts with its oldest
                        tap gone in the cycle in which the lost symbol is issued.
                        ``DROPS`` must rise by 2, with ``OVERRUN`` set and reads 4
                        to 9 bit for bit
======================  ==============================================================

Without the chip writer's mend, the new acquisition's first read starts
about 2,950 chips plus the old count behind the chip count. Up to an old
count of about 1,080 chips that read passes the ring check (4,032 chips)
and takes the wrong ring words at full weight, and above it every interval
is dropped. ``reacquire`` and ``reacquire_slow`` show the drops, and
``reacquire_short`` the wrong words, since an error on an interval's last
chip leaves an old count of at least 1,475. The bound of 1,080 chips was
found by scratch runs of the bench without the mend (old counts of 300 to
1,075 chips gave wrong words in every symbol, 1,100 and more none), not from
the specification.

The segment of the first acquisition ends 32 cycles after the error chip,
and the bench takes any prefix of its symbols, because the open read stops
and its symbols not yet sent are discarded (specification section 3.1).
``model/dsc_bench_timeline.py`` refused a framing error during an open read
and now stops the read in this way. The model's chip numbering after a
framing error and its count of one drop per interval with any loss already
followed specification sections 3.1 and 3.5. The change alters no committed
case (section 11.3).

11.2 Scenarios of ``double_drop``
---------------------------------

Where the reader stops depends on slice delays that the specification
leaves free (output delay, credit delay and the symbols issued ahead of the
credits). The six sets of delays give two scenarios, listed in the
following table.

========  ==========================================  ===================  =======
Scenario  Losses                                      Delay sets           DROPS
========  ==========================================  ===================  =======
a         interval 2 from chip 1,436, interval 3      2 of 6               2
          whole
b         interval 3 from chip 0 to 12                4 of 6               1
========  ==========================================  ===================  =======

The bench reads ``DROPS`` and ``STATUS.OVERRUN`` against the scenario that
the symbols match. The first lost word carries the usual window of two
words, so symbols 357 to 359 of interval 2 may each be exact or zero in
scenario a. The RTL of both revisions takes scenario a, and a run with
``+trace`` shows symbols 355 to 358 of interval 2 exact and symbol 359 as
zero. Only there does the double drop occur. An RTL whose delays put it in
scenario b passes the case without the double drop.

Interface section 2.5 fixes the outcome of a write to ``DROPS`` that meets
two drops in one cycle. That cycle lies within the slice's free delays
(specification section 3.5 only bounds it by the first zero symbol), so no
slice case can place a write on it. The row is covered by a unit testbench
instead. ``tb/dsc_regs_drops_tb.sv`` drives the requests and ``drop_count``
of the register block ``dsc_regs`` directly, and a write meets new drops
when both are at the block's inputs in one cycle.

After reset the bench checks that a ``DROPS`` write with any of the 15
nonzero strobes clears the counter whatever the data, and that a write
without strobe bits or to another address leaves it. A write that meets 1
or 2 new drops must read back 1 or 2, with every strobe and from 0xFFFF.
Counting by 1 and 2 per cycle is checked up to 0xFFFF, reached by 32,767
cycles of 2 and by 65,535 cycles of 1, and the counter must read 0xFFFF
after 2 from 0xFFFD or 0xFFFE, after 1 from 0xFFFE, and after 1 or 2 at
0xFFFF. Reads never clear it. ``STATUS.OVERRUN`` must be set by every
drop, stay set when a write of 1 to bit 3 meets a drop, and be cleared by
that write otherwise.
A random run of 20,000 steps is then checked against a model of both
registers. The interface does not fix what a read that meets a drop
returns, so the bench takes the count before or after the drop there.

``tools/check_drops_write.py`` runs the bench in Icarus Verilog on the
``dsc_regs.sv`` of both revisions. With ``--self-test`` it also runs it on
a copy of each in which a write that meets drops loads
``drop_count != 2'd0`` in place of ``drop_count``, so two drops give 1, and
fails unless the bench's first failure there is on a write meeting 2. Its
run on a copy of ``build/r1_1`` whose register blocks equal those of the
release gave the results in the following table. A check is an answer to
an access or a value read back.

==============  ============================  ============================
Run             Base                          Final
==============  ============================  ============================
true copy       PASS, 19,132 checks in        PASS, 19,132 checks in
                443,358 cycles, 11.4 s        443,358 cycles, 9.6 s
mutated copy    FAIL, 451 of 19,132 checks    FAIL, 451 of 19,132 checks
==============  ============================  ============================

On both mutated copies the first failure was ``write meeting 2: DROPS
reads 0x0001, expected 0x0002``. The whole check with ``--self-test``
took 42 s. With ``--simulator verilator`` (Verilator 5.046) the outcomes
were the same, with 19,232 checks because its random draws differ, in
1 min 41 s.

11.3 Runs
---------

The generators' checks passed for both releases, with the counts of files
given in the following table.

==============================================  ========  ========
Check                                           1.0       1.1
==============================================  ========  ========
``python3 model/gen_slice_cases.py --check``    33 of 33  45 of 45
``python3 model/gen_final_cases.py --check``    50 of 50  66 of 66
``python3 model/gen_review_cases.py --check``   none      PASS
==============================================  ========  ========

``tools/release_rtl.sh`` wrote both copies, and ``signoff run
signoff/dsc_slice_1_1.toml --only lock,design,bench -j 3`` and the same
with ``signoff/dsc_slice_final_1_1.toml`` passed every item (``lock`` 1 of
1, ``design`` 14 of 14, ``bench`` 15 of 15 in 16 s and 19 s), with the
runs of section 10.2.

For the RTL without the mends, the copies were taken to a scratch folder
and patches 05 to 08 (base) and 11 to 14 (final) of ``eco/release_1_1``
reversed there. The bench was built with Verilator 5.046 and the sign-off's
options, and all twelve runs of each bench were run with the plusargs of
the design descriptions. The ten runs without the new cases passed, and the
two chains that hold them failed, as the following table shows. The
``reacquire_slow`` line comes from a run of that case alone, because the
chain stops at ``reacquire``. ``reacquire_short`` was run alone on copies
with only the chip writer's patch reversed.

===================  =====================  =====================
Case                 Base, without mends    Final, without mends
===================  =====================  =====================
``reacquire``        FAIL, symbol 0         FAIL, symbol 0
``reacquire_slow``   FAIL, symbol 0         FAIL, symbol 0
``reacquire_short``  FAIL, symbol 0         FAIL, symbol 0
``double_drop``      FAIL, ``DROPS`` 1      FAIL, ``DROPS`` 1
===================  =====================  =====================

The first lines of the failures in the base bench were the following. The
final bench failed in the same places.

.. code-block:: text

   BENCH FAIL segment 1 symbol 0 (read 0, symbol 0): got 000 000 000 [scenario 0: expected 23f d92 11c        ] (test reacquire, cycle 37629)
   BENCH FAIL segment 1 symbol 0 (read 0, symbol 0): got 000 000 000 [scenario 0: expected 272 e19 128        ] (test reacquire_slow, cycle 21538)
   BENCH FAIL DROPS reads 00000001, expected 0 and the drops of the segment (test double_drop, cycle 61294)

In ``reacquire_short`` all 2,880 symbols of the new acquisition differed
(2,160 with a sign flip, none all-zero), with the expected weights. Its
first line in the base bench and in the final bench was the following.

.. code-block:: text

   BENCH FAIL segment 1 symbol 0 (read 0, symbol 0): got 591 9bb 330 [scenario 0: expected 594 9f4 330 ] (test reacquire_short, cycle 5426)
   BENCH FAIL segment 1 symbol 0 (read 0, symbol 0): got 5a4 9c3 332 [scenario 0: expected 5a8 9ff 332 ] (test reacquire_short, cycle 5426)

Not run with the new cases: ``coverage``, ``mutants`` and ``gatesim``.
