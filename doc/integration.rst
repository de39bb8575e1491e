.. ===========================================================================
.. integration.rst : notes for chip integration of dsc_top
.. ===========================================================================

===============================
Lousada-DSC integration notes
===============================

1 Block
=======

``dsc_top`` is delivered as a hard macro with six ``dsc_slice`` instances,
in two revisions that share one top floorplan (section 3). ``make handoff``
writes the views of both levels of both revisions from their final
databases (``7_eco``), each timing corner in a session of its own, into
``build/handoff/base/`` and ``build/handoff/final/``. The files of each
revision are listed in the following table. Release 1.0 is commit
``4ec75f5``; its views are those that ``make signoff`` wrote from an empty
build folder in run ``signoff-all-2`` (``runs/release_1_0.rst``).

===================================  ===========================================
File                                 Content
===================================  ===========================================
``dsc_top.lef``                      abstract, every occupied layer blocked,
                                     pins on the edges, supply pins on the M9
                                     straps
``dsc_top_SS.lib``, TT, FF           timing model per corner, written without
                                     a driving cell, with the kit's 320 ps slew
                                     limit on inputs
``dsc_top_SS.spef``, TT, FF          extracted wires per corner
``dsc_top.v``                        gate-level netlist, slices as instances
``dsc_top.sdc``                      constraints of ``func`` as the timer holds
                                     them
``dsc_top.gds``                      layout with the slices' layout merged
``dsc_slice.lef``                    the slice's abstract, the one the top was
                                     built and signed off with: M1 to M5
                                     blocked, M6 open in the reserved bands,
                                     M7 open
``dsc_slice_SS.lib``, TT, FF         the slice's timing models, the top's
                                     partition views, with early
                                     clock-to-output arcs
``dsc_slice_SS.spef``, TT, FF        the slice's extracted wires per corner
``dsc_slice.v``, ``dsc_slice.sdc``   the slice's netlist and ``func``
                                     constraints
``dsc_slice.gds``                    the slice's layout
``LEVEL_SS.latency.rpt``, TT, FF     clock insertion of each level per clock
                                     and corner, from the clock port to every
                                     clock pin of a register or bank, with
                                     that corner's wires
===================================  ===========================================

1.1 Clock insertion
-------------------

The insertion of each clock from its port to the clock pins of the
registers and banks at each level, from the hand-off reports
(``LEVEL_CORNER.latency.rpt``, rising edges, the extracted wires of each
corner), is given in the following table in ps, least to greatest. The
least of the top's ``clk`` figures is at its own registers, and the
greatest is the path through ``u_slice_5``'s ``clk`` pin (387.4 ps at SS)
with the slice's own insertion added, as the report gives it. The top's
tree reaches the six slice pins at 305 to 367 ps at SS on the clock stage's
placement wires. The greatest of the slice's own figures is at a bank's
clock pin.

====================  ===============  ===============  ===============
Level, clock          SS               TT               FF
====================  ===============  ===============  ===============
base slice, ``clk``   195.3 to 274.2   141.5 to 205.0   112.4 to 166.9
final slice, ``clk``  200.4 to 276.6   145.5 to 208.1   115.5 to 170.6
base top, ``clk``     437.8 to 616.2   333.6 to 477.1   274.9 to 397.9
final top, ``clk``    437.8 to 618.6   333.6 to 479.9   274.9 to 401.3
base top, ``hclk``    94.6 to 119.8    69.4 to 86.7     55.4 to 69.1
final top, ``hclk``   94.3 to 119.8    69.4 to 86.7     55.4 to 69.1
====================  ===============  ===============  ===============

The top's ``clk`` registers spread widely by design: the registers that
meet the slices are delayed to the slices' insertion, and those that meet
the ports stay early. The two tops share their netlist, placement and
routing, and differ only through the slices' views. The figures come from
``make handoff`` on ``route-3``, ``route-11`` and ``final-route-2`` with
the final top of run ``final-top-3`` (commit ``dd62630``).

1.2 Timing models
-----------------

Each output of the top's timing models carries two clock-to-output arcs
from its launching clock, as the slice's views do (specification section
8.2): one at the top's latest arrival at the port and one, conditioned on
that clock pin so that the timer keeps both, at its earliest. The arcs of
``hclk`` outputs hold on ``hclk`` and those of ``clk`` outputs on ``clk``.
Each corner's model is compared, port by port and clock by clock, with the
top's own timing when it is written (report in
``reports/handoff_CORNER.tsv`` of the build folder), and the hand-off stops
on a difference over 3 ps. All 1,329 arcs of each corner agree within
0.0 ps, on ``route-11`` and on the final top of ``final-top-3``, as on
``route-7`` and ``route-8``. On ``route-8``, without the early arcs the models read every output's earliest
arrival late, by 29.7 to 38.0 ps on ``clk`` and 10.3 to 14.4 ps on ``hclk``
at SS, and hold at the chip level would have been optimistic by as much.

``hresetn`` has setup and hold arcs on both clocks. Those on ``clk``, like
``rst_n``'s setup arc, stand for synchronizers' first stages, which the
top's SDC bounds with ``set_max_delay -ignore_clock_latency`` and whose hold
it leaves to the synchronizer; the chip's constraints must treat them
likewise.
``scan_in[0]`` to ``scan_in[7]`` carry hold arcs only, as their setup is
false in ``func``, and ``rst_n`` carries setup only. ``scan_en``,
``test_mode`` (held at 0 in ``func``), the supply pins and the unused AHB
inputs ``ahb_addr[31:13]``, ``ahb_burst``, ``ahb_prot`` and
``ahb_trans[0]`` carry no arcs.

The power pins are the M9 straps, which the chip's bumps meet as
specification section 7.2 states. Both revisions (base and final) are to
share the outlines and pins.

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
This holds for a ``fec_ready`` held low up to 32,767 intervals (53.7 ms at
900 Mchip/s). A dropped interval takes the spreading factor written for it
unless the settings were changed at least seven times in the intervals
after the last read started, which the slice's store of eight settings
runs cannot hold (specification sections 3.5 and 3.7).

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
Chains 0 to 7 are clocked by ``clk`` and run through one chain of each
slice, ``u_slice_0`` first, and then the top's own segment. Chain 8 holds
the ``hclk`` flops. Each chain ends on a lockup latch, so ``scan_out`` is
timed in shift only.
``scan_en`` and ``test_mode`` are both 1 in shift.

2.6 Port budgets
----------------

The top's constraints (``flow/sdc/dsc_top.sdc``) give the chip the parts of
each period in the following table, in ``func``. Each is an input or output
delay referenced to the clock at the register nearest the clock's mean
arrival inside the top (the sign-off command's ``at_mean_arrival``), so the
chip's own insertion to the neighbouring registers must match the top's
(section 1.1). Every minimum delay is 0.

=====================================  ========  ====================================
Ports                                  Clock     Outside the block
=====================================  ========  ====================================
``ch_i``, ``ch_q``, ``ch_valid``,      ``clk``   444 ps of 1,111 ps before the edge
``ch_pilot``, ``ch_slot`` (inputs)
``fec_ready`` (inputs)                 ``clk``   556 ps
``fec_i``, ``fec_q``, ``fec_weight``,  ``clk``   556 ps after the block's output
``fec_slice``, ``fec_valid``
(outputs)
AHB inputs, ``hresetn`` among them     ``hclk``  1,125 ps of 2,500 ps
``ahb_readyout``, ``ahb_rdata``,       ``hclk``  1,125 ps
``ahb_resp`` (outputs)
``scan_en``, ``test_mode``             ``clk``   444 ps
``scan_in``, ``scan_out``              both      444 ps in ``func``; 3,000 ps of
                                                 10,000 ps in ``shift``
=====================================  ========  ====================================

3 Revisions
===========

Two revisions of the block are delivered in one top floorplan. The final
revision adds Doppler-rate tracking to each slice (specification section
6). It is enabled per slice by ``CONTROL.RATE_TRACK`` (bit 8), which is 0
after reset, and ``ID.REVISION`` reads 2 where the base reads 1. With the
bit at 0 the final revision's soft symbols equal the base's.

The final slice keeps the base slice's outline, pins, pin order, banks,
power grid and M6 reservation, and is placed and routed in the base slice's
floorplan database (``make final-slice``). The top with six final slices is
the base top's routed database, with the same netlist, placement and
routing, whose ECO stage is run again against the final slice's views
(``make final-top``, in ``build/final/dsc_top``). Since one top layout
serves both revisions, the base top's clock tree, global route and ECO
stages time it with the final slice's views as well as the base's, in
corners of their own (``ss_final`` and ``ff_final``): the final slice's
inputs ask for up to 91 ps of hold after its clock pin at FF, where some
of the base's ask for 35 ps, and its symbol outputs change up to 21 ps
earlier. The final slice's views
are written to ``build/final/views`` as the base's are, with early
clock-to-output arcs checked against its own timing. The two revisions'
slice abstracts have the same outline and pins and differ in their
obstructions, and the final top's layout is streamed with the final slice's
layout, on which its DRC and LVS run.

The revisions are compared in the following table.

==========================  ==========================  ==========================
Item                        Base                        Final
==========================  ==========================  ==========================
slice RTL                   ``rtl/``                    ``rtl/`` with ``eco/``
slice build                 ``build/dsc_slice``         ``build/final/dsc_slice``
slice views                 ``build/views``             ``build/final/views``
top build                   ``build/dsc_top``           ``build/final/dsc_top``
sign-off configurations     ``dsc_slice``, ``dsc_top``  ``dsc_slice_final``,
                                                        ``dsc_top_final``
==========================  ==========================  ==========================

Power and IR-drop figures rest on the banks' typical-only view and are
estimates, as are timing figures of paths through the banks at SS and FF,
and the clock insertion at the banks' clock pins. The slice's power in the
top's figures is what its timing models state (the sign-off command's
note), so the top's power is an estimate too. ``make handoff`` writes the
views of both revisions; section 1 lists them.
