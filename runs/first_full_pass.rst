First full pass to GDS
======================

The netlist of commit 2c0bf5b (81,621 logic cells, REMOD_MULTIPLIERS = 2) went
through every stage of commit 5549602 in ``build/flow`` on 8 threads:
stitching, clock tree, global route with repair, antenna diodes and fill,
detailed route, the final database and views, and the GDS. The whole sign-off
then ran on it, in both modes at the slow, typical and fast corners. The run
was incremental, not from a clean checkout. One change was made by hand
between the stages: the stitch had given the lockup latch's tie cell and its
net the same name (``scan_lockup_tie_7``), which Verilog does not allow, so the
net was renamed in the routed database before the final stage. Later commits
name the net ``scan_lockup_high_7``.

Stages
------

=====================  =========  =========  ==========  =================================================
Stage                  WNS (ns)   TNS (ns)   Hold (ns)   Notes
=====================  =========  =========  ==========  =================================================
detailed placement     -1.79      -95.5      -0.60       ideal clocks, chains stitched (8 x 1,251 flops)
clock tree             -1.08      -26.2      0.05        198 gate copies, 1,015 hold buffers
global route           -1.41      -42.1      -0.09       no overflow, 179 diodes, 65 hold endpoints left
final, extracted       -0.81      -54.5      -0.27       RCX parasitics, flow constraints
=====================  =========  =========  ==========  =================================================

Global route used 60.4% of Metal2, 54.6% of Metal3, 26.2% of Metal4 and 14.4%
of Metal5, with 6.74 m of wire and no overflow. Detailed routing took 66
minutes and reached no violations after eight iterations (24,309, 5,853,
4,979, 115, 5, 4, 4, 0). It left 29 nets over the antenna ratio, since this
version repaired antennas only at global route. The final database holds
106,764 cells besides fill (2,891 clock buffers, 1,080 delay cells, 179
diodes) and the seven SRAMs.

The clock tree had a mean insertion delay of 2.71 ns at the slow corner on
``clk`` (2.13 to 2.94 ns over the registers) and 0.43 ns on ``s_axil_aclk``,
which the tree builder does not balance against ``clk``. Many of the 1,015
hold buffers cover that gap. The earlier version with one clock gate per unit
put the gates 1.7 ns ahead of their registers (the FFT's gate fed 2,596
sinks), which cost the enable paths up to 2.1 ns of skew. Splitting each gate
into copies of at most 64 sinks removed those paths from the worst list.

Sign-off
--------

``signoff run`` on this database (``build/signoff/pass1``, commit 5549602 with
the sign-off configuration of the next commit):

.. code-block:: text

   PASS  bench, coverage, size, design, lock, sdc, constrained, exceptions
   pass  crossings, placement, equiv, parasitics, grid, corners, clocks, lvs, routing, power, ir
   OPEN  antenna      29 nets over the ratio (ratio up to 377.79, at most 200)
   OPEN  electrical   fanout 16 on ten gated-subtree roots; 12 slew pins (u_chan_state A_DIN[16] 0.80 ns,
                      at most 0.60); 2 capacitance pins; 110 ports without a buffer
   OPEN  slack        setup/func/slow -4.67 ns (scan_in[0] to the first flop of its chain),
                      hold/func/fast -0.13 ns (u_tracker.error[15] to u_error_bank1 A_DIN[15]),
                      output_setup/shift/slow -1.88 ns (rst_n to s_burst_tready through the test bypass)
   OPEN  structure    the lockup latch, the constant AXI4-Lite responses and 24 unread inputs,
                      listed under [[allow]] since (passes with them)

The checks marked "pass" passed, and failed only because their pending rows
were still in place. Gate-level simulation, run apart on the same files,
passed on the synthesized and the final netlist, and so did the SRAM macro
checks. DRC had not finished when this record was written.

The project's own checks on the same database:

- ``make scan-shift``: passes, every chain of 1,251 flops shifts 2,502 bits
  back unchanged (876 s);
- ``make stall-slack``: 361 endpoints, setup -0.022 ns at slow
  (``u_chan_power`` A_MEN), hold +0.36 ns at fast;
- ``make clock-tree-report``: ``clk`` skew 0.87 ns and insertion delay 1.90
  to 2.77 ns at slow, against limits of 0.5 and 3.0 ns;
- ``make four-state`` on the final netlist: fails with 2,394 unknown
  output bits over 400 cycles after reset. The 20 that it prints are all scan
  outputs, whose chains ended on flops without a reset, and the rest were not
  printed.

Causes and fixes
----------------

The scan ports keep the south edge's 7.7 ns budget in functional mode, which
leaves under a nanosecond from the pin to the first flop of a chain, and the
first flops stood up to 1 mm from the pins. The flow had timed these ports
without an outside delay, so it never saw the paths. The stitch now starts and
ends every chain on the free flop nearest its scan pins.

The shift mode bounded the reset pins by the functional period, although the
tester holds them through the shift. The bound is now the mode's ``clk``
period (40 ns in shift).

Hold at the SRAM data pins missed at the typical and slow corners too, where
the macro's hold time is 0.55 and 0.91 ns. The flow now repairs at the slow,
fast and typical corners with a 0.1 ns hold margin.

The fanout of 16 is at roots of the gated subtrees, which the tree builder
left over the limit. The clock tree stage now splits any tree net with more
than eight loads. The flow now buffers every port, repairs slew and
capacitance at global route with a 20% margin, and repairs antennas after
detailed routing as well, with the fill taken out for the repair.

The tracker loop is still the worst functional path (-0.81 ns extracted,
-1.08 ns after the tree). It needs a change to the RTL.
