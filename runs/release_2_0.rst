Release 2.0
===========

Release 2.0 is the same block with the compact remodulator and three smaller
exact rewrites, laid out at a smaller outline with the clock tree and ECO
changes of this round. This record holds the runs that decided the RTL, the
outline and the flow, and the clean-checkout run of the release commit.

Trial synthesis and the outline
-------------------------------

Each rewrite was synthesized flat and floorplanned (``make floorplan`` with
``CORE_SIZE`` empty, so that the core follows the netlist), on the RTL of
commit 225bee5 with the compact remodulator, and the frozen RTL once more. The
figures are the floorplan stage's ``Cell area`` line, after scan replacement
and before any repair:

.. code-block:: text

   release 1.1 RTL (364beb5)            Cell area 1354807 um2   Core 2253.12 x 1500.66 um
   compact remodulator (225bee5)        Cell area 1280594 um2   Core 2212.32 x 1474.20 um
   + Levinson coefficient select        Cell area 1279194 um2
   + Welch squares                      Cell area 1276977 um2
   + impulse detector squares           Cell area 1281926 um2
   + Levinson and Welch                 Cell area 1276530 um2
   all four, frozen RTL (f30a5aa)       Cell area 1276075 um2   Core 2208.00 x 1470.42 um, starting utilization 56.07%

The frozen RTL maps to 72,546 logic cells and 9,746 flops (80,268 and 10,068
in release 1.1). Its core of 2,208.00 x 1,470.42 um and die of 2,228.16 x
1,493.10 um (3,326,866 um\ :sup:`2`) went into ``CORE_SIZE`` and a die-area
goal of 3,327,000 um\ :sup:`2` in ``signoff/bokaro_ina.toml``, and the feed
points were written again from the grid at that outline. ``make
check-floorplan`` on the placed frozen RTL passed all 61 items.

Placed timing of the rewrites
-----------------------------

``make unit-slack`` reports the worst setup slack into each unit's registers
after detailed placement (slow, scan flops, clock gates, derate and
uncertainty, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 RTL and outline
     - Remodulator rewrite, release 1.1 outline
     - Frozen RTL, release 2.0 outline
   * - Remodulator
     - +0.089
     - +0.149
     - +0.096
   * - Tracker
     - +0.011
     - +0.096
     - +0.030
   * - Impulse detector
     - +0.171
     - +0.569
     - +0.547
   * - FFT
     - +0.274
     - +0.060
     - +0.211
   * - Levinson
     - +0.433
     - +0.659
     - +0.239
   * - Welch
     - +0.630
     - +0.716
     - +0.447
   * - Fold
     - +0.932
     - +1.027
     - +0.879

Every unit meets setup after placement. The remodulator's worst paths are its
tap cycle (into the partial sums) and its scaling (into ``rhat``). The
placements ran on 4 threads, the release on 8.

Clock skew at the new outline
-----------------------------

The frozen RTL was taken through the clock tree and the global route at its
outline twice on 4 threads, first with the clock tree stage of release 1.1
and then with the tracker's gate kept whole and the enable and stall trees
(``runs/tracker_clock_and_stall.rst``). Both times ``make clock-tree-report``
failed at the clock tree stage:

.. code-block:: text

   release 1.1 tree    insertion delay min 1.956 max 2.622 mean 2.321 ns, skew 0.666 ns
   with the new trees  insertion delay min 2.030 max 2.605 mean 2.386 ns, skew 0.575 ns
   CLOCK-TREE FAIL: at slow, clk skew 0.575 ns exceeds 0.500 ns

Eleven register sinks on the register tree arrived at 2.00 to 2.10 ns, while
the gated sinks reached 2.60 ns, so the coarse balance between the builder's
gate tree and register tree had left the register tree early. The clock tree
stage now puts a copy of a leaf in front of every clk leaf whose earliest
sink leads the latest sink by more than 0.40 ns (``CLOCK_LEAF_WINDOW``), in up
to three rounds (commit ea6bce1). On the same placement it delayed 93 and
then 9 leaves:

.. list-table::
   :header-rows: 1

   * - Figure (slow unless stated)
     - Release 1.1 tree
     - New trees
     - New trees and leaf delays
   * - ``clk`` skew, slow and fast
     - 0.666, 0.371 ns
     - 0.575, 0.364 ns
     - 0.427, 0.299 ns
   * - Tracker loop, skew on its 20 worst paths at global route
     - not run
     - -0.148 to +0.027 ns
     - -0.041 to +0.021 ns
   * - Stall, worst setup at global route
     - +0.553 ns
     - not run
     - +1.176 ns
   * - Global route, setup, hold, TNS
     - -0.05, +0.08, -0.40 ns
     - -0.05, +0.08 ns
     - -0.03, +0.07, -0.07 ns

Release 1.1's own global route read -0.20 ns of setup and -4.51 ns of TNS.

Clean-checkout run of ea6bce1
-----------------------------

A fresh clone of commit ea6bce1 with ``build/`` linked to an empty folder and
an empty HOME ran ``make signoff`` on 8 threads from 01:09 to 03:58 (2 h 48
min). Every flow stage ran, and the flow stages took 8,776 s in all:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time, s
     - Peak memory, GB
   * - synthesis
     - 79
     - 1.3
   * - scan insertion
     - 6
     - 0.4
   * - floorplan
     - 3
     - 0.3
   * - power grid
     - 4
     - 0.3
   * - global placement
     - 215
     - 1.1
   * - detailed placement
     - 73
     - 1.0
   * - clock tree
     - 286
     - 1.4
   * - global route
     - 492
     - 2.8
   * - detailed route
     - 2,523
     - 6.5
   * - routed layout: stream
     - 11
     - 0.8
   * - routed layout: first fill
     - 433
     - 1.5
   * - routed layout: timing with the first fill
     - 101
     - 1.5
   * - routed layout: timing-aware fill
     - 426
     - 1.4
   * - first ECO round: extraction without fill
     - 48
     - 1.2
   * - first ECO round: extraction with fill
     - 93
     - 1.5
   * - first ECO round: repair and route
     - 1,161
     - 7.9
   * - ECO result: stream
     - 14
     - 0.8
   * - ECO result: first fill
     - 476
     - 1.4
   * - ECO result: timing with the first fill
     - 112
     - 1.5
   * - ECO result: timing-aware fill
     - 441
     - 1.3
   * - second ECO round: extraction without fill
     - 42
     - 1.2
   * - second ECO round: extraction with fill
     - 88
     - 1.5
   * - second ECO round: repair and route
     - 594
     - 7.5
   * - final database
     - 105
     - 1.5
   * - final GDS
     - 12
     - 0.8
   * - final layout: first fill
     - 409
     - 1.4
   * - final layout: timing with the first fill
     - 96
     - 1.5
   * - final layout: timing-aware fill
     - 437
     - 1.3
   * - flow stages in all
     - 8,776
     -

Written by ``scripts/stage_times.py`` from the run's logs. The second ECO
round and the fill of the first round's result are new, and together took
1,855 s. Global placement, the global route and the detailed route were
shorter than in release 1.1 (273, 749 and 2,781 s there).

The ECO rounds read their own result as the final layout then timed it:

.. list-table::
   :header-rows: 1

   * - Reading, setup at slow
     - Release 1.1 (one round)
     - ea6bce1
   * - First round, before its repair (routed fill on ground)
     - not recorded here
     - -0.07 ns
   * - First round, end of its repair
     - +0.250 ns
     - +0.25 ns
   * - Second round, before its repair (first round's own fill on ground)
     - none
     - +0.04 ns
   * - Second round, end of its repair
     - none
     - +0.22 ns
   * - Final layout, first fill on ground
     - -0.126 ns
     - +0.153 ns
   * - Final layout, timing-aware fill on ground (``make fill-timing``)
     - +0.042 ns
     - +0.205 ns

The ECO's last reading and ``make fill-timing`` now agree within 0.015 ns,
against 0.21 ns in release 1.1. Neither round stopped with RSZ-0074. The first
round added one clock delay buffer, as release 1.1's ECO did, and the second
none. The worst path with the
fill on ground is now the tracker loop (``u_tracker.up_i[18]`` to
``u_tracker.gain_i[6]``, +0.205 ns), and the stall keeps +1.271 ns of setup
at slow and +0.273 ns of hold at fast (``make stall-slack``). Hold with the
fill on ground is +0.057 ns at fast.

The clock tree at the final layout, ``make clock-tree-report`` on the
extracted wires, against the same script on the final layout of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (364beb5)
     - ea6bce1
   * - ``clk`` skew at slow and fast
     - 0.450, 0.232 ns
     - 0.476, 0.206 ns
   * - ``clk`` insertion delay at slow
     - 1.677 to 2.127 ns
     - 1.842 to 2.317 ns
   * - Tracker loop, clock arrivals at slow
     - 1.817 to 2.054 ns (0.237 ns)
     - 1.874 to 2.164 ns (0.290 ns)
   * - Tracker loop, skew on its 20 worst setup paths at slow
     - -0.228 to -0.037 ns
     - -0.147 to -0.008 ns
   * - Tracker loop, skew on its 20 worst hold paths at fast
     - -0.004 to +0.104 ns
     - -0.009 to +0.067 ns

The loop's worst paths lost 0.08 ns less to skew than in release 1.1, though
the spread over all 243 registers grew, because the routed wires of the one
subtree spread its leaves more than the estimate at the clock tree stage did
(0.187 ns there). Release 1.1's own spread at its final layout includes the
clock delay buffers that its ECO added.

Every own check passed: ``make check-floorplan`` (61 items), ``make
four-state``, ``make scan-shift``, ``make clock-tree-report``, ``make
stall-slack`` and ``make fill-timing``. Sign-off failed one check:

.. code-block:: text

   SIGNOFF FAIL bokaro_ina (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
   [[retimed]] registers: 'u_remodulator.product_i_sum' matches no register of the RTL

The configuration still named the released remodulator's carry-save
registers under ``[[retimed]]``. Commit 84b0edb removes them and changes
nothing that the flow reads. ``signoff run --only rtl`` with that
configuration then passed on the same build, with 30 of 30,742 compare points
resting on random cycles, the FFT's twiddle multipliers among them. The clone was
moved to 84b0edb and ``make signoff`` ran again in the same build folder. No
stage key changed, so only the feed points, sign-off, the own checks, the
views and the hand-off ran again.

.. code-block:: text

   SIGNOFF PASS bokaro_ina: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   HANDOFF PASS: build/handoff

``make release`` then ran sign-off with the release bars on the same output
from 04:26 to 04:48, and recorded its verdict in the hand-off manifest:

.. code-block:: text

   SIGNOFF PASS bokaro_ina: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Recorded the release run in build/handoff/manifest.json: PASS, sign-off run PASS
   HANDOFF-MANIFEST PASS: 75 files match, commit 84b0edba3a9b, sign-off PASS, release run PASS

``runs/signoff.csv`` is that sign-off run's record. The figures of the layout
are in the README's table, from ``scripts/release_figures.py`` on the build
folder. The coverage left two branches unreached: the remodulator's
modulation codes above 3, which the pipeline never gives it, and one arm in
``rtl/floor_divider.sv``.

This is not yet release 2.0, because the sign-off that passed ran in the build
folder of ea6bce1 after the move to 84b0edb, not in one ``make signoff`` of
the release commit from a fresh clone. No file that the flow reads differs
between the two commits, so that run is expected to give the same layout, but
it has not been run. The integration notes still describe release 1.1.

Not run: the density rules and the kit's extra rules on the filled GDS, and
sign-off of any other commit.
