.. ===========================================================================
.. interface.rst : ports, protocols and registers of both levels
.. ===========================================================================

=====================================
Lousada-DSC ports and registers
=====================================

1 Conventions
=============

All ports are active high unless the name ends in ``_n``. Signed values are
two's complement. Times are given in cycles of the clock that owns the port.
A bit that is not listed in a register reads 0 and ignores writes. Unless a
register row says otherwise, the reset value of every field is 0. Register
access is rw (read and write), ro (read only) or rw0 (read, and cleared by
any write). A chip is accepted in the cycle in which it is on the ports with
``chip_valid`` at 1.

2 Slice ports (``dsc_slice``)
=============================

Every slice port is in the ``clk`` domain. Every input is captured in a
register next to its pin and every output is driven from a register, so no
combinational path crosses the slice edge. The slice ports are listed in the
following table.

=================  =====  =====  ==============================================
Port               Dir    Bits   Function
=================  =====  =====  ==============================================
``clk``            in     1      core clock, 900 MHz
``rst_n``          in     1      synchronous reset, active low
``chip_i``         in     8      chip, in-phase, signed
``chip_q``         in     8      chip, quadrature, signed
``chip_valid``     in     1      a chip is present in this cycle
``chip_pilot``     in     1      the chip belongs to a pilot field
``chip_slot``      in     1      the chip is the first chip of a superframe
``sym_i``          out    12     soft symbol, in-phase, signed
``sym_q``          out    12     soft symbol, quadrature, signed
``sym_weight``     out    10     combining weight, unsigned
``sym_valid``      out    1      a soft symbol is transferred in this cycle
``sym_ready``      in     1      credit return, one credit per cycle at 1
``reg_req``        in     1      register request, one-cycle pulse
``reg_write``      in     1      1 for a write, 0 for a read
``reg_addr``       in     8      word address
``reg_strobe``     in     4      byte enables of a write
``reg_wdata``      in     32     write data
``reg_rdata``      out    32     read data, valid with ``reg_ack``
``reg_ack``        out    1      register response, one-cycle pulse
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ==============================================

2.1 Chip input
--------------

A chip is accepted in every cycle in which ``chip_valid`` is 1, at most one
per cycle, with no backpressure. ``chip_slot`` is asserted only with the
first chip of a superframe, which is also the first chip of a pilot field.
``chip_pilot`` is 1 on the 36 chips of each pilot field and 0 on the 1,440
data chips that follow it. ``chip_pilot`` and ``chip_slot`` are ignored when
``chip_valid`` is 0. The framing rules are in the specification, section 3.

2.2 Soft-symbol output and credits
----------------------------------

``sym_valid`` is 1 for exactly one cycle per soft symbol, and ``sym_i``,
``sym_q`` and ``sym_weight`` are valid in that cycle. They are 0 in every
other cycle. The receiver never
refuses a symbol. Flow control uses credits instead:

* The slice holds a credit counter of 0 to 16. It is cleared by ``rst_n``
  and is not changed by enabling or disabling the slice.
* In each cycle in which ``sym_ready`` is 1, one credit is returned. The
  counter saturates at 16, so a receiver that can always accept may hold
  ``sym_ready`` at 1.
* Each symbol sent uses one credit. A symbol is sent only while the counter
  is above 0.

A receiver with a buffer of N entries (N at most 16) returns N credits after
reset and then one credit per entry that it frees. A credit that reaches the
slice in cycle t can be used by a symbol in cycle t + 1 at the earliest.

2.3 Register port
-----------------

The register master drives ``reg_req`` for one cycle with ``reg_write``,
``reg_addr``, ``reg_strobe`` and ``reg_wdata`` valid in that cycle. The slice
answers with ``reg_ack`` for one cycle exactly two cycles later (request in
cycle t, answer in cycle t + 2), for reads and writes alike. ``reg_rdata`` is
valid in the cycle of ``reg_ack`` and is 0 in other cycles. A write changes
only the bytes whose ``reg_strobe`` bit is 1. The master issues no new
request before the answer to the previous one. A request in the first cycle
after ``rst_n`` is released is answered normally. A request made while
``rst_n`` is 0 is ignored and not answered.

2.4 Slice registers
-------------------

The slice registers are listed in the following table. Addresses are word
addresses on ``reg_addr``. Unlisted addresses read 0 and ignore writes.

=======  =================  ======  ==========================================
Address  Name               Access  Contents
=======  =================  ======  ==========================================
0x00     ``CONTROL``        rw      enable, rate tracking enable
0x01     ``FORMAT``         rw      spreading factor, code, output scaling
0x02     ``LOOP``           rw      residual-phase loop gains
0x03     ``FREQ``           rw      NCO frequency word
0x04     ``SEED``           rw      descrambler seed
0x08     ``STATUS``         ro      state and sticky error flags
0x09     ``DROPS``          rw0     count of dropped intervals
0x0A     ``INTERVALS``      ro      count of intervals read
0x0F     ``ID``             ro      minor release, revision, tap count
=======  =================  ======  ==========================================

The fields of each register are listed in the following table.

===========  =======  ==============  ======  ================================
Register     Bits     Field           Reset   Function
===========  =======  ==============  ======  ================================
CONTROL      0        ``ENABLE``      0       1 runs the slice, 0 disables it
CONTROL      8        ``RATE_TRACK``  0       rate tracking, rw in both
                                              revisions, no function in the
                                              base revision
FORMAT       1:0      ``SF_SEL``      0       spreading factor 2, 4, 8 or 16
FORMAT       6:4      ``CODE``        0       Walsh code index
FORMAT       11:8     ``OUT_SHIFT``   0       soft-symbol right shift
FORMAT       20:16    ``W_SHIFT``     0       weight right shift
LOOP         3:0      ``KP_SHIFT``    3       proportional gain shift
LOOP         11:8     ``KI_SHIFT``    8       integral gain shift
LOOP         16       ``LOOP_OPEN``   0       1 stops loop updates
FREQ         15:0     ``FREQ``        0       signed phase step per chip
SEED         17:0     ``SEED``        1       x-sequence seed
STATUS       0        ``ENABLED``     0       copy of ``ENABLE``
STATUS       1        ``RUNNING``     0       symbols are being produced
STATUS       2        ``FRAME_ERR``   0       sticky, framing error seen
STATUS       3        ``OVERRUN``     0       sticky, an interval was dropped
DROPS        15:0     ``DROPS``       0       dropped intervals, saturating
INTERVALS    15:0     ``INTERVALS``   0       intervals read, wrapping
ID           7:0      ``TAPS``        taps    ``INTERP_TAPS``
ID           15:8     ``REVISION``    1       1 for the base revision
ID           19:16    ``MINOR``       1       minor release, 1 for release
                                              1.1 of both revisions
===========  =======  ==============  ======  ================================

``STATUS`` bits 2 and 3 are cleared by a write of 1 to the bit (byte 0
strobe). A write to ``DROPS`` (access rw0) with any strobe bit set clears
the counter, whatever the data. A read never clears it.
``FORMAT``, ``LOOP`` and ``FREQ`` are sampled when an interval's first pilot
chip is written, and the values travel with that interval to the reader
(specification section 3.7). ``SEED`` is sampled at each superframe start.

``ID`` is read only and constant. ``MINOR`` reads 1 in release 1.1 of both
revisions and 0 in release 1.0, whose loop filter takes the floor where
release 1.1 rounds (specification section 10). With four taps, ``ID``
reads as given in the following table.

========  ============  ============
Release   Base          Final
========  ============  ============
1.0       0x0000_0104   0x0000_0204
1.1       0x0001_0104   0x0001_0204
========  ============  ============

The final revision gives ``RATE_TRACK`` its function (1 enables rate
tracking) and adds the fields in the following table (specification sections
6.8 and 6.9). ``RATE_TRACK`` and ``KR_SHIFT`` are then sampled with
``FORMAT``, ``LOOP`` and ``FREQ``.

===========  =======  ==============  ======  ================================
Register     Bits     Field           Reset   Function
===========  =======  ==============  ======  ================================
RATE (0x05)  4:0      ``KR_SHIFT``    16      third-integrator gain shift
RATE (0x05)  15:8     ``WORD``        0       newest rate word, signed, ro
ID           15:8     ``REVISION``    2       2 for the final revision
===========  =======  ==============  ======  ================================

``WORD`` reads 0 after a disable or a framing error until the first word
(F_0) of the next acquisition is computed. A read of ``RATE`` returns
``WORD`` 0 when it is answered in the second cycle after the answer to the
write of ``ENABLE`` 0, or in the third cycle after the chip that causes the
framing error is on the ports, or later (specification section 6.8). Release 1.0's
final RTL returned the old word to a read answered in that third cycle.

2.5 Requests that meet on one resource
--------------------------------------

Where two events meet in one cycle, the outcome is fixed as follows.

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
Bank read and bank write to one bank           The read is done. The write
                                               waits in the write buffer and
                                               is done in the next cycle in
                                               which that bank is free.
Write of 1 to ``STATUS`` bit and a new error   The bit stays 1.
Write to ``DROPS`` and a new drop              The counter becomes the
                                               number of new drops in that
                                               cycle, 1 or 2. It is 2 when
                                               the issue of a read's first
                                               lost symbol ends that read
                                               and the next read starts in
                                               the same cycle with its taps
                                               gone.
Write to ``FORMAT`` and an interval start      The interval takes the value
                                               before the write.
Write of 0 to ``ENABLE`` during a symbol       No further symbol is sent
                                               from the cycle after the
                                               write is answered.
Credit return and symbol in one cycle          Both count, the counter
                                               changes by 0.
=============================================  ==============================

3 Top ports (``dsc_top``)
=========================

The top's ports are listed in the following table. ``ch_*`` ports are
indexed by channelizer port p (``ch_i[8p+7:8p]``), ``fec_*`` ports by FEC
port f (``fec_i[12f+11:12f]``, ``fec_slice[3f+2:3f]``).

===================  =====  =====  =====  ====================================
Port                 Dir    Bits   Edge   Function
===================  =====  =====  =====  ====================================
``clk``              in     1      west   core clock
``rst_n``            in     1      west   core reset, asynchronous assertion
``hclk``             in     1      north  AHB clock
``hresetn``          in     1      north  AHB reset, synchronous to ``hclk``
``ch_i``             in     64     west   chips, in-phase, 8 ports
``ch_q``             in     64     west   chips, quadrature
``ch_valid``         in     8      west   chip valid per port
``ch_pilot``         in     8      west   pilot marker per port
``ch_slot``          in     8      west   superframe start per port
``fec_i``            out    24     east   soft symbol, in-phase, 2 ports
``fec_q``            out    24     east   soft symbol, quadrature
``fec_weight``       out    20     east   combining weight
``fec_slice``        out    6      east   slice that produced the symbol
``fec_valid``        out    2      east   symbol valid
``fec_ready``        in     2      east   FEC port accepts
``ahb_sel``          in     1      north  HSEL
``ahb_addr``         in     32     north  HADDR
``ahb_trans``        in     2      north  HTRANS
``ahb_write``        in     1      north  HWRITE
``ahb_size``         in     3      north  HSIZE
``ahb_burst``        in     3      north  HBURST, not used
``ahb_prot``         in     4      north  HPROT, not used
``ahb_wdata``        in     32     north  HWDATA
``ahb_ready``        in     1      north  HREADY
``ahb_readyout``     out    1      north  HREADYOUT
``ahb_rdata``        out    32     north  HRDATA
``ahb_resp``         out    1      north  HRESP
``scan_en``          in     1      west   scan shift enable
``test_mode``        in     1      west   test mode
``scan_in``          in     9      west   scan chain inputs
``scan_out``         out    9      west   scan chain outputs
===================  =====  =====  =====  ====================================

3.1 FEC ports
-------------

Each FEC port is a valid/ready link. A symbol is transferred in a cycle in
which ``fec_valid[f]`` and ``fec_ready[f]`` are both 1. While
``fec_valid[f]`` is 1 and ``fec_ready[f]`` is 0 the outputs hold. While
``fec_valid[f]`` is 0, the port's ``fec_i``, ``fec_q``, ``fec_weight`` and
``fec_slice`` bits are 0. Each port
takes the slices assigned to it in round-robin order, starting after the
slice last served, and skips slices with nothing to send. The order between
slices is therefore free, and the receiver separates the streams by
``fec_slice``. The symbols of one slice keep their order.

3.2 AHB-Lite slave
------------------

The slave decodes ``ahb_addr[12:0]`` and ignores the upper bits. The address
map is given in the following table.

===================  =====================================================
Address              Target
===================  =====================================================
0x0000 + 0x400 s     slice s (s = 0 to 5), word address ``ahb_addr[9:2]``
0x1800               top registers, word address ``ahb_addr[9:2]``
0x1C00 to 0x1C03     ``AHB_STATUS``, read only, in the ``hclk`` domain
0x1C04 to 0x1FFF     ERROR response
===================  =====================================================

Byte, halfword and word transfers are supported. A transfer whose address is
not aligned to its size, or whose size is above a word, gets an ERROR
response. Byte and halfword writes reach the slice registers as
``reg_strobe`` bits, so the inactive byte lanes of ``ahb_wdata`` are never
written. Every transfer to a slice or to a top register crosses into ``clk``
and waits, with ``ahb_readyout`` at 0, until the core answers.
``AHB_STATUS`` answers without wait states, and a write to it is ignored
with an OKAY response. ``ahb_rdata`` is 0 except in the last cycle of a
read's data phase. When no transfer is in its data phase, ``ahb_readyout``
is 1 and ``ahb_resp`` is OKAY. ``ahb_rdata`` is 0 in both cycles of an ERROR
response.

3.3 Top registers
-----------------

The top registers are listed in the following table. They are in the ``clk``
domain.

=======  ===============  ======  ===============================================
Address  Name             Access  Contents
=======  ===============  ======  ===============================================
0x00+s   ``ROUTE[s]``     rw      bits 2:0 channelizer port, bit 8 FEC port
0x06     ``FIFO_EMPTY``   ro      bit s is 1 while slice s's FIFO is empty
0x07     ``TOP_ID``       ro      0x0000_D5C6
=======  ===============  ======  ===============================================

After reset ``ROUTE[s]`` selects channelizer port s, and FEC port 0 for
slices 0 to 2 and FEC port 1 for slices 3 to 5. The port field is in byte 0
and the FEC bit in byte 1, each written by its strobe. Unlisted top
addresses read 0, and writes to them or to read-only registers are ignored
with an OKAY response. A write to ``ROUTE[s]`` is
accepted only while slice s is disabled, its FIFO is empty and none of its
symbols is still on the spine. Symbols already in a FEC port's output stage
do not block the write and leave on that port. A refused write changes
nothing and is answered with an ERROR response. The top knows
that a slice is disabled from the writes that pass to its ``CONTROL``
register: it keeps a copy of each slice's ``ENABLE`` bit, cleared by
``rst_n``.

``AHB_STATUS`` bit 0 is 1 while the core is out of reset, as seen through
the synchronizer into ``hclk``.

3.4 Resets
----------

Both resets may be asserted at any time, alone or together. Each must stay
asserted for at least 36 ``clk`` cycles and 16 ``hclk`` cycles, about
40 ns (specification section 5.3). The behaviour of each port during and
after a reset is listed in the following table.

=========================  =================================  ===============================
Port or resource           While ``rst_n`` is 0               While ``hresetn`` is 0
=========================  =================================  ===============================
Channelizer inputs         Chips are dropped                  No effect
FEC outputs                ``fec_valid`` is 0                 No effect
AHB slave                  Access to a slice or top register  ``ahb_readyout`` is 1,
                           ends with ERROR; a pending one     ``ahb_resp`` OKAY,
                           ends with ERROR (section 3.4)      no access is taken
Register master            Cleared                            A pending request is dropped
Slices                     Held in reset, disabled            No effect
=========================  =================================  ===============================

A request issued before a core reset is never carried out after it. An
access whose answer has already crossed into ``hclk`` when the core's reset
reaches ``hclk`` may still complete with OKAY. Every other access to the
core that is pending or starts while the core is in reset ends with ERROR.
``fec_valid`` falls within three ``clk`` cycles of ``rst_n`` falling and
stays 0 until after the release. After
``hresetn`` is released, the slave takes an access in the first cycle. After
``rst_n`` is released, the slave answers ERROR until the core's release has
reached ``hclk`` through its synchronizer (at most 4 ``hclk`` cycles), and
``AHB_STATUS`` bit 0 shows when that has happened. Channelizer chips are
taken from the third ``clk`` cycle after the release.

3.5 Requests that meet on one resource at the top
-------------------------------------------------

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
AHB access during a core reset                 ERROR response, no effect
Core reset during an AHB access to the core    ERROR response, or OKAY if
                                               the answer had already
                                               crossed into ``hclk``; the
                                               access may or may not have
                                               been done in the slice
AHB reset during an access to the core         A request that the register
                                               master has taken completes in
                                               the slice and its answer is
                                               dropped. One still in the
                                               synchronizer is dropped.
                                               Software can rely on neither.
Two slices with a symbol for one FEC port      Round robin, one per cycle
Write to ``ROUTE[s]`` while slice s is         Refused with ERROR
enabled or its FIFO holds a symbol
=============================================  ==============================
