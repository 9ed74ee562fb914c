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
       its bank, page or slot is free. The two error banks form one ring of
       1,024 words, so a long burst behind a short one waits only for the
       words that it overwrites, not for the whole stage 2 of the burst two
       ahead of it.
     - ``mixed`` (that mix) and ``short_between`` (seven long bursts and
       eight short ones of channel 7, each short one between two long ones)
       at 41 Msym/s offered, each with its figure and limit for the input
       backlog.
   * - DR-4
     - Eight channels of 64-symbol bursts arrive every 184 cycles, but a fit
       costs over 327 cycles.
     - medium
     - Bursts under 64 symbols skip Welch and the fit, and a channel is fitted
       once 512 of its symbols have been folded since its last fit. This does
       not sustain the case: stage 2 takes 192 cycles for a 64-symbol burst
       back to back, and more while fits are due (plan, section Throughput),
       so 64-symbol bursts from every channel at 41 Msym/s are not kept up
       with. The requirements' rate is stated for 512-symbol bursts, which are
       sustained.
     - ``lengths``: bursts of 1, 63, 64 and 512 symbols, one channel twice in
       a row, and the fit rule. No run offers 64-symbol bursts alone at
       41 Msym/s.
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
     - Model self-test of the floor lag, ``lengths`` (fits and lag), and
       ``alternating`` (every channel's 64-symbol burst right behind its
       512-symbol one, at 41 Msym/s offered, with its figure and limit for
       the input backlog).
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
       touched nets, with pin access computed over the block. It stands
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

Review of the derivative plan
-----------------------------

These cases came from a reading of the plan for release 2.0 (compact
remodulator, smaller outline) by a reader who had the requirements, the plan
and the released specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - Flops are about half the cell area (10,016 scan flops of 63.5
       um\ :sup:`2`) and the compact remodulator removes logic cells only,
       so 9,000 cells at 10.2 um\ :sup:`2` shrink the die by under 5%, not a
       tenth.
     - medium
     - The plan states about 5%. Release 2.0 is decided on the floorplanned
       area of the trial synthesis, and further gain is sought in the
       spectrum engine.
     - Trial synthesis and floorplan of each rewrite and of the frozen RTL
       (``doc/plan.rst``, sections Size and Floorplan): 72,546 logic cells
       against 80,268, cells as floorplanned 1,276,075 against 1,354,807
       um\ :sup:`2` (5.8% less), die 3.327 against 3.463 mm\ :sup:`2` (3.9%
       less).
   * - D-2
     - Sharing the tracker's two rounding adders would put a 19-bit increment
       ahead of saturation in loop cycle two, about 1.2 ns in a loop that met
       setup by 0.006 ns with fill, and no exact test sees the loss.
     - medium
     - Logic duplicated for timing is named in the plan and kept. Every
       rewrite is timed at placement before it lands.
     - ``rtl/tracker.sv`` is unchanged since release 1.1. Placed setup by
       unit (``make unit-slack``) for the remodulator at the release 1.1
       outline and for the frozen RTL at the release 2.0 outline, in
       ``doc/plan.rst``, section Size.
   * - D-3
     - A rewrite of 2,000 cells after the outline is set drops the starting
       utilization to about 55.4%, outside the floorplan check's 0.5 points.
     - low
     - The rewrite list is closed, then the outline is set once from the flat
       synthesis of the frozen RTL.
     - ``make check-floorplan`` on the frozen RTL (commit f30a5aa) at its
       outline and in the clean-checkout run of commit ea6bce1: 61 passed,
       starting utilization 56.07%.
   * - D-4
     - A lock with the derivative's smaller die-area goal fails the lock check
       and the goal of a checkout of release 1.1.
     - low
     - The locked goal stays at release 1.1's 3,463,000 um\ :sup:`2`, and the
       configuration of release 2.0 adds its own goal of 3,327,000
       um\ :sup:`2`.
     - ``signoff lock`` passes in checkouts of commits 364beb5, f30a5aa and
       84b0edb. Sign-off's goals check passed 3 of 3 on the layout of
       ea6bce1 (the die under both 3,463,000 and 3,327,000 um\ :sup:`2`),
       and on release 1.1's layout in its release run.

Review of the compact remodulator
---------------------------------

These cases came from a reading of the plan's remodulator section, as written
for release 2.0, by a reader who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - With symbols two cycles apart the scaled I part and ``received`` are
       rewritten one cycle after ``rhat_valid``. A consumer that read
       ``rhat`` in its second cycle would mix the I part of symbol n + 1
       with the Q part of symbol n.
     - high
     - None in the RTL. The tracker registers ``rhat`` and ``received`` in
       the cycle of ``rhat_valid``, and the plan now says that both are
       complete in that cycle only.
     - The testbench's records, bit for bit against the model, with symbols
       two cycles apart in every burst.
   * - RM-2
     - A burst whose first symbol follows the last symbol of the previous
       one by two cycles has its S loaded before the previous symbol's Q
       part is scaled (256-QAM then QPSK: 86,895 for 9,420).
     - high
     - The modulation code moves with the unscaled sum (commit 225bee5). The
       first RTL, commit e28d987, had this fault, although stage 1 never
       starts a burst so early.
     - Remodulator unit test, runs ``overlap``, ``overlap_stall30`` and
       ``offset0`` to ``offset7`` (next burst two cycles after the last
       symbol), and mutant ``scale_code_early``, which those runs catch.
   * - RM-3
     - The stored level has no zero code, so the partial sums cannot be
       flushed between bursts, and with two tap units the old burst's last
       writes land on the same edge as the new burst's load.
     - medium
     - Each tap unit adds zero in place of the partial sum under a burst's
       first symbol, in whichever cycle it reads it.
     - Unit test runs ``overlap`` and ``overlap_stall30``, and the mutant
       that drops the clear.
   * - RM-4
     - The order of the tap updates was ambiguous: chaining the units within
       a cycle, or pairing taps {0, 2} and {1, 3}, gives a direct form that
       is wrong, and a free-running phase would scale one part twice after a
       stall.
     - medium
     - The plan states that a unit adds the partial sum registered for the
       previous symbol, lower taps come first, and the cycle flags are
       pipeline registers that the stall freezes.
     - Unit test with 2, 3 and 4 tap units, runs ``offset0`` to ``offset7``
       and ``sweep`` (a stall in every cycle of a symbol), and the mutants
       that put the state registers or the clock gate out of the stall.
   * - RM-5
     - An unsigned S would make the scaling unsigned (a sum of -1 with S of
       628 gives 32,767 for 0).
     - low
     - The plan states that S is a positive 14-bit operand against the
       signed sum.
     - Mutant ``scale_unsigned``, caught by the unit test.
   * - RM-6
     - The size section, the stage 1 overhead, the timing budgets and the
       outline still described release 1.1.
     - low
     - All four were written again for release 2.0.
     - ``doc/plan.rst``.

Review of the error store
-------------------------

These cases came from a reading of the plan's pipeline section, written when
the two error banks became one ring of 1,024 words, by a reader who had the
requirements, the plan and the RTL. The reader ran the bench with a checker of
every error word's ring position and with cases of its own, which are not kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EQ-1
     - Groups of one 512-symbol burst and two 64-symbol bursts of other
       channels, paced at 41 Msym/s (one group every 1,836 cycles), fall
       behind: in the review's simulation a group took 2,048 cycles. A long
       burst holds its slot for about 2,900 cycles from entering stage 1 to
       its record, so the burst four behind it waits, and the long burst can
       load only once the short burst ahead of it has left its burst bank.
       The RTL before the error store changed fails the same way.
     - high
     - None in this design. More slots than burst power pages would change
       the fixed floor lag of the impulse detector and so the records, and a
       loader that writes behind stage 1's reads is a new unit. The case is
       an open item in the README.
     - No run. ``short_between`` and ``alternating`` cover one short burst
       between long ones.
   * - EQ-2
     - 64-symbol bursts from every channel at 41 Msym/s (one every 184
       cycles) back up, because stage 2 takes 192 cycles a burst back to
       back and stage 3 more while fits are due. The review also saw 96- and
       128-symbol bursts fall behind. The plan's Throughput table gave stage
       2 as 64 cycles for such a burst.
     - medium
     - The Throughput section gives each stage's bound and the 64-symbol
       rate, and states that this load is not sustained. The requirements'
       rate is stated for 512-symbol bursts.
     - Plan, section Throughput. No run offers short bursts alone at
       41 Msym/s.
   * - EQ-3
     - Ring position p counts modulo 2,048, so "address p >> 1" reaches
       1,023 in a 512-word bank.
     - low
     - The plan gives address (p mod 1,024) >> 1, as the RTL does.
     - ``doc/plan.rst``.
   * - EQ-4
     - No bench run raises the stall while an error write is held or while
       stage 2 reads the error store, so the write delay is never seen
       stalled.
     - low
     - The design is unchanged. A unit test forces the stall in 30% of
       cycles, and the records stay exact.
     - Unit test ``forced_stall``: seven bench runs with the stall forced at
       random, each failing unless a stall meets a held write, and the
       monitors of unit test ``ports``.
