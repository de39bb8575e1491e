.. ===========================================================================
.. spec.rst : Lousada-DSC specification
.. ===========================================================================

==============================
Lousada-DSC specification
==============================

1 Design
========

Lousada-DSC despreads and combines the superframe spread data of six
DVB-S2X VL-SNR carriers. Six copies of one hardened partition, the slice
(``dsc_slice``, instances ``u_slice_0`` to ``u_slice_5``), sit under the top
(``dsc_top``). Each slice serves one carrier: three bonded carriers on the
serving beam and three on the target beam during a make-before-break
handover. The top holds the AHB-Lite register slave and its crossing into
the core clock, the 8-to-6 crossbar from the channelizer, and the aggregator
that merges the six soft-symbol streams into two FEC ports.

The kit is ASAP7. Each slice holds four ``fakeram_256x64`` banks, 24 in all.
Ports and registers are given in the interface document
(``doc/interface.rst``). This document gives the function that those ports
must show, exactly enough that the reference model (``model/``) and the RTL
give the same soft symbols bit for bit.

The levels are listed in the following table.

=========  ==============  ===========  =============  =====================
Level      Module          Instances    Planned cells  Macros
=========  ==============  ===========  =============  =====================
partition  ``dsc_slice``   6            24,000 each    4 ``fakeram_256x64``
top        ``dsc_top``     1            14,000 own     6 ``dsc_slice``
=========  ==============  ===========  =============  =====================

2 Clocks, resets and modes
==========================

The clocks are listed in the following table. The two functional clocks are
asynchronous to each other.

=========  =======  ==================  ============  ======================
Clock      Port     Functional period   Shift period  Domain
=========  =======  ==================  ============  ======================
``clk``    clk      1.111 ns (900 MHz)  10 ns         core, both levels
``hclk``   hclk     2.5 ns (400 MHz)    10 ns         AHB slave, top only
=========  =======  ==================  ============  ======================

``hclk`` may stop between AHB accesses while neither reset is asserted. The
core runs on without it.

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The mode
``shift`` holds both at 1 and runs both clocks at 10 ns.

``rst_n`` is asserted asynchronously at the top and released through a
two-stage synchronizer. It reaches each slice as a registered synchronous
reset. ``hresetn`` is released synchronously to ``hclk`` by the AHB fabric,
so the ``hclk`` logic uses it directly as a synchronous reset, and it is
synchronized only where it enters ``clk``. Each domain's reset state is
synchronized into the other.

3 Slice function
================

3.1 Chip framing
----------------

A pilot interval is 1,476 chips: a pilot field of 36 chips followed by 1,440
data chips. A superframe is a whole number of pilot intervals and starts
with a pilot field. The slice numbers the chips that it accepts from the
first chip of the superframe at which it acquired, from c = 0 upward. Chip c
lies in interval j = floor(c / 1476) at position pos = c mod 1476. It is a
pilot chip when pos < 36. Data chip n (0 to 1,439) of interval j is chip
c = 1476 j + 36 + n.

The slice has three states: disabled, waiting and running.

* Disabled (after reset, or after ``ENABLE`` is written 0): every chip is
  dropped, the reader stops, symbols not yet sent are discarded and the
  residual-phase loop is cleared.
* Waiting (after ``ENABLE`` is written 1, or after a framing error): chips
  are dropped until a chip with ``chip_slot`` at 1, which becomes chip 0.
* Running: every valid chip is numbered, descrambled, written to the ring
  and, in a pilot field, correlated.

A framing error is a running chip whose ``chip_pilot`` differs from
pos < 36, or a running chip with ``chip_slot`` at 1 and pos other than 0.
It sets ``STATUS.FRAME_ERR`` and returns the slice to waiting, as a
disable followed by an enable does: an open read stops, symbols not yet sent
are discarded and the loop is cleared. The chip that caused it is dropped.
While waiting, a chip with ``chip_slot`` at 1 and ``chip_pilot`` at 0 is
also a framing error, and the slice stays waiting. Writing ``ENABLE`` to 1
while it is already 1 changes nothing. Enabling a slice does not clear
``INTERVALS``, ``DROPS`` or the sticky ``STATUS`` bits. Only ``rst_n``
clears them, besides the writes that the interface document gives. A chip with ``chip_slot``
at 1 and pos = 0 starts a new superframe: the descrambler is seeded again
and the numbering goes on.

3.2 Descrambling
----------------

The descrambler is a Gold sequence generator of two 18-bit registers x and
y. At each superframe start x is loaded with ``SEED`` (a seed of 0 loads 1)
and y with all ones. For each running chip, taken in order, the scrambling
value R (0 to 3) is computed from the present state, and then both registers
advance:

* a = x[0] ^ y[0]
* b = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^
  y[12] ^ y[13] ^ y[14] ^ y[15]
* R = 2 b + a
* x becomes {x[0] ^ x[7], x[17:1]}
* y becomes {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]}

The first chip of a superframe uses the seeded state. The received chip
(I, Q) is descrambled to (dI, dQ) by a rotation of -R quarter turns, as the
following table shows, where neg(v) is -v with -(-128) taken as 127.

====  ===========  ===========
R     dI           dQ
====  ===========  ===========
0     I            Q
1     Q            neg(I)
2     neg(I)       neg(Q)
3     neg(Q)       I
====  ===========  ===========

3.3 Ring
--------

Every running chip, pilot or data, is written to the ring: four banks of 256
words of 64 bits, 4,096 chips. Chip c is held in word w = floor(c / 4) mod
1024, in bank w mod 4 at row floor(w / 4) mod 256, bits 16 (c mod 4) + 7 to
16 (c mod 4) hold dI and the next eight bits dQ. The banks are single-port.
When a read and a write meet on one bank, the read is done and the write
waits in a write buffer of two words for the next cycle in which that bank
is free.

3.4 Pilot correlator
--------------------

The descrambled pilot chips of interval j give the channel estimate
E_j = (EI_j, EQ_j):

* SI = sum over the 36 pilot chips of (dI + dQ)
* SQ = sum over the 36 pilot chips of (dQ - dI)
* EI_j = sat12(floor(SI / 4)), EQ_j = sat12(floor(SQ / 4))

sat12 limits a value to -2,048 to 2,047. The store keeps the four most
recent estimates. Estimate j is available to the reader once the last pilot
chip of interval j has been accepted and the sum is complete.

3.5 Read-back and taps
----------------------

With T = ``INTERP_TAPS`` (2, 3 or 4), let A = floor(T / 2) and B = T - 1 - A.
The data of interval k are interpolated from the taps E_(k-B) to E_(k+A),
tap t (0 to T - 1) being E_(k-B+t). For T = 4 these are E_(k-1), E_k,
E_(k+1) and E_(k+2). Intervals k < B of an acquisition have no earlier tap
and are not read: they give no symbols. The first interval read is k = B.

The read of interval k starts once estimate E_(k+A) is available and the
read of interval k - 1 has issued all its chips. At that moment the reader
latches the T taps and the interval's settings (section 3.7). The interval
is then read at one data chip per cycle, while the credits allow, from data
chip 0 to 1,439.

The interval is dropped in whole if, when its read starts, E_(k-B) is no
longer in the store, which happens once E_(k-B+4) is available. Words of the
ring can also be overwritten before they are read. A data word (four chips
from chip c) is lost if, in the cycle in which it is read, the slice has
accepted more than c + 4,096 - 64 chips. The margin of 64 chips covers the
write buffer and the bank pipeline. The reader checks every word before it
reads it. It compares counts that are a few cycles old, so near the
threshold the first lost word can move by up to two words. From the first lost word to the end of the interval, every symbol
is sent with I and Q at 0 and weight 0. A symbol of which any chip is lost
is sent so too. An interval dropped in whole gives 1,440 / SF such symbols. These
symbols need no chips, so the reader issues them at one symbol per cycle
while the credits allow. The symbol that holds the first lost word keeps the
chips issued before that word, and the rest of it is issued in one cycle. The reader therefore catches up on a backlog SF
times faster than it reads.

A word found lost while the reader waits for a credit stays lost until it
is issued, however long the wait: the count of accepted chips only grows
while the word waits. The reader counts the pilot fields measured ahead of
the reads started in a 16-bit signed count, which stops at 32,767. A stall
that leaves the reader more than 32,767 intervals behind (48.3 M chips,
53.7 ms at 900 Mchip/s) is outside this specification: the intervals
measured beyond that count give no read and no symbols until the slice is
disabled or acquires again.
Each interval with any loss adds 1 to ``DROPS`` (saturating at 65,535) and
sets ``STATUS.OVERRUN``. ``DROPS`` and ``STATUS.OVERRUN`` take an
interval's loss before its first zero symbol leaves the slice. ``INTERVALS``
counts every read started, dropped or not.

3.6 Channel interpolation
-------------------------

Each tap t has a coefficient generator of four signed accumulators a0 to a3.
At the start of an interval's read they are loaded with the constants of the
following table (T = 4, written out by ``tools/gen_tables.py`` for every T
into ``rtl/slice/dsc_tables_pkg.sv``). Data chip n uses the coefficient
w_t(n) = floor(a0 / 2^30), which fits in 16 signed bits. After each data chip
the accumulators advance together: a0 += a1, a1 += a2, a2 += a3, each from
the old values. The sums never exceed 48 signed bits.

===  ===================  ==================  ============  ========
t    a0                   a1                  a2            a3
===  ===================  ==================  ============  ========
0    -72,123,346,685      -3,820,502,862      7,968,402     -5,471
1    17,479,190,533,141   -6,263,302,651      -15,830,121   16,413
2    221,862,795,789      12,069,288,656      7,755,036     -16,413
3    -36,743,937,829      -1,985,483,142      106,683       5,471
===  ===================  ==================  ============  ========

The constants are the forward differences at n = 0 of the Lagrange basis
polynomial of tap t, scaled by 2^44 and rounded half away from zero. The
taps lie at the centres of their pilot fields, at nodes t - B in units of
one interval, and data chip n lies at mu = (2 n + 37) / 2,952 from the
centre of E_k. The coefficients then follow the exact polynomials within 1.1
units of 2^-14. The interpolated gain of data chip n is

* gI = sat12(floor((sum over t of w_t(n) EI_t) / 2^14))
* gQ = sat12(floor((sum over t of w_t(n) EQ_t) / 2^14))

3.7 Interval settings
---------------------

``FORMAT``, ``LOOP`` and ``FREQ`` are sampled when interval j's first pilot
chip (pos = 0) is accepted and stay with interval j. A write answered in
cycle t applies to a first pilot chip accepted in cycle t + 1 or later.

The slice keeps the sampled settings by runs: a run is a sequence of
consecutive intervals sampled with the same settings, and it is held in one
of eight entries with the number of its first interval. An interval whose
sampled settings equal those of the newest run joins it; any other interval
opens a new run. The runs from the one holding the interval of the last read
started (the acquisition's first run before the first read) to the newest
are in use. While all eight entries are in use, an interval whose sampled
settings differ from the newest run's joins the newest run and takes its
settings. A read that starts in the cycle of a sample frees entries only
after that sample. A read that starts any number of intervals late therefore takes
the settings of its own interval, unless they were new and sampled while the
eight entries were in use, which needs at least seven changes of the
settings among the intervals sampled after the last read started. The
spreading factor is SF = 2^(``SF_SEL`` + 1), so 2, 4, 8 or 16, and 1,440 /
SF symbols make an interval. The code used is C = ``CODE`` mod SF.

3.8 Derotation, weighting and despreading
-----------------------------------------

Data chip (dI, dQ) read from the ring is first derotated by the NCO phase
theta of that chip (section 3.9). With i8 = theta[15:8], quadrant q =
i8[7:6] and k = i8[5:0], and the table S[k] = round(511 sin(2 pi (k + 0.5)
/ 256)) for k = 0 to 63, sin and cos are given by the following table.

====  ============  ============
q     sin           cos
====  ============  ============
0     S[k]          S[63 - k]
1     S[63 - k]     -S[k]
2     -S[k]         -S[63 - k]
3     -S[63 - k]    S[k]
====  ============  ============

The chip is then derotated, weighted by the conjugate gain and despread:

* rI = floor((dI cos + dQ sin) / 2^9), rQ = floor((dQ cos - dI sin) / 2^9)
* zI = rI gI + rQ gQ, zQ = rQ gI - rI gQ
* symbol m covers data chips m SF to m SF + SF - 1. At position i = n mod
  SF the code chip is -1 if C & i has an odd number of ones, else +1.
* accI and accQ are the sums of the code chip times zI and zQ over the
  symbol, and P is the sum of gI^2 + gQ^2 over the symbol.
* ``sym_i`` = sat12(floor(accI / 2^OUT_SHIFT)), ``sym_q`` likewise
* ``sym_weight`` = min(1023, floor(P / 2^W_SHIFT))

All sums are exact. A symbol that has a lost chip is sent as 0, 0, weight 0.

3.9 Residual-phase loop
-----------------------

The loop keeps the phase theta (16 bits, one turn is 2^16), the integrator
I (16 bits signed), the applied correction v (16 bits signed) and a list of
pending corrections. It runs over the read stream: every data chip that the
reader issues, interval after interval, numbered s from 0 upward. For each
chip s, in order:

1. A pending correction whose chip number is s becomes v.
2. If chip s is not lost, theta becomes theta + f + v modulo 2^16, where f
   is the ``FREQ`` of the chip's interval, and chip s is derotated with the
   new theta. A lost chip leaves theta as it is.
3. If chip s is the last chip of a symbol that has no lost chip, and
   ``LOOP_OPEN`` of the interval is 0, the phase error of the symbol's soft
   output (sym_i, sym_q) is e = sgn(sym_i) sym_q - sgn(sym_q) sym_i, where
   sgn(x) is +1 for x >= 0 and -1 otherwise. Then
   I becomes sat16(I + rnd(e, KI_SHIFT)), and the correction
   u = sat16(I + rnd(e, KP_SHIFT)), with the new I, is added to the
   pending list for chip s + 11.

sat16 limits to -32,768 to 32,767, and rnd(x, s) = floor((x + h) / 2^s),
with h = 2^(s-1) for s >= 1 and h = 0 for s = 0, rounds half up. Release
1.0 took the floor of both terms, floor(e / 2^KI_SHIFT) into I and
floor(e / 2^KP_SHIFT) into u (section 10). How the chip numbers
advance over lost chips is free, because the loop is cleared before the next read. The correction from a symbol therefore
applies from the eleventh chip after that symbol's last chip, whatever the
output stalls. The loop is cleared (theta, I and v to 0, the pending list
emptied, s back to 0) when the slice is enabled, and when the read of an
interval starts after an interval that had any loss.

The hardware budget for the loop is given in the following table, in
cycles at one chip per cycle from the last chip of a symbol entering the
derotator. The specification bounds it at 14 cycles, and the chip rule above
needs it to be at most 11.

=========  ===================================================
Cycle      Stage
=========  ===================================================
0 to 1     derotator complex multiply
2 to 3     conjugate channel weighting
4          despreading accumulate, symbol complete
5          phase detector
6 to 7     loop filter
8          NCO phase accumulate (three-input 16-bit add, load)
9 to 10    sin and cos lookup, registered fan-out
11         correction applied at the derotator
=========  ===================================================

Each rounding is the bit below the shifted LSB (bit ``KI_SHIFT`` - 1 or
``KP_SHIFT`` - 1 of e), taken from the shifter that gives the floor. In
cycle 6 the integral carry enters the 17-bit integral add as a carry-in,
and the proportional carry is added to the floor before the 13-bit
proportional register, beside that add. The rounded proportional term fits
the register, because the carry is 0 at ``KP_SHIFT`` 0 and the term is at
most 2,048 above it. The correction add of cycle 7 keeps its two inputs
and its width, no register is added, and the NCO's three-input accumulate
of cycle 8 is unchanged, so the loop takes 11 cycles in both releases
against the bound of 14.

The loop's lock on weak symbols is given in the following table for both
releases. The figures come from ``python3 model/loop_lock.py``, which runs
the reference model at the reset shifts (3, 8 and 16) over 20 intervals of
a carrier with a constant envelope and no Doppler, for seeds 1 to 6. M is
the mean of ``|sym_i|`` and ``|sym_q|`` with the loop locked. A symbol is
wrong when its phase lies 45 degrees or more from the symbol sent. SER is
the mean over the seeds, with their range in parentheses where the seeds
differ by more than 0.01, and the error is the mean phase error of the
symbols that are not wrong. The base revision's figures are also those of
the final revision with ``RATE_TRACK`` at 0 (section 6), and the columns
for rt at 1 give the final revision with ``RATE_TRACK`` at 1 in every
interval.

======  ========  =====  ===================  ========  ==========  =================  ========  ==========
SF      Chip SNR  M      SER 1.0,             SER 1.1,  Error 1.1,  SER 1.0,           SER 1.1,  Error 1.1,
        (dB)             rt at 0              rt at 0   rt at 0     rt at 1            rt at 1   rt at 1
                                                        (deg)                                    (deg)
======  ========  =====  ===================  ========  ==========  =================  ========  ==========
2       16.5      899    0.00                 0.00      0.0         0.00               0.00      0.0
2       16.5      172    0.35 (0 to 0.72)     0.00      -0.1        0.01 (0 to 0.03)   0.00      -0.1
4       16.5      86     0.56 (0 to 0.72)     0.00      -0.2        0.00               0.00      -0.2
8       16.5      43     0.45 (0 to 0.72)     0.00      -0.3        0.00               0.00      -0.3
16      16.5      22     0.67 (0.64 to 0.72)  0.00      -0.7        0.00               0.00      -0.8
2       +3        907    0.54 (0.06 to 0.85)  0.05      0.0         0.05               0.05      0.0
16      -3        211    0.70 (0.64 to 0.74)  0.01      0.1         0.01               0.01      0.0
======  ========  =====  ===================  ========  ==========  =================  ========  ==========

Release 1.0's floor added about -0.5 to I per symbol for an error spread
about 0. I then ran until the loop held a standing error of about
2^(``KI_SHIFT`` - 1) in e, 4.1 degrees at M 899, which weak symbols cannot
give, so they lost lock. With the rounding I holds at every point of the
table in both revisions.

The proportional term is rounded as well, in both revisions and whatever
``RATE_TRACK`` is. Its floor is not summed in I, so with rt at 0 it only
leaves a constant offset of less than one NCO unit in each correction. At
small M, e seldom reaches the 2^(``KI_SHIFT`` - 1) that moves I, and the
offset is held by a standing error of about 100 / M degrees at the reset
shifts (3.5 degrees at M 22 in the same script with the floor kept), which
changes no decision within 20 intervals. With rt at 1, however, J sums e
itself (section 6.5), and the standing error of the floor is a steady input
of 2 to 3 units of e per symbol at small M. J then crosses its dead band
with no Doppler at all, rnd(J, ``KR_SHIFT``) drives I away, and the loop
loses lock after 40 to 120 intervals. Release 1.0 with rt at 1 already
rounded the integral path, so its figures below are those of release 1.1
with the proportional floor kept. The rounded term costs one carry before
the proportional register, and it changes the symbols of every
acquisition whose loop is closed, also with rt at 1.

The lock over 200 intervals at the points of 16.5 dB is given in the
following table, from ``python3 model/loop_lock.py --intervals 200 --seeds
1 2 3 --points sf2 sf4 sf8 sf16`` and the same command with ``--faded``.
The faded carrier is that of the generated cases (fading of 0.3 over seven
intervals and a Doppler ramp of 0.015 turn per interval rising by 0.004
turn per interval). SER is the mean over seeds 1 to 3, with their range in
parentheses where they differ by more than 0.01.

======  ========  ===================  ===================  ===================  ===================
SF      Carrier   SER 1.0, rt at 0     SER 1.1, rt at 0     SER 1.0, rt at 1     SER 1.1, rt at 1
======  ========  ===================  ===================  ===================  ===================
2       constant  0.50 (0 to 0.75)     0.00                 0.22 (0.05 to 0.53)  0.22 (0.01 to 0.59)
4       constant  0.75                 0.00                 0.53 (0.38 to 0.62)  0.01 (0 to 0.02)
8       constant  0.66 (0.44 to 0.77)  0.00                 0.26 (0.25 to 0.29)  0.00
16      constant  0.78                 0.00                 0.00                 0.00
2       faded     0.75                 0.44                 0.44 (0.35 to 0.55)  0.55 (0.46 to 0.65)
4       faded     0.75                 0.18 (0.14 to 0.21)  0.59                 0.00
8       faded     0.77                 0.32                 0.29 (0.28 to 0.30)  0.00
16      faded     0.79                 0.30                 0.00                 0.00
======  ========  ===================  ===================  ===================  ===================

On the constant carrier the base loop of release 1.1 holds at every SF
over 200 intervals, and the final loop with rt at 1 holds at SF 4 to 16,
where release 1.0 loses lock at SF 4 and 8. Release 1.1 still loses lock in
the following cases.

* SF 2 with rt at 1 (M about 170): seed 1 over 200 intervals (SER 0.59),
  and every seed on the faded carrier (0.46 to 0.65). M lies below four
  times the lower bound of section 6.6 (97 at SF 2), where J acts as a
  relay with its dead band (section 6.5), with or without the rounding.
  Over 20 intervals on the faded carrier the rounded term also loses seed 4
  (SER 0.29, against 0.02 with the floor), and holds the other five.
* The base revision, and the final revision with rt at 0, on the faded
  carrier over 200 intervals (SER 0.18 to 0.44 at 16.5 dB). The loop slips
  in a fade's trough and does not come back, because its phase is never
  referred back to the pilots. Over 20 intervals the same carrier gives
  0.00 to 0.02 at 16.5 and -3 dB (``python3 model/loop_lock.py
  --faded``), and 0.06 to 0.72 at +3 dB and SF 2 over the six seeds (mean
  0.33). The final revision with rt at 1 drops its phase at every read
  (section 6.4) and gives 0.00 at SF 4 to 16 over 200 intervals, and 0.06
  to 0.10 at +3 dB over 20.

3.10 Output
-----------

Symbols leave in order, one per credit (interface document, section 2.2).
In a cycle with ``sym_valid`` at 0, ``sym_i``, ``sym_q`` and ``sym_weight``
are 0.
``STATUS.RUNNING`` is 1 from the first symbol sent after an enable or a
framing error until the slice is disabled or loses framing.

4 Top function
==============

4.1 Crossbar and spine
----------------------

The eight channelizer ports are registered at the west edge. Each slice
takes the port selected by its ``ROUTE`` register, and the chosen chip
stream is carried east along the spine through pipeline registers at most
150 um apart. A chip on the ``ch_*`` ports in cycle t is on slice s's ports
in cycle t + 3 + (s mod 3). While the core is in reset, or for two cycles
after its release, chips are dropped.

4.2 Aggregator
--------------

Each slice's symbols return along the spine to a FIFO of 16 entries at the
east end, with credit flow control (interface document, section 2.2). A
symbol that slice s sends reaches its FIFO 3 - (s mod 3) cycles later. The
FIFO returns 16 credits after reset and one more for each entry read. Each
FEC port takes the slices assigned to it in round-robin order, and holds up
to two symbols beyond the FIFOs in its output and skid registers.

4.3 Supported rates
-------------------

A FEC port takes one symbol per cycle. With n slices on one port at
spreading factor SF and r chips per cycle, a read takes
max(1,440, n 1,440 / SF) cycles and must fit within an interval of
1,476 / r cycles. The difference is the stall that a port can take in every
interval. The ring adds a one-time slack of 1,144 / r cycles (4,096 chips
less the 2,952 held when a read starts). The largest n is given in the
following table, with n up to 6.

======================  ======  ======  ======  ======
Chip rate               SF 2    SF 4    SF 8    SF 16
======================  ======  ======  ======  ======
900 Mchip/s (r = 1)     2       4       6       6
500 Mchip/s (r = 5/9)   3       6       6       6
======================  ======  ======  ======  ======

A port that mixes spreading factors is supported when the symbols of all
its slices in one interval, the sum of 1,440 / SF over them, fit within
1,476 / r cycles. The sustained stall budget per interval is 1,476 / r - 1,440 cycles for one
slice alone on its port at SF 2 or more: 36 cycles at 900 Mchip/s and 1,217
at 500 Mchip/s.

5 Resets
========

5.1 Core reset
--------------

While ``rst_n`` is 0 the slices are disabled, the FEC ports show no symbol,
chips are dropped and the register master is cleared. An AHB access to a
slice or top register gets an ERROR response, and one that was waiting for
the core ends with ERROR, unless its answer had already crossed into
``hclk``. A request issued before a core reset is never
carried out after it.

5.2 AHB reset
-------------

While ``hresetn`` is 0 the AHB slave takes no access and shows
``ahb_readyout`` at 1 with an OKAY response. The register master drops the
pending request, and core traffic goes on. The slave takes an access in the
first cycle after the release.

5.3 Minimum reset length
------------------------

Each reset must last long enough for the other domain to see it and for the
register handshake to return to idle. The request and acknowledge each pass
a two-stage synchronizer, so one way of the handshake takes at most three
cycles of the receiving clock. The bound on each reset is the sum of three
cycles of each clock and a round trip of the handshake, as the following
table shows.

================================  ===========  =========
Term                              Cycles       ns
================================  ===========  =========
three ``clk`` cycles              3            3.3
three ``hclk`` cycles             3            7.5
request into ``clk``              3 ``clk``    3.3
slice access                      4 ``clk``    4.4
acknowledge into ``hclk``         3 ``hclk``   7.5
release of the acknowledge        6            11.0
sum                                            37.0
================================  ===========  =========

The minimum length of either reset is therefore 36 ``clk`` cycles and 16
``hclk`` cycles, about 40 ns, counted in cycles of each clock.

6 Final revision
================

The final revision adds Doppler-rate tracking for a faster airframe. It is
enabled by ``CONTROL.RATE_TRACK``, which is 0 after reset, and it adds four
functions to the slice: a rate estimator that differences the phases of
successive pilot estimates, a counter-rotation of the latched taps, a rate
ramp in the NCO's frequency input, and a third integrator in the loop
filter. The interpolated gain then only has to follow what is left of the
carrier phase once a straight ramp is taken out, so the slice keeps tracking
beyond the Doppler of about 0.45 turn per interval at which the base
revision's interpolator fails. The outline, the pins, the loop delay of
section 3.9 and the M6 reservation do not change, and ``ID.REVISION`` reads
2.

``RATE_TRACK`` and ``RATE.KR_SHIFT`` are interval settings. They are sampled
with ``FORMAT``, ``LOOP`` and ``FREQ`` at the interval's first pilot chip and
stay with the interval. ``RATE_TRACK`` takes part in the comparison of runs
(section 3.7). ``KR_SHIFT`` takes part only when one of the two intervals
compared has ``RATE_TRACK`` at 1, so an interval with ``RATE_TRACK`` at 0
joins the newest run whatever its ``KR_SHIFT``, and a write to ``RATE``
opens no run that the base revision does not open. Below, rt_k is the
``RATE_TRACK`` sampled for interval k. An interval read with rt_k at 0 is
read exactly as in the base revision, apart from the phase drop at its
first chip when the previous read had rt at 1 (section 6.4). With
``RATE_TRACK`` at 0 in every interval the soft symbols therefore equal
those of the base revision of the same release, whatever is written to
``RATE``. The base revision of release 1.1 is the bit-off reference of the
final revision of release 1.1.

6.1 Rate estimator
------------------

The estimator works on every estimate of an acquisition, whatever
``RATE_TRACK``. When estimate E_j is available, its angle alpha_j (16 bits,
one turn is 2^16) is computed as section 6.2 gives. For j >= 1 the rate word
F_(j-1) follows from the angle step and the previous word, with F_(-1) = 0:

* delta_j = alpha_j - alpha_(j-1) - 1,476 F_(j-2), taken modulo 2^16 as a
  signed 16-bit value
* c_j = floor((delta_j + 738) / 1,476), limited to -4 to 4 for j >= 2
* F_(j-1) = sat8(F_(j-2) + c_j)

sat8 limits a value to -128 to 127. The rate word F_k of interval k thus
comes from the pair E_k and E_(k+1), the pilot fields at the two ends of
interval k's data. It is the NCO step per chip (2^16 per turn) that carries
the carrier phase from the centre of pilot field k to the centre of pilot
field k + 1, to the nearest step. Because delta_j is measured against the
step that the previous word predicts, the word follows the Doppler past the
half turn per interval that one pair of pilot fields can resolve.

The first word of an acquisition, F_0, takes the whole step of the first
pair. Every later word moves by at most four units, so that one bad pilot
estimate, such as that of a faded pilot field, moves the word by at most
four units and not by a whole turn (44 or 45 units). With estimates of a
constant Doppler of 0.1 turn per interval and Gaussian noise for pilot
fields at -6, -8 and -10 dB chip SNR, the model's estimator kept the word
on its branch over 100,000 intervals, with an RMS deviation of 1.5 to 1.9
units. Without the limit the word left its branch after 11,848 intervals
at -10 dB.

Acquisition depends on the first pair. F_0 is right when the Doppler is
below half a turn per interval in magnitude and the first two pilot fields
are clean enough that the step between them is measured to within half a
turn. A first word that is off by e units is pulled back by up to four
units per interval while e stays below 22 units. A larger error, or a
Doppler of half a turn or more at acquisition, leaves the word on another
branch, off by whole turns, until the slice acquires again.

F_k is computed within 64 cycles after E_(k+1) is available, and is kept
with E_(k+1) in the store of four, so it leaves the store with that
estimate. ``RATE.WORD`` shows the newest word. The limits of the estimator
are listed in the following table, in turns per interval and at both chip
rates. One turn per interval is 609.8 kHz at 900 Mchip/s and 338.8 kHz at
500 Mchip/s.

=====================================  ===============  ================  ================
Limit                                  Turns/interval   900 Mchip/s       500 Mchip/s
=====================================  ===============  ================  ================
Doppler at acquisition, magnitude      below 0.5        305 kHz           169 kHz
change of Doppler between intervals    at most 0.090    3.3 x 10^10 Hz/s  1.0 x 10^10 Hz/s
word step (one unit of F)              0.0225           13.7 kHz          7.6 kHz
word range (F of -128 to 127)          -2.88 to 2.86    -1.76 to 1.74     -0.98 to 0.97
                                                        MHz               MHz
=====================================  ===============  ================  ================

The change between intervals is the limit of four units per word. A faster
change leaves the word lagging by the difference, and a Doppler beyond the
word range holds the word at -128 or 127. In both cases the interpolated
taps and the loop take what the word leaves, within their own reach (about
0.45 turn per interval for the taps, section 3.6), and the combining
weights fall while they do. In the model a ramp to 4.2 turns per interval
(word held at 127 where 184 is needed) kept every symbol in its region, and
M fell to 558 against about 990 in the interval of the largest lag. A
Doppler of 0.51 turn per interval at acquisition gave words near -22, one
turn off, and no wrong symbol, because the integrator I takes up the turn.

6.2 Angle and rotation arithmetic
---------------------------------

Angles and rotations use twelve CORDIC steps with the angle table below,
A_i = round(2^16 atan(2^-i) / (2 pi)) in units of 2^-16 turn. x and y are
16-bit signed values that carry two fraction bits, and the angle is 16 bits.

===  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
i    0      1      2      3      4      5      6      7      8      9      10     11
===  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
A_i  8,192  4,836  2,555  1,297  651    326    163    81     41     20     10     5
===  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The angle of an estimate (EI, EQ) is found as follows.

1. x = 4 EI, y = 4 EQ and z = 0. If x < 0 and y >= 0, then (x, y, z)
   becomes (y, -x, 16,384). If x < 0 and y < 0, it becomes (-y, x,
   -16,384).
2. For i = 0 to 11: if y >= 0, (x, y, z) becomes (x + floor(y / 2^i),
   y - floor(x / 2^i), z + A_i), else (x - floor(y / 2^i), y + floor(x /
   2^i), z - A_i), each from the old values.
3. The angle is z modulo 2^16.

The rotation of an estimate (EI, EQ) by an angle a (16 bits, taken as signed)
multiplies it by exp(j 2 pi a / 2^16):

1. x = 4 EI and y = 4 EQ. If a >= 16,384, then (x, y, a) becomes (-y, x,
   a - 16,384). If a < -16,384, it becomes (y, -x, a + 16,384).
2. For i = 0 to 11: if a >= 0, (x, y, a) becomes (x - floor(y / 2^i),
   y + floor(x / 2^i), a - A_i), else (x + floor(y / 2^i), y - floor(x /
   2^i), a + A_i), each from the old values.
3. The result is (c(x), c(y)), where c(v) = sat12(floor((g(v) + 2) / 4))
   and g(v) = floor(v / 2) + floor(v / 8) - floor(v / 64) - floor(v / 512).

g corrects the CORDIC gain of 1.64676 to within 0.03%. For estimates of
magnitude 1,024 to 2,047 the angle is within 12 units of the exact angle
(11.1 units for (-908, -849)) and a rotation within 3 LSB of the exact
product. A rotated estimate of magnitude 2,048 or more can exceed 12 bits
and is then saturated by c(v). Full-scale chips give estimates of up to
2,286 in magnitude, which a rotation can clip. The angle of (0, 0) is
18,177, so a faded pilot field gives an arbitrary angle, whose effect on
the word the limit of section 6.1 bounds.

6.3 Counter-rotation of the taps
--------------------------------

The interpolated gain of section 3.6 already follows the carrier phase
between pilot fields, and the NCO ramp of section 6.4 takes the Doppler out
of the chips. Used together without a correction, they would remove the
Doppler twice. The taps of an interval read with rt_k at 1 are therefore
counter-rotated by the same ramp before interpolation, so that the
interpolator sees only the difference between the carrier phase and a
straight ramp through the newest tap. For a constant Doppler rate that is
a quadratic phase. The interpolator works on the complex taps, not on their
phase, so it follows the quadratic with a gain error that grows with the
rate. In the model M at SF 4 rose from 903 to 1,048 between 0.05 and 0.48
turn per interval squared.

When the read of interval k starts with rt_k at 1 and F_k other than 0, tap
t (0 to T - 2) is the latched estimate rotated (section 6.2) by

* a_t = (T - 1 - t) 1,476 F_k, modulo 2^16

The newest tap, t = T - 1, is used as latched. With rt_k at 0 or F_k at 0
every tap is used as latched. For T = 4 the three older taps are rotated by
4,428 F_k, 2,952 F_k and 1,476 F_k.

The rotated taps of interval k are computed while the read of interval k - 1
is open (for the first read, once F_k is available), from estimates that
are then already in the store. They are ready at most 128 cycles after the
read of interval k - 1 starts, or after F_k is available if that is later.
A read with rt at 1 does not start before its rotated taps are ready, which
can delay only a read that follows a read of fewer than 128 cycles, and so
only after a loss. An interval dropped in whole at SF 16 is read in 90
cycles, so the read after it can wait up to 38 cycles, which moves its loss
checks by up to ten words (section 3.5). A read with rt at 0 starts as in
the base revision. A rotation in progress is abandoned when a read starts,
and a disable or a framing error abandons it and marks the rotated taps as
not ready (section 6.8).

Rate tracking is specified for T = 4, the tap count of this design. For
T = 2 or 3 the newest tap is E_(k+1), so the read of interval k would also
wait for F_k, up to 192 cycles after E_(k+1) in every interval, which
would take that much from the one-time slack of section 4.3.

6.4 Rate ramp in the NCO
------------------------

The NCO adds the rate ramp through its frequency input. In step 2 of
section 3.9, a chip n of interval k that is not lost makes theta become
theta + f + v modulo 2^16, with

* f = ``FREQ`` + s_k(n), where s_k(n) = w_k for n >= 1
* s_k(0) = w_k (19 - 1,476 A), modulo 2^16

w_k is F_k if rt_k is 1 and 0 otherwise. For T = 4 (A = 2), s_k(0) =
-2,933 w_k.

The first chip of a read with rt_k at 1, and of the first read after a read
with rt at 1, drops the loop's accumulated phase. theta is taken as 0 in
step 2 of section 3.9 for that chip, lost or not, so it becomes ``FREQ`` +
s_k(0) + v. The integrators I and J, the applied correction v and the
pending corrections are kept. theta then holds the ramp R_k(n) = w_k (n +
19 - 1,476 A) plus the loop's own phase since the start of the read. R_k(n)
is the Doppler phase of data chip n measured from the centre of the newest
tap's pilot field, as the taps of section 6.3 are, with the chip taken half
a chip late.

The drop refers the loop to the pilots at every read. The taps fix the
carrier phase of each interval, and the loop only has to follow what is
left within the read, so a decision-directed loop that has settled near
another of its stable points, 90 or 180 degrees off after a fade, is
brought back at the next read. The drop also removes the previous read's
ramp, so a read with rt at 0 after one with rt at 1 starts from theta = 0
with no ramp. With rt at 0 in this read and the previous one nothing is
dropped, as in the base revision.

The rate word is stored with its interval's taps. w_k and the drop are
fixed when the read of interval k starts, together with the taps, the
interval's settings and the loop clear, and they travel with the chip
stream as ``FREQ`` does. The first chip of the read therefore takes s_k(0)
and the drop whatever the output stalls, and a word that the estimator
computes later never reaches an interval that is already latched.

6.5 Third integrator
--------------------

The third integrator J is a 24-bit signed value. It is cleared with the rest
of the loop (section 3.9) and takes part in step 3 of section 3.9 only for a
symbol of an interval with rt at 1. For such a symbol, with e its phase
error:

* I becomes sat16(I + rnd(e, ``KI_SHIFT``) + rnd(J, ``KR_SHIFT``)), with
  the J from before this symbol
* J becomes sat24(J + e), unless I was -32,768 or 32,767 before this
  symbol, in which case J is kept
* the correction u = sat16(I + rnd(e, ``KP_SHIFT``)) is as in the base
  revision

rnd is that of section 3.9, and sat24 limits to -8,388,608 to 8,388,607.
For a symbol of an interval with rt at 0, I is updated as in the base
revision and J becomes 0. ``KR_SHIFT`` is the interval's sampled value.

J sums the error itself and is scaled only at its output. J is held while
I stands at a limit, so that it does not wind up while I cannot follow it.
In release 1.0 only an interval with rt at 1 rounded e into I, and one with
rt at 0 took the base revision's floor, with its standing error of about 4
degrees at M 899 and its loss of lock on weak symbols. The proportional
term took the floor in both revisions, and with rt at 1 J summed its
standing error of 2 to 3 units of e per symbol at small M, so J crossed its
dead band with no Doppler and the loop lost lock at SF 4 and 8 within 200
intervals (section 3.9). In release 1.1 both revisions round both terms,
so the loop filter differs between rt at 0 and 1 only in J.

rnd(J, ``KR_SHIFT``) is 0 while J lies within -2^(``KR_SHIFT`` - 1) to
2^(``KR_SHIFT`` - 1) - 1, and J acts on I only in whole units per symbol.
At the reset shift of 16, J is therefore a relay with a dead band of about
32,768 units of summed error, not the linear third integrator of section
6.6. It changes nothing until a residual ramp has built up that much error,
so on the Doppler profiles of the final cases ``KR_SHIFT`` 16 and 31 (J
inert) give the same symbols. Where J does act at small symbol magnitudes,
it can make the loop worse. In the model at SF 2 and M 102, inside the band
of section 6.6 but below its margin, J drove I to 12,576 (SER 0.75) where
the loop with J inert held. A smaller ``KR_SHIFT`` narrows the dead band and
moves the loop toward the linear analysis (``freq_ramp`` uses 14). An
extended integrator with fraction bits below the LSB of I would remove the
dead band, and is not part of this revision.

A change of ``KR_SHIFT`` scales J's output at once. It should therefore be
written for an interval with ``RATE_TRACK`` at 0, which clears J, or while
J is near 0.

6.6 Loop stability
------------------

For small phase errors the phase detector gives e = 2 M sin(psi), where M is
the mean magnitude of ``sym_i`` and ``sym_q`` and psi the symbol's phase
error, so its gain is K_d = 4 pi M / 2^16 per NCO unit. The correction u_m
of symbol m applies from chip (m + 1) SF + 10 of the read, so the mean NCO
phase of symbol m exceeds that of symbol m - 1 by the sum over i of h_i
u_(m-i). The coefficients h_i follow from the delay of 11 chips and are
given in the following table. Their sum is SF.

=====  =============================================================
SF     Nonzero h_i
=====  =============================================================
2      h_6 = 1.5, h_7 = 0.5
4      h_3 = 0.75, h_4 = 3, h_5 = 0.25
8      h_2 = 2.625, h_3 = 5.25, h_4 = 0.125
16     h_1 = 1.3125, h_2 = 11.875, h_3 = 2.8125
=====  =============================================================

With H(z) the sum of h_i z^-i, the linearized loop at the symbol rate has
the characteristic equation

* (1 - z^-1)^3 + K_d H(z) (2^-KP (1 - z^-1)^2 + 2^-KI (1 - z^-1) +
  2^-KR z^-1) = 0

with KP, KI and KR the three shifts. The equation takes J as linear, which
holds only once J is well outside the dead band of section 6.5. The loop is
stable when every root lies inside the unit circle. Three integrators make it stable only within
a band of gain, so too small a symbol magnitude is unstable as well as too
large a one. The upper bound is the base loop's, which J moves by less than
1%. With ``KI_SHIFT`` at least ``KP_SHIFT`` + 5, as at reset, the lower
bound is below 6,250 2^(KP + KI - KR) / SF. The band and the margins at
M = 1,000 with the reset shifts (3, 8 and 16) are given in the following
table.

=====  ===============  ============  ==============  ==============  ==============
SF     Stable M         Slowest pole  Gain margin up  Gain margin     Phase margin
                                      (dB)            down (dB)       (degrees)
=====  ===============  ============  ==============  ==============  ==============
2      97 to 5,169      0.9955        14.3            20.2            41.5
4      45 to 4,632      0.9955        13.3            27.0            53.4
8      22 to 3,725      0.9954        11.4            33.4            56.5
16     11 to 2,685      0.9954        8.6             39.5            50.3
=====  ===============  ============  ==============  ==============  ==============

The equation takes the loop filter as linear, so the rounding of release
1.1 (section 3.9) changes none of these figures.

The shifts are safely in range when ``KI_SHIFT`` >= ``KP_SHIFT`` + 5 and
``KR_SHIFT`` >= ``KP_SHIFT`` + ``KI_SHIFT`` + 5, which keeps the lower bound
below 100 at every SF, and when M stays at least four times (12 dB) above
the lower bound. The margin is needed because the detector's gain falls for
phase errors beyond about 30 degrees, so a loop near its lower bound can run
away after a fade or a phase step.

6.7 Pipeline
------------

The loop's budget of section 3.9 does not change, as the following table
shows.

=========  ==========================  =====================================
Cycle      Stage                       Final revision
=========  ==========================  =====================================
0 to 1     derotator multiply          unchanged
2 to 3     conjugate weighting         unchanged, gain from the rotated taps
4          despreading, symbol         unchanged
5          phase detector              unchanged
6          loop filter, integral       I takes a third input and J's
                                       rounding carry, J is updated
7          loop filter, sum            unchanged
8          NCO phase accumulate        unchanged
9 to 10    sin and cos lookup          unchanged
11         correction applied          unchanged
=========  ==========================  =====================================

The NCO stays a three-input 16-bit add, theta + f + v, with the load select
of the loop clear. The phase drop of section 6.4 uses the same load select,
driven by one flag registered at issue, so the add is unchanged. f is a
register loaded at issue with ``FREQ`` + s_k(0) for the first chip of a
read and ``FREQ`` + w_k for the second, from values fixed when the read
starts, so no part of the rate ramp is on the loop.

In cycle 6 the third input is floor(J / 2^``KR_SHIFT``) saturated to 18
bits (-131,072 to 131,071), with bit ``KR_SHIFT`` - 1 of J beside it as its
rounding carry. Both are registered every cycle from J and the symbol's
``KR_SHIFT``. I + rnd(e, ``KI_SHIFT``) lies within -36,864 to 36,862, so a
term beyond 18 bits saturates I exactly as the 24-bit term would. The
integral stage is therefore one 19-bit add of I (16 bits), floor(e /
2^``KI_SHIFT``) (13 bits), the 18-bit term and two carries (the rounding
carries of e and of J), followed by the 16-bit saturation. In release 1.0
the carry of e was taken only with rt at 1. In release 1.1 it is taken in
every interval, as in the base revision. Beside the integral add, the
proportional register of cycle 6 takes rnd(e, ``KP_SHIFT``) in release 1.1
as in the base revision (section 3.9), so the sum of cycle 7 stays the
two-input 17-bit add of I and that register. Two updates of
the loop filter are at least two cycles apart, because a symbol holds at
least two chips, so the registered term always comes from the J before the
symbol. J's own 25-bit add and saturation, and the compare of I with its
limits that holds J, run in parallel and are not on the path to the
correction.

6.8 Changes, resets and losses
------------------------------

The outcome of each change of ``RATE_TRACK`` and ``RATE``, each reset and
each loss is given in the following table.

=========================================  ===========================================
Event                                      Outcome
=========================================  ===========================================
``RATE_TRACK`` written during interval j   Applies from the first interval whose first
                                           pilot chip is accepted in the cycle after
                                           the write is answered or later (section
                                           3.7). Each interval is read with one value.
``RATE_TRACK`` set and cleared again       No effect.
before the next first pilot chip
rt_(k-1) = 0, rt_k = 1                     The taps of k are rotated, the first chip
                                           drops the loop phase and s_k(0) starts the
                                           ramp, J starts from 0.
rt_(k-1) = 1, rt_k = 0                     The taps of k are used as latched, the first
                                           chip drops the loop phase with the ramp of
                                           k - 1, and J becomes 0 at the first update
                                           in k.
``RATE`` written with ``RATE_TRACK`` at 0  ``KR_SHIFT`` is sampled but not compared, so
                                           the write opens no run and changes no
                                           symbol.
``CONTROL`` written                        A write with the byte 1 strobe also writes
                                           ``RATE_TRACK``. ``ENABLE`` written by byte 0
                                           alone leaves it as it is.
``rst_n``                                  Every register takes its reset value
                                           (``RATE_TRACK`` 0, ``KR_SHIFT`` 16). The
                                           estimator, the word store, the rotated taps
                                           and the loop with J are cleared.
``ENABLE`` written 0, or a framing error   In the cycle in which the slice flushes, a
                                           word computation and a tap rotation in
                                           progress are abandoned, the word store is
                                           emptied and the rotated taps are marked not
                                           ready. The loop with J is cleared, and the
                                           estimator restarts with the next
                                           acquisition (F_(-1) = 0). A read of
                                           ``RATE`` answered in the second cycle after
                                           the write is answered, or in the third
                                           cycle after the chip that causes the
                                           framing error is on the ports, or later,
                                           returns ``WORD`` 0 until F_0 of the next
                                           acquisition is computed.
                                           ``RATE_TRACK`` and ``KR_SHIFT`` keep their
                                           values unless the write changes them.
``hresetn``                                No effect on the slice. The estimator and
                                           the loop go on (section 5.2).
Interval dropped in whole, or read with    The next read starts with the loop clear of
lost words                                 section 3.9, which clears theta and J. If it
                                           has rt at 1 it can wait for its rotated taps
                                           (section 6.3). Estimates are never lost, so
                                           the estimator and the next rate word are not
                                           affected.
=========================================  ===========================================

6.9 Registers
-------------

The final revision adds or changes the register fields in the following
table, and gives ``CONTROL.RATE_TRACK`` its function. Address 0x05 is
unlisted in the base revision, where it reads 0 and ignores writes.

=======  ========  =====  ==============  ======  ======  ===================================
Address  Register  Bits   Field           Access  Reset   Function
=======  ========  =====  ==============  ======  ======  ===================================
0x05     RATE      4:0    ``KR_SHIFT``    rw      16      third-integrator gain shift, an
                                                          interval setting
0x05     RATE      15:8   ``WORD``        ro      0       newest rate word F, signed
0x0F     ID        15:8   ``REVISION``    ro      2       2 for the final revision
=======  ========  =====  ==============  ======  ======  ===================================

``RATE.WORD`` changes within 64 cycles after an estimate is available, and a
read in that window returns the old or the new word. It reads 0 after a
disable or a framing error as section 6.8 gives, until the first word of
the next acquisition. A write to ``RATE`` with a strobe on byte 0 sets
``KR_SHIFT``, and a write to ``RATE`` answered in the cycle of an interval's
first pilot chip leaves that interval with the value before the write, as
for ``FORMAT``. ``KR_SHIFT`` matters only to intervals with ``RATE_TRACK``
at 1 (section 6).

7 Floorplan
===========

7.1 Slice
---------

The slice is a 3:2 rectangle routed on M1 to M6. Its height is a multiple
of 8.64 um and its width a multiple of 1.728 um, so that rows and tracks
stay aligned in the mirrored copies. Together these make the height step by
17.28 um. Utilization is the standard-cell area after synthesis and scan
replacement over the core area beside the four banks. The core lies 1.08 um
inside the die. The outlines on this grid near the first synthesis
(4,022 um2 of standard cells, run ``place-1`` in ``runs/``) are compared in
the following table.

==================  ========================  ============
Outline (um)        Core beside banks (um2)   Utilization
==================  ========================  ============
103.68 x 69.12      3,989                     100.8 %
129.60 x 86.40      7,927                     50.7 %
155.52 x 103.68     12,760                    31.5 %
==================  ========================  ============

The outline is 129.60 x 86.40 um. The base revision fills 52.9% of it
(run ``route-3``) and the final revision 57.9% (run ``final-route-2``), as
the end of this section derives.

The tap count ``INTERP_TAPS`` sets the slice's size. The first synthesis
gave 27,753 cells with four taps and 23,758 with three (run ``synth-2``), so
one tap costs about 4,000 cells, not the 2,200 planned, mostly in the exact
48-bit coefficient generators. Three taps come nearer the estimate of 24,000
cells, but their 3,450 um2 of standard cells give 43.5% in this outline and
about 47% after the final drop, against the targets of 50% and 54%, and no
other 3:2 outline on the grid comes nearer. Four taps meet both targets, so
``INTERP_TAPS`` is 4 and the slice is 16% above its cell estimate.

The final revision was planned at 8% more logic, about 2,300 cells over the
base's 28,954 synthesized cells and 54.8% in this outline. That estimate was
given for the drop as a whole and was never split between its parts. The
flow's synthesis gives the final revision 32,106 cells, 3,152 (10.9%) over
the base, and 4,586.7 um2 of standard cells after scan replacement (run
``final-route-1``). The planned size of the final revision is therefore
32,100 cells and 57.9% of the core beside the banks. That lies within the
floorplan check's plan of 54 +- 4% and below its placed limit of 65%, and
the routed slice (run ``final-route-2``, 58.8% placed, 35,025 cells) meets
every target in this outline.

A synthesis with the hierarchy kept places the cells by unit, as the
following table shows. It is run with ``python3 model/unit_cells.py --out
DIR``, which repeats the flow's passes without flattening on the RTL of
release 1.0 of both revisions. Because no logic is shared across module
ports it counts 30,114 and 33,650 cells, about 4% more than the flow, and
the drop reads 3,536 cells there against 3,152 in the flow. The estimate
column is the plan's split of the 24,000 cells of the base.

=============================  ========  ======  ======  ======
Unit                           Estimate  Base    Final   Drop
=============================  ========  ======  ======  ======
chip writer and ring           1,500     3,100   3,100   0
pilot correlator               1,200     577     554     -23
channel interpolator           8,800     13,653  13,743  +90
derotator and combiner         8,000     7,469   7,573   +104
residual-phase loop            2,000     1,845   2,593   +748
sequencer and registers        2,500     3,470   4,126   +656
rate estimator and CORDIC      none      0       1,961   +1,961
slice                          24,000    30,114  33,650  +3,536
=============================  ========  ======  ======  ======

The requirements name two parts of the drop, the rate estimator and the
third integrator. Together they take 2,709 cells in this count: the
estimator 1,961, of which the CORDIC engine is 1,217, and the loop 748 for
J, its hold and the phase drop of section 6.4. At the flow's ratio that is
about 2,400 cells, so the estimate was near for what it counted. The other
827 cells (about 740 in the flow) serve what section 6 added to make rate
tracking work and the estimate left out. The sequencer takes 599 for the
ramp (the product of s_k(0) and the two frequency registers of section
6.7), six more bits in each of the eight settings entries with their run
compare, and the wait for rotated taps. The registers take 57 for
``RATE``. The combiner takes 104 to carry ``RATE_TRACK`` and ``KR_SHIFT``
down its pipeline to the loop, and the interpolator 90 to choose between
latched and rotated taps. The CORDIC engine also serves the counter-rotation of the
taps, for which the plan had no cells. The correlator's -23 is a difference
of mapping and not of function.

The four banks stand in one row along the north edge as two facing pairs.
In each pair the left bank is mirrored (MY) and the right one is R0, so the
pins of both (M4, on one edge) face a channel of 12.008 um, in which the
bank input and capture registers and the hold buffers are placed. The read
data comes south to the bank mux and the interpolator. Every slice pin is on
the south edge on M5, in groups in data-flow order: chips, symbols,
registers, test, then clock and reset.

The top keeps a third of the M6 tracks over each slice as three horizontal
bands, each a ninth of the slice height (9.6 um), with equal gaps between
them and to both edges. The slice has no wiring and no power in the bands.
Its grid is M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch, and its
supply pins are the M6 straps.

7.2 Top
-------

The top is 438.912 x 207.36 um, routed on M1 to M7 with M8 and M9 for
power. The slices stand in two rows of three about a horizontal spine of
17.28 um. The upper row (``u_slice_0`` to ``u_slice_2``, west to east) is
placed R0 and the lower row (``u_slice_3`` to ``u_slice_5``) MX, so every
slice's pins face the spine. The channels between slices in a row are
11.664 um. The spine holds the crossbar at its west end, the AHB slave and
register master in the middle, and the FIFOs and FEC merge at the east end.
Channelizer, clock, reset and test pins are on the west edge, FEC pins on
the east edge, and AHB pins on the north edge above the channel between
``u_slice_1`` and ``u_slice_2``. The top routes on M6 only inside the
slices' reserved bands and in its own area.

The top is fed from a bump array with a 16 um pad of each rail every 45 um
in both directions. The rails alternate along each row, so that
neighbouring pads are 22.8 or 22.2 um apart. The table below gives the
first pad of each rail, measured from the die origin.

====  ===============  ==========  =======
Rail  First pad (um)   Columns     Rows
====  ===============  ==========  =======
VDD   25.78, 25.78     9           4
VSS   48.58, 25.78     9           4
====  ===============  ==========  =======

Under the bumps, M8 and M9 form a mesh of 1.2 um straps with one pair of
rails every 5 um, and each pad covers three straps of its rail. M7 straps
cross the slices at a fourteenth of the slice pitch (10.090 um), with one
pair over the middle of every slice and one over the middle of every
channel, and meet the slices' M6 supply pins. The top's M5 straps stand
every 5.4 um. In the slice rows they are tied to the M7 straps by short M6
straps in the channels and margins, at the heights of the slices' own M6
supply pins and so clear of the reserved bands. The top's grid keeps
0.54 um from the slices, half the placement halo, so that its M5 straps
reach the outermost rail of every row.

8 Budgets
=========

8.1 Clock
---------

The clock tree is built to the 60 ps clock-pin slew limit at the slow
corner. At the top, each slice's clock pin is placed one slice insertion
delay (midway between the earliest and latest register of its timing model)
ahead of the mean arrival at the top's registers. The clock enters on the
west edge, so a trunk of relays along the spine carries the undelayed root
to the east slices, and the top's registers are delayed at the root until
their mean arrival matches the latest slice. Setup uses 30 ps of uncertainty and hold 10 ps, with 5% on-chip
variation on cells and nets and 10% on the banks, whose view is typical
only. The top's flow adds 15 ps of hold uncertainty at the slices' clock
pins, because flat timing derates the slice's clock tree stage by stage
where its timing model holds it in one arc.

8.2 Slice ports
---------------

Both sides of every slice port are registers next to the pins. The top's
flop and its wire to the slice pin take at most 300 ps of the 1,111 ps
period, and the slice keeps the rest. The slice's timing views are written
per corner from its routed layout and extracted wires, with an SDC without
``set_driving_cell``, and carry the kit's 320 ps slew limit on their inputs.
The slice keeps 6 ps of hold margin of its own, because hold across the
partition edge at FF has only about 14 ps. The top keeps the same 6 ps on
every path across the edge, in both directions, as flat timing reads it.

OpenSTA's ``write_timing_model`` gives each output one clock-to-output arc,
from the latest path, and a top would read that arc for hold too. Each view
therefore carries two arcs per output. The first is set to the slice's own
latest arrival at the port and the second, conditioned on the clock pin so
that the timer keeps both, to its earliest. The view build compares every
output's early and late arrival and every input's setup and hold
requirement, as a timer reads them from the view, with the slice's own
timing, and fails on a difference over 3 ps.

8.3 Power
---------

Static IR drop is limited to 3% per rail in total. The slice is allowed 1%
from its M6 pins and the top 2% from its bumps to the slice pins and its own
cells. Each bank is taken at 3 mW.

8.4 Cell mix
------------

SLVT cells are at most 28% of each level's cells. Synthesis maps to LVT, RVT
and SLVT, and repair may swap between them.

9 Test
======

Scan flops replace every flop but those of the reset and clock-domain
synchronizers. Each slice has eight chains. The top concatenates chain i of
each slice, from ``u_slice_0`` to ``u_slice_5``, with its own ``clk`` segment
i into top chain i (``scan_in[i]`` to ``scan_out[i]``, i = 0 to 7). The
top's segment follows ``u_slice_5``, so that every slice scan pin keeps the
connection that the RTL gives it. The ``hclk`` flops form chain 8. A lockup
latch follows the last flop of every chain segment, in the slices and in
the top. Clock gates are ICG cells behind a wrapper, with the test enable on
``scan_en``. ASAP7's scan flop has an inverted output only, so each flop
inverts the shifted data.

Two scan paths are not timed for setup in ``func``, and the following table
gives the reason for each. Both are timed in full in ``shift``. The
flow leaves ``scan_en`` free and gives the slice hops five functional
cycles (multicycle setup 5, hold 4), which from the lockup latch's falling
edge is 5.0 ns, the half shift period.

==============================  ==============================================
Path                            Reason
==============================  ==============================================
to ``scan_out[0]`` to ``[8]``   each chain ends on a lockup latch that opens
                                on the falling edge, and the tester reads
                                ``scan_out`` only while shifting
through the slices'             the slice RTL reads no ``scan_in``, and the
``scan_in`` pins                slice's sign-off proves its final netlist
                                equivalent to that RTL with ``scan_en`` and
                                ``test_mode`` at 0, so in ``func`` no slice
                                register or output depends on ``scan_in``
==============================  ==============================================

The hop from ``u_slice_2`` to ``u_slice_3`` runs along the spine with three
relay buffers, and it cannot meet the half cycle after the lockup latch's
falling edge at the functional period.

10 Releases
===========

Release 1.0 is signed off at both levels of both revisions. Release 1.1
changes the function of both revisions in the loop filter, so that weak
symbols keep lock. Both scaled errors are rounded, the integral step into
I and the proportional term into the correction (section 3.9). The final
revision's RTL also clears ``RATE.WORD`` on the read path in the cycle of a
framing error's flush, so that it meets section 6.8, which release 1.0's
RTL met one cycle late. In both revisions a slot chip accepted in the
cycle after a framing error is chip 0 of its acquisition (section 3.1),
and an interval whose last symbol is lost adds 1 to ``DROPS`` also when
the next interval is dropped in the same cycle (section 3.5). Release
1.0's RTL missed both. The outline, pins, floorplan, loop delay, budgets
and every register field but ``ID.MINOR`` are those of release 1.0, and the
top's RTL does not change. The differences are listed in the following
table.

=================================  ======================  ======================
Item                               Release 1.0             Release 1.1
=================================  ======================  ======================
integral step, rt at 0             floor(e / 2^KI_SHIFT)   rnd(e, KI_SHIFT)
integral step, rt at 1             rnd(e, KI_SHIFT)        rnd(e, KI_SHIFT)
proportional term                  floor(e / 2^KP_SHIFT)   rnd(e, KP_SHIFT)
``ID.MINOR`` (bits 19:16)          0                       1
``ID``, base, four taps            0x0000_0104             0x0001_0104
``ID``, final, four taps           0x0000_0204             0x0001_0204
bit-off reference of the final     base revision 1.0       base revision 1.1
loop delay (cycles)                11                      11
``RATE.WORD`` read answered in     old word                0
the third cycle after a
framing-error chip (final)
slot chip in the cycle after a     old count               0
framing-error chip, chip number
``DROPS`` increase for a lost      1                       2
last symbol and a dropped next
interval in one cycle
=================================  ======================  ======================

The symbols of an acquisition whose loop is closed differ between the
releases in both revisions, whatever ``RATE_TRACK`` is, because the
proportional term is rounded also with ``RATE_TRACK`` at 1. With
``RATE_TRACK`` at 0 the final revision's symbols equal those of the base
revision of the same release.
