Timing with the metal fill
==========================

Release 1.0 was signed off on a GDS without fill, and the fill step of
``runs/fill.rst`` stood outside the chain. These runs measured what the fill
does to the timing, and then put the fill and its timing into the chain.

Sign-off's extraction reads no fill
-----------------------------------

The release GDS was filled by ``scripts/fill.py`` (commit 2f1fc8a, 4 threads,
582 s), and its 608,064 metal fill rectangles were added to a copy of the
release database as ``dbFill`` objects. Sign-off's timing group was started
on that copy from a copy of the configuration and stopped once its extraction
had run. The extraction came out exactly as without them:

.. code-block:: text

   [INFO RCX-0045] Extract 105815 nets, 573819 rsegs, 573819 caps, 815332 ccs
   total net capacitance in slow_1p08V_125C.spef: 680.901 (C_UNIT 1.12 PF), with and without the fill

So the fill cannot reach sign-off's timing through the database. The
extractor does read supply wires as grounded neighbours, so
``flow/fill_wires.tcl`` adds the rectangles to VSS as special wires, in the
session only. That times the fill as if it were tied to ground. Grounding a
conductor can only raise the capacitance of the wires around it, so within
the extractor's model this is an upper bound for fill that floats.

Effect on the release layout
----------------------------

OpenROAD's extraction of the release database, with sign-off's rules file and
via resistances, without and with the fill on ground, gave the following
nominal net capacitance. Each layer's row has the
fill of that layer alone.

==================  ==================  ========
Fill                Capacitance (pF)    Added
==================  ==================  ========
none                680.90              n/a
Metal1              687.21              +6.3
Metal2              694.86              +14.0
Metal3              706.32              +25.4
Metal4              705.71              +24.8
Metal5              698.49              +17.6
TopMetal1           690.67              +9.8
all layers          769.92              +89.0 (13.1%)
==================  ==================  ========

The by-hand bound of about 450 pF in ``runs/fill.rst`` was far too high.
``make fill-timing`` (``scripts/fill_timing.tcl``) times the layout in the
functional mode with sign-off's capacitance scaling (1.12 at slow, 0.88 at
fast). Without fill it gave the sign-off figures exactly, +0.011 ns setup at
slow and +0.022 ns hold at fast. With the release fill on ground it failed:

.. code-block:: text

   Worst setup slack at slow with the fill grounded: -0.700 ns, 70 endpoints below zero, total -16.259 ns
   FILL-TIMING FAIL: setup slack of -0.700 ns at slow, 70 endpoints below zero
   Worst hold slack at fast with the fill grounded: 0.055 ns, 0 endpoints below zero, total 0.000 ns

The worst paths run from the stall register to the FFT's clock gate copies.
The stall reaches them through a chain of ``sg13g2_buf_1`` fanout buffers,
each driving 0.12 to 0.22 pF with slews up to 1.35 ns, so 13% more wire
capacitance cost those paths up to 0.9 ns. The other failing endpoints are the
tracker loop (26), the pipeline control's slot registers (11) and a few
others. The check also failed, as it must, on a missing rectangle file and on
an unreadable line.

Repair with the fill
--------------------

A repair trial on the release database, with the slow extraction taken with
the fill on ground and the changed nets estimated from placement, reached
+0.03 ns with 5 buffers, 22 cells sized up and 14 pin swaps, besides 19
buffers from ``repair_design`` on nets over the fanout limit by their diodes,
which the ECO keeps out of that repair. Since that is a small change, the
fill moved into the chain:

- ``make routed-fill`` streams the routed database through a flow variant of
  its own and fills it, and keeps the fill's rectangles
  (``build/flow/9_fill.boxes``).
- The ECO's slow extraction has those rectangles on ground, so its setup
  repair sees the fill. Hold is still repaired on the extraction without fill,
  as sign-off times it.
- ``make fill`` fills the final GDS, and sign-off reads the filled GDS with
  the kit's density rules on.
- ``make fill-timing``, one of the own checks, times the final layout with
  its own fill on ground.

First run with the fill in the chain
------------------------------------

The first run of the chain, at commit 6a43c3d, reused the stages up to the
detailed route of the release build, since their inputs were equal in content.
Global and detailed routing had run again first, because of the comment fix in
``flow/global_route.tcl``, and the routed database came out byte for byte
equal to the release one. The routed fill took 454 s on 8 threads. Its first
ECO stopped before routing:

.. code-block:: text

   Error: eco.tcl, 281 No pin access pattern in the routed database for {sg13g2_a21o_2 MX}

The repair had sized a cell up to a master that no placed cell of its
orientation used, so no stored access pattern fitted it. The ECO now computes
pin access over the block when that happens (commit 6888e31). The run then
went through:

.. code-block:: text

   worst slack max -0.67                                 (before repair, fill on ground, 1.12 times RC)
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO RSZ-0051] Resized 27 instances: 27 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 20 instances.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 49 new or changed cells, 159 nets to route again
   ECO: no stored pin access for sg13g2_a21o_2 MX, so the route computes pin access over the block

The repair's own figure was +0.062 ns. The route needed one antenna round (1
net) and ended with no violation, in 1,355 s in all. Sign-off at that commit
gave SIGNOFF OPEN, with TM2.c as its only open item:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1479 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.64, 761.67) in bokaro_ina [open: ...]
   PASS  lvs          12 of 12 items passed, 1214 s
   SIGNOFF OPEN bokaro_ina (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other density rule passed on the filled GDS. Without fill, setup rose
to +0.062 ns at slow and hold stayed at +0.022 ns at fast. The stall's worst
setup to its enables rose from +0.739 to +1.260 ns. With the final layout's
own fill on ground, though, ``make fill-timing`` still failed:

.. code-block:: text

   Worst setup slack at slow with the fill grounded: -0.135 ns, 15 endpoints below zero, total -0.870 ns
   Worst hold slack at fast with the fill grounded: 0.055 ns, 0 endpoints below zero, total 0.000 ns

The worst path runs in the tracker loop, from
``u_tracker.rebuilt_i_digits[10]`` to ``u_tracker.up_i[10]``, launched from
clock-gate copy 2 at 2.203 ns and captured from copy 1 at 1.775 ns. The
repair's figure was 0.2 ns too good because a resized or new cell loses the
extracted wires of its nets, which are then estimated from placement and
without fill.

Second ECO round
----------------

A second round was tried at commit 3a8d606. It took the first round's routed
result (``10_eco``), streamed and filled it (597 s), and ran the same ECO on
it with the new fill on ground and 0.2 ns of setup margin, the first round's
error. The first round, run again for its changed script, gave a database byte
for byte equal to the one above. The second round read the same miss as the
fill check and then stopped inside the repair:

.. code-block:: text

   worst slack max -0.14
   [INFO RSZ-0094] Found 141 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _192701_/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_243691_/Y' and net '_009815_' at grid (1033200, 363600): found route to 1 pins, expected 2
   Error: eco.tcl, 132 RSZ-0074

The net ``_009815_`` has three pins, one of them on ``rebuffer39046``, which
the first round added, and all three lie inside its guides, so stale guides
are not the cause. The fault sits in the repair's rebuffering from the
incremental global route. A whole run again from the first round takes about
1.8 hours, so the flow went back to the one round of 6a43c3d (commit 24aff7e),
whose run is the one recorded above.

Margin of 0.25 ns
-----------------

The first round's error was 0.2 ns, so commit a131986 raised the ECO's setup
margin from 0.06 to 0.25 ns, that error and the 0.03 ns that the estimate
needed before the fill, rounded up. ``make signoff`` ran again at commit
36bcda4, whose later changes are documents and the pending list, and reused
the routed database and its fill, whose keys were unchanged. The ECO now did
more:

.. code-block:: text

   [INFO RSZ-0094] Found 229 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 59 buffers.
   [INFO RSZ-0051] Resized 206 instances: 206 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 98 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Clock delay: u_tracker.gain_q\[13\]$_SDFFE_PP0P_, capture 0.232 to 0.328, launch 0.371 to 0.264, clock at 2.140 ns
   Clock delay: u_tracker.gain_q\[4\]$_SDFFE_PP0P_, capture 0.248 to 0.344, launch 0.446 to 0.337, clock at 2.140 ns
   Clock delay: 2 buffers, latest clock allowed at 2.284 ns
   ECO: 282 new or changed cells, 760 nets to route again

The repair stopped at +0.204 ns with 4 endpoints short of the margin, the
worst of them a clock-gate enable of the FFT, so the clock-delay step ran in a
route for the first time. It put one buffer each on the clocks of
``u_tracker.gain_q[13]`` and ``gain_q[4]``, and a second repair reached
+0.239 ns. The route needed one antenna round and
ended with no violation, in 1,579 s in all. Sign-off again gave SIGNOFF OPEN
with TM2.c alone, and every project check passed, the fill check too:

.. code-block:: text

   Worst setup slack at slow with the fill grounded: 0.006 ns, 0 endpoints below zero, total 0.000 ns
   FILL-TIMING PASS: setup at slow
   Worst hold slack at fast with the fill grounded: 0.057 ns, 0 endpoints below zero, total 0.000 ns
   FILL-TIMING PASS: hold at fast

This time the repair's +0.239 ns came out at +0.006 ns with the fill, an error
of 0.23 ns, about the first round's. The clock tree's skew at slow stayed
within its limit (0.455 ns against 0.5 ns).

Results
-------

.. list-table:: Release run against the runs with fill in the chain
   :header-rows: 1

   * - Figure
     - Release, dd20967
     - 6a43c3d, margin 0.06 ns
     - 36bcda4, margin 0.25 ns
   * - Sign-off verdict
     - PASS, density not checked
     - OPEN, TM2.c alone
     - OPEN, TM2.c alone
   * - Setup at slow, without fill (sign-off)
     - +0.011 ns
     - +0.062 ns
     - +0.168 ns
   * - Hold at fast, without fill (sign-off)
     - +0.022 ns
     - +0.022 ns
     - +0.023 ns
   * - Setup at slow, fill on ground (``make fill-timing``)
     - -0.700 ns, 70 endpoints
     - -0.135 ns, 15 endpoints
     - +0.006 ns
   * - Hold at fast, fill on ground
     - +0.055 ns
     - +0.055 ns
     - +0.057 ns
   * - Stall to its enables, setup at slow
     - +0.739 ns
     - +1.260 ns
     - +1.438 ns
   * - Cell area
     - 1,590,813 um²
     - 1,591,038 um²
     - 1,592,922 um²

Not checked
-----------

- How much of the grounded fill's delay the floating fill leaves. The
  extractor has no floating conductors, so every figure with fill is an
  upper bound.
- The fill's effect on the SPEF and Liberty views of the hand-off, which are
  without fill.
- The cause of RSZ-0074 in the second round, which is no longer in the flow.
- Timing with the fill in the shift mode, which has over 17 ns of setup slack
  without it.

Later: the run record "ECO rounds on the fill" found the cause of RSZ-0074
(the incremental global router had loaded no routes) and put the second round
back into the flow.
