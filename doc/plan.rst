Bokaro-INA design plan
======================

Bokaro-INA is the upstream ingress and impulse-noise analyzer of a cable headend
monitor ASIC. It takes demodulated bursts from the adjacent burst receiver,
rebuilds each received sample from its decided symbol and the burst's channel
estimate, tracks gain and phase, and measures what is left over. For every
burst it sends one record with the tracker result, an order-8 complex
autoregressive model of the channel's noise and up to eight impulse runs. The
block is a hard macro in IHP SG13G2, closed at 117.5 MHz with seven kit SRAMs.

This plan is the specification of the block. What is seen at its ports and
registers is specified in :doc:`interface`, and the integration notes are in
:doc:`integration`. The numerics below are the reference for the bit-exact
model in ``model/``.

Level, clocks and modes
-----------------------

The block is one flat level, ``bokaro_ina``. A partition boundary would cut the
tracker loop, the symbol broadcast or the stall, which are the tightest paths,
and about 80,000 logic cells with seven macros fit a flat run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - chip clock tree
   * - ``s_axil_aclk``
     - ``s_axil_aclk``
     - 17.02 ns
     - 40 ns
     - ``clk`` divided by 2 outside the block, rising edges aligned

``s_axil_aclk`` is constrained as a clock generated from ``clk`` (divide by 2)
on its own port, so every path between the two domains is timed as synchronous
and no synchronizer stands between them. In scan shift the chip bypasses its
divider, so both clocks run at 40 ns in phase. The modes are ``func``
(``scan_en`` and ``test_mode`` held at 0) and ``shift`` (scan shift at 25 MHz
over eight chains). Uncertainty is 0.25 ns for setup and 0.05 ns for hold in
both modes. Sign-off corners are slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C), with 5% on-chip variation.

Each reset is asserted and released through a two-flop synchronizer in its own
domain, so no register changes at a time that the other domain does not
expect. In ``test_mode`` the reset pins bypass the synchronizers.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Memories
   * - loader
     - Checks the header into the header register set of the free bank,
       writes symbol k at address k, and drops a bad burst to its ``tlast``
     - burst banks (write)
   * - remodulator
     - Maps each decided point to its odd levels, filters them through the
       four taps in transposed form and scales the sum by the modulation's S.
       ``REMOD_MULTIPLIERS`` complex 16 x 5 tap units (2 to 4) share the four
       taps over the two cycles of a symbol
     - burst banks (read)
   * - tracker
     - Forms g times the rebuilt sample, subtracts it from the received sample
       into the 16-bit error, updates g and writes the error store
     - error banks (write)
   * - impulse detector
     - Flags samples whose error power exceeds the programmed multiple of the
       channel floor, keeps the first eight runs and counts them all
     - none
   * - Welch
     - Reads 64-sample segments at 50% overlap, applies the Hann window, feeds
       the FFT and accumulates power per bin into the burst's page
     - error banks (read), burst power buffer
   * - FFT
     - 64-point streaming radix-2\ :sup:`2` pipeline, halved per stage
     - none
   * - spectrum fold
     - Adds the burst's power into the channel's spectrum and counts the
       channel's segments. When the channel is due for a fit, it feeds the
       normalized spectrum to the FFT and keeps lags 0 to 8
     - burst power buffer, channel power store
   * - Levinson
     - Order-8 complex recursion with one shared complex multiply-accumulate
       and a sequential divider. A second sequential divider divides the final
       prediction error by the fit's gain, and the fit is written to the
       channel state
     - channel state (write)
   * - record
     - Builds one 11-beat record per burst and sends it through a FIFO of two
       records
     - none
   * - registers
     - AXI4-Lite slave with configuration, status, counters, interrupt and
       read-back of the spectra and channel state
     - all three stores, for read-back
   * - stall
     - Raises the one pipeline stall
     - none

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_burst_bank0``, ``u_burst_bank1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - symbol words, ping-pong
   * - ``u_error_bank0``, ``u_error_bank1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 16-bit complex error, one ring of 1,024 words, even words in
       bank 0 and odd words in bank 1
   * - ``u_chan_power``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - channel spectra, 8 channels x 64 bins
   * - ``u_chan_state``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 32 words a channel: floor, coefficients, reflection coefficients, scale
   * - ``u_burst_power``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - power per bin, four 64-bin pages

Bit masks are tied to all ones, the BIST pins are tied off, and A_DLY and B_DLY
are tied to 1 as the macro datasheets require.

Numerics
--------

Arithmetic is two's complement. ``sat16`` and ``sat32`` clamp a signed value to
the 16-bit or 32-bit range, and ``usat32`` clamps an unsigned value to
2\ :sup:`32` - 1. ``>>`` on a signed value is an arithmetic shift (rounding
toward minus infinity). A complex value has an I and a Q part, and every
product and sum below is formed exactly before the stated shift, rounding and
saturation.

Constellation
~~~~~~~~~~~~~

A symbol's decided point holds a 4-bit level index for I and for Q. A
modulation with M levels per axis uses the low log2(M) bits of each index (k)
and ignores the rest. The mapped value on each axis is (2k - (M - 1)) x S.

.. list-table::
   :header-rows: 1

   * - Code
     - Modulation
     - M
     - S
   * - 0
     - QPSK
     - 2
     - 5793
   * - 1
     - 16-QAM
     - 4
     - 2591
   * - 2
     - 64-QAM
     - 8
     - 1264
   * - 3
     - 256-QAM
     - 16
     - 628

S is 8192 divided by the square root of the constellation's mean energy per
axis pair, rounded, so every modulation has an RMS amplitude near 8192.

Remodulator
~~~~~~~~~~~

The taps h\ :sub:`0` to h\ :sub:`3` are signed 16-bit with 14 fraction bits.
For symbol n of a burst, with d\ :sub:`m` = 0 for m < 0::

   acc(n)  = h0*d(n) + h1*d(n-1) + h2*d(n-2) + h3*d(n-3)      (exact, complex)
   rhat(n) = sat16((acc(n) + 2^13) >> 14)                      (each part)

The transposed form gives exactly this sum, because the partial sums are kept
at full width.

Since a decided point is L x S on each axis, with L = 2k - (M - 1) an odd
level from -15 to 15 and S fixed for the whole burst, the remodulator forms
the sum over the levels and scales it once::

   acc(n) = S x (h0*L(n) + h1*L(n-1) + h2*L(n-2) + h3*L(n-3))

This equals the sum above exactly, by distributivity over the integers. Each
tap unit forms a complex 16 x 5 product h\ :sub:`m` x L in the transposed
form and adds the partial sum of the next tap in the same cycle, and one real
multiplier scales the I sum in one cycle and the Q sum in the next. The
rounding constant 2\ :sup:`13` is added after the scaling, because
S x (A + 2\ :sup:`13`) is not S x A + 2\ :sup:`13`. The widths hold every
value exactly:

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Width (bits)
   * - Level L
     - 15 (odd, so its lowest bit is always one)
     - 5, of which 4 are stored
   * - Part of h\ :sub:`m` x L
     - 2 x 2\ :sup:`15` x 15 = 983,040
     - 21
   * - Partial sums of taps 3, 2 to 3, 1 to 3, 0 to 3
     - 1, 2, 3 and 4 times 983,040
     - 21, 22, 23, 23
   * - S x acc + 2\ :sup:`13`
     - 5,793 x 3,932,160 + 2\ :sup:`13`
     - 36

A symbol takes four cycles from ``symbol_valid`` to ``rhat_valid``: the
levels and taps are loaded, taps 0 to ``REMOD_MULTIPLIERS`` - 1 are multiplied
and accumulated, the remaining taps follow with the scaling of I, and Q is
scaled last. Lower taps are always formed before higher ones, and each tap
unit adds the partial sum registered for the previous symbol, or zero under a
burst's first symbol. The cycle flags are pipeline registers, so the stall
freezes them with the data. S enters the multiplier as a positive 14-bit
operand against the signed sum.

``rhat`` and ``received`` are complete in the cycle in which ``rhat_valid`` is
high, and the tracker registers both in that cycle. The I part and
``received`` change in the next cycle when symbols come two cycles apart. The
modulation code travels with the unscaled sum, so a burst that follows
directly is scaled by its own S even though stage 1 drains a burst before it
takes the next.

Tracker
~~~~~~~

The received sample x(n) has 12-bit parts. The gain g is complex 16-bit with 14
fraction bits and starts every burst at (16384, 0). The step s (0 to 15) comes
from the ``TRACK_STEP`` register. For each symbol::

   v    = x(n) * 2^18 - g * rhat(n)                           (exact, complex)
   e(n) = sat16(round_away(v / 2^14))                         (each part)
   q    = rhat(n) >> 10                                       (6 bits a part)
   u    = e(n) * conj(q)
   g    = sat16(g + (u >> s))                                 (each part)

``round_away`` rounds to the nearest integer with ties away from zero. In
hardware the two candidate sums v + 2\ :sup:`13` and v + 2\ :sup:`13` - 1 are
both registered in the first loop cycle, and the second cycle takes the second
when it is negative. The error store holds e(n) at the burst's ring position
plus n (I in bits 15:0).
The tracker result for the record is g after the burst's last symbol and the
error energy::

   P(n) = eI(n)^2 + eQ(n)^2                                    (unsigned, 32 bits)
   EE   = usat32(sum over n of (P(n) >> 8))

Impulse detector
~~~~~~~~~~~~~~~~

The threshold is ``T = usat32((F * IMP_MULT) >> 8)``, where F is the floor in
use for the burst (below) and ``IMP_MULT`` is the 16-bit register value, a
multiple of the floor with 8 fraction bits (0 to 255.996, so 100 times or
20 dB over the floor can be set). Sample n is flagged when P(n) > T. No sample
is flagged while the floor is not valid.

For complex Gaussian error, P(n) / sigma\ :sup:`2` is exponential with mean 1,
so a sample of white error exceeds m times the floor with probability
e\ :sup:`-m`. The reset value 0x0A00 (m = 10, 10 dB over the floor) gives
e\ :sup:`-10` = 4.5 x 10\ :sup:`-5`, about one false flag in 22,000 samples
or one in 43 bursts of 512 symbols.
A run is a maximal sequence of consecutive flagged samples. The detector keeps
the start index and length of the first eight runs, and counts every run
(0 to 256) and every flagged sample.

The floor in use for burst b (bursts are numbered in arrival order from 0 after
a core reset) is the floor of the latest fit of the burst's channel made by a
burst numbered b - 4 or less. If no such fit exists the floor is not valid.
This fixed lag covers every burst that can still be in stages 2 and 3 when
burst b enters stage 1, so stage 1 never waits for a fit (see
`Pipeline and the stall`_).

Welch and FFT
~~~~~~~~~~~~~

A burst of L symbols has Welch segments starting at 0, 32, 64 and so on while
start + 64 <= L, which is (L - 64) / 32 + 1 segments (rounded down) for
L >= 64 and none below. Each error sample of a segment is windowed::

   y(i) = (e(start + i) * w(i)) >> 15                          (each part)

The Hann table w has w(64 - i) = w(i), and for i = 0 to 32 it is::

   0 79 315 705 1247 1935 2761 3719 4799 5990 7281 8660 10114 11628 13187
   14778 16384 17989 19580 21139 22653 24107 25486 26777 27968 29048 30006
   30832 31520 32062 32452 32688 32767

The FFT is the radix-2\ :sup:`2` decimation-in-frequency transform, defined on
a block of N = 4M complex 16-bit values x(0) to x(N-1) as follows, with
``half(t) = t >> 1`` on each part and ``mj(z) = (zQ, -zI)`` (multiplication by
-j), all sums formed at 17 bits or more before the halving::

   for n in 0 .. 2M-1:   s(n) = half(x(n) + x(n+2M))
                         d(n) = half(x(n) - x(n+2M))
   for n in 0 .. M-1:    y0(n) = half(s(n) + s(n+M))
                         y2(n) = half(s(n) - s(n+M))
                         y1(n) = half(d(n) + mj(d(n+M)))
                         y3(n) = half(d(n) - mj(d(n+M)))
   if M = 1:             X(k) = yk(0) for k = 0 .. 3
   else:                 zk(n) = twiddle(yk(n), (64 / N) * n * k)
                         Zk = FFT of zk (M points)
                         X(4m + k) = Zk(m)

``twiddle(y, p)`` multiplies by W(p) = (c(p), -c(p - 16)), where c(p) for p
modulo 64 is T(p) for p <= 16, -T(32 - p) for 16 < p <= 32, -T(p - 32) for
32 < p <= 48 and T(64 - p) above, with the quarter table::

   T = 16384 16305 16069 15679 15137 14449 13623 12665 11585 10394 9102
       7723 6270 4756 3196 1606 0

and each part of the product is ``sat16((exact part + 2^13) >> 14)``. A twiddle
of p = 0 leaves the value unchanged. The 64-point transform is this definition
with N = 64, so the output is the DFT divided by 64 to within rounding. The
power of bin k of a segment is XI(k)\ :sup:`2` + XQ(k)\ :sup:`2`, and the
burst's power B(k) is the ``usat32`` sum of the bin's power over its segments.

Spectrum fold and fit
~~~~~~~~~~~~~~~~~~~~~

Each channel keeps a spectrum S(k) of 64 unsigned 32-bit words, a spectrum
valid bit, a fit valid bit, a count of symbols and a count N of Welch segments
folded since its last fit. Core reset clears both valid bits and both counts.
A burst with at least one segment is folded into its channel::

   S(k)  = B(k)                 if the spectrum valid bit is clear
   S(k)  = usat32(S(k) + B(k))  otherwise
   count = count + L
   N     = N + (L - 64) / 32 + 1                               (rounded down)

The spectrum valid bit is then set. When the count reaches 512 or more, the
channel is fitted with the segment count N, both counts are cleared, the
spectrum valid bit is cleared (so that the next fold overwrites) and the fit
valid bit is set. Every fit has N >= 1.

A burst of L symbols has at most (L - 32) / 32 segments, so the segments
folded between fits, whose symbols add up to 511 or less, number at most 14
(one burst of 511 symbols). The burst that makes the fit adds at most 15
(L = 512), so N is 29 at most. The count kept between fits takes 4 bits a
channel, and N at the fit takes 5 bits.

The fit normalizes the spectrum to 16 bits. With mx the largest S(k) and b its
bit length (1 to 32), the scale is sh = b - 15, and
P(k) = S(k) >> sh for sh >= 0 or S(k) << -sh otherwise, so the largest P(k)
lies between 16384 and 32767. The lags come from the same FFT, since the
spectrum is real::

   X      = FFT of P (imaginary parts 0)
   r(m)   = conj(X(m))     for m = 0 .. 8

The Levinson recursion works on integers, with coefficients a(j) in 16 bits with
12 fraction bits and reflection coefficients k in 16 bits with 14 fraction
bits::

   E = r0I << 12
   for i in 1 .. 8:
       acc  = (r(i) << 12) + sum for j = 1 .. i-1 of a(j) * r(i-j)   (exact)
       k(i) = -div(acc, E)                                          (each part)
       a'(j) = sat16(a(j) + ((k(i) * conj(a(i-j))) >> 14))   for j = 1 .. i-1
       a'(i) = k(i) >> 2
       a     = a'
       m    = min((kI^2 + kQ^2) >> 13, 32767)
       E    = E - ((E * m) >> 15)

The floor F is the final E referred back to the error power P(n). The Welch
FFT divides by 64, the Hann table has a power gain of 3/8 (the sum of w(i)\ :sup:`2`
over the 64 points is 24 x 2\ :sup:`30` to within 0.01%), and the lag transform divides by 64
again. For white error of mean sample power sigma\ :sup:`2` (the mean of
P(n)), each bin of a segment therefore holds about 24 sigma\ :sup:`2` / 4096,
S(k) about 3N sigma\ :sup:`2` / 512, and E x 2\ :sup:`sh - 12` the same.
The fit divides by that gain::

   F = usat32(floor(E * 2^(sh - 3) / (3N)))      for sh >= 3
   F = floor(E / (3N * 2^(3 - sh)))              for sh < 3

No bit of E is dropped before the division, so F is the exact quotient
rounded down. In hardware a restoring divider takes the bits of E, most
significant first, followed by sh - 3 zeros, one a cycle for sh + 25 cycles
(E is kept in 28 bits), and a quotient bit above bit 31 saturates F.

F is in the units of P(n), and for white error it is close to the mean P(n).
For white complex Gaussian error with a mean P(n) of 2,000 or more (about
32 LSB RMS a part), floors fitted from one 512-symbol burst (N = 15) and from
eight 64-symbol bursts (N = 8) agree within 1 dB, and each is within 1 dB of
the mean P(n) of the bursts folded into its fit. Below that power the window's
rounding toward minus infinity raises F, by about 1 dB at a mean P(n) of 500.

``div(n, E)`` is sign(n) x min(floor(\|n\| x 2\ :sup:`14` / E), 16383). E stays
positive, because m <= 32767 and the first E is at least 2\ :sup:`20`, and
below 2\ :sup:`27`, because r0 is below 2\ :sup:`15`. When
every S(k) is zero the fit writes zero coefficients, zero reflection
coefficients, sh = 0 and F = 0, and still sets the fit valid bit.

Pipeline and the stall
----------------------

The tracker processes one symbol every two cycles. Three stages work on
different bursts at once. Stage 1 is remodulator, tracker and impulse detector.
Stage 2 is Welch. Stage 3 is fold, fit and record. Every stage takes bursts in
arrival order. A burst holds one of four slots from the time it enters stage 1
until its record is in the FIFO, so at most four bursts are inside the
pipeline. Slot s uses burst bank s mod 2 and burst power page s, and carries
the burst's header fields, its ring position and its stage 1 results to
stage 3.

Stage 1 takes the next burst when its burst bank is full and its slot is free.
Because slot s last held burst b - 4, every fit of a burst numbered b - 4 or
less has been written when burst b enters stage 1. The fit's floor is queued in
the slot that made it, and is applied to the channel's floor in use when the
slot is taken again, which gives the fixed lag of the impulse detector without
a wait.

The two error banks form one error store of 1,024 words, with ring position p
at address (p mod 1,024) >> 1 of bank p mod 2. Each burst's errors take the next L
positions after those of the burst before, so bursts of any length pack
without gaps and a burst can straddle the end of the ring. Positions count
modulo 2,048, so that a full ring is told from an empty one. Stage 2 frees a
burst's words a segment at a time: once segment j has been read, no later
segment reads the 32 (j + 1) words before it. Stage 1 holds a symbol back
(two cycles at a time) while the ring position of its error is 1,024 or more
ahead of the oldest word that stage 2 still needs. The decision is registered
a cycle ahead, which is safe because stage 1 issues at most every other cycle
and stage 2 only frees words.

Each bank has a single port. Stage 2 reads consecutive positions, one a cycle,
so its reads alternate between the banks, and stage 1 writes at most one error
every two cycles. An error write that meets a stage 2 read of the same bank is
held one cycle and written in the next, where the read has moved to the other
bank. A burst of 512 symbols therefore never waits for the whole stage 2 of
the burst two ahead of it, and one short burst between two long ones costs
only its own cycles.

Stage 2 skips a burst under 64 symbols. Stage 3 skips the fold and fit of such
a burst and only sends its record. The FFT takes stage 3's inverse frames
between stage 2's segments, and the burst power buffer gives stage 2 its
read-modify-write cycles first, so the fold reads its page in the cycles that
the Welch unit leaves free.

The registered stall ``stall_q`` is raised when stage 3 has a record to write
and the FIFO has room for less than one record (the result stream backs up),
or when no stage has a burst to work on and the loader has no complete burst
(no burst is ready). A stage that merely waits for its next burst does not
raise it. In the next cycle the stall freezes every pipeline register, the
tracker and every SRAM port of the pipeline, through the clock-gate enables and
the SRAM wrappers. The loader, the register interface and the FIFO's output
side keep running.

An SRAM wrapper presents read data two unstalled cycles after the read. A read
in the last cycle before a stall leaves two words in flight, one already
captured and one on DOUT, so each wrapper has two capture registers loaded
straight from DOUT and selects between them. Read-back uses any macro cycle
that the pipeline does not use, stalled cycles included, so a read-back always
completes.

Throughput
----------

A burst of L symbols has n = (L - 64) / 32 + 1 Welch segments (rounded down)
for L >= 64. The cycles that each stage spends on it, from its start to its
finish, are bounded as follows, with the record stream ready.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles for a burst of L symbols
     - L = 512
     - L = 64
   * - 1
     - 2L + 30, and 2 more for each symbol held back for the error store
     - 1,054
     - 158
   * - 2
     - 1 for L < 64, otherwise at most 64n + 209
     - 1,169
     - 273
   * - 3
     - at most 14 for L < 64, otherwise at most 1,039 without a fit and
       1,718 with one
     - 1,718
     - 1,718

Stage 1 spends 19 cycles before its first read (the threshold takes 16 of
them) and 13 after its last. Stage 2 waits up to 64 cycles for its first frame
slot, takes 64 a segment, lets through at most one lag transform of stage 3,
and ends 145 cycles after its last frame with the last power write. Stage 3
takes 72 cycles for a fold without a fit, and 245 plus the Levinson recursion
(427 to 458) with one. A fold that merges into a channel's spectrum adds 60,
and the fold can wait up to 896 cycles while the next burst's Welch
accumulation holds port A of the burst power buffer.

.. list-table::
   :header-rows: 1

   * - Bursts offered back to back
     - Sustained rate
     - Set by
   * - 512 symbols
     - one burst per 1,153 cycles (``FIGURE burst_cycles``)
     - stage 2, 15 segments and one lag transform a burst
   * - 512 and 64 symbols in turn
     - one pair per 3L + 36 = 1,572 cycles
     - stage 1 of the long burst and the load of the next long burst, whose
       burst bank is free only when stage 1 finishes
   * - 64 symbols
     - one burst per 192 cycles while no fit is due
     - stage 2, three frame slots a burst, and stage 3 while fits are due

The target is one 512-symbol burst per 1,200 cycles, which is about 50 Msym/s
against the 41 Msym/s offered by eight 5.12 Msym/s channels. The bench measures
it as ``FIGURE burst_cycles``, the mean number of cycles between the last beats
of successive records over the last 16 of 24 back-to-back 512-symbol bursts.
At 41 Msym/s a 512-symbol burst is offered every 1,469 cycles and a pair of
512 and 64 symbols every 1,652, so both mixes are sustained, and the runs
``mixed``, ``short_between`` and ``alternating`` hold the input backlog to one
burst. A 64-symbol burst from every channel in turn is offered every 184
cycles, which the block does not sustain (192 cycles or more a burst), so the
input backlog grows under that load. Nor is a long burst followed by two short
ones sustained (see the design review, EQ-1).

Timing budgets
--------------

Every register-to-register path at the slow corner has the 8.51 ns period less
0.25 ns of setup uncertainty, and the 5% late derate takes about 0.4 ns more
from a full-length path, which leaves about 7.8 ns of cell and wire delay
before the capturing flop's setup. Scan flops cost about 0.2 ns of that.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - How it is met
   * - SRAM read
     - 8.26 ns less the macro's 6.52 ns clock-to-output with derate (6.85 ns)
       leaves about 1.05 ns after setup
     - DOUT feeds only the wrapper's two capture registers, placed at the
       macro pins
   * - SRAM inputs
     - 0.85 ns setup on MEN and WEN, hold up to 0.91 ns at slow and 0.40 ns
       at fast
     - driven from registers, with room at the pin edge for hold buffers
   * - Tracker loop, cycle one
     - 7.8 ns
     - x times 2^18 less g times the rebuilt sample in one carry-save tree,
       with both rounding candidates from one adder (6.8 ns by Liberty
       estimate before placement)
   * - Tracker loop, cycle two
     - 7.8 ns
     - select, saturate, e times conj(q), shift and the saturating gain add
       (7.8 ns by Liberty estimate before placement)
   * - Symbol broadcast
     - one cycle
     - two 4-bit level registers feed every tap unit, and each unit has its
       own tap register
   * - Remodulator tap cycle
     - 7.8 ns
     - Booth rows of a 16 x 5 product and the partial sum in one 8-row
       carry-save tree, then a 23-bit add
   * - Remodulator scaling
     - 7.8 ns
     - select I or Q, 23 x 14 Booth product with the rounding constant in an
       8-row tree, 36-bit add and ``sat16``
   * - Stall
     - one cycle to every clock-gate enable and SRAM wrapper
     - registered ``stall_q``, with a buffer tree by location to every gate
       enable, built by the flow
   * - Burst stream inputs
     - 8.26 - 3.4 = 4.86 ns to the first register
     - registered at the west pins
   * - Record stream outputs
     - 8.26 - 4.3 = 3.96 ns from the last register
     - outputs come straight from registers, and ``m_rec_tready`` drives only
       their enables
   * - AXI4-Lite
     - 17.02 - 0.25 - 7.7 = 9.07 ns each way
     - registered at the south pins
   * - Scan pins in ``func``
     - 8.26 - 3.4 = 4.86 ns each way
     - first and last flop of each chain nearest its pins

After detailed routing, the timing ECO (``make eco``, the stage between the
detailed route and the final database) repairs what is left on the extracted
wires, and copies the routed database through when nothing needs repair. Sign-off times the slow corner on 1.12 times the nominal
extraction, so the ECO scales its slow extraction by the same factor and sees
sign-off's slew, capacitance and setup. The nets the ECO adds have estimated
wires at nominal RC, so slew and capacitance are repaired with a 12% margin,
which covers the factor on their capacitance (1 - 1/1.12 is 11%) and the 10%
that it added to the worst slew (2.52 to 2.78 ns on the net of ``_203631_``).
The fast corner stays on the nominal extraction. On the read-back paths into
``s_axil_rdata`` the flow read -0.040 ns of hold at fast and sign-off -0.058
ns, a shift of 0.018 ns, so hold is repaired to 0.05 ns, which leaves about
0.03 ns at sign-off.

Setup is repaired with the metal fill in the slow extraction. Sign-off's
extraction reads no fill, so the routed database is streamed and filled as
the final GDS will be (``make routed-fill``), and the fill's rectangles are
added to the ground net for the ECO's slow extraction. A grounded piece of fill
couples at least as much as a floating one, so this is an upper bound on what
the fill costs. On the release layout it added 13% to the net capacitance and
took the worst setup from +0.011 to -0.700 ns (``runs/fill_timing.rst``).
Setup is repaired to 0.25 ns at slow. The nets of every cell that the repair
sizes or adds lose their extracted wires and are estimated from the global
router's routes, without fill, until they are routed again. With a margin of
0.06 ns the repair read +0.062 ns and the extraction of its routed result with
its own fill -0.135 ns, an error of 0.2 ns. The margin is that error and the
0.03 ns that the estimate needed before the fill. With it the repair read
+0.239 ns and the routed result +0.006 ns with its fill on ground
(``runs/fill_timing.rst``). The ECO therefore runs in two rounds with the same
margin. The first round's routed result is streamed and filled as the routed
layout was (``make eco-fill``), and the second round repairs it with that fill
in its slow extraction, so that only the nets that the second round changes are
timed without fill. The run record "ECO rounds on the fill" gives the two
rounds' readings against the final layout's.

The fill is timing-aware. Each fill, of the routed layout and of the final
GDS, runs twice: the database is timed at slow in ``func`` with the first fill
on ground (``flow/critical_nets.tcl``), and the second fill keeps 1 um on
Metal2 and 2 um on Metal3 to Metal5 from the wires of every path whose slack
there is below 0.3 ns, in place of 0.42 to 1 um. The window is the largest
slack that the fill took from an endpoint below 0.1 ns on the layout of
36bcda4 (0.213 ns), and 40% more than that leaves the 0.1 ns margin. The space
follows the density that each layer has to give: Metal2 is 1.5 points above
the kit's global minimum of 35%, and a 2 um space there would take all of it,
while Metal3 to Metal5 have 4 to 7.5 points. On that layout, taking the fill
of those nets' wires to 1 um raised setup with the fill on ground from +0.006
to +0.047 ns, and to 2 um to +0.066 ns (``runs/timing_aware_fill.rst``). In
release 1.1, the first layout built with it, the ECO's extraction read
-0.48 ns before repair against -0.67 ns with the plain fill, and the final
layout keeps +0.042 ns with its fill on ground (``runs/release_1_1.rst``).

The ECO keeps two things out of its repair. OpenROAD counts an antenna diode
as a fanout load and sign-off does not, so a net that is over the fanout limit
of 8 only by its diodes is held out of ``repair_design``. Where a register
still misses setup after ``repair_timing``, and its launch has the slack to
give, the ECO puts one or two buffers between its clock pin and its leaf. A
buffer is kept only where the register's hold slack stays above 0.05 ns and
its clock arrives no later than 0.47 ns after the earliest register's at slow,
which keeps the clock tree within its 0.5 ns skew limit.

Stage cycles
------------

Measured in the unit tests and the testbench on the RTL:

.. list-table::
   :header-rows: 1

   * - Stage
     - 512-symbol burst
   * - Stage 1
     - 1,024 cycles of symbols and about 31 of overhead (the remodulator's
       scaling cycle added one)
   * - Stage 2
     - 15 segments of 64, one inverse frame of 64, and about 124 cycles of
       FFT latency and frame alignment: 1,148 to 1,152
   * - Stage 3 with a fit
     - about 710 to 745 (fold 71, inverse feed 64, lag capture about 140,
       Levinson 427 to 458, state writes 18, model read 12)

The floor division adds sh + 26 cycles to the Levinson stage's 415, that is
12 to 43 cycles, which the Levinson unit test measures as 427 to 458 cycles
from start to done. Stage 2 still sets the sustained rate at about 1,152
cycles a burst, against the limit of 1,200, and stage 3 with a fit stays over
400 cycles inside it.

Size
----

The block maps to about 73,000 logic cells of the kit (buffers and ties not
counted), against the requirements' estimate of about 33,000. Release 1.1
mapped to about 80,000. The count by unit comes from ``make synth-units``,
which synthesizes the RTL with each unit, and each part of the spectrum
engine, kept as a module of its own, and counts the mapped cells of each
(``build/flow/units/reports/synth_units.txt``). The table gives that count for
the RTL of release 1.1 (commit 364beb5) and for the frozen RTL of release 2.0
(commit f30a5aa), each from one run on this machine.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells, 1.1
     - Logic cells, 2.0
     - Flops, 1.1
     - Flops, 2.0
     - What makes it large, and what changed
   * - FFT
     - 19,527
     - 19,527
     - 2,608
     - 2,608
     - six butterfly stages with their delay lines, two complex twiddle
       multipliers
   * - Levinson
     - 14,883
     - 14,645
     - 1,027
     - 1,027
     - complex multiply-accumulate with 35-bit sums, divider, coefficient and
       reflection stores. The sum and the step now both take a(j) as the
       Booth multiplier, so one coefficient select serves both.
   * - Welch
     - 6,515
     - 5,669
     - 295
     - 267
     - Hann window products, power squares, 32-bit sums. Both squares now go
       into one tree with one adder, and the cross products of bit 15 of a
       magnitude, which is set only in 2\ :sup:`15` itself, are left out.
   * - Spectrum fold
     - 4,630
     - 4,646
     - 692
     - 692
     - spectrum sums and the normalized fit input (RTL unchanged)
   * - Remodulator
     - 15,034
     - 7,388
     - 634
     - 340
     - four taps. Release 1.1 had two complex 16 x 16 multipliers. Release
       2.0 has two complex 16 x 5 tap units and one 23 x 14 scaling
       multiplier.
   * - Tracker
     - 11,252
     - 11,050
     - 243
     - 243
     - complex 16 x 16 multiply of gain and rebuilt sample, the gain update
       (RTL unchanged)
   * - Pipeline control
     - 5,481
     - 5,481
     - 1,643
     - 1,643
     - four burst slots, each with its floor, gain, error energy and run
       records
   * - Impulse detector
     - 4,531
     - 4,145
     - 437
     - 437
     - error power and run records. The high and low halves are now squared
       with each cross product formed once.
   * - Record
     - 3,744
     - 3,744
     - 1,241
     - 1,241
     - FIFO of two 11-beat records
   * - Registers, loader, SRAM wrappers and the rest
     - 6,777
     - 6,777
     - 1,403
     - 1,403
     - AXI4-Lite slave, header registers, SRAM capture registers
   * - Sum of the units
     - 92,478
     - 83,176
     - 10,273
     - 9,951
     -
   * - Flat netlist
     - 80,268
     - 72,546
     - 10,068
     - 9,746
     - as the flow synthesizes it

A unit whose RTL did not change moves by up to about 200 cells from run to
run (the tracker here), so a rewrite that saved less than that was not kept.
The flat netlist is 13% smaller than the sum of the units, which were mapped
without optimization across their ports.

Each rewrite is exact: every output keeps its value in every cycle, and no
port, programmer-visible register, result width or cycle count changed. Logic
that the tracker duplicates for timing (both rounding candidates registered in
its first loop cycle, the overflow test beside its shifter) was left alone.
Each rewrite was judged on the floorplanned cell area, which sets the outline,
and on the setup slack of its unit after placement (``make unit-slack``, slow
corner, scan flops, clock gates, derate and uncertainty, wires estimated from
placement):

.. list-table::
   :header-rows: 1

   * - Rewrite
     - Floorplanned cell area (um\ :sup:`2`)
     - Placed worst setup of its unit (ns)
   * - none (release 1.1 RTL, release 1.1 outline)
     - 1,354,807
     - remodulator +0.089, Levinson +0.433, Welch +0.630, impulse detector
       +0.171
   * - compact remodulator (commit 225bee5)
     - 1,280,594 (-74,213)
     - remodulator +0.149, at the release 1.1 outline
   * - Levinson coefficient select, on 225bee5
     - 1,279,194 (-1,400)
     - not placed alone
   * - Welch squares, on 225bee5
     - 1,276,977 (-3,617)
     - not placed alone
   * - impulse detector squares, on 225bee5
     - 1,281,926 (+1,332)
     - not placed alone
   * - Levinson and Welch together, on 225bee5
     - 1,276,530 (-4,064)
     - not placed alone
   * - all four (frozen RTL, f30a5aa)
     - 1,276,075 (-78,732 in all)
     - remodulator +0.096, Levinson +0.239, Welch +0.447, impulse detector
       +0.547, at the release 2.0 outline

The impulse detector's rewrite alone came out 1,332 um\ :sup:`2` larger in
the flat netlist, though 386 cells smaller by unit, and with the other three
it made the netlist 455 um\ :sup:`2` smaller. Both figures lie within the
spread that synthesis gives an unchanged RTL, so it was kept for its smaller
unit count. No rewrite cost timing: every unit met setup after placement with
0.03 ns or more, the tracker's loop being the closest, as in release 1.1.

Two rewrites that would change a schedule were not made. The Levinson unit
could form one real product a cycle with one 9-row tree in place of two
17-row trees, for about 6,000 to 7,000 fewer cells, and its fit would take
about 180 cycles more (stage 3 with a fit about 890 to 925 cycles). That is
still under stage 2's 1,152 cycles a burst, but a fit already costs more
than the 184 cycles between the 64-symbol bursts of eight channels (DR-4), so
the mixed workload's backlog must be measured first. The FFT's twiddle
multipliers could take the three-multiplier form for about 700 cells each, at
the cost of a 17-bit adder ahead of the product. Both need a written plan, a
review and placed timing before they can be made.

The estimate was low because it put the remodulator's multipliers first. The
spectrum engine is half of the block. Its FFT and Levinson units hold three of
the four complex 16 x 16 multipliers (with the tracker's one), and it also has
the butterflies' adders, the divider and the Welch unit's window and power
products. About 10,000 flops come on top, all scan flops, most of them in the
FFT's delay lines, the burst slots and the record FIFO.

Floorplan
---------

The outline is a 1.5:1 rectangle whose starting utilization is 56%: the area
of the netlist as floorplanned (after scan-flop replacement and before any
repair) plus the SRAMs, over the core area. It is set once from the frozen RTL
(``CORE_SIZE`` in the flow settings), and no area rewrite lands after that.

.. list-table::
   :header-rows: 1

   * - Release
     - RTL frozen at
     - Logic cells at synthesis
     - Cells as floorplanned (um\ :sup:`2`)
     - Core (um)
     - Die (um)
   * - 1.1
     - 2a4f708
     - 80,227
     - 1,350,935
     - 2,253.12 x 1,500.66
     - 2,273.28 x 1,523.34 (3.463 mm\ :sup:`2`)
   * - 2.0
     - f30a5aa
     - 72,546
     - 1,276,075
     - 2,208.00 x 1,470.42
     - 2,228.16 x 1,493.10 (3.327 mm\ :sup:`2`)

The SRAMs take 544,355 um\ :sup:`2` in both, and the margins are 10.08 um (x)
and 11.34 um (y). The scripts of the floorplan, pins, grid and clock tree find
the macros, rows and pins by query, so the core size is the only number that
changed between the releases. Release 1.1 still builds from its own commit.

Data flows west to east. The north row holds ``u_burst_bank0``,
``u_error_bank0`` and ``u_burst_power`` in R0 with their pins facing south.
The south row, mirrored (MX) so that its pins face north, holds
``u_burst_bank1``, ``u_error_bank1`` and ``u_chan_power``. Each pair of banks
sits opposite itself across the band. ``u_chan_state`` stands at the east edge,
turned so that its pins face west, below the north row. The burst stream pins
are on the west edge of the band, the record stream pins on the east edge south
of ``u_chan_state``, and the AXI4-Lite, scan, clock and reset pins on the south
edge east of ``u_chan_power``. Macro halos and channels are 40 um wide and kept
free of cells.

Each of the 1,242 SRAM inputs has an antenna diode (``sg13g2_antennanp``) of
its own, which the global-route stage places before it routes, in the first row
outside the halo opposite the pin (``flow/sram_diodes.tcl``). OpenROAD's
antenna check sees an SRAM only through its LEF, so it counts neither the gates
nor the wire inside the macro on each input, and that wire alone takes up to 82
of the kit's cumulative limit of 200 (41%). A diode protects the pin only on
the layers from the one that joins it to the pin's wire upward, and the router
may join it by a higher metal than a long run from the pin, which then counts
in full beside the SRAM's own wire (``runs/sram_antennas.rst``). So each input
whose driver lies over 80 um from its pin (``SRAM_INPUT_REACH``) also gets a
buffer beside its diode, which drives the pin and the diode alone: the pin's
wire then stays short whatever layers it takes. A wire of the minimum width
adds about 1 to the ratio of an SRAM input's gate for each micron, so the pin's
wire has about 118 um before the limit. The rows by the halos are full of these
diodes and buffers, so a diode that OpenROAD's antenna repair adds for a
buffer's input may find a free site only tens of microns away and be joined
above the run that it should protect. Repeaters (``sg13g2_buf_2``) at most 120
um apart (``SRAM_INPUT_REPEAT``) on the straight line from the driver therefore
keep every wire into such a buffer short enough for its gate of 0.21 um\
:sup:`2`, which takes about 213 um of minimum-width wire, without a diode. The
stage reports each input's diode and driver distance
(``build/flow/reports/8_sram_diodes.txt``) and stops if a driver lies beyond
the reach.

An SRAM's output driver joins its net only through the SRAM's own metal, on
the pin layer, so on the layers below it the gates that an SRAM output drives
have no driver's diffusion to count. Once its timing repairs have set those
gates, the global-route stage puts a diode beside each of them, on its right in
the same row, unless a diode on the same net already lies within 20 um
(``SRAM_LOAD_REACH``); the ECO does the same for any gate that its repairs put
on an SRAM output. Both stages report each such gate with its nearest diode
(``build/flow/reports/8_sram_output_diodes.txt`` and
each ECO round's ``*_sram_output_diodes.txt``) and stop if one has no diode on
its net. The GDS is judged with the SRAMs' own wires and gates by ``make
antenna-gds`` (``README.rst``).

The grid has Metal1 rails, TopMetal1 straps over the block (the block's supply
pins) and Metal5 straps over the upright SRAMs at a 30 um pair pitch, so that a
VDD strap always crosses the 38.8 um VDD! band at each macro's pin edge. The
turned ``u_chan_state`` has horizontal Metal4 bars, so the core's TopMetal1
straps are offset to cross its VDD! band and join the bars by stacked vias.
Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq``), replaced in the netlist by the
scan stage (``make scan``) before the floorplan. The flow stitches eight
chains after global placement, when every flop has a place. Of the N scan
flops of both clocks, chain k is given a share of floor((k + 1)N / 8) -
floor(kN / 8). The floorplan check (``make check-floorplan``) fails when two
chains differ by more than one flop. The integration notes, section Scan, give
the lengths in the current layout.

The ends are chosen chain by chain from chain 0. A chain starts on the free
``clk`` flop nearest its ``scan_in`` pin (chain 7 on the free ``s_axil_aclk``
flop) and ends on the free ``clk`` flop with a reset nearest its ``scan_out``
pin, where a free flop is one not yet taken and not a stage of a reset
synchronizer. No scan output is therefore unknown once both resets have
acted; a chain may end on a ``clk`` flop that the AXI4-Lite reset clears, such
as an IRQ event register. The scan pins
take the south edge's 7.7 ns in ``shift``. In ``func`` they carry no data but
are still timed against ``clk`` at 8.51 ns, where 7.7 ns would leave 0.22 ns
after the uncertainty and the scan pin's setup time (0.34 ns at slow), less
than the skew between a chain's first flop and the clock's mean arrival. They
take the 3.4 ns of the burst stream there instead.

The other flops of ``clk`` are sorted from west to east and cut into eight
strips in chain order. Each strip holds its chain's share less the chain's two
ends. Chain 7's strip holds its share less its last flop and the flops of
``s_axil_aclk``, its first flop among them. A strip that would end between the
two stages of the core reset synchronizer takes both, which makes its chain
one flop longer and chain 7 one flop shorter than their shares. Each strip is
walked in ten columns (``SCAN_COLUMNS``), upward in one and downward in the
next. The ten columns come from the strip's size: a strip of about 280 um by
1,500 um with an eighth of the flops gives the shortest walk with about nine
columns.

After its first flop, chain 7 walks the other ``s_axil_aclk`` flops in two
columns. A lockup latch (``sg13g2_dllrq_1``, open while ``s_axil_aclk`` is
low) is placed at the last of them and stands between it and the chain's first
``clk`` flop, so the chain can shift across the two trees whatever their skew.
Each reset synchronizer's two stages are neighbours in a chain, with the first
ahead of the second, so no chain ends on a first stage and the first stage's
output reaches nothing that it did not reach before. ``scan_en`` drives every
scan enable and the clock gates' test enables. ``test_mode`` only bypasses the
reset synchronizers.

Clock tree
----------

``clk`` and ``s_axil_aclk`` enter at the south edge. The tree builder puts the
clock gates on a tree of their own from each port, and the registers on
another, and balances the two. Leaf clusters hold at most eight sinks, the
library's fanout limit, within 60 um, which is the spread of eight flops at
this density. Buffers stand every 200 um along the trunks. At 100 um the
trunk buffers drove little more than their next neighbour, and the ``clk``
tree was 2.71 ns deep on average at the slow corner. Any tree net that the
builder leaves with more than eight loads is split by location behind copies
of its driver.

The tree builder balances each clock alone, but the two clocks are timed as
synchronous and reach the ports within 100 ps of each other. Buffers between
the ``s_axil_aclk`` port and its tree therefore bring its mean insertion delay
up to that of ``clk`` at the slow corner. The first of them also takes the
port's long net off the tree and sharpens its slope, so it adds less than each
further one, and the count is taken from the delay of the second.

Each clock gate is split by location before the tree is built. Its sinks are
halved along the wider side of their box until each group holds at most 64
sinks, and each group gets its own copy of the gate at its centre, with the
same clock, enable and test enable. A single gate for a whole unit (2,596
sinks in the FFT) would sit about 1.7 ns of subtree above its registers, which
the enable paths cannot give up.

The tracker's gate is kept whole (``CLOCK_GATE_WHOLE``). Its two-cycle loop
runs between its 243 registers, and when the gate was split into four copies
on separate branches of the gate tree, their leaves arrived up to 0.35 ns
apart, which the loop cannot give up. Under one gate the loop's registers
share one subtree. The gate then sits one level higher above its registers,
which its enable has room for. The 16 gates of the RTL become 198 gate
instances.

The copies of a gate share its enable, and each copy is placed at the centre
of its own sinks, so the enable net spans the unit. Left to ``repair_design``,
such a net became a chain of small buffers, 3.8 ns from the enable logic to
the FFT's copy 47 in release 1.1. The stall reached the enable logic through
placement's buffers, some of them 1.3 mm from the register at the west edge,
and the inverted stall ran 780 um west and back. The tree stage therefore
drives each split gate's enable, the stall and the inverted stall through
trees by location. The loads are halved as the gates' sinks are, into groups
of at most eight (``ENABLE_FANOUT``), each group gets a ``sg13g2_buf_8`` at
its centre, and the buffers are grouped again until one root is left, which
stands beside the driver. The stall's own buffers are taken out first, and its
inverter is placed beside the register.

The SRAM clock pins are taken off the clock before the tree is built, since
the builder would put them on a tree of their own, balanced only coarsely
against the registers. Afterwards each SRAM clock pin gets a leaf buffer of
its own, a copy of the nearest register leaf on the same parent net, so the
SRAMs are clocked at the registers' depth.

The builder balances the gate tree against the register tree coarsely. Every
``clk`` leaf whose earliest sink leads the clock's latest sink by more than
0.40 ns (``CLOCK_LEAF_WINDOW``) therefore gets a copy of itself in front, as
long as its own latest sink stays behind the clock's, in up to three rounds.
This step and the ``s_axil_aclk`` buffers estimate the clock wires with
Metal4's resistance and capacitance. The kit's clock wire values, near
Metal2's, weigh long clock wires too heavily. On the final layout of 109161c
(``runs/rtl_mends.rst``) they read the spread of the leaves 0.13 ns smaller
than the extraction did, and left the tracker's and the FFT's leaves early,
while the Metal4 estimate followed the extraction leaf by leaf to 0.023 ns
rms. The repairs that follow use the kit's
values.

The constraints are read again once the tree stands, so the port budgets count
from the mean clock arrival at the registers, and setup and hold are repaired
on the propagated clocks at the slow, fast and typical corners. The SRAM data
pins need 0.36, 0.55 and 0.91 ns of hold at the fast, typical and slow
corners, so hold is repaired with a 0.1 ns margin. Before the repair, each SRAM
input that shares its net with logic (the error word feeds both error banks
and the impulse detector) gets a buffer of its own, so that the hold delay
for the macro does not slow the logic.

The tree must keep the skew of ``clk`` over all register and SRAM clock pins
within 0.5 ns and its insertion delay within 3.0 ns at the slow corner, which
``make clock-tree-report`` checks. Half a nanosecond is what the tracker loop
and the SRAM read paths can give up. The report also prints the tracker
loop's clock arrivals over its registers and the skew on its 20 worst paths,
setup at slow and hold at fast, without a limit of its own.
