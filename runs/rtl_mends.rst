Three RTL mends and their layout
================================

Three faults were mended in the RTL after the freeze of release 2.0, and the
mended RTL was laid out at the outline of release 2.0. This record holds the
cause and fix of each, the tests that show them, and the clean-checkout runs
of the mended RTL, the last of which, commit 966357f, is release 2.0.

Offered rate with a short burst between long ones
-------------------------------------------------

Stage 1 took burst b only once stage 2 had finished burst b - 2, which used
the same error bank. With a 64-symbol burst between two 512-symbol ones, each
long burst waited in its burst bank for the whole stage 2 of the long burst
before it, so a long and a short burst took about 2,100 cycles against 1,652
offered at 41 Msym/s.

The two error banks are now one ring of 1,024 words, even words in bank 0 and
odd words in bank 1 (``doc/plan.rst``, section Pipeline and the stall). Each
burst's errors follow those of the burst before, stage 2 frees them a segment
at a time, and stage 1 holds a symbol back only while its error would
overwrite a word that stage 2 has still to read. Stage 2 reads consecutive
words, so its reads alternate between the banks, and an error write that
meets a read of its bank goes in the next cycle.

The runs ``short_between`` (seven long bursts and eight short ones of
channel 7 in each 11,750 cycles) and ``alternating`` (every channel's short
burst right behind its long one) offer 41 Msym/s and fail when more than one
burst's words (517) are carried over to a new burst:

.. list-table:: Bench runs with 64-symbol bursts among 512-symbol ones, 41 Msym/s offered
   :header-rows: 1

   * - Run
     - RTL before the mend (cb1b26a)
     - Mended RTL
   * - ``short_between``, words carried over (limit 517)
     - 3,327, fails
     - 0
   * - ``alternating``, words carried over (limit 517)
     - 2,861, fails
     - 0
   * - ``mixed``, words carried over (limit 517)
     - 0
     - 0
   * - ``workload``, ``FIGURE burst_cycles``
     - 1,153
     - 1,153

The figures are from Verilator builds of the bench at each commit. Sign-off's
bench, coverage and mutant checks (``make bench``, 4 threads) passed on the
mended RTL at commit 4aeb01d: 16 of 16 bench items, coverage 100% of lines
and 99.7% of branches, and both mutant bars.

Hold-back of stage 1 for the ring happens only where stage 2 falls behind
stage 1, in ``workload``: at most 49 issue slots in a burst, and
``FIGURE burst_cycles`` stays 1,153. The records of every run are unchanged.

IRQ events before a core reset
------------------------------

``event_pending`` holds each core event until the AXI4-Lite side samples it,
but the core reset cleared it, so an event in the one or two clk cycles before
the reset took effect was lost. The AXI4-Lite reset alone now clears it. The
unit test ``tests/unit/registers`` places each of the three events one and two
cycles before the effect edge, with that edge on and between ``s_axil_aclk``
edges: 12 of 12 kept, against 3 of 12 on the RTL before the mend.

Read-back against a write in the burst power buffer
---------------------------------------------------

The two-port macro has no conflict handling, and a read-back was granted on
one port with no look at a write of the same word on the other. The grant is
now held off in that cycle, in both directions. The kit's model returns the
old word, so no data check sees the fault. A monitor on the macro's pins in
``tests/unit/sram`` fails on a read of the word that the other port writes:
run ``collide`` (half the read-backs start as a pipeline write of their word)
saw 880 such reads on the RTL before the mend and none after, with 408
meetings on port A and 428 on port B held off.

No top-level run reaches that collision on the old RTL, since only
``readback`` reads back under traffic. The sign-off bench may not bind a
monitor into the design, so the unit test ``ports`` builds the unchanged
testbench with monitors of the two-port macro and the error banks and runs
every bench run, and ``forced_stall`` forces the stall in 30% of cycles so
that it lands on held error writes, which no bench run reaches.

The ECO's pin access
--------------------

The first clean-checkout run of the mended RTL, commit 33306c0 on 8 threads,
stopped in the first ECO round, at the start of its detailed route:

.. code-block:: text

   [WARNING DRT-0215] Pin _206165_/Y not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _121821_

The ECO gave each new or resized cell the stored pin access pattern of a
placed cell of its master and orientation, to spare the router its pin access
over the block. A pattern fits only the track offset of the cell that it came
from, and on the resized ``_206165_`` it put the output's access point outside
its net's guides. Commit 553a775, which marked every touched net for the
incremental global router, stopped in the same place on a copy of that run's
database. Commit 109161c drops the stored patterns, and the route computes pin
access over the block as the detailed-route stage does. On the same copy the
first round then routed its 443 nets, with setup at +0.23 ns at slow after the
route (1,055 s for the round). The flow threads were raised from 8 to 12 for
the clean-checkout run that followed, to shorten the detailed routes and the
fill.

Clean-checkout run of 109161c
-----------------------------

A fresh clone of commit 109161c with ``build/`` linked to an empty folder and
an empty HOME ran ``make signoff`` on 12 threads from 15:30. Every flow stage
ran: the global route ended at 15:57 (setup -0.09 ns, TNS -1.02 ns, hold
+0.10 ns, no overflow), the detailed route at 16:46 (2,917 s with its antenna
rounds), and the filled GDS was written at 18:31. The ECO rounds read:

.. code-block:: text

   first ECO round, before repair    worst slack max -0.47  (slow, 1.12 x RC, routed fill on ground)
   first ECO round, after its route  worst slack max 0.23   min 0.05   tns max 0.00   (1,071 s)
   second ECO round, after its route worst slack max 0.28   min 0.05   tns max 0.00   (721 s)

With the plain first fill of the final layout on ground, setup at slow read
-0.006 ns, and the timing-aware fill kept 4,563 wire rectangles clear.
``make check-floorplan`` passed 61 of 61, ``make stall-slack`` passed at
both corners, and ``make fill-timing`` read +0.076 ns of setup at slow and
+0.051 ns of hold at fast with the final fill on ground. Three own checks
failed:

.. code-block:: text

   FOUR-STATE FAIL: iverilog could not compile the design, see build/four_state/compile.log
   SCAN-SHIFT FAIL: iverilog could not compile the netlist, see build/scan_shift/compile.log
   build/flow/final.v:311757: error: 'clock_delay_037312' has already been declared in this scope.
   CLOCK-TREE FAIL: at slow, clk skew 0.547 ns exceeds 0.500 ns, s_axil_aclk insertion delay 3.041 ns exceeds 3.000 ns

The ECO's clock delay buffers were inserted with one name for the buffer and
its net, and ``insert_buffer`` takes each name as a prefix and appends its own
count. The buffer ``clock_delay_037312`` and the net that another buffer
drives came out with the same name, which the Verilog writer keeps and no
Verilog reader takes (sign-off's extraction also warned that the pin
``clock_delay_037312:10`` was not found). The ECO now gives the buffer and the
net different prefixes. That change has not run.

The clock tree report read ``clk`` from 1.859 ns (tracker registers) to
2.406 ns (the record FIFO's registers) at slow, a skew of 0.547 ns, where the
layout of ea6bce1 read 0.476 ns. The tracker loop's 243 registers spread over
0.298 ns, and its 20 worst setup paths had +0.519 ns or more.

The clock tree stage had balanced the leaves on placement estimates with the
kit's clock wire values. On the same final database, each clk leaf's earliest
sink was measured at slow with the extraction and with estimates (one
OpenROAD session each, 1,977 leaves, scripts kept outside the tree):

.. code-block:: text

   Clock wire model             Skew      Fit to the extraction (slope, rms, worst residuals)
   extraction (final.spef)      0.547 ns  -
   kit's clock wire values      0.418 ns  0.862, 0.052 ns, -0.134 / +0.167 ns
   Metal2 layer values          0.465 ns  0.719, 0.060 ns, -0.168 / +0.196 ns
   Metal3 layer values          0.456 ns  0.943, 0.039 ns, -0.087 / +0.133 ns
   Metal4 layer values          0.520 ns  0.992, 0.023 ns, -0.062 / +0.061 ns

The kit's values, near Metal2's resistance, put the tracker's leaves 0.42 ns
later than the extraction and the record FIFO's 0.26 ns later, so the leaf
delays, with their 0.40 ns window on that estimate, left the tracker and the
FFT's gated leaves early. Replaying the leaf delays on the Metal4 estimate of
this tree, with each delay taken as 0.145 ns of extracted delay, predicts an
extracted skew of about 0.41 ns with 43 leaves delayed. Commit 9a26e5e
estimates the clock wires with Metal4's values for the clock tree stage's two
balancing steps and gives the kit's values back for its repairs.

``s_axil_aclk`` came out at 3.015 to 3.041 ns, a mean 0.865 ns later than
``clk``'s 2.159 ns, though its port buffers are meant to match the two means.
The stage counted them from the delay that the first buffer added (25
buffers: 2.89 ns against clk's 2.34 ns at the clock tree stage). The first
buffer also takes the port's long net off the tree and sharpens its slope, so
it adds less than each further one. Commit 9a26e5e takes the delay of one
buffer from the second. On the final layout the paths between the clocks had
room for the move: setup +2.97 ns from ``clk`` to ``s_axil_aclk`` and +2.08 ns
the other way at slow, hold +0.06 ns from ``clk`` to ``s_axil_aclk`` at fast,
which an earlier ``s_axil_aclk`` widens, and hold +0.22 ns the other way
(read-back addresses into the burst and channel power SRAMs), which it
narrows and the hold repairs of the later stages have to take up.

Sign-off ran beside the own checks, and the run was stopped before sign-off
ended, so no verdict was written. Its gate-level
simulation would have read the same netlist, which Verilog readers refuse.

``make density`` (the target of commit 82b829a, run from a later checkout
with ``DENSITY_GDS`` on that run's ``final_filled.gds``, 3 threads, 890 s)
passed: no marker on the 36 rules that the block decides, and TM2.c, the
global TopMetal2 minimum, left to the chip.

.. code-block:: text

   Layer        Block   Windows             Kit's limits
   Activ       37.47%   34.79 to 38.65%     block 35.00 to 55.00%, windows 25.00 to 65.00%
   GatPoly     17.36%   17.05 to 18.45%     block 15.00% or more
   Metal1      45.08%   43.77 to 45.65%     block 35.00 to 60.00%, windows 25.00 to 75.00%
   Metal2      36.65%   32.11 to 38.14%     block 35.00 to 60.00%, windows 25.00 to 75.00%
   Metal3      38.93%   34.49 to 40.74%     block 35.00 to 60.00%, windows 25.00 to 75.00%
   Metal4      42.54%   35.04 to 44.44%     block 35.00 to 60.00%, windows 25.00 to 75.00%
   Metal5      43.47%   37.30 to 45.57%     block 35.00 to 60.00%, windows 25.00 to 75.00%
   TopMetal1   44.05%   43.59 to 45.02%     block 25.00 to 70.00%
   TopMetal2    0.00%   0.00 to 0.00%       block 25.00 to 70.00%
   LBE          0.00%   -                   block 20.00% at most
   DENSITY PASS: no marker on the 36 rules that the block decides; TM2.c is left to the chip

Metal2 (1.65 points over its block minimum) and Activ (2.47 points) had the
thinnest margins. The windows are the fill step's measure on the deck's
window positions.

Clean-checkout run of 9a26e5e
-----------------------------

A fresh clone of commit 9a26e5e (the ECO's name prefixes of a636c4b and the
clock tree stage of 9a26e5e above) with ``build/`` linked to an empty folder
and an empty HOME ran ``make signoff`` on 12 threads from 19:18. Synthesis,
scan and placement gave the databases of the run of 109161c byte for byte,
and so did the clock tree stage's input. The clock tree stage then read:

.. code-block:: text

   s_axil_aclk mean insertion delay 2.06 ns with 17 buffers of 0.094 ns, clk 2.10 ns
   Leaf delay round 1: latest clk sink 2.423 ns, 26 leaves delayed
   Leaf delay round 2: latest clk sink 2.423 ns, 0 leaves delayed

On the Metal4 estimate the leaves then spread over 0.410 ns. The global route
read setup -0.04 ns, TNS -0.16 ns and hold +0.09 ns with no overflow (-0.09
and -1.02 ns in the run of 109161c), and the detailed route took 1,773 s.
``make clock-tree-report`` on that route's own extraction (a copy of the
database, extracted in a session outside the run) read a ``clk`` skew of
0.460 ns at slow, and ``s_axil_aclk`` at 2.184 to 2.211 ns.

.. code-block:: text

   first ECO round, before repair    worst slack max -0.36  (slow, 1.12 x RC, routed fill on ground)
   first ECO round, after its route  worst slack max 0.24   min 0.05   tns max 0.00   (1,129 s)
   second ECO round, after its route worst slack max 0.33   min 0.05   tns max 0.00   (740 s)

The first round put one clock delay buffer in (``u_impulse_detector.part_cross[15]``),
the second three on the tracker's ``gain_i`` registers. The final database read
+0.37 ns of setup at slow on the flow's extraction. With the plain first fill
on ground the final layout read +0.166 ns, and the timing-aware fill kept
4,665 wire rectangles clear. Sign-off and the own checks then read:

.. code-block:: text

   SIGNOFF PASS bokaro_ina: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-floorplan   61 passed, 0 failed
   four-state        ERROR: scan_out is x at cycle 2 ... FOUR-STATE FAIL
   scan-shift        8 chains (1,235 or 1,236 flops), every bit back unchanged, SCAN-SHIFT PASS
   clock-tree-report clk 1.943 to 2.401 ns, skew 0.458 ns at slow, 0.243 ns at fast; s_axil_aclk 2.188 to 2.215 ns at slow
   stall-slack       setup +1.412 ns at slow, hold +0.354 ns at fast
   fill-timing       setup +0.226 ns at slow, hold +0.058 ns at fast, fill on ground
   density           no marker on the 36 rules that the block decides; TM2.c left to the chip

Every check passed but the four-state simulation. Since the IRQ mend the IRQ
event registers are clocked by clk and cleared by the AXI4-Lite reset alone,
and scan chain 3 ends on ``u_registers.event_pending[0]``. The bench judged
``scan_out`` from the second clk edge of the core reset, one cycle before the
AXI4-Lite reset acts, and read ``scan_out[3]`` unknown there; from the next
cycle on it read every output known. Commit 966357f judges ``scan_out`` once
both resets have acted. On this run's netlist the bench then passed (399
core, 398 AXI4-Lite and 398 scan cycles, no error), and on a copy with that
register's reset pin tied high it failed. Release 2.0 is therefore the
clean-checkout run of 966357f, whose flow inputs are those of 9a26e5e.

The clock tree now reads 0.458 ns of skew where the run of 109161c read
0.547 ns, and ``s_axil_aclk`` 2.198 ns mean against ``clk``'s 2.152 ns. The
tracker loop's 243 registers spread over 0.184 ns at slow (0.298 ns in the
run of 109161c), and the loop's 20 worst setup paths have +0.601 ns or more.
The earliest ``clk`` sinks are now two single capture registers of the SRAM
wrappers (``u_error_bank0.capture_1[17]``, ``u_burst_bank0.capture_0[4]``),
0.02 ns ahead of the next.

Release 2.0: clean-checkout run of 966357f
------------------------------------------

A fresh clone of commit 966357f with ``build/`` linked to an empty folder and
an empty HOME ran ``make signoff`` on 12 threads from 21:42, while the run of
9a26e5e was in its sign-off and a CI run of 41f5e61 ran beside it. Every
database from synthesis through the final one, the final netlist and DEF, and
the filled GDS are those of the run of 9a26e5e byte for byte, but the global
route's database, which differs in 12 bytes of 146.8 MB while its log and
report match and the detailed route built from it is the same. The SPEF and
the unfilled GDS differ only in their date stamps (the SPEF's ``*DATE`` line,
and the GDS's library and structure dates, its other records compared equal).
``make signoff`` ended with status 0:

.. code-block:: text

   SIGNOFF PASS bokaro_ina: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-floorplan   61 passed, 0 failed
   four-state        399 core, 398 AXI4-Lite and 398 scan cycles checked, 0 errors, FOUR-STATE PASS
   scan-shift        8 chains (1,235 or 1,236 flops), every bit back unchanged, SCAN-SHIFT PASS
   clock-tree-report clk 1.943 to 2.401 ns, skew 0.458 ns at slow, 0.243 ns at fast; s_axil_aclk 2.188 to 2.215 ns at slow
   stall-slack       setup +1.412 ns at slow, hold +0.354 ns at fast
   fill-timing       setup +0.226 ns at slow, hold +0.058 ns at fast, fill on ground
   density           no marker on the 36 rules that the block decides; TM2.c left to the chip
   handoff           75 files match, commit 966357f110cd, sign-off PASS

``make release`` on its output then read:

.. code-block:: text

   SIGNOFF PASS bokaro_ina: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Recorded the release run in build/handoff/manifest.json: PASS, sign-off run PASS
   HANDOFF-MANIFEST PASS: 75 files match, commit 966357f110cd, sign-off PASS, release run PASS

The density of the filled GDS as the kit's deck measured it (``make
density``), with the fill step's measure over the 15 windows of 800 um:

.. code-block:: text

    Layer        Block   Windows             Kit's limits
    Activ       37.44%   34.71 to 38.64%     block 35.00 to 55.00%, windows 25.00 to 65.00%
    GatPoly     17.36%   17.05 to 18.44%     block 15.00% or more
    Metal1      45.09%   43.77 to 45.69%     block 35.00 to 60.00%, windows 25.00 to 75.00%
    Metal2      36.65%   32.14 to 38.12%     block 35.00 to 60.00%, windows 25.00 to 75.00%
    Metal3      38.95%   34.33 to 40.73%     block 35.00 to 60.00%, windows 25.00 to 75.00%
    Metal4      42.52%   35.37 to 44.42%     block 35.00 to 60.00%, windows 25.00 to 75.00%
    Metal5      43.47%   37.38 to 45.44%     block 35.00 to 60.00%, windows 25.00 to 75.00%
    TopMetal1   44.05%   43.59 to 45.02%     block 25.00 to 70.00%
    TopMetal2    0.00%   0.00 to 0.00%       block 25.00 to 70.00%
    LBE          0.00%   -                   block 20.00% at most

Metal2 (1.65 points over its block minimum) and Activ (2.44 points) have the
thinnest margins.

Wall time of each stage, written by ``scripts/stage_times.py`` from the run's
logs, before the release run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time, s
     - Peak memory, GB
   * - synthesis
     - 83
     - 1.3
   * - scan insertion
     - 6
     - 0.4
   * - floorplan
     - 3
     - 0.3
   * - power grid
     - 5
     - 0.3
   * - global placement
     - 329
     - 1.1
   * - detailed placement
     - 67
     - 1.0
   * - clock tree
     - 247
     - 1.5
   * - global route
     - 402
     - 2.8
   * - detailed route
     - 1,572
     - 7.3
   * - routed layout: stream
     - 14
     - 0.9
   * - routed layout: first fill
     - 430
     - 1.8
   * - routed layout: timing with the first fill
     - 90
     - 1.5
   * - routed layout: timing-aware fill
     - 368
     - 1.7
   * - first ECO round: extraction without fill
     - 42
     - 1.2
   * - first ECO round: extraction with fill
     - 90
     - 1.5
   * - first ECO round: repair and route
     - 913
     - 8.7
   * - ECO result: stream
     - 13
     - 0.8
   * - ECO result: first fill
     - 392
     - 1.7
   * - ECO result: timing with the first fill
     - 104
     - 1.5
   * - ECO result: timing-aware fill
     - 380
     - 1.7
   * - second ECO round: extraction without fill
     - 44
     - 1.2
   * - second ECO round: extraction with fill
     - 103
     - 1.5
   * - second ECO round: repair and route
     - 645
     - 8.2
   * - final database
     - 119
     - 1.5
   * - final GDS
     - 13
     - 0.8
   * - final layout: first fill
     - 375
     - 1.6
   * - final layout: timing with the first fill
     - 98
     - 1.5
   * - final layout: timing-aware fill
     - 386
     - 1.7
   * - flow stages in all
     - 7,334
     -

After the fill, from the times at which each step's last file was written:

.. code-block:: text

   hand-off done                                    1613 s
   whole run, from its start                        8972 s

The detailed route took 1,572 s (1,773 s in the run of 9a26e5e), the two ECO
rounds with their extractions 1,837 s,
and the three timing-aware fills 2,663 s. The release run took 16 minutes, from 00:12 to 00:28.
