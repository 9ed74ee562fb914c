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
