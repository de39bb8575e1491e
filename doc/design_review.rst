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
     - Open. Flat timing at FF with both levels' extracted parasitics
       (``tools/check_flat_timing.py``, run ``route-2`` of the top) reads
       -9.0 ps of hold in func and in shift across the partition edge, on
       ``u_slice_5/chip_i_q[1]``, whose registers are clocked 92.6 ps after
       the top's link register. The top's own sign-off, through the views,
       reads hold from the models at FF. The slice alone keeps +9.4 ps of
       hold at FF in both modes (run ``route-1``).
   * - R11
     - In ``shift`` the flow's timer passes no clock through gates held
       open, so gated flops get no hold repair.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. A lockup
       latch ends every chain segment.
     - Hold at FF in ``shift``: +9.4 ps in the signed-off slice (run
       ``route-1``), +5.3 ps at the top (sign-off run of ``route-2``)
       and -9.0 ps flat, where the worst shift hold path is the same
       functional edge path as in R10 (ten of ``u_slice_5``'s channel
       inputs miss, by 0.1 to 9.0 ps). The slice's eight
       chains and the top's nine shift clean on the final netlists
       (``tools/check_scan_shift.py``).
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
     - The top's sign-off run of ``route-2`` counts each slice with the
       31.36 mW of its own run (188.2 of the top's 194.4 mW), and its IR
       run draws that current: the top reads 6.87% on VDD and 8.77% on
       VSS against its 2%, and the combined check
       (``tools/check_ir_total.py``) 9.42% against 3%. Open: the grid and
       the bump model.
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
