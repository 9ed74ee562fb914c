Second closure run
==================

These runs took the RTL with the corrected noise floor (commit 2411f48, with
ddf8899) through the whole flow for the first time, with the timing ECO in the
chain between the detailed route and the final database. Both ran from an
empty build folder on 8 threads. The first, at commit c60ed6b, showed two
faults in the ECO. The second took its stages up to the clock tree from the
first (their inputs were equal in content), rebuilt global and detailed
routing with commit 80d327f, and ran the ECO, the final stage, the GDS and
``make signoff`` at commit 23ae5eb, whose global-route script equals that of
80d327f.

Flow
----

=======================  ========  ========  ========  =========  ========  ===
Stage                    Time (s)  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC
=======================  ========  ========  ========  =========  ========  ===
global placement         268       -0.28     -3.56     n/a        n/a       n/a
detailed placement       83        0.01      0.00      n/a        n/a       n/a
clock tree               297       -0.00     -0.00     0.10       n/a       n/a
global route (c60ed6b)   1,109     -0.23     -4.74     0.10       0         n/a
detailed route           2,705     n/a       n/a       n/a        n/a       0
ECO (c60ed6b)            1,280     -0.61     -11.80    0.05       n/a       0
global route (80d327f)   719       -0.23     -4.74     0.10       0         n/a
detailed route           2,566     n/a       n/a       n/a        n/a       0
ECO (23ae5eb)            618       0.00      0.00      0.05       n/a       0
final (flow RCX)         107       0.21      0.00      0.05       n/a       n/a
=======================  ========  ========  ========  =========  ========  ===

Synthesis gave 80,268 logic cells and 10,068 flops. The ECO rows are the ECO's
own extraction after its route, with slow at 1.12 times RC. The detailed route
needed two antenna rounds in both runs (13, then 1 net, and 14, then 1). It
took 45 minutes, against 87 in the run of 1a05818.

ECO at c60ed6b
--------------

The antenna round that stopped the ECO in its earlier trial ran through. Its
pin access is now computed again over the block, as the routing stage's rounds
do, and the 4 nets that the antenna check found were repaired and routed to no
violations. The ECO then made timing worse, from -0.18 ns to -0.61 ns at
1.12 times RC:

.. code-block:: text

   0.86    4.93 ^ _308957_/Y (sg13g2_a21oi_2)
   0.71    5.64 ^ fanout37446/X (sg13g2_buf_1)
   1.18    6.83 ^ fanout39268/X (sg13g2_buf_1)
   ...
           9.92   data arrival time (u_spectrum_engine.u_fft.u_data_clock_gate.u_cell_copy_26/GATE)
          -0.61   slack (VIOLATED)

Two causes were found.

- Fanout. OpenROAD counts an antenna diode as a load, and sign-off does not.
  The routed database had 11 to 14 drivers over the fanout limit of 8, and
  every one of them was over it only by its diodes (``fanout37423``, for
  example, drives 8 cells and 6 diodes). ``repair_design`` buffered them, and
  one of its buffers (``fanout39268``) put 1.2 ns on the stall's path to the
  FFT's clock gate copies. The ECO now keeps such nets out of
  ``repair_design``. Before this was found, buffer removal in
  ``repair_timing`` at global route was suspected and switched off (commit
  80d327f). The second run's global route reported the same drivers, so that
  suspicion was wrong. The setting stays, since it is part of the run below.
- Estimates. A net that the repair changes loses its extracted wires. Without
  estimated parasitics the ECO timed such nets as wire loads (EST-0027), so
  its repair read +0.035 ns where the extraction of its result read the miss
  above. The ECO now sets the placement estimate before it reads the
  extraction, so that changed nets are estimated from their placement.

A step that delays the clock of a register that still misses setup was added
as well (``doc/plan.rst``, timing ECO). It was tried on this run's routed
database before repair, where it took the worst setup from -0.18 ns to
-0.06 ns with 33 buffers and kept every clock within 0.47 ns of the earliest.
In the run below the repair met setup on its own, so the step added nothing.

ECO at 23ae5eb
--------------

The routed database of this run read -0.30 ns of setup at 1.12 times RC, all
in the tracker loop, and hold +0.04 ns. The ECO kept 13 diode-only nets out of
``repair_design``, buffered 2 nets for capacitance, resized one cell, inserted
one buffer, swapped the pins of 2 cells and inserted 5 hold buffers: 8 cells
and 20 nets to route again. The router reached no violations, and the antenna
check found none. Its extraction then read setup 0.00 ns and hold +0.05 ns,
and no slew or capacitance miss. The flow's report still lists 13 drivers over
the fanout limit, each over it only by its diodes.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 230 s
           fail pending/*: nothing fails under the pending row bokaro_ina:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 233 s
           fail pending/*: nothing fails under the pending row bokaro_ina:slack: remove the row
   SIGNOFF FAIL bokaro_ina (not signed off): 27 passed; failed: slack, electrical

Both failures are the pending rows of the misses that this run closed, so the
rows were removed. Every timing item passed: setup +0.011 ns at slow and hold
+0.022 ns at fast in ``func``, the same hold in ``shift``, slew, capacitance
and fanout within their limits. LVS, DRC (without the kit's extra rules and
density), antennas, routing, ``rtl``, equivalence, gate-level simulation,
crossings, grid, static drop (0.12%), power (108.9 mW) and clocks passed.

=============================  =======================  ======================
Item                           Run of 1a05818           This run
=============================  =======================  ======================
Setup, worst                   -0.123 ns (tracker)      +0.011 ns
Hold, worst                    +0.012 ns                +0.022 ns
Slew                           8 pins, 2.773 ns         met
Logic cells                    80,220                   80,261
Power, workload                108.6 mW                 108.9 mW
=============================  =======================  ======================

The project's own checks on this layout:

- ``make check-floorplan``: passes;
- ``make four-state``: passes on the final netlist;
- ``make scan-shift``: 8 chains of 1,258 and 1,259 flops, every bit back
  unchanged;
- ``make clock-tree-report``: ``clk`` insertion 1.676 to 2.129 ns, skew
  0.453 ns at slow (0.779 to 1.012 ns, 0.234 ns at fast), ``s_axil_aclk``
  skew 0.026 ns; passes;
- ``make stall-slack``: setup +0.739 ns at slow, hold +0.199 ns at fast;
  passes;
- ``make views`` and ``make handoff``: 75 files whose manifest matched.

What was not checked
--------------------

The setup slack of +0.011 ns is thin. The ECO's clock-delay step has run only
in the trial on the first run's database, not in a route. The kit's density
rules were not part of this sign-off, and its GDS has no fill.
