Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases came from a later reading
of the plan. Each fault below has the failing case, its severity, the fix in
the design or the reason for none, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``) and the unit tests under
``tests/unit/``. The status of each run is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 512-symbol burst with a 5-word header needs 517 words in a 512-word
       bank, so symbols or taps are lost.
     - high
     - Each bank has its own header register set, and symbol k is at address
       k. Channel, modulation and length travel with the burst in its slot.
     - ``workload``: 512-symbol bursts of every modulation, records bit-exact
       against the model.
   * - DR-2
     - A read-back waits for an unfrozen SRAM cycle while the stall stays high
       (idle, or record stream held back), so RVALID never rises.
     - high
     - Read-back uses any macro cycle that the pipeline does not use, stalled
       cycles included.
     - ``readback``: every read-back region while idle and while
       ``m_rec_tready`` is held low mid-burst.
   * - DR-3
     - Seven channels of 512-symbol bursts and one of 64-symbol bursts offer
       41 Msym/s, and a common slot boundary gives only 33 Msym/s.
     - high
     - Each stage takes its next burst as soon as its input is complete and
       its bank or page is free.
     - ``mixed``: that mix at 41 Msym/s offered, with its own figure for the
       input backlog.
   * - DR-4
     - Eight channels of 64-symbol bursts arrive every 184 cycles, but a fit
       costs over 327 cycles.
     - medium
     - Bursts under 64 symbols skip Welch and the fit, and a channel is fitted
       once 512 of its symbols have been folded since its last fit.
     - ``lengths``: bursts of 1, 63, 64 and 512 symbols, one channel twice in
       a row, and the fit rule.
   * - DR-5
     - With ``s_axil_aclk`` divided during shift, a mixed chain shifts the
       slower part only half as far.
     - medium
     - The chip bypasses its divider in test mode, so both clocks run at
       40 ns in phase in ``shift``. The integration notes state it.
     - Scan shift simulation through every chain (with the chains, in the
       first full layout pass).
   * - DR-6
     - ``rst_n`` alone falls just before an ``s_axil_aclk`` edge while a
       read-back result is handed over, and the flop that sets RVALID can go
       metastable.
     - medium
     - Each reset is asserted and released through its own domain's
       synchronizer, and the pins bypass them in ``test_mode``.
     - ``resets``: each reset alone and both together, at minimum length, in
       each cycle of a transfer between the two clocks.
   * - DR-7
     - Tracker cycle one with the whole adder and saturation estimates
       9.4 ns with OCV and uncertainty.
     - high
     - Rebuilt sample Booth-encoded and q formed before the loop. The loop
       register holds the two rounded candidate sums, and cycle two selects
       and saturates.
     - Placed timing of the tracker loop at the slow corner, recorded in
       ``runs/``.
   * - DR-8
     - An outline sized from a first synthesis misses 56% once the multiplier
       count and scan flops change the area.
     - medium
     - Starting utilization is taken on the netlist as floorplanned, after
       scan replacement. The outline is fixed at RTL freeze.
     - The CI floorplan check of utilization.
   * - DR-9
     - Macros turned east or west have horizontal Metal4 supply bars parallel
       to horizontal Metal5 straps, so VDD! stays open.
     - medium
     - Only ``u_chan_state`` is turned, with a macro grid that joins its
       Metal4 bars to TopMetal1 by stacked vias. Every other macro gets a VDD
       strap within its VDD! band.
     - The flow's supply check in CI at placement, and the grid and LVS
       checks of the first full pass.
   * - DR-10
     - 1.4 ns after the SRAM clock-to-output shrinks to about 1.05 ns with
       OCV.
     - low
     - DOUT goes only to the wrapper's capture registers, placed at the macro
       pins.
     - Placed and routed timing of every SRAM read path.
   * - DR-11
     - The two-port macro needs B_DLY tied to 1 as well as A_DLY.
     - low
     - A_DLY and B_DLY are tied to 1 in the wrappers.
     - Netlist reading of the wrappers in the trial netlist.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Every channel alternates 512- and 64-symbol bursts. A 64-symbol burst
       that waits in stage 1 for its channel's fit from the burst just ahead
       of it holds every later burst, and the input backs up below
       41 Msym/s.
     - high
     - The wait is removed. A fit's floor takes effect from the fourth burst
       after the fitting burst, which the four slots guarantee has been
       written, and the model applies the same lag.
     - Model self-test of the floor lag, ``lengths`` (fits and lag), and the
       alternating pattern in ``mixed``.
   * - SR-2
     - One capture register per SRAM cannot hold both words in flight when a
       stall begins during back-to-back reads.
     - high
     - Two capture registers per wrapper, both loaded straight from DOUT.
     - ``stalls`` (30% duty on both streams, records identical) and
       ``readback`` during a held record stream.
   * - SR-3
     - After a core reset mid-burst the loader takes symbol words as a
       header and can lose framing for good.
     - high
     - A burst is accepted only when ``tlast`` comes exactly on its last
       symbol. The word after any ``tlast`` is a header.
     - ``framing`` and ``resets``.
   * - SR-4
     - A single rounding constant cannot round ties away from zero for both
       signs of the error.
     - medium
     - Two candidate sums are registered, and the second is taken when it is
       negative.
     - Model self-test of ties at plus and minus 2.5 LSB, and the tracker's
       unit test with directed ties.
   * - SR-5
     - Channel spectra and floors have no defined value after power-up or a
       core reset.
     - medium
     - Spectrum valid and fit valid bits per channel, cleared by core reset.
       The first fold overwrites, no sample is flagged without a valid floor,
       and read-back returns 0 while a bit is clear.
     - ``readback`` and ``resets``, which read every region after a reset.
   * - SR-6
     - Paths between the two clock ports are signed off with no allowance for
       skew between the ports, so a 150 ps skew breaks hold in silicon.
     - medium
     - The integration notes state the largest skew between the two clock
       ports, and the constraints add it to the setup and hold uncertainty of
       every path between the clocks in both modes.
     - Sign-off timing of the inter-clock paths in both modes.

Review of the first full pass
-----------------------------

These cases came from reading the layout, sign-off and run records of the first
clean-checkout run to the GDS.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - The fold sums a channel's segment powers and the fit turns the sum
       into the floor, so the floor grows with the segment count N. The same
       white error fitted from one 512-symbol burst (N = 15) and from eight
       64-symbol bursts (N = 8) gives floors about 2:1. The floor was also
       about a twelfth of the mean error power, so the reset ``IMP_MULT`` of
       0x0400 flagged almost every sample.
     - high
     - The fit divides its final prediction error by 3N/512, the gain of the
       window, both transforms and the segment count, so the floor is in the
       units of a sample's error power P(n). ``IMP_MULT`` resets to 0x0A00,
       10 dB over the floor. This is an RTL change after the freeze.
     - Model self-test (floor units at three powers, 512-symbol against
       64-symbol fits within 1 dB, threshold at T and T + 1, reset value and
       its false-flag rate, segment count of each fit), ``floor_fold``, and
       the Levinson and spectrum-engine unit tests.
   * - RF-2
     - The timing ECO on the routed database stopped in the detailed router
       (DRT-1010 on off-grid jogs at SRAM pins and ports, then 664,859
       violations once those wires were destroyed), so the last hold,
       slew and capacitance misses had no scripted fix.
     - high
     - The wires are extracted in a session of their own, since the
       extractor's rewritten paths caused the off-grid jogs. The ECO repairs
       on the extracted wires at sign-off's 1.12 times RC, estimates the nets
       it changes from their placement, keeps nets that are over the fanout
       limit only by antenna diodes out of its repair, and routes only the
       touched nets. Its antenna rounds compute pin access again. It stands
       in the chain from the detailed route to the final database.
     - The second closure run (``runs/closure_run_2.rst``): the ECO at commit
       23ae5eb took setup from -0.30 ns to 0.00 ns at 1.12 times RC, routed
       its 20 nets to no violations with no antenna left, and sign-off read
       its output at +0.011 ns.
   * - RF-3
     - CI took 23 to 25 minutes against the 20 aimed at.
     - medium
     - The sign-off group runs beside the flow to global placement, with
       pinned thread counts, and the placed-database checks run two at a time.
     - ``runs/ci_time.rst``.
   * - RF-4
     - The layout picture was one flat colour of fill and cells.
     - low
     - The picture draws the SRAMs with their pin edges, the cell area, the
       TopMetal1 straps and the pins.
     - ``make image`` on the closure run.
   * - RF-5
     - In ``func`` the scan pins had the south edge's 7.7 ns at the 8.51 ns
       period of ``clk``, which left 0.22 ns after uncertainty and the scan
       pin's setup time. The clock tree stage missed setup by 0.29 ns and
       hold by 0.26 ns on a chain's first flops.
     - medium
     - The scan pins take the burst stream's 3.4 ns in ``func``. They keep
       7.7 ns in ``shift``.
     - Sign-off timing of the closure run in both modes.
