Bokaro-INA interface
====================

This document gives everything that is seen at the ports and registers of
Bokaro-INA, so that you can verify the block from it. Numerics are in the
design plan, section Numerics.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
   * - ``clk``
     - in
     - 1
     - 
     - south
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
   * - ``s_axil_aclk``
     - in
     - 1
     - 
     - south
   * - ``s_axil_aresetn``
     - in
     - 1
     - asynchronous
     - south
   * - ``s_burst_tdata``
     - in
     - 32
     - ``clk``
     - west
   * - ``s_burst_tvalid``, ``s_burst_tlast``
     - in
     - 1
     - ``clk``
     - west
   * - ``s_burst_tready``
     - out
     - 1
     - ``clk``
     - west
   * - ``m_rec_tdata``
     - out
     - 64
     - ``clk``
     - east
   * - ``m_rec_tvalid``, ``m_rec_tlast``
     - out
     - 1
     - ``clk``
     - east
   * - ``m_rec_tready``
     - in
     - 1
     - ``clk``
     - east
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 13
     - ``s_axil_aclk``
     - south
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``s_axil_aclk``
     - south
   * - ``s_axil_wdata``
     - in
     - 32
     - ``s_axil_aclk``
     - south
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``s_axil_aclk``
     - south
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``s_axil_aclk``
     - south
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``s_axil_aclk``
     - south
   * - ``s_axil_rdata``
     - out
     - 32
     - ``s_axil_aclk``
     - south
   * - ``irq``
     - out
     - 1
     - ``s_axil_aclk``
     - south
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - held at 0 in ``func``
     - south
   * - ``scan_in``
     - in
     - 8
     - ``clk`` in ``shift``
     - south
   * - ``scan_out``
     - out
     - 8
     - ``clk`` in ``shift``
     - south

``s_axil_aclk`` must be ``clk`` divided by 2 with rising edges aligned, as the
integration notes state. Both streams follow AXI4-Stream rules: a beat moves on
a rising ``clk`` edge where valid and ready are both high, and a valid beat
holds its data until it moves.

Burst stream
------------

A burst is a header of five words followed by one word per symbol. The last
symbol word carries ``s_burst_tlast``.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Field
     - Legal values
   * - 2:0
     - channel
     - 0 to 7
   * - 7:3
     - reserved
     - 0
   * - 10:8
     - modulation
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - 15:11
     - reserved
     - 0
   * - 25:16
     - length in symbols
     - 1 to 512
   * - 27:26
     - reserved
     - 0
   * - 31:28
     - header mark
     - 0xB

Header words 1 to 4 are the taps h\ :sub:`0` to h\ :sub:`3`, each with I in
bits 15:0 and Q in bits 31:16, signed with 14 fraction bits.

.. list-table:: Symbol word
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - received I, signed
   * - 23:12
     - received Q, signed
   * - 27:24
     - decided point, I level index
   * - 31:28
     - decided point, Q level index

A burst is accepted only when ``tlast`` comes exactly on its last symbol word
(symbol L - 1 for length L). The burst is dropped and counted in
``DROP_COUNT`` when word 0 breaks any rule in the table, when ``tlast`` comes
on a header word or on an earlier symbol, or when the last symbol word has no
``tlast``. A dropped burst is consumed up to and including the next word with
``tlast``. The word after any ``tlast`` is always taken as a header, so the
loader finds the framing again after a reset or a cut burst. A header word that carries
``tlast`` is dropped on its own, and the next word is a header. A dropped burst
gets no number, no record and no effect on any channel. Discarding a dropped
burst does not depend on ``CTRL.ENABLE``.

``s_burst_tready`` is high while a burst is in progress or being discarded,
and between bursts while the loader has a free bank and ``CTRL.ENABLE`` is 1.
It is low while the core is in reset. Each accepted burst is numbered from 0
in arrival order after a core reset, and this number (modulo 256) is the
record's sequence field.

Record stream
-------------

Every accepted burst gives one record of 11 beats in arrival order. Beat 10
carries ``m_rec_tlast``. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 9:0
     - length in symbols
   * - 0
     - 12:10
     - channel
   * - 0
     - 15:13
     - modulation
   * - 0
     - 16
     - floor valid (the impulse detector had a valid floor)
   * - 0
     - 17
     - model valid (the channel has a fit after this burst)
   * - 0
     - 18
     - fitted (this burst's fold made a fit)
   * - 0
     - 31:24
     - sequence number modulo 256
   * - 0
     - 63:32
     - model floor F of the channel's latest fit, in units of P(n), 0 when
       not valid
   * - 1
     - 15:0, 31:16
     - final tracker gain g, I and Q
   * - 1
     - 63:32
     - error energy EE
   * - 2
     - 31:0
     - floor F in use by the impulse detector, in units of P(n), 0 when not
       valid
   * - 2
     - 40:32
     - number of runs (0 to 256)
   * - 2
     - 57:48
     - number of flagged samples
   * - 3 to 6
     - 31:0 and 63:32
     - runs 0 to 7, two a beat, lower half first. Each run has its start index
       in bits 8:0 and its length in bits 25:16 of its half, and is 0 when
       absent
   * - 7 to 10
     - 31:0 and 63:32
     - coefficients a(1) to a(8) of the channel's latest fit, two a beat,
       lower half first, each with I in the low 16 bits. All 0 when not valid

The model fields are those after the burst's own fold, so a burst that makes a
fit reports that fit.

Every floor that the block shows (beat 0 bits 63:32, beat 2 bits 31:0 and
channel state word 0) is the floor F of the design plan. F is in the units of
the error power P(n) = eI(n)\ :sup:`2` + eQ(n)\ :sup:`2`, whatever the number
of segments in the fit, so for white error it is close to the mean P(n), and
a sample is flagged when its P(n) exceeds ``IMP_MULT`` / 256 times F.

Registers
---------

The AXI4-Lite port has 13-bit byte addresses and 32-bit data. Only the word
address (bits 12:2) is decoded. ``s_axil_wstrb`` is ignored, and every write
updates the whole register. Every response is OKAY. A write and a read are
served independently, and each channel takes one transfer at a time: the
write address and data are accepted together once both are valid, and the
response must be taken before the next write is accepted. A write lands at
the edge on which its address and data are accepted. Reserved and unused
addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x494E4101
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - bit 0 ENABLE: the loader accepts new headers
   * - 0x008
     - TRACK_STEP
     - RW
     - 0x6
     - bits 3:0 tracker step s
   * - 0x00C
     - IMP_MULT
     - RW
     - 0x0A00
     - bits 15:0 impulse threshold multiple of the floor, unsigned with 8
       fraction bits (0 to 255.996). The reset value 10.0 sets the threshold
       10 dB over the floor
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 stage 1 busy, bit 1 stage 2 busy, bit 2 stage 3 busy, also
       while its record waits for room in the FIFO, bit 3 a complete burst
       waits in a bank, bit 4 stall, bits 12:8 beats in the record FIFO
   * - 0x014
     - BURST_COUNT
     - RO
     - 0
     - accepted bursts, wraps
   * - 0x018
     - DROP_COUNT
     - RO
     - 0
     - dropped bursts, wraps
   * - 0x01C
     - RECORD_COUNT
     - RO
     - 0
     - records whose last beat has left, wraps
   * - 0x020
     - FIT_COUNT
     - RO
     - 0
     - fits made, wraps
   * - 0x024
     - CHAN_VALID
     - RO
     - 0
     - bits 7:0 fit valid, bits 15:8 spectrum valid, by channel
   * - 0x028
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 record sent (its last beat has left), bit 1 burst dropped, bit 2
       fit made
   * - 0x02C
     - IRQ_ENABLE
     - RW
     - 0
     - enables for the IRQ_STATUS bits
   * - 0x800 to 0xFFC
     - CHAN_POWER
     - RO
     - 
     - S(k) of channel c at 0x800 + 4 x (64c + k), 0 while the channel's
       spectrum valid bit is clear
   * - 0x1000 to 0x13FC
     - CHAN_STATE
     - RO
     - 
     - channel c word w at 0x1000 + 4 x (32c + w), 0 while the channel's fit
       valid bit is clear
   * - 0x1400 to 0x17FC
     - BURST_POWER
     - RO
     - 
     - page p bin k at 0x1400 + 4 x (64p + k). Page p holds B(k) of the
       latest burst of 64 or more symbols numbered p modulo 4, and running
       sums while the Welch unit works on it (its first segment overwrites
       the page)

Each register keeps only its defined bits, and the other bits read 0. While
the block is idle with every record sent, STATUS reads 0x10, because the stall
is raised when no burst is ready.

``irq`` is high while any IRQ_STATUS bit and its enable are both set. The
counters and status are core-domain values, and read 0 while the core is in
reset. A counter shows an event one ``clk`` cycle after the transfer that
makes it (a burst's last word, the word at which a burst is dropped, a
record's last beat), and IRQ_STATUS within three. A fit is shown before its
record's last beat leaves.

.. list-table:: Channel state words
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - floor F of the latest fit, in units of P(n)
   * - 1 to 8
     - a(1) to a(8), I in bits 15:0 and Q in bits 31:16
   * - 9 to 16
     - k(1) to k(8), I in bits 15:0 and Q in bits 31:16
   * - 17
     - sh in bits 5:0 (signed), r(0) in bits 31:16
   * - 18 to 31
     - not written, read as 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write and a burst entering stage 1 in the same cycle
     - The burst takes the value that the register holds before the write
       lands. TRACK_STEP and IMP_MULT are taken when a burst enters stage 1 and
       held for the whole burst.
   * - CTRL.ENABLE cleared during a burst
     - The burst completes, and no further header is accepted.
   * - Read-back of a store while the pipeline uses it
     - The pipeline has the macro first. The read-back waits for a cycle that
       the pipeline does not use, stalled cycles included, and in BURST_POWER
       also for a cycle in which the other port does not write the same word.
       It then returns the word as it stands at that cycle. The order between
       a read-back and a pipeline write of the same word is free. With the
       pipeline at full rate a read-back waits at most 962 clk cycles in
       BURST_POWER, 130 in CHAN_POWER and 29 in CHAN_STATE.
   * - Read-back while the record stream is held back or the block is idle
     - Completes, because stalled cycles leave the macros to read-back.
   * - Write of 1 to an IRQ_STATUS bit, or a read of it, and a new event of
       that bit in the same cycle
     - The event is kept and the bit stays set. A read returns the bit before
       or after the event.
   * - Write and read of the same register at once
     - The order is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - loader, all stages and slots, the record FIFO (a record partly sent is
       cut without ``tlast``), channel valid bits and counts, floors in use,
       core counters, ``stall``
     - register settings, IRQ_STATUS, SRAM contents (hidden by the valid bits)
   * - ``s_axil_aresetn``
     - 4 ``s_axil_aclk`` cycles
     - register settings to their reset values, IRQ_STATUS, IRQ_ENABLE,
       ``irq``, the AXI4-Lite handshakes
     - everything in the core
   * - both
     - the longer of the two
     - everything above
     - SRAM contents

Each reset takes effect at the second rising edge of its own clock after its
pin falls, and ends at the second rising edge after the pin rises. Between those
edges the logic behind it is in reset and its ports accept nothing:
``s_burst_tready`` and ``m_rec_tvalid`` are low during a core reset, and the
AXI4-Lite ready and valid outputs are low during an AXI4-Lite reset. A transfer
that completes before the reset takes effect is kept. A transfer on the edge
at which a reset takes effect is not kept, and its IRQ_STATUS event may be
lost. An event while the AXI4-Lite reset is in effect is lost. A read-back of
a store issued during a core reset, or waiting when it takes effect,
completes with data 0. An AXI4-Lite reset abandons any transfer in progress.
The first transfer after a reset ends may come in the next cycle. In
``test_mode`` both pins act directly, without the synchronizers.
