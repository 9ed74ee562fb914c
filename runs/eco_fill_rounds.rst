ECO rounds on the fill
======================

The timing ECO repairs setup at slow with the routed layout's fill on ground
in its extraction, but every net that the repair changes loses its extracted
wires and is timed on the global router's estimate without fill. In release
1.1 the ECO's last reading was +0.250 ns, and ``make fill-timing`` on the
final layout with its own fill gave +0.042 ns. The ECO now runs in two rounds:
the first round's routed result is streamed and filled as the routed layout
was (``make eco-fill``), and the second round repairs it with that fill in its
slow extraction. These runs were made on the release 1.1 build of commit
364beb5, with the flow of commit 23dad7c, on 4 threads.

Why the second round stopped with RSZ-0074
------------------------------------------

``repair_timing`` switches to the detailed-routing parasitics on a routed
design, and its rebuffering then builds each net's tree from the global
router's routes. ``global_route -start_incremental`` on a database with
detailed wires sets up the router's grid but loads no routes, so every net
that the repair had not changed yet read as unrouted. Such a net gives no tree
(RSZ-0075, a warning) unless some of its loads sit in the driver's own grid
cell. The tree then reaches those loads alone, and the repair stops with
RSZ-0074. The first round's rebuffer cell on the net of the earlier attempt
was not the cause, since the routed database fails the same way.
To show this, the repair was run with placement estimates and a setup margin
of 0.8 ns, so that it tried to rebuffer many nets, on the release's routed
database and on its first round's result:

.. code-block:: text

   9_detail_route, as the ECO starts   20 x RSZ-0075, then RSZ-0074 on net _138664_
   10_eco, as the ECO starts           17 x RSZ-0075, then RSZ-0074 on net _138774_
   10_eco, guides loaded first         no RSZ-0075, RSZ-0074 later on net _007163_

The ECO now loads the database's guides into the router right after the
incremental start (``grt::have_routes``, which ``estimate_parasitics
-global_routing`` also calls). The router loads nothing if a single net of
two or more pins has no guides, so the ECO stops then. Every such net of both
databases had its guides.

The failure that is left comes from the repair's own moves. On a routed design
the repair legalizes each cell that it resizes. It sized up ``_241048_``, a
load of ``_007163_``, and moved it one row up and flipped it. The router
routed the net to grid cell (867600, 378000), and the pin is read in (874800,
378000), so the tree misses it:

.. code-block:: text

   [DEBUG RSZ-repair_net] pin _241048_/A grid (874800 378000) layer 1
   [DEBUG RSZ-repair_net] route 867600 378000 2 -> 867600 378000 3
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_241039_/Y' and net '_007163_' at grid (867600, 370800): found route to 1 pins, expected 2

The same net also gave EST-0026 (a missing route to ``_241048_/A``) when its
parasitics were estimated. This lies inside the tool, so the ECO catches
RSZ-0074 and runs the setup repair again without rebuffering. It keeps the
moves that were made, and sizing, pin swaps and cloning go on. Any other error
still stops the ECO.

Second round on the release layout
----------------------------------

The first round was not run again, to keep to the time at hand
(``make eco -o build/flow/10_eco.odb``). Its database is the release's
``10_eco.odb``, made on 8 threads by the ECO script of 364beb5. The new script
differs from that one in its first round by the loading of the guides, which
changes the trees that the rebuffering builds, so a first round on the new
script will not give that database. The fill of that result
(stream 18 s, first fill 737 s, timing 126 s, second fill 736 s) gave
rectangles equal byte for byte to the release's ``final_fill.boxes``, since
the final layout is that database. The second round's reading before repair
is therefore the ECO's own model of the layout that ``make fill-timing``
timed, and the two agree to 0.02 ns on the same paths:

.. code-block:: text

   10_eco_2_before   0.06  u_stall_control.stall to u_fft clock-gate copy 47,  0.07 u_tracker.up_i[17] to gain_q[8]
   fill-timing       0.042 the same stall path,                              0.073 the tracker loop

The round then repaired toward 0.25 ns. RSZ-0074 on ``_007163_`` came at
the first move of both setup repairs, and each went on without rebuffering:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_241039_/Y' and net '_007163_' at grid (867600, 370800): found route to 1 pins, expected 2
   ECO: the setup repair stopped with RSZ-0074, so it goes on without rebuffering
   [INFO RSZ-0051] Resized 52 instances: 52 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 31 instances.
   Clock delay: 18 buffers, latest clock allowed at 2.287 ns
   ECO: 131 new or changed cells, 377 nets to route again

Without rebuffering the repair reached +0.095 ns, with 16 endpoints of the
tracker loop short of the margin, and the clock-delay step put 18 buffers on
the clocks of 15 of the tracker's ``gain_q`` registers. No hold repair was
needed. The route needed no antenna round and took the ECO to 1,264 s in all
(7.9 GB).

Final layout
------------

``make final gds fill`` and ``make fill-timing`` then ran on the second
round's output (final 144 s, stream 15 s, first fill 707 s, timing 118 s,
second fill 654 s). With the first fill on ground the final layout read
+0.114 ns (release 1.1: -0.126 ns), and with the second:

.. code-block:: text

   Worst setup slack at slow with the fill grounded: 0.163 ns, 0 endpoints below zero, total 0.000 ns
   FILL-TIMING PASS: setup at slow
   Worst hold slack at fast with the fill grounded: 0.057 ns, 0 endpoints below zero, total 0.000 ns
   FILL-TIMING PASS: hold at fast

The worst path is the tracker loop, ``u_tracker.up_i[17]`` to
``gain_q[5]``, the path that the second round's last reading named too.

.. list-table:: ECO readings against the final layout with its fill on ground, setup at slow
   :header-rows: 1

   * - Figure
     - Release 1.1, one round
     - Two rounds, 23dad7c
   * - ECO's last reading (end of the repair)
     - +0.250 ns (first round)
     - +0.10 ns (second round, +0.095 ns in its repair)
   * - ECO's extraction of its routed result, without fill
     - +0.21 ns
     - +0.29 ns
   * - Final database, flow extraction without fill
     - +0.35 ns
     - +0.35 ns
   * - ``make fill-timing``, setup at slow
     - +0.042 ns
     - +0.163 ns
   * - ``make fill-timing``, hold at fast
     - +0.057 ns
     - +0.057 ns
   * - ECO's last reading less ``make fill-timing``
     - +0.21 ns
     - -0.06 to -0.07 ns

The ECO's error went from 0.21 ns optimistic to about 0.065 ns pessimistic,
just outside the 0.05 ns that was aimed at. Two causes are known. The final
layout's timing-aware fill keeps away from the second round's critical wires,
while the second round timed the fill that had kept away from the first
round's, and the second round's repair stopped short of its margin since it
could not rebuffer. On the same layout and fill the ECO's model and the check
agreed to 0.02 ns (above).

Not done or not checked
-----------------------

- The first round was not run on the new script, so a clean checkout's
  first round will differ from the release's and was not timed.
- The margin stays at 0.25 ns for both rounds. One run does not fix a new
  value; this one suggests that the second round's reading can be taken at
  its word within about 0.07 ns.
- The repair still meets RSZ-0074 on a net whose load it has moved, and
  then goes on without rebuffering. Such a net's parasitics are also
  estimated without that load (EST-0026, 15 warnings in the second round).
- Sign-off was not run on this layout, so no sign-off figure comes from it.
- Only 4 threads were used, where the release ran on 8.
- The guard on the guides was seen to fail: with the guides of one net of
  ``9_detail_route`` cleared, ``grt::have_routes`` returned 0, so the ECO
  would stop with its error.
