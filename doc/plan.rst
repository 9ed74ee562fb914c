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
     - Maps each decided point to 16-bit I and Q and filters it through the
       four taps in transposed form. ``REMOD_MULTIPLIERS`` complex 16 x 16
       multipliers (2 to 4) share the four taps over the two cycles of a
       symbol
     - burst banks (read)
   * - tracker
     - Forms g times the rebuilt sample, subtracts it from the received sample
       into the 16-bit error, updates g and writes the error bank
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
     - 16-bit complex error, ping-pong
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
when it is negative. The error bank holds e(n) at address n (I in bits 15:0).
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
pipeline. Slot s uses burst bank and error bank s mod 2 and burst power page
s, and carries the burst's header fields and stage 1 results to stage 3.

Stage 1 takes the next burst when its burst bank is full, its slot is free and
its error bank has been read by stage 2. Because slot s last held burst b - 4,
every fit of a burst numbered b - 4 or less has been written when burst b
enters stage 1. The fit's floor is queued in the slot that made it, and is
applied to the channel's floor in use when the slot is taken again, which
gives the fixed lag of the impulse detector without a wait.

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

.. list-table::
   :header-rows: 1

   * - Burst length
     - Stage 1 cycles
     - Stage 2 FFT cycles
     - Sustained rate
   * - 512
     - 1,024 + overhead
     - 960 + 64 when a fit is due
     - one burst per 1,200 cycles
   * - 64
     - 128 + overhead
     - 64
     - set by stage 1 and stage 3

The target is one 512-symbol burst per 1,200 cycles, which is about 50 Msym/s
against the 41 Msym/s offered by eight 5.12 Msym/s channels. The bench measures
it as ``FIGURE burst_cycles``, the mean number of cycles between the last beats
of successive records over the last 16 of 24 back-to-back 512-symbol bursts.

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
     - one register feeds every tap multiplier, and each multiplier has its
       own tap register
   * - Stall
     - one cycle to every clock-gate enable and SRAM wrapper
     - registered ``stall_q``, buffered by the flow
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
give, the ECO puts one or two buffers between its clock pin and its leaf. The
tracker's loop registers hang on copies of one clock gate whose leaves arrive
up to 0.35 ns apart, which is what these buffers balance. A buffer is kept
only where the register's hold slack stays above 0.05 ns and its clock arrives
no later than 0.47 ns after the earliest register's at slow, which keeps the
clock tree within its 0.5 ns skew limit.

Stage cycles
------------

Measured in the unit tests and the testbench on the RTL:

.. list-table::
   :header-rows: 1

   * - Stage
     - 512-symbol burst
   * - Stage 1
     - 1,024 cycles of symbols and about 30 of overhead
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

The block maps to about 80,000 logic cells of the kit (buffers and ties not
counted), against the requirements' estimate of about 33,000. The count by unit
comes from ``make synth-units``, which synthesizes the frozen RTL with each
unit, and each part of the spectrum engine, kept as a module of its own, and
counts the mapped cells of each (``build/flow/units/reports/synth_units.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - What makes it large
   * - FFT
     - 19,527
     - 2,608
     - six butterfly stages with their delay lines, two complex twiddle
       multipliers
   * - Levinson
     - 15,089
     - 1,011
     - complex multiply-accumulate with 35-bit sums, divider, coefficient and
       reflection stores
   * - Welch
     - 6,483
     - 295
     - Hann window products, power squares, 32-bit sums
   * - Spectrum fold
     - 4,380
     - 655
     - spectrum sums and the normalized fit input
   * - Remodulator
     - 15,034
     - 634
     - two complex 16 x 16 multipliers and the four taps
   * - Tracker
     - 11,252
     - 243
     - complex 16 x 16 multiply of gain and rebuilt sample, the gain update
   * - Pipeline control
     - 5,481
     - 1,643
     - four burst slots, each with its floor, gain, error energy and run
       records
   * - Impulse detector
     - 4,531
     - 437
     - error power and run records
   * - Record
     - 3,744
     - 1,241
     - FIFO of two 11-beat records
   * - Registers, loader, SRAM wrappers and the rest
     - 6,847
     - 1,454
     - AXI4-Lite slave, header registers, SRAM capture registers
   * - Sum of the units
     - 92,368
     - 10,221
     -
   * - Flat netlist, clean run of 8ddf54f
     - 80,227
     - 10,016
     - as the flow synthesizes it

The flat netlist that the flow builds is 13% smaller than the sum of the
units, which were mapped without optimization across their ports. The planned
size is therefore about 80,000 logic cells with 10,000 flops, and the units'
shares are taken from the per-unit run.

The estimate was low because it put the remodulator's multipliers first, and
at two multipliers the remodulator is only 16% of the cells. The spectrum
engine is half of the block. Its FFT and Levinson units hold three of the six
complex 16 x 16 multipliers (with the remodulator's two and the tracker's one),
and it also has the butterflies' adders, the divider and the Welch unit's
window and power products. About 10,000 flops come on top, all scan flops,
most of them in the FFT's delay lines, the burst slots and the record FIFO.

Floorplan
---------

The outline is a 1.5:1 rectangle whose starting utilization is 56%: the area
of the netlist as floorplanned (after scan-flop replacement and before any
repair) plus the SRAMs, over the core area. The RTL is frozen at commit
2a4f708 with ``REMOD_MULTIPLIERS`` = 2, and the outline is fixed with it
(``CORE_SIZE`` in the flow settings). The frozen netlist has 80,227 logic
cells (no buffers and no ties) at synthesis. As floorplanned its cells take
1,350,935 um\ :sup:`2` and the SRAMs 544,355 um\ :sup:`2`, so the core is
2,253.12 x 1,500.66 um. With margins of 10.08 um (x) and 11.34 um (y), the die
is 2,273.28 x 1,523.34 um (3.463 mm\ :sup:`2`).

Data flows west to east. The north row holds ``u_burst_bank0``,
``u_error_bank0`` and ``u_burst_power`` in R0 with their pins facing south.
The south row, mirrored (MX) so that its pins face north, holds
``u_burst_bank1``, ``u_error_bank1`` and ``u_chan_power``. Each ping-pong pair
sits opposite itself across the band. ``u_chan_state`` stands at the east edge,
turned so that its pins face west, below the north row. The burst stream pins
are on the west edge of the band, the record stream pins on the east edge south
of ``u_chan_state``, and the AXI4-Lite, scan, clock and reset pins on the south
edge east of ``u_chan_power``. Macro halos and channels are 40 um wide and kept
free of cells.

The grid has Metal1 rails, TopMetal1 straps over the block (the block's supply
pins) and Metal5 straps over the upright SRAMs at a 30 um pair pitch, so that a
VDD strap always crosses the 38.8 um VDD! band at each macro's pin edge. The
turned ``u_chan_state`` has horizontal Metal4 bars, so the core's TopMetal1
straps are offset to cross its VDD! band and join the bars by stacked vias.
Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq``), replaced in the netlist
before the floorplan. The flow stitches eight chains after global placement,
when every flop has a place. The flops are shared out so that the chains differ
by at most one flop (1,251 or 1,252 each). Each chain starts and ends on the
free flop nearest its scan pins. The scan pins take the south edge's 7.7 ns
in ``shift``. In ``func`` they carry no data but are still timed against
``clk`` at 8.51 ns, where 7.7 ns would leave 0.22 ns after the uncertainty and
the scan pin's setup time (0.34 ns at slow), less than the skew between a
chain's first flop and the clock's mean arrival. They take the 3.4 ns of the
burst stream there instead. The last flop of a chain has a reset, so no scan output is
unknown after reset. The other flops of ``clk`` are cut into eight strips from
west to east, and each strip is walked in ten columns, upward in one and
downward in the next. The ten columns come from the strip's
size: a strip of about 280 um by 1,500 um with 1,250 flops gives the shortest
walk with about nine columns.

The 82 flops of ``s_axil_aclk`` lead chain 7, followed by a lockup latch
(``sg13g2_dllrq_1``, open while ``s_axil_aclk`` is low) before its ``clk``
flops, so the chain can shift across the two trees whatever their skew. Each
reset synchronizer's two stages are neighbours in a chain, with the first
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
up to that of ``clk`` at the slow corner.

Each clock gate is split by location before the tree is built. Its sinks are
halved along the wider side of their box until each group holds at most 64
sinks, and each group gets its own copy of the gate at its centre, with the
same clock, enable and test enable. A single gate for a whole unit (2,596
sinks in the FFT) would sit about 1.7 ns of subtree above its registers, which
the enable paths cannot give up. The 16 gates of the RTL become 198 copies.

The SRAM clock pins are taken off the clock before the tree is built, since
the builder would put them on a tree of their own, balanced only coarsely
against the registers. Afterwards each SRAM clock pin gets a leaf buffer of
its own, a copy of the nearest register leaf on the same parent net, so the
SRAMs are clocked at the registers' depth.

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
and the SRAM read paths can give up.
