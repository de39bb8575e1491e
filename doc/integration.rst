.. ===========================================================================
.. integration.rst : notes for chip integration of dsc_top
.. ===========================================================================

===============================
Lousada-DSC integration notes
===============================

1 Block
=======

``dsc_top`` is delivered as a hard macro with its LEF abstract, Liberty
views at SS, TT and FF, the gate-level netlist, SPEF, the sign-off SDC of
each mode and the GDS with six ``dsc_slice`` instances. The same views are
delivered for the slice. Both revisions (base and final) share the outlines
and pins. ``make views`` builds them from a clean checkout.

2 Connections
=============

2.1 Channelizer
---------------

The channelizer drives the eight chip ports on the west edge from
registers, with 444 ps of the 1.111 ns period left for its flop and wire.
``ch_slot[p]`` must be asserted only with the first chip of a superframe,
never at other slots. A slice seeds its descrambler at that chip, so a
channelizer that marks every slot breaks reception, and the slice reports
it as a framing error (``STATUS.FRAME_ERR``).

2.2 FEC decoders
----------------

The two FEC ports on the east edge are valid/ready links. The decoder sees
``fec_valid`` and the data from registers 556 ps before the edge, and its
``fec_ready`` must arrive 556 ps before the edge. Symbols of different
slices interleave on one port in any order and are told apart by
``fec_slice``. A slice whose symbols were lost to overrun still sends them,
with weight 0, so every interval gives 1,440 / SF symbols.

2.3 AHB-Lite
------------

The slave occupies 8 KiB and decodes ``ahb_addr[12:0]``. It inserts wait
states on every register access, because each one crosses into ``clk``.
Software should poll ``AHB_STATUS`` bit 0 after a core reset before it
programs the slices.

2.4 Resets and clocks
---------------------

``rst_n`` may be asserted asynchronously. ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires. Each reset must last at
least 40 ns. ``clk`` runs at 900 MHz and ``hclk`` at up to 400 MHz, with no
phase relation. In scan shift both run at up to 100 MHz.

2.5 Test
--------

Nine scan chains enter on ``scan_in[8:0]`` and leave on ``scan_out[8:0]``.
Chains 0 to 7 are clocked by ``clk`` and run through the top's own
segments and one chain of each slice. Chain 8 holds the ``hclk`` flops.
``scan_en`` and ``test_mode`` are both 1 in shift.
