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
     - Open. The slice's models of route-1 had been written without its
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
       stopped at global route, so the repair is not yet routed. Open.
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
       correlator's ``g_store[2]`` gate (66.1 ps). Reopened.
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
