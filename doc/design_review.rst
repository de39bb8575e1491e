.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

===========================
Lousada-DSC design review
===========================

1 Scope
=======

The plan was read against the requirements by readers who had no part in
it, working concrete cases through the floorplan, the budgets, the clock and
power plans and the design's own hazards. Each fault below was shown by a
failing case. The plan was then fixed, and the specification
(``doc/spec.rst``) and interface document (``doc/interface.rst``) carry the
fixes. Tests named ``slice:`` are runs of ``tb/dsc_slice_tb.sv`` and tests
named ``top:`` are runs of ``tb/dsc_top_tb.sv``, by their plusargs.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At 500 Mchip/s, SF 2 and three slices on one port, a 600-cycle stall
       lets the pilot field of k+3 evict a tap that interval k still uses,
       and no flag is raised.
     - high
     - Taps are latched when a read starts. An interval whose oldest tap has
       left the store of four is dropped and counted (specification 3.5).
     - slice: stalls of 600 and 1,300 cycles bit-exact, 2,100 cycles
       dropped and flagged.
   * - R2
     - The plan quoted the one-time slack (1,144 chips) as a stall budget
       per interval, which overruns in the second interval.
     - high
     - The sustained budget is 1,476 / r - 1,440 cycles per interval, and
       the specification tabulates both budgets (section 4.3).
     - slice: sustained stalls just inside and just outside the budget.
   * - R3
     - FIFOs sized for a burst difference need 240 entries each, 3.5 times
       the top's whole estimate.
     - high
     - FIFOs of 16 entries for the credit round trip, credits stall the
       read-back, and the supported rates are tabulated (section 4.3).
     - top: three slices per port at SF 2 and 500 Mchip/s, and a run
       outside the table that raises the overrun flag. Top cell count at
       synthesis.
   * - R4
     - With other slices on the same port, the phase correction of symbol n
       lands on a different symbol, so soft symbols depend on other carriers.
     - high
     - The loop delay is fixed in chips: a correction applies from the
       eleventh chip after its symbol (section 3.9).
     - slice and top: one chip stream with credits always, random and
       shared three ways gives identical symbols. Loop bound check.
   * - R5
     - A core reset during an AHB write hangs the slave or replays the
       write after release.
     - high
     - Each reset state is synchronized into the other domain, a pending
       access ends with ERROR, no request survives a core reset, and each
       reset lasts at least 40 ns (section 5).
     - top: resets at minimum length, alone and together, started in every
       cycle of a write and of a read.
   * - R6
     - A synchronizer on ``hresetn`` loses an access taken in the first
       cycle after release.
     - high
     - ``hresetn`` is a timed synchronous reset in ``hclk`` and is
       synchronized only into ``clk``.
     - top: a write and its read-back in each of the first three cycles
       after release.
   * - R7
     - One slice can't be restarted or moved to another carrier without
       mixing old chips with new pilots.
     - medium
     - Per-slice enable and acquisition, settings latched per interval,
       and route changes accepted only while the slice is disabled and its
       FIFO is empty.
     - top: reassign slice 3 in mid-traffic. slice: enable in
       mid-superframe, spreading factor change at an interval.
   * - R8
     - A dropped interval shortens the symbol stream, so every later symbol
       reaches the FEC early.
     - medium
     - Lost symbols are sent with weight 0, so the count per interval
       holds, and ``DROPS`` counts the intervals.
     - slice and top: backpressure past overrun, count per interval and
       bit-exact output after recovery.
   * - R9
     - A byte store writes all four bytes of a slice register and can set
       the rate tracking bit.
     - medium
     - ``reg_strobe[3:0]`` on the slice register port.
     - slice and top: byte and halfword writes with copied and all-ones
       inactive lanes, read back.
   * - R10
     - Hold across the partition edge at FF has 14 ps of margin, and a view
       that counts the clock port's driving cell hides -11 ps.
     - medium
     - Views written per corner from an SDC without
       ``set_driving_cell``, the top's tree balanced against them, 6 ps of
       hold margin kept in the slice.
     - The slice's models of route-1 had been written without its
       wires, 33 to 52 ps short in insertion at FF, which explained the
       -9.0 ps of flat hold on route-2. Flat timing of ``route-3``
       (``tools/check_flat_timing.py``) read -5.2 ps of hold at FF into
       ``u_slice_0``. On ``route-5``, with 15 ps more hold uncertainty at
       the slice clock pins in the flow, it reads +70.0 ps at FF into the
       slices, and -32.8 ps at FF (-43.0 ps at SS) out of them, into the
       top's register-read captures. The slice's models give one
       clock-to-output arc per output, at the slice's long clock paths
       (375.9 ps for ``reg_rdata[17]`` at SS, against 282 ps in the flat
       run), so the top's own sign-off (+0.9 ps at FF) is about 90 ps
       optimistic out of the slices. The slice alone keeps +6.9 ps
       (route-3 of the slice). The views are now extracted from the routed
       slice and carry an early twin of every clock-to-output arc, checked
       port by port against the slice's own timing (specification section
       8.2). With them the top's own timing of route-5 reads -43.8 ps of
       hold at SS, as flat timing does. The top built on them (route-6)
       stopped at global route; route-7 routed the repair. On ``route-11``
       (commit ``dd62630``), whose repair stages time the top with both
       revisions' slice views, flat timing at FF reads +30.5 ps into the
       slices and +11.8 ps out of them on the base revision, and +20.0 ps
       and +10.7 ps on the final (``runs/top_route11.rst``). Closed.
   * - R11
     - In ``shift`` the flow's timer passes no clock through gates held
       open, so gated flops get no hold repair.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. A lockup
       latch ends every chain segment.
     - Hold at FF in ``shift``: +6.9 ps in the signed-off slice (run
       ``route-3``), +0.9 ps at the top (sign-off run of ``route-5``) and
       -32.8 ps flat on the same functional edge path as in R10. The slice's
       eight chains and the top's nine shift clean on the final netlists
       (``tools/check_scan_shift.py``, route-5 of the top: 3,690 cycles).
       On ``route-11``: +2.7 ps at FF in ``shift`` at the top's sign-off
       and +2.6 ps flat, and the top's chains shift 3,690 cycles clean.
   * - R12
     - Counting the SRAMs in utilization gives 52.5% after the final drop
       instead of 54%.
     - low
     - Utilization is standard-cell area over the core beside the SRAMs,
       the outline is on an 8.64 by 1.728 um grid, and the banks stand in
       one row on the north edge.
     - The floorplan check in CI (``tools/check_floorplan.py``).
   * - C1
     - At 900 Mchip/s and SF 4 a 1,200-cycle stall after 700 chips of a
       read lets the writer overwrite unread chips, which are then sent as
       valid symbols with full weight.
     - high
     - The reader checks every word against the writer before it reads it.
       From the first lost word the interval's symbols have weight 0, the
       loop is cleared before the next read, and the drop is counted
       (section 3.5).
     - slice: partial loss in mid-read.
   * - C2
     - The top's IR-drop run loads its mesh with its own cells only, while
       the slices draw most of the current.
     - medium
     - The top's power run takes each slice's power from the slice's own
       sign-off run, SRAMs included. The top configuration must show that
       figure in the top's power report.
     - The top's sign-off runs count each slice with the 31.36 mW of its
       own run (188.2 of the top's 194.7 mW on ``route-3``). On
       ``route-2`` the grid read 6.87% on VDD and 8.77% on VSS. On
       ``route-3``, with the denser mesh and the bump pads, the slices'
       pins read 1.23% and 1.70%, but the spine's edge rows (9.07% on VSS)
       and one channel (2.45% on VDD) break the 2%, and the combined check
       (``tools/check_ir_total.py``) reads 9.73% against 3%. Open: the
       grid at the spine's edges and in the channels.
   * - C3
     - With rate tracking on, the NCO frequency from pilot phase differences
       removes Doppler that the interpolated gain has already removed.
     - high
     - The final revision counter-rotates the latched taps by the
       estimator's phase ramp, so the Doppler is removed once
       (section 6).
     - Final revision bench with a Doppler ramp and rate tracking on.
   * - C4
     - A frequency word updated at each pilot field reaches the reader at a
       chip that depends on output stalls.
     - medium
     - ``FREQ`` is latched with its interval and travels with it to the
       reader (section 3.7). The final revision's estimate for interval k
       is stored with its taps.
     - slice: identical symbols with and without stalls.
   * - C5
     - Nothing tells the descrambler where the superframe starts if the
       channelizer marks every slot.
     - medium
     - ``chip_slot`` marks only the first chip of a superframe, where the
       descrambler is seeded. A marker at any other position is a framing
       error (section 3.1).
     - slice: framing error run.

3 Review of the changed clock, scan and power plan
===================================================

The top's clock distribution (slice pins one slice insertion ahead of the
top registers' mean, registers delayed at the root, a relay trunk along the
spine), the scan order (the top's segments after ``u_slice_5``, relays on
the ``u_slice_2`` to ``u_slice_3`` hop, the slices' scan inputs false in
``func``) and the power grid (5 um M8 and M9 mesh, M7 over the slices'
middles, 16 um bump pads) were reviewed in the same way, by a reader who had
no part in them and had the requirements, the plan and the specification.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The balance is set at SS. From SS to FF the top's tree scales by
       0.624, the slice pin path by 0.652 and the slice insertion by 0.636,
       so the slice registers' midpoint lands 17 ps after the top's mean at
       FF, more than the 14 ps of the partition edge, and 5% OCV on the
       uncommon latency takes a further 23 ps.
     - high
     - The top's hold repair times the slice pins through the models with
       their wires at FF, with OCV, and buffers the paths into the slices.
       The flow's constraints now add 15 ps of hold uncertainty at the
       slice clock pins (commit ``aff445b``).
     - Flat timing of ``route-3``: -5.2 ps at FF into ``u_slice_0``
       (R10). Run ``route-5``, the first routed top with the margin, reads
       +70.0 ps at FF and +99.6 ps at SS into the slices. Out of the
       slices it reads -32.8 ps at FF and -43.0 ps at SS, into the top's
       register-read captures (``u_slice_2/reg_rdata[17]`` to
       ``g_link[2].u_link.master_rdata[17]``), where the top's own sign-off
       on the slice models passed, because the models had no early arc
       (R10). Open.
   * - D2
     - ``u_slice_5``'s scan outputs reach the first flop of each top segment
       half a cycle after the lockup latch opens, in ``func``, and the
       exceptions do not cover them (route-2 read -5.5 ps on such a path).
     - medium
     - None in the constraints. The first flop of each segment is the
       easternmost, next to the FIFOs and ``u_slice_5``'s pins, and the
       path is repaired in the flow.
     - Sign-off of ``route-3``: setup at SS in ``func`` passes, worst
       +28.3 ps on another path.
   * - D3
     - At a 50 um pitch VSS had 32 pads against 36 for VDD, and the west
       slices were 51 um from their nearest VSS pad.
     - medium
     - Both rails at a 45 um pitch, 36 pads each (section 7.2).
     - ``tools/bump_sources.py --check`` in CI. On ``route-3`` the slices'
       pins read 1.23% on VDD and 1.70% on VSS.
   * - D4
     - The top's IR run draws each slice's current at the middle of its
       supply pins, so the drop at the pins' west ends over ``u_slice_0``
       and ``u_slice_3`` is counted at neither level.
     - medium
     - The top's grid is solved with each slice's current drawn along its
       pins (``tools/check_ir_pin_ends.py``), and the worst crossing of a
       top M7 strap with a slice M6 pin is added to the slice's own drop
       (``tools/check_ir_total.py``, which fails on a missing slice or
       rail).
     - On route-5's sign-off database: at most 0.958% at a crossing
       (``u_slice_0``, VSS), 1.646% with the slice's 0.689%, against 3%.
       The far ends read at most 0.789%. The tool's network, solved with
       the slice's current at the pin middles as sign-off draws it, gives
       sign-off's 1.687% to within 0.001%. The profile of the slice's
       current along its pins is taken from the slice's own sign-off IR run
       and rests on the banks' typical-only power.
   * - D5
     - The clock slew at each slice's root buffer input (75.7 ps at SS in the
       slice's own run, with its test driver) is checked at neither level,
       and a tap may be 200 um from its source with one relay.
     - medium
     - Flat timing reads the slew at every slice root buffer input and at
       every register clock pin at SS, with the top's tree driving the
       slices, and fails on a clock pin over 60 ps.
     - On ``route-3``: 47.5 ps at ``u_slice_3``'s root buffer, and 61.5 ps
       at a top register clock pin, which failed. The top's clock stage now
       upsizes a tree buffer whose clock pins read over 52 ps. On
       ``route-5`` (no buffer upsized, 49.8 ps at the clock stage), flat
       timing reads 48.3 ps at ``u_slice_1``'s root buffer and 52.7 ps at
       the worst register clock pin at SS. Flat timing now reads every pin
       of the clock network at SS, TT and FF. On route-5, 41 of 33,952 pins
       read over 60 ps at SS: the ``clk`` port's first buffer 93 um from the
       pin (87.5 ps), the root buffer 89 um from the last root delay buffer
       (86.4 ps), clock-gate and leaf-buffer inputs in the channels (60.3 to
       76.8 ps) and, inside each slice, the root buffer behind the
       correlator's ``g_store[2]`` gate (66.1 ps). Reopened. Route-8 left
       13 pins over 60 ps (96.2 ps). On ``route-11`` (commit ``dd62630``,
       ``runs/top_route11.rst``) no clock network pin reads over 60 ps at
       SS, TT or FF: 58.2 ps at worst of 34,038 on the base revision and
       58.6 ps of 37,170 on the final, both inside ``u_slice_0``. Closed.
   * - D6
     - The flow's nine-cycle multicycle on the slice hops gives a hop launched
       at the falling edge 9.44 ns, against the 5.0 ns that shift mode
       allows.
     - low
     - ``-setup 5 -hold 4`` in the flow's SDC (commit ``aff445b``).
     - Shift setup of ``route-3`` passes (worst +366.3 ps at SS). Run
       ``route-5`` carries the five cycles; flat timing in shift reads
       +387.0 ps of setup at SS.
   * - D7
     - Section 7.2 gave the pad spacing as 22.8 or 27.8 um, which the
       coordinates did not give.
     - low
     - Corrected with D3.
     - ``signoff/dsc_top.bumps.toml`` against section 7.2.

4 Review of the final revision
==============================

4.1 Scope
---------

Section 6 of the specification (``doc/spec.rst``), the final revision's
Doppler-rate tracking, was reviewed as an architecture change before its
RTL is written. Cases were worked through the section's arithmetic and
through the reference model (``FinalSliceModel``, ``SliceModel``,
``rate_words``, ``cordic_angle`` and ``cordic_rotate`` in
``model/dsc_slice_model.py``). Each finding below was shown by a failing
case.

The figures use the following terms. Chip SNR is the power of a pilot chip
over the noise power per chip, with Gaussian noise added to the model's own
stimulus before rounding to 8 bits. A symbol is counted wrong when its phase
lies 45 degrees or more from the symbol sent, and SER is the fraction of
wrong symbols. M is the mean of ``|sym_i|`` and ``|sym_q|`` as in section
6.6, and D is the Doppler in turns per interval. Unless a case says
otherwise, the chips have an amplitude of 40 and noise of 6 per rail
(16.5 dB), as in the generated cases, and the loop runs at the reset shifts
(3, 8 and 16).

4.2 Findings
------------

The findings are listed in the following table. Tests named ``final`` are
new cases for ``tests/cases/final/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Each rate word is measured against the previous one, and its step is
       not bounded, so one bad pilot estimate moves the word by a whole turn
       (44 or 45 units) and no later estimate brings it back. With D = 0.1
       and pilot fields alone through ``rate_words``, the word left its
       branch at interval 13,161 (21.6 ms at 900 Mchip/s) at a chip SNR of
       -6 dB, and at interval 194 at -10 dB. One faded interval at
       16.5 dB does the same (words of -44 and -45 from then on, against 0).
       The integrator I takes up the turn (I near -44), but at SF 16 and
       -3 dB the loop settles 90 degrees off while doing so, and every later
       symbol is wrong (SER 1.00 from interval 7, against 0.02 or less with
       the correct word). Section 6.1 gives no noise limit.
     - high
     - After the first word of an acquisition, the change of each word is
       limited to a few units. A limit of 4 units kept the word on its branch
       in 100,000 intervals at -6, -8 and -10 dB, with a deviation of 1.8 to
       2.3 units against 22 to 74 without it, and it still passes the
       ``rate_change`` profile (3.6 units per interval). The limit is set
       from the airframe's qualified Doppler rate, and section 6.1 states it
       together with the pilot SNR at which the word keeps its branch.
     - final ``pilot_noise``: SF 16 at -6 dB over enough intervals to show
       no slip. final ``pilot_fade``: one faded pilot field, the word back
       within two intervals and the symbols correct from the next read.
   * - F2
     - The loop phase theta is never referred back to the pilots, and the
       decision-directed detector has a stable point every 90 degrees. At
       SF 4 with interval 6 faded, the base revision settles at -86 degrees
       and the final revision at -90 degrees (D = 0.2), or at +94 and 180
       degrees (D = 0). Both stay there in every later interval (SER 1.00)
       and send full weights. The slip of F1 at SF 16 ends in the same way.
     - high
     - With rt_k at 1, the loop's accumulated phase is dropped when the
       read of interval k starts (theta keeps only the ramp), and I and J
       are kept, so the interpolated taps fix the quadrant in every
       interval. In the model
       this brings the symbols back from the first read after the fade, with
       ``FREQ`` at 0, 16 and -40, and after the forced slip of F1. It leaves
       the normal cases as they were (phase deviation 3.25 degrees on the
       ``ramp`` profile in both). The base revision's behaviour after a fade
       is recorded in section 3.9.
     - final ``fade_quadrant``: one faded interval at SF 4 and SF 16, no
       wrong symbol from the read after the fade. The same case with
       ``RATE_TRACK`` at 0 records the base behaviour.
   * - F3
     - Section 6.5 puts the cost of the base loop's floor at a standing
       error of 4 to 5 degrees. For weak symbols or in noise it is a loss of
       lock, because for an error spread evenly about 0 the floor adds -0.5
       to I per symbol on average. At 16.5 dB the base loop, which the
       final revision with ``RATE_TRACK`` at 0 must equal, gives SER 0.26
       at SF 2 and M 173, 0.23 at SF 4 and M 89, 0.46 at SF 8 and M 43, and
       0.75 at SF 16 and M 22, where the final loop gives 0.00. At +3 dB
       chip SNR and SF 2 (M 957) it gives 0.82 against 0.06, and at -3 dB
       and SF 16 (M 213) 0.76 against 0.00.
       The rounding alone (J inert, word forced to 0) holds lock at 0 dB and
       SF 4, where the base loop spins.
     - high
     - Sections 3.9 and 6.5 state the M and chip SNR at each SF below which
       the base loop, and so the bit-off mode, loses lock. A rounded base
       integral is a change of the base revision (an ECO), and it moves the
       bit-off reference with it.
     - slice ``weak`` and final ``weak_off`` of release 1.1: the five points
       above, one acquisition of five reads each, with at most 1% of the
       symbols outside their regions at 16.5 dB and 10% at +3 dB (model of
       release 1.1: 0% and 7.3%, release 1.0: 6.4% to 31%). ``weak_off``
       repeats them with ``RATE_TRACK`` at 1 over three reads. Both fail on
       the RTL of release 1.0 by their bounds and pass on release 1.1
       (verification document, sections 10.3 and 10.8).
   * - F4
     - rnd(J, 16) is 0 while J lies within ±32,767, so J acts only in whole
       units of I per symbol, as a relay with a dead band. On the ``ramp``
       and ``rate_change`` profiles, on 0.2 turn per interval squared and on
       a constant 0.2, ``KR_SHIFT`` 16 and 31 (J inert) give identical
       symbols, as they do at SF 8 and 16 down to M 28. Where J does act, it
       makes the loop worse. The mean phase error is 5.3 against 3.6 degrees
       at SF 2 and M 223, and 4.1 against 2.9 at SF 4 and M 56. At SF 2 and
       M 102, inside the band of 97 to 5,169 of section 6.6 though below its
       four-times margin, J drives I to 12,576 (SER 0.75), where the loop
       with J inert holds (SER 0.00). At 0 dB and SF 2 (M 554) I reads
       32,764 to 32,767 at every tenth interval from 40 to 140, with J
       between 82,000 and 241,000, because nothing limits J while I is
       saturated. With J inert, I stays within ±150 in the same run. The one
       case that shows J at work (``freq_ramp``) uses ``KR_SHIFT`` 14, below
       the rule of section 6.6.
     - medium
     - J's output is added with fraction bits kept below the LSB of I (an
       extended integrator), so that the loop is the linear one of section
       6.6. J is held while I is saturated, and its range is limited to what
       the largest residual ramp needs. Section 6.6 takes its band from runs
       of the bit-exact loop at each SF.
     - final ``third_band`` of release 1.1: SF 2 with ``FREQ`` raised by 4
       per interval at M 96, 149 and 390 (1, 1.5 and 4 times the lower
       bound), against the model (61%, 0% and 0% of symbols outside their
       regions, bounds 80%, 1% and 1%, and 26%, 6.5% and 0% with J inert).
       J still loses lock at the lower bound. Final ``integrator_hold``: I
       run to -32,768 and held there, J held, and the loop following at
       once when ``FREQ`` comes back inside I's range (0 of 2,880 outside,
       bound 28). SF 4 to 16 and the pull-in over 150 intervals have no
       case, because J did not act at SF 8 and 16 within ten intervals in
       the model and 150 intervals are more than a bench run holds
       (verification document, section 10.6).
   * - F5
     - ``KR_SHIFT`` takes part in the comparison of runs (section 3.7) also
       for an interval with rt at 0, while address 0x05 does not exist in
       the base revision. While the read of interval 9 is stalled,
       ``SF_SEL`` is written for intervals 10 and 12 to 17, which gives
       eight runs with the read's own, and the base keeps them all. If
       ``KR_SHIFT`` is also written for interval 11, with ``RATE_TRACK`` at 0
       throughout, the final revision opens one more run. Interval 17 then
       joins the run of interval 16 and is read at SF 8 with 180 symbols,
       where the base reads SF 16 with 90 (the model's ``SettingsStore``).
       The statement of section 6 that the symbols then equal the base's
       does not hold.
     - medium
     - An interval with rt at 0 is compared without ``KR_SHIFT`` (the store
       keeps the newest run's value for it), in section 3.7 and in
       ``IntervalSettings.same_read``.
     - slice ``stalls`` case with a ``KR_SHIFT`` write in an interval
       without other changes, run on both models and compared symbol by
       symbol.
   * - F6
     - Section 6.8 says that a disable or a framing error restarts the
       estimator with F_(-1) = 0 and that ``RATE.WORD`` reads 0, but not
       what becomes of a word computation (up to 64 cycles) or a tap
       rotation (up to 128 cycles) that is running. A chip at pos 36 marked
       as pilot is a framing error a few cycles after E_j is available, a
       slot marker may follow on the next chip, and the new E_0 is available
       about 40 cycles later, while F_(j-1) of the old acquisition may still
       be written to the store and to ``RATE.WORD``. In that window section
       6.9 allows the old or the new word, and section 6.8 requires 0.
     - medium
     - A disable or a framing error aborts the word computation and the tap
       rotation in the cycle in which it takes effect, and clears the ready
       state of the rotated taps. ``RATE.WORD`` reads 0 from the cycle after
       the write is answered, or after the chip that caused the framing
       error.
     - final ``restart_inflight`` of release 1.1: a framing error ten
       cycles after a pilot field with the slot marker on the next chip, and
       ``ENABLE`` written 0 and 1 sixty cycles after a pilot field, with
       ``RATE`` read every third cycle over 72 cycles after each (the
       register port takes one access in three cycles) and the new
       acquisitions' words and symbols checked. It failed on the RTL of
       both releases, with ``WORD`` reading the old word in the third cycle
       after the framing error's chip, and passes on release 1.1 with the
       final revision's patch of ``RATE.WORD`` (verification document,
       section 10.7).
   * - F7
     - No final case loses a word. ``gen_final_cases.py`` stops on any loss,
       and ``ReadScheduler`` has no wait for rotated taps, so the loop clear
       with w_p at 0 after a loss and the wait of section 6.3 are never
       exercised. At 900 Mchip/s and SF 16 an interval dropped in whole
       issues its 90 symbols in 90 cycles, and the next read may then wait
       up to 38 cycles, which moves its loss checks by up to about ten
       words, beyond the two-word window of section 3.5. For T = 2 or 3
       every read waits up to 192 cycles after E_(k+1), not only after a
       loss as section 6.3 says, which shortens the one-time slack of
       section 4.3.
     - medium
     - The scheduler models the wait within the bound of section 6.3, with
       scenarios at 0 and 128 cycles, and the generator accepts loss cases
       with rate tracking. Section 6.3 gives the delay for T = 2 and 3 with
       its effect on section 4.3, or limits rate tracking to T = 4.
     - final ``losses``: SF 16 at 900 Mchip/s with rate tracking, one stall
       that drops an interval in whole and one that loses a tail,
       bit-exact after recovery, with ``DROPS`` counted.
   * - F8
     - Sections 6.1 to 6.3 state limits and figures that the model does not
       show. A Doppler of 0.51 gives words of -22 and no wrong symbol. A
       Doppler ramped to 4.2 turns per interval (word held at 127 where 184
       is needed) keeps every symbol in its region, because I takes the
       rest, though M falls to 558 in one interval against about 990. The
       counter-rotated taps are not followed exactly, since the interpolator
       works on complex values, and M rises from 903 to 1,048 between 0.05
       and 0.48 turn per interval squared at SF 4. The CORDIC angle of
       (-908, -849) is 40,621 against an exact 40,609.9 (11.1 units, not 9).
       A rotation of an estimate of magnitude 2,048 to 2,895 exceeds 12 bits
       in 10,588 of 20,000 random cases and is clipped, and full-scale chips
       give estimates up to 2,286. The angle of (0, 0) is 18,177.
     - low
     - Section 6.1 gives the outcome outside its limits as the model shows
       it (the word off by whole turns or held, the loop taking the rest,
       the weights off). Section 6.3 gives the gain error against the
       Doppler rate instead of "exactly", and section 6.2 gives the measured
       bounds and the range in which a rotation clips.
     - final ``limits`` of release 1.1: D of 0.51 (words -22 and -21),
       full-scale chips (all 15 rotated taps clip) and a ramp that holds the
       word at 127 where 139 is needed, each bit-exact against the model
       with no symbol outside its region (bounds of 1%, verification
       document, section 10.6).
   * - F9
     - The interface document, from which register tests are written, still
       lists address 0x05 as unlisted (read as 0), ``ID.REVISION`` as 1 and
       ``RATE_TRACK`` as without function, while section 6.9 gives ``RATE``
       with a reset of 16 and a revision of 2. Section 6.8 says that
       ``RATE_TRACK`` keeps its value when ``ENABLE`` is written 0, which
       holds only for a write without the byte 1 strobe. The ``restart``
       case writes ``CONTROL`` as 0 with all strobes, which clears
       ``RATE_TRACK``, and then sets it again.
     - low
     - The interface document carries the final revision's register table.
       Section 6.8 says that a ``CONTROL`` write with the byte 1 strobe also
       writes ``RATE_TRACK``.
     - final ``registers``: ``ENABLE`` written 0 and 1 by byte 0 alone, with
       ``RATE_TRACK`` kept at 1 and the next acquisition read with rate
       tracking.
   * - F10
     - Section 6.7 does not bound the third input of cycle 6. With
       ``KR_SHIFT`` at 0, rnd(J, 0) has 24 bits, so the integral stage as
       written is a three-input 25-bit add and a 16-bit saturation in one
       cycle. Because the magnitude of I + rnd(e, ``KI_SHIFT``) is at most
       34,816, a registered term saturated to 18 bits gives the same I with
       a 19-bit add. The section also counts two rounding carries, while the
       registered term is already rounded and only the carry of e is left.
     - low
     - Section 6.7 gives the width of the registered term (18 bits,
       saturated) and the carries of the add, so that the depth of the
       integral stage is fixed before RTL.
     - An exhaustive check of the saturated term against the 24-bit term
       over every ``KR_SHIFT``, J and I + rnd(e), and the timing of cycle 6
       in the final revision's first synthesis.
   * - F11
     - ``ramp_stalls`` stops the credits after symbols 100 and 300 of a
       read, and its random credits cross read boundaries only with short
       gaps. No case holds a long stall across the first chip of a read,
       where s_k(0), the taps and the loop clear change while corrections
       of the previous read's last symbols are still pending (up to six at
       SF 2). That is the point of finding C4.
     - low
     - None in the specification, which fixes the outcome in chips. The
       testbench needs the stall.
     - final ``boundary_stalls``: credits stopped for 600 cycles after each
       of the last 16 symbols of a read and the first 6 of the next, at SF 2
       and 16, with symbols equal to the same chips without stalls.

4.3 Checked and found sound
---------------------------

The checks that found no fault are listed in the following table with the
case used.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Case and result
   * - Bit-off equality
     - Twelve random acquisitions (20,520 symbols) with random ``FORMAT``,
       ``LOOP``, ``FREQ`` and ``KR_SHIFT`` in every interval,
       ``RATE_TRACK`` at 0, and drops in whole and partial losses give the
       same symbols from both models, one by one. ``workload_off`` and
       ``ramp_off`` regenerate equal to the base model.
   * - Generated cases
     - All nine final cases regenerated in a copy are identical to the
       committed files, and ``ramp_stalls`` equals ``ramp``.
   * - Acquisition at the limit
     - A constant D of 0.45, 0.48, 0.49, 0.495 and -0.49 at SF 4 gives
       words of 20, 21, 22, 22 and -22 and no wrong symbol. The base
       revision fails from 0.48.
   * - Change of rate
     - From D = 0.1, rates of 0.05 to 0.48 turn per interval squared at
       SF 4 and 16 give words within one unit of the exact step until the
       word saturates, and no wrong symbol.
   * - ``RATE_TRACK`` between intervals
     - At D = 0.35, SF 2 and 16, with rt of 1, 1, 1, 0, 0, 1, 1, 1, 0, 1
       and 1 in intervals 1 to 11, no symbol is wrong. The off intervals
       show the base floor's mean error of 2 to 7 degrees. A bit cleared
       and set again within interval 9 of ``toggle`` leaves interval 10 on.
   * - Ramp arithmetic
     - s_k(0) moves the ramp from R_p(1,439) to R_k(0), with -2,933 w_k +
       1,494 w_p for T = 4, as the model computes it. The word's range and
       step (-2.88 to 2.86 and 0.0225 turn) and the rates of 609.8 and
       338.8 kHz per turn per interval, 1.8 x 10^11 and 5.5 x 10^10 Hz/s,
       were recomputed.
   * - Loop band
     - The h_i of section 6.6 and the characteristic equation were
       recomputed. The bands on a grid are 97.5 to 5,164, 44.7 to 4,631,
       21.6 to 3,724 and 10.6 to 2,677, with a slowest pole of 0.9955 at
       M 1,000, as tabulated. At 16.5 dB the final loop holds at M 223
       (SF 2), 56 (SF 4) and 28 (SF 8 and 16).
   * - CORDIC widths
     - x and y stay within 16 bits (at most about 19,080 for a full-scale
       estimate), and a rotation of magnitude 1,024 to 2,047 lies within
       2.3 LSB of the exact product.
   * - Register map
     - ``RATE`` at 0x05 is unused in the base revision. The model's masks
       are 0x101 for ``CONTROL`` and 0x1F for ``RATE``. The ``toggle`` case
       writes ``RATE_TRACK`` by the byte 1 strobe alone, and the top's copy
       of ``ENABLE`` follows only strobe bit 0 (``dsc_reg_master.sv`` and
       the top model).
   * - Resets
     - Read from section 6.8. ``rst_n`` clears the estimator, the word
       store, the rotated taps, the loop with J and ``RATE``, and
       ``hresetn`` reaches none of them, so neither needs a new crossing.
   * - Loop budget
     - Read from section 6.7. The NCO stays a three-input 16-bit add with
       f loaded at issue, J's own add is off the correction path, and two
       loop updates are at least two cycles apart because a symbol holds at
       least two chips, so the registered rnd(J) holds the J from before the
       symbol. The 11 cycles of section 3.9 are unchanged.
   * - Output stalls (C4)
     - w_k and w_p are fixed at the read start and travel with the chips,
       and the model works in chips, so stalls cannot change a symbol in
       it. ``ramp_stalls`` at 500 Mchip/s is equal to ``ramp``.

4.4 Runs
--------

The final revision's RTL is not built, so every run used the reference
model under Python 3. The model, tools and final cases were read from a copy of the
repository at commit ``d741ed2``, and nothing in it was changed. The runs
are listed in the following table. Their scratch scripts were not kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Content
   * - ``python3 model/gen_final_cases.py`` in the copy
     - All nine cases in 24.6 s, then ``diff -rq`` against
       ``tests/cases/final``, which found no difference.
   * - ``stab.py``
     - h_i, bands and slowest poles from the characteristic equation.
   * - ``e1_acq.py``, ``e2_rate.py 4 16``, ``e15_sat.py``
     - Acquisition limit, change of rate and a ramp past the word range.
   * - ``e4_weak.py`` at SF 2, 4, 8 and 16
     - Weak symbols by ``OUT_SHIFT``, with ``KR_SHIFT`` 16 and 31 and the
       base model.
   * - ``e5_slip.py``, ``e12_clamp.py``
     - Word slips from pilot noise over 200,000 and 100,000 intervals, with
       and without a step limit. The ``rate_change`` and ``ramp`` chips give
       the same words with a limit of 4 (an inline run on the same
       function).
   * - ``e5b.py`` to ``e5i.py``
     - Low chip SNR with the loop closed, open and with J inert, over up to
       300 intervals.
   * - ``e6_fade.py`` to ``e6f.py``, ``e11_anchor.py``, ``e11b.py``,
       ``e11c.py``
     - Fades, the quadrant after them and the re-anchored loop variant.
   * - ``e13_forced.py``, ``e13b.py``
     - A word forced one turn off from interval 6 at low chip SNR.
   * - ``e7_store.py``
     - The settings store with a ``KR_SHIFT`` write at ``RATE_TRACK`` 0.
   * - ``e8_j.py``
     - ``KR_SHIFT`` 16 against 31 on four Doppler profiles.
   * - ``e9_bitoff.py``
     - Random bit-off comparison of the two models.
   * - ``e10_cordic.py``, ``e10b.py``
     - CORDIC angle and rotation against exact values by magnitude.
   * - ``e14_toggle.py``
     - ``RATE_TRACK`` changed between intervals at D = 0.35.

The following was not run. No RTL, testbench, synthesis or timing of the
final revision exists, so the depth of cycle 6 (F10) and the boundary
stalls (F11) are unchecked. The model has no cycle-level estimator or tap
rotation, so F6 and the wait of F7 were read from the specification and not
simulated. The low-SNR runs used the model's stimulus with Gaussian noise, a
constant envelope and one seed per point, and the saturation of I at 0 dB
(F4) was seen with one seed. The chip SNR figures follow this document's
definition, since the specification gives no operating SNR. The top level,
the register crossing and sign-off were not run, because the top does not
change.

4.5 Resolutions
---------------

The design was changed after the review, before the final revision was
implemented. F3 concerns the base revision's loop, which release 1.0
froze, and it is fixed in release 1.1 (section 5). The resolutions are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Resolution and test
   * - F1
     - Every rate word after the first of an acquisition now moves by at
       most four units (section 6.1, rate_words, dsc_rate). The first word
       still takes the whole step of the first pair, and section 6.1 states
       the acquisition behaviour: the Doppler must be below half a turn per
       interval and the first pair clean enough, a first word off by fewer
       than 22 units is pulled back by up to four units per interval, and a
       larger error stays on a wrong branch until the slice acquires again.
       The limit changes no word of the ramp, rate_change, toggle,
       freq_ramp or restart cases. The table of 6.1 now gives the change
       between intervals as 0.090 turn per interval (3.3 x 10^10 Hz/s at
       900 Mchip/s). On synthetic pilot estimates at a constant 0.1 turn
       per interval over 100,000 intervals, the limited word never left its
       branch at -6, -8 and -10 dB chip SNR (RMS deviation 1.5 to 1.9
       units), and the unlimited word left it after 11,848 intervals at -10
       dB. The new final case fade (steep ramp at SF 4, interval 6 faded to
       2% under the same noise) gives F_5 = 17 and F_6 = 21 with the limit,
       against 25 without it, and passes on the RTL.
   * - F2
     - The review's variant is adopted and extended. The first chip of a
       read with RATE_TRACK at 1, and of the first read after one, takes
       theta as 0 before its step (section 6.4). I, J, v and the pending
       corrections are kept. Because the drop also removes the previous
       read's ramp, s_k(0) is now w_k (19 - 1,476 A) alone, and w_p and its
       product are gone from the model and the sequencer. The drop uses the
       NCO's load select through one flag registered at issue, so the loop
       delay is unchanged. Every existing bit-on case stays inside its
       decision regions (0 symbols outside in ramp, rate_change, toggle,
       freq_ramp, restart, registers, losses and boundary_stalls). In fade,
       the symbols outside their regions are confined to interval 6 (255
       symbols, the faded interval itself), where the previous model had
       2,773 outside in intervals 6 to 13. The step limit alone leaves
       2,779 outside, so the drop is what restores the quadrant. The base
       revision's behaviour after a fade is unchanged, and section 3.9 now
       states it (the loop slips in a fade's trough and does not come
       back).
   * - F3
     - Fixed in release 1.1, a functional ECO of both revisions. The
       integrator takes rnd(e, KI_SHIFT) in place of the floor, in the base
       revision and in the final revision whatever RATE_TRACK is, and after
       review finding G1 the proportional term is rounded as well (section
       5.5). Section 3.9 gives the lock at the F3 points for both releases
       and both revisions over 20 and 200 intervals, and the cases in which
       release 1.1 still loses lock. The bit-off reference of the final
       revision 1.1 is the base revision 1.1. The slice case weak and the
       final case weak_off of release 1.1 fail on the RTL of release 1.0
       (587, 421, 283, 29 and 1,048 symbols outside their regions against
       bounds of 36, 18, 9, 4 and 360) and pass on release 1.1
       (verification document, section 10).
   * - F4
     - J is now held while I stands at -32,768 or 32,767 before the symbol,
       so it no longer winds up while I is saturated (section 6.5, the
       model and dsc_phase_loop, a compare off the correction path). The
       dead band is not removed. Section 6.5 states that rnd(J, KR_SHIFT)
       is 0 within about 2^15 units of summed error at the reset shift,
       that J then acts as a relay and not as the linear integrator of
       section 6.6, that it can make the loop worse near the lower bound
       (SF 2, M 102), and that an extended integrator is not part of this
       revision. Section 6.6 says that its equation holds only outside the
       dead band. Release 1.1 adds the final cases third_band (SF 2 at 1,
       1.5 and 4 times the lower bound, against the model's outcome with the
       relay) and integrator_hold (I run to 32,767 with J held, then
       following at once when FREQ comes back inside I's range). SF 4 to 16
       and the pull-in over 150 intervals have no case, for the reasons
       given in the verification document, section 10.6.
   * - F5
     - The settings store now compares KR_SHIFT only when one of the two
       intervals compared has RATE_TRACK at 1 (specification section 6,
       opening paragraphs, and 6.8; IntervalSettings.same_read in the
       model; the run compare in dsc_sequencer). An interval with
       RATE_TRACK at 0 joins the newest run whatever its KR_SHIFT, so a
       RATE write opens no run that the base does not open. The new final
       case settings_off fills the store while the read of interval 9 is
       stalled, with a RATE write (KR_SHIFT 12) as the only change of
       interval 11 and the bit at 0 throughout. The model reads interval 17
       at its own SF 4, where the previous store read it at SF 16 from the
       run of interval 16. The case equals the base model, and the final
       RTL equals the base RTL on it (9,360 symbols, tools/check_bit_off.py
       PASS).
   * - F6
     - Section 6.8 now says that a disable or a framing error abandons a
       word computation and a tap rotation in progress in the cycle in
       which the slice flushes, empties the word store and marks the
       rotated taps not ready, and that a read of RATE answered from the
       second cycle after the disabling write (third cycle after the chip
       that causes the framing error is on the ports) returns WORD 0 until
       F_0 of the next acquisition. Section 6.9 points to 6.8, so the two
       agree. The restart case covers the disable and the reset. Release
       1.1 adds the final case restart_inflight, with a framing error ten
       cycles after a pilot field and a disable sixty cycles after one,
       RATE read every third cycle after each. It failed on the final RTL
       of release 1.0 and of release 1.1 before the fix, because WORD
       cleared one cycle later than section 6.8 states. Patch
       10_dsc_regs.sv.patch of release 1.1 masks WORD on the read path in
       the flush cycle, and the case passes on it (section 5.5).
   * - F7
     - The read scheduler models the wait of a RATE_TRACK read for its
       rotated taps (rotation begun at the previous read's start or when
       the word is available, ready a set time later), and the final
       generator runs every set of slice delays also with the word and
       rotation at once and at the bounds of 64 and 128 cycles, and accepts
       losses with scenarios as the slice generator does. Section 6.3 gives
       the wait after an interval dropped in whole (up to 38 cycles at SF
       16) and limits rate tracking to T = 4, with the cost for T = 2 or 3.
       The new case losses (SF 16, 900 Mchip/s, bit at 1) loses words of
       intervals 2 and 5 and drops 6 and 7 in whole, and passes on the RTL
       with DROPS read. The RTL's rotation takes about 80 cycles, so in
       this case the read after the drop does not actually wait.
   * - F8
     - Sections 6.1 to 6.3 now give the outcome outside the limits as the
       model shows it (a word held at 127 or one turn off, with I and the
       taps taking the rest and M falling to 558), the CORDIC angle error
       as within 12 units (11.1 for (-908, -849)), the clipping of
       rotations above a magnitude of 2,047 with full-scale estimates up to
       2,286, the angle of (0, 0) as 18,177, and the interpolator's gain
       error against the Doppler rate in place of "exactly". No design
       change. Release 1.1 adds the final case limits: a Doppler of 0.51,
       full-scale chips with every rotated tap clipping, and a ramp that
       holds the word at 127, each bit-exact against the model with no
       symbol outside its region.
   * - F9
     - Section 6.8 now has rows for a CONTROL write (the byte 1 strobe also
       writes RATE_TRACK, ENABLE by byte 0 alone keeps it) and for a RATE
       write with RATE_TRACK at 0. The interface document, section 2.4, now
       carries the final revision's register table (0x05 RATE, REVISION 2,
       RATE_TRACK).
   * - F10
     - Section 6.7 now gives the cycle 6 term as floor(J / 2^KR_SHIFT)
       saturated to 18 bits with bit KR_SHIFT - 1 of J registered beside it
       as its rounding carry, and the integral stage as one 19-bit add of
       I, floor(e / 2^KI_SHIFT), the 18-bit term and two carries, then the
       16-bit saturation. The bound on I + rnd(e) is given as 36,864. This
       is what the RTL does. The exhaustive check of the saturated term and
       the timing of cycle 6 were not run.
   * - F11
     - The new case boundary_stalls (500 Mchip/s, SF 2 then SF 16, bit at
       1) stops the credits for 1,700 cycles near the end of every other
       read, at symbols from 20 before the end to 2 after it, so that each
       stall outlasts the reader's wait between reads and holds the first
       chip of the next read while corrections of the last symbols are
       pending. Its symbols equal those of the same chips without stalls,
       and it passes on the RTL with every symbol equal to the model.
       ramp_stalls was removed, because the bench takes at most twelve runs
       and boundary_stalls covers it at the same chip rate.

5 Review of release 1.1
=======================

5.1 Scope
---------

Release 1.1 changes the residual-phase loop of both revisions. As
reviewed, the integrator took rnd(e, ``KI_SHIFT``) in place of floor(e /
2^``KI_SHIFT``), in the base revision and in the final revision whatever
``RATE_TRACK`` is, the proportional term kept its floor, and ``ID`` bits
19:16 read ``MINOR`` = 1. Because the change moves the base loop's
arithmetic and the bit-off reference, it was reviewed as a change of the
architecture, apart from the work that made it. The requirements, the plan
and sections 3.9, 6, 6.5 to 6.8 and 10 of the specification at commit
``1592d3a`` were read against the release 1.1 patches of both revisions, as
``tools/release_rtl.sh`` applies them, and against ``SliceModel`` and
``FinalSliceModel`` with release "1.1" (``integral_step`` and
``rounded_shift`` in ``model/dsc_slice_model.py``). The rounding of the
proportional term, made for finding G1, and the final revision's patch of
``RATE.WORD`` at a framing error came after the review (section 5.5).

Cases were worked bit for bit through the RTL and the model: the points of
F3, I at -32,768 and 32,767 with errors that push further and errors that
pull back, ``KI_SHIFT`` 0 and 15 with the largest and smallest errors of
the 13-bit port, errors at the rounding tie of both signs, ``LOOP_OPEN``, a
core reset, a disable and a framing-error flush in mid-traffic, a loop clear
and a lost symbol, the bit-off equality with ``RATE_TRACK`` switching
between intervals, the loop bound, the widths of the integral add and its
saturation, and the ``ID`` read. The terms are those of section 4.1, and
the runs are listed in section 5.4. Each finding below was shown by a
failing case.

5.2 Findings
------------

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Section 3.9 states the lock at the F3 points for both revisions from
       runs of 20 intervals (33 us at 900 Mchip/s), says that I holds at
       every point, and keeps the proportional floor because its standing
       error "changes no decision". With ``RATE_TRACK`` at 1 that standing
       error is what J sums. Over 200 intervals the final revision with
       ``RATE_TRACK`` at 1 gives SER 0.60 at SF 4 (M 86) and 0.27 at SF 8
       (M 43), in both releases as specified, against 0.00 with a rounded
       proportional term and 0.00 for the base revision. The first interval
       with more than a quarter of its symbols wrong is 38 and 44 at SF 4
       and 110 and 118 at SF 8. At SF 4 (seed 1) J rises by about 900 per
       interval, 2.4 per symbol, to 26,406 at interval 30, rnd(J, 16) then
       moves I, and by interval 40 the mean error is -18.7 degrees. With the
       rounded term J reads between -3,797 and -110 at the same intervals.
       At SF 2 (M 172) the loop with ``RATE_TRACK`` at 1 loses lock in two
       of six seeds with the floor (SER 0.53 and 0.62 over the run, 0.05 to
       0.13 in a quarter of three others) and in one of two with the
       rounded term (0.59), which is F4's dead band. SF 16 holds. The final
       ``weak_off`` case runs ``RATE_TRACK`` at 1 for six intervals, too
       short to show any of this.
     - medium
     - Beside its table of 20 intervals, section 3.9 states that the final
       revision with ``RATE_TRACK`` at 1 loses lock at the F3 points of SF
       2, 4 and 8 within about 40 to 120 intervals, all of which lie below
       four times the lower bound of section 6.6. Its reason for the floor
       then holds for ``RATE_TRACK`` at 0 only. Section 6.5 says that J sums
       the floor's standing error of 2 to 3 units of e per symbol at small
       M, so the dead band is crossed with no Doppler at all. Rounding the
       proportional term in both revisions (a carry into the 17-bit sum of
       cycle 7) holds SF 4 and 8 in the model but not SF 2, and it changes
       every acquisition's symbols. The choice between the two is stated in
       section 3.9 with these figures.
     - ``python3 model/loop_lock.py --intervals 200 --seeds 1 2 --points
       sf4 sf8``, rows with ``RT 1``. A final case with ``RATE_TRACK`` at 1
       at SF 4 and M 86 for 60 intervals (88,560 chips, within the bench's
       131,072) shows the slip on the RTL and stays in with its documented
       outcome.
   * - G2
     - No case of either revision reads symbols with the loop closed at a
       ``KI_SHIFT`` other than 7, 8 and 9, the values that every closed-loop
       interval of the 1.1 slice and final cases uses. The ``registers``
       cases write 0 and 15 only while the slice is disabled or with
       ``LOOP_OPEN`` at 1. The mutant that fills the rounding shifter with 1
       in place of 0 (``{symbol_error, 1'b1}``) turns rnd(e, 0) into e + 1
       and changes nothing else. In the loop-filter harness it differs from
       the RTL in 8,192 of 131,072 (e, ``KI_SHIFT``) pairs, all at
       ``KI_SHIFT`` 0, so every bench case gives the same symbols on it.
       ``KI_SHIFT`` 13 to 15, where release 1.0 took -1 for every negative e
       and release 1.1 takes 0, is not run either.
     - low
     - A closed-loop acquisition at ``KI_SHIFT`` 0 and one at 15, in one
       slice case and one final case of release 1.1 (for example as
       segments of ``registers``), with the rounding shifter's fill bit
       among the mutated lines of both 1.1 configurations.
     - Slice and final cases as given in the fix. The exhaustive harness
       of this review is not in the repository.

5.3 Checked and found sound
---------------------------

The checks that found no fault are listed in the following table with the
case used. They were made on the patches as reviewed, with the
proportional floor.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Case and result
   * - Rounding arithmetic
     - The patch shifts {e, 0} (14 bits) right by ``KI_SHIFT`` with sign
       fill, takes bits 13:1 as floor(e / 2^``KI_SHIFT``) and bit 0, which
       is bit ``KI_SHIFT`` - 1 of e, as the carry. Every e of -4,096 to
       4,095 at every ``KI_SHIFT`` from a loop clear (131,072 updates)
       gives rnd(e, ``KI_SHIFT``) in the base and final RTL of release 1.1.
       The same run on release 1.0 differs in 61,440 updates, exactly those
       with bit ``KI_SHIFT`` - 1 of e set.
   * - Rounding tie
     - At ``KI_SHIFT`` 8, e = 128 adds 1 and e = -128 adds 0 (release 1.0:
       0 and -1), e = 384 adds 2 and e = -384 adds -1 (1.0: 1 and -2). At
       ``KI_SHIFT`` 1, e = 1 adds 1 and e = -1 adds 0. Ties round toward
       plus infinity, as section 3.9 says. For e spread over many units
       that leaves a bias of +1/2 in e, where the floor of release 1.0 left
       -(2^``KI_SHIFT`` - 1)/2.
   * - Smallest and largest shift
     - At ``KI_SHIFT`` 0 the step is e, -4,096 and 4,095 at the ends, with
       no carry. At ``KI_SHIFT`` 15, and at 13 and 14, the step is 0 for
       every e of the port (1.0: -1 for every negative e). At
       ``KI_SHIFT`` 1, e = 4,095 adds 2,048 (1.0: 2,047) and e = -4,096
       adds -2,048. The phase detector's own range is -2,048 to 2,048, so
       ``KI_SHIFT`` 12 moves I only at e = 2,048 (+1) and 13 to 15 stop the
       integral path.
   * - I at its limits
     - I at 32,767, -32,768, 32,766, -32,767 and 0, each followed by every
       e at every ``KI_SHIFT`` (5,636,096 updates, 708,612 of them
       saturating), matches section 3.9 in both 1.1 revisions. I at 32,767
       stays there for e = 128 and e = -128 at ``KI_SHIFT`` 8 and falls to
       32,766 for e = -129 (1.0: 32,766 already for -128). I at -32,768
       stays for e = -128 and 127 and rises to -32,767 for e = 128 (1.0:
       stays). e = -4,096 at ``KI_SHIFT`` 0 takes 32,767 to 28,671, and
       4,095 takes -32,768 to -28,673.
   * - Add and saturation widths
     - Base: I (16 bits) plus the 13-bit step plus the carry lies within
       -36,864 to 36,862, inside the 17-bit add, and the saturation
       compares the 17-bit sum. Final: the same plus the 18-bit J term and
       its carry lies within -167,936 to 167,934, inside the 19-bit add.
       The proportional path (13 bits) and the 17-bit sum of cycle 7 are
       unchanged. The saturating runs above found no wrap.
   * - Resets, clear, ``LOOP_OPEN``, losses
     - Two million cycles of random symbols per revision, with 3,916 core
       resets and 3,968 flushes at random cycles (some in the cycle of an
       update), 69,641 loop clears and 279,343 symbols without an update
       (``LOOP_OPEN`` or lost), match the cycle model and section 3.9 in
       every cycle of the base 1.1 RTL. The slice cases ``enable``,
       ``framing``, ``losses``, ``partial``, ``recovery`` and ``registers``
       pass on the base 1.1 RTL, and ``restart``, ``losses`` and
       ``registers`` on the final 1.1 RTL.
   * - Final loop with J
     - Two million random cycles with ``RATE_TRACK`` and ``KR_SHIFT``
       changing between symbols (647,854 updates, 321,603 with the bit at
       1, J held at an I limit in 19,130) match sections 3.9 and 6.5 in
       the final 1.1 RTL, with the registered J term taken from the cycle
       before each update as the combiner's timing gives it. Release 1.0
       differs in 313,772 of them. A run that drives I to its limits with J
       (43,752 updates) gives the same I and J in both releases.
   * - Bit-off equality
     - In the loop filter alone, the final 1.1 RTL with the bit at 0 gives
       the same I and the same correction in every cycle of the base
       random run (2,000,000 cycles) as the base 1.1 RTL. The base 1.1 RTL
       under the final bench gives the final 1.1 RTL's symbols on
       ``workload_off`` (3,240) and on the five segments of ``weak_off``
       with the bit at 0 (10,350), failing only the ``ID`` read
       (0x0001_0104 against 0x0001_0204), and differs in 6,155 of the
       6,210 symbols of the segments with the bit at 1. The two models of
       release 1.1 give the same 36,270 symbols over twelve random
       acquisitions with random ``FORMAT``, ``LOOP`` (``KI_SHIFT`` 0 and 15
       included), ``LOOP_OPEN``, ``FREQ`` and ``KR_SHIFT``, drops in whole
       and lost tails, where the base model of release 1.0 differs in
       28,165.
   * - ``RATE_TRACK`` between intervals
     - The combiner latches ``KI_SHIFT``, ``RATE_TRACK`` and ``KR_SHIFT``
       at the last chip of an interval's first symbol. Because a symbol
       holds at least two chips, that edge comes no earlier than the one
       that registers the previous interval's last update, so that update
       takes its own interval's settings and J term, and the first update
       with the bit at 0 finds the registered J term at 0. The final
       ``toggle`` case passes on the final 1.1 RTL.
   * - F3 points
     - ``python3 model/loop_lock.py`` reproduces the table of section 3.9
       (release 1.0: 0.35, 0.56, 0.45, 0.67, 0.54 and 0.70, release 1.1:
       0.00, 0.00, 0.00, 0.00, 0.05 and 0.01). Over 200 intervals the base
       1.1 model holds every 16.5 dB point in every seed (SF 2 seeds 1 to
       6, SF 4, 8 and 16 seeds 1 and 2) with SER 0.00 in each quarter of
       the run, SF 2 at +3 dB at 0.05 and SF 16 at -3 dB at 0.00 to 0.01.
       On the RTL, ``weak`` gives 0, 0, 0, 0 and 258 symbols outside their
       regions against bounds of 36, 18, 9, 4 and 360 on release 1.1, and
       587, 421, 283, 29 and 1,048 on release 1.0, so it fails there on its
       bound and not only on the exact symbols. ``weak_off`` gives the same
       with the bit at 0.
   * - Loop bound
     - Neither patch adds or removes a register. The loop-bound probe
       (``tests/loop_bound/loop_bound_tb.sv``) measures 11 cycles over
       4,284 corrections on both 1.1 revisions. The NCO's three-input add
       is untouched by the patches.
   * - Cycle 6 before layout
     - At SS on the synthesized netlists, ideal clocks and no wires, the
       integrator's worst setup slack is 137.0 ps in base 1.0 and
       157.8 ps in base 1.1, and 66.2 ps in final 1.0 and 59.5 ps in final
       1.1. The NCO's theta registers read 118.2 and 118.3 ps (base) and
       115.2 and 166.5 ps (final). The carry adds no stage.
   * - ``ID``
     - Both ``dsc_regs`` patches read {12'd0, ``MINOR``, ``REVISION``,
       ``TAPS``}. The ``registers`` cases write 0xFFFF_FFFF to 0x0F with all
       four strobes and read 0x0001_0104 (base) and 0x0001_0204 (final),
       and pass on both 1.1 RTLs. No write is decoded at 0x0F, so no strobe
       pattern can change it, and the read returns all 32 bits whatever
       ``reg_strobe``. The base 1.0 RTL fails this read (0x0000_0104).
   * - Specification text
     - The rounding, the tie, the 17-bit add of section 3.9, the 19-bit
       add and carries of section 6.7, the bit-off reference of section 6
       and the table of section 10 agree with the RTL and the model. The
       bound of -36,864 to 36,863 in section 6.7 is loose by one at the top
       (36,862), which does not change the saturation.

5.4 Runs
--------

The runs are listed in the following table. They used the patched copies of
release 1.1 as reviewed (identical to those that ``tools/release_rtl.sh``
then wrote), the release 1.0 RTL and the model at commit ``1592d3a``, with
Verilator 5.046 and OpenSTA. The scratch harness and scripts were not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Content
   * - Loop-filter harness
     - ``dsc_phase_loop`` alone in Verilator for base and final of both
       releases, driven cycle by cycle and compared in every cycle with a
       cycle model and with steps 3 of sections 3.9 and 6.5: every e at
       every ``KI_SHIFT`` from a clear, every e and ``KI_SHIFT`` from five
       values of I, two million random cycles per revision, a run at the
       limits with J, 25 worked cases, and the fill-bit mutant of G2.
   * - Slice benches
     - The 1.1 benches with their decision-region check, built with the
       project's four-state bank and clock-gate models. On the 1.1 RTL of
       both revisions: ``weak``, ``weak_off``, ``workload``,
       ``workload_off``, ``enable``, ``framing``, ``losses``, ``partial``,
       ``recovery``, ``registers``, ``toggle``, ``restart`` and
       ``settings_off``. On the 1.0 RTL: ``weak``, ``weak_off`` (also with
       ``+keep_going``) and ``workload``. The base 1.1 RTL under the final
       bench for the bit-off comparison.
   * - Loop-bound probe
     - ``tests/loop_bound/loop_bound_tb.sv`` with the kit models, as
       ``tools/check_loop_bound.py`` builds it, on the file lists of
       ``build/r1_1/base/dsc_slice.json`` and
       ``build/r1_1/final/dsc_slice.json``.
   * - ``python3 model/loop_lock.py``
     - The table of section 3.9, and with ``--intervals 200 --seeds 1 2
       --points sf4 sf8`` the figures of G1.
   * - Long lock runs
     - The variants of ``loop_lock.py`` over 200 intervals with SER per
       quarter, and I and J per interval at SF 2 and 4.
   * - Random bit-off of the models
     - Twelve acquisitions through ``SliceModel`` and ``FinalSliceModel``
       of release 1.1 and ``SliceModel`` of release 1.0.
   * - OpenSTA, SS
     - The synthesized slice netlists of release 1.0 and netlists of
       release 1.1 synthesized from the patched RTL, 1,111 ps clock, 30 ps
       setup uncertainty and 5% late derate.

The following was not run. No routed timing of release 1.1 existed, so
cycle 6 is shown to close only before layout. In the final slice of
release 1.0 the integrator's endpoints are among its worst (+8.2 ps after
the clock tree and -33.6 ps at global route before repair, in that build's
setup reports), so the routed slack of cycle 6 in the final revision must
come from the ECO's own timing. The top benches, the byte read of ``ID``
through the AHB port, the netlist bit-off comparison, coverage and mutants
were not run. The long lock runs used seeds 1 and 2 (1 to 6 at SF 2) of
the constant-envelope carrier of ``loop_lock.py`` and no fading. The final
revision's patch of ``RATE.WORD`` at a framing error (F6), which was added
to the release 1.1 patches after these runs, changes no loop or ``ID`` logic
and was not reviewed here.

5.5 Resolutions
---------------

The resolutions are listed in the following table. The rounding of the
proportional term changed the patches after the checks of section 5.3,
which this section does not repeat. Its figures come from the model runs
named in the table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ID
     - Resolution and test
   * - G1
     - Fixed by rounding the proportional term in both revisions, whatever
       ``RATE_TRACK`` is, so that u = sat16(I + rnd(e, ``KP_SHIFT``))
       (specification sections 3.9, 6.5, 6.7 and 10, and
       ``SliceModel.scaled_error``). Patch ``01_dsc_phase_loop.sv.patch``
       of both revisions takes the floor and its carry from a shifter of
       {e, 0} and registers their sum in the existing 13-bit
       ``proportional`` register, so no register is added, the correction
       add of cycle 7 keeps two inputs and the loop still takes 11 of the
       14 cycles allowed. Over 200 intervals on the constant carrier
       (``python3 model/loop_lock.py --intervals 200 --seeds 1 2 3 --points
       sf2 sf4 sf8 sf16``) the final revision with ``RATE_TRACK`` at 1 gives
       SER 0.01 at SF 4 and 0.00 at SF 8, against 0.53 and 0.26 with the
       floor, SF 16 holds either way, and the base revision gives 0.00 at
       every SF. Over 20 intervals (``python3 model/loop_lock.py``) the
       rounded term gives the same SER as the floor at every point of the
       table of section 3.9, apart from 0.00 against 0.01 at SF 2 with
       ``RATE_TRACK`` at 1, with mean errors of -0.8 to 0.1 degrees. SF 2
       with ``RATE_TRACK`` at 1 is not fixed: seed 1 loses lock over 200
       intervals (0.59), and on the faded carrier every seed does (0.46 to
       0.65), which is F4's relay. Section 3.9 lists it with the other
       cases in which release 1.1 still loses lock. The rounding changes the
       symbols of every closed-loop acquisition with ``RATE_TRACK`` at 1
       from those of release 1.0. Test: final ``weak_track``, the SF 4
       point (M 86) with ``RATE_TRACK`` at 1 over 60 intervals on the
       constant carrier, held to at most 1% of its 20,520 symbols outside
       their regions. It passes on the final RTL of release 1.1 with 0
       outside and fails on that of release 1.0 with 5,043 (verification
       document, section 10.4).
   * - G2
     - Answered by closed-loop acquisitions at ``KI_SHIFT`` 0 and 15 (with
       ``KP_SHIFT`` 3) and at ``KP_SHIFT`` 0 and 15 (with ``KI_SHIFT`` 8) in
       the slice and final cases ``loop_shifts`` of release 1.1, the final
       one with ``RATE_TRACK`` at 0 and at 1. They are held to their exact
       symbols, pass on release 1.1 and fail on the RTL of release 1.0 at
       the first acquisition. In the model a fill bit of 1 changes a symbol
       of every acquisition at a shift of 0. Whether the sign-off mutants
       draw the fill bit of the RTL's shifters was not checked (verification
       document, sections 10.5 and 10.9).
   * - Bound of section 6.7
     - The bound on I + rnd(e, ``KI_SHIFT``) now reads -36,864 to 36,862
       (section 5.3, specification text).
   * - ``WORD`` after a framing error
     - The final case ``restart_inflight`` (F6) failed on the final RTL of
       release 1.0 and on that of release 1.1 as reviewed. The ``RATE``
       read answered in the third cycle after the chip that causes a
       framing error returned the old acquisition's word, where section 6.8
       requires ``WORD`` 0 (``BENCH FAIL register 05 reads 00001310,
       expected 00000010``), because the rate word itself clears one cycle
       after the flush. Patch ``10_dsc_regs.sv.patch`` of the final
       revision's release 1.1 patches masks ``WORD`` on the read path in
       the flush cycle, so the read returns 0 from the third cycle as
       section 6.8 states. The case passes on the final RTL of release 1.1
       with the patch (verification document, section 10.7).
