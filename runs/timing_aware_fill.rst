Repeatable and timing-aware fill
================================

A clean-checkout ``make signoff`` of commit 31dd486 (8 threads) did not give
the figures recorded for the run of 36bcda4: setup +0.145 ns against +0.168
ns, and ``make fill-timing`` failed at -0.039 ns against +0.006 ns. These runs
found where the two builds part, fixed it, and made the fill keep away from
the wires of near-critical paths.

Where a clean build departs
---------------------------

A fresh clone of 31dd486 with an empty build folder was built stage by stage
on 8 threads and compared with the build folder of the run of 36bcda4:

==================================  ==========================================
Stage                               Clean clone against the recorded build
==================================  ==========================================
``synth.v``                         byte for byte equal
``2_scan`` to ``5_global_place``    byte for byte equal (also CI's clone)
``6_detail_place``                  byte for byte equal
``7_clock_tree``                    byte for byte equal
``8_global_route``                  the .odb differs; its log, reports, DEF and
                                    guides written from it are equal
``9_detail_route``                  byte for byte equal
==================================  ==========================================

The routed database is the same, so the departure comes after it, in the
routed layout's fill, whose rectangles the ECO reads. ``scripts/fill.py`` run
twice on one GDS (the final GDS of 36bcda4, 3 threads each) gave files that
differed in 33 pairs of boxes on Metal2 to Metal5, out of 607,103. Each pair is
one box in one run and a box beside it in the other. The step that drops one
of two fill boxes that came too close took the box on the second edge of the
space check's edge pair, and which edge comes second changes from run to run.
The ECO's key holds the checksum of the fill rectangles, and its repair reads
them in its slow extraction, so a clean build repaired a slightly different
layout. The 8_global_route .odb difference leaves the detailed route equal, so
it is not a cause.

The fix (commit 6641cb5): of each pair too close, the box that comes last by
its corners goes, of boxes that overlap all but the largest, the tiles' pieces
and sums are read in the order of the tiles, and the GDS is written without
time stamps. Two fills of Metal2 and Metal3 of the same GDS then gave equal
GDS and rectangle files, byte for byte, and ``make fill-selftest`` now fills
its small block twice and compares the files.

Measured effect of the fill near critical wires
-----------------------------------------------

On the final layout of 36bcda4, with sign-off's slow scaling (capacitance
times 1.12), the worst setup slack in ``func`` was +0.168 ns without fill and
+0.006 ns with the fill on ground. Of the 755 endpoints within 1 ns without
fill, the fill took a median of 0.149 ns and at most 0.805 ns (the FFT's
clock-gate enables behind the stall's fanout buffers); of the 17 endpoints
below 0.1 ns with the fill, at most 0.213 ns. ``flow/critical_nets.tcl`` took
the 2,263 nets of the 405 endpoints below 0.6 ns with the fill. Their fill was
then taken away near their wires, by removing every fill box closer than D,
and the layout was timed again (the trial removes whole boxes, so it costs
more density than the flow's second fill, which fills the room again):

==========================================  ==========  ============================
Fill near the 2,263 nets                    Setup (ns)  Fill area removed (um²)
==========================================  ==========  ============================
as filled (0.42 um on Metal1 to Metal3)     +0.006      0
none within 1 um on the same layer          +0.047      Metal2 27,273, Metal3 27,775,
                                                        Metal4 42,615
none within 2 um on the same layer          +0.066      Metal2 51,174, Metal3 47,409,
                                                        Metal4 76,973, Metal5 29,729
2 um on the same layer, and none over the   +0.114      all layers 617,258
wires within 0.5 um on the layers beside
no fill at all                              +0.168      n/a
==========================================  ==========  ============================

The space is set by the density that each layer has to give. Metal2 is at
36.47% against the kit's global minimum of 35%, 51,000 um² of the die, which a
2 um space would take up, so Metal2 keeps 1 um. The extraction rules'
coupling term for Metal3 over Metal2 falls by 39% from 0.42 to 1.05 um and by
51% to 2.1 um (read from the platform's ``IHP_rcx_patterns.rules``), so most
of the gain comes by 1 um. Metal3 to Metal5 have 4 to 7.5 points above the
minimum and keep 2 um. The layers beside the wires
were left filled: taking the fill over the wires too recovers another 0.05 ns,
but costs several times the area, and the kit's rules read the fill of the
whole layer.

The window is 0.3 ns: the largest slack that the fill took from an endpoint
below 0.1 ns was 0.213 ns, so a path that keeps 0.3 ns with the fill on ground
still holds its 0.1 ns margin under a fill that costs 40% more than the model.
Paths outside the window keep their fill.

In the flow
-----------

Both fills, of the routed layout (``make routed-fill``) and of the final GDS
(``make fill``), now run twice: a first fill, the timing of the database with
it on ground (``flow/critical_nets.tcl``, slow, ``func``), and the second fill
with ``--avoid`` on the wires of the paths within the window. The second
fill's rectangles are the ones that the ECO and ``make fill-timing`` read and
the GDS that sign-off reads.

First run with it
-----------------

The clean clone of 31dd486 above, with the flow and fill files of commit 6641cb5
put in (equal but for one comment in ``flow/critical_nets.tcl``), went on from its detailed route (equal to the recorded one) on 8 threads:

==================================================  ===============================
Step                                                Result
==================================================  ===============================
routed layout, first fill on ground (slow, 1.12 C)  -0.688 ns; 281 endpoints below
                                                    0.3 ns, 1,394 nets
ECO's extraction, second fill (1.12 R and C)        -0.475 ns before repair, against
                                                    -0.67 ns with the plain fill in
                                                    the run of 36bcda4
ECO's repair reading                                +0.250 ns (166 resized, 54
                                                    buffers, 1 clock delay)
final layout, first fill on ground                  -0.126 ns; 139 endpoints below
                                                    0.3 ns, 862 nets
final layout, second fill (``make fill-timing``)    setup +0.042 ns at slow, hold
                                                    +0.057 ns at fast, PASS
==================================================  ===============================

On the same final layout the timing-aware fill took the worst setup with the
fill on ground from -0.126 to +0.042 ns. The ECO still read its repair 0.21
ns better than the routed result with its fill (+0.250 against +0.042), as it
did with the plain fill, since the nets that it changes are estimated without
fill. Density after the second fill of the final GDS, from the fill step's own
measure (every layer above the kit's global minimum of 35%, TopMetal1's 25%):

=========  ===========  ============
Layer      First fill   Second fill
=========  ===========  ============
Metal2     36.48%       36.39%
Metal3     38.92%       38.60%
Metal4     42.19%       41.61%
Metal5     42.45%       42.33%
TopMetal1  44.01%       44.01%
=========  ===========  ============

Times on 8 threads: routed fill 380 + 87 + 380 s, ECO 1,413 s,
final fill 500 + 99 + 475 s.

What this run is not: sign-off was not run on it, it is not a clean-checkout
``make signoff`` of one commit, and so it is no release. Release 1.1 needs
that run, and ``signoff run --release`` on it.

Later: the clean-checkout run of commit 364beb5 (``runs/release_1_1.rst``)
built the same databases and filled GDS byte for byte, from synthesis to the
fill, and sign-off and the release run passed on them. That run is release
1.1.
