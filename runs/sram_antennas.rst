Antennas at the SRAM inputs
===========================

Sign-off's antenna check runs OpenROAD's ``check_antennas`` on the database,
which sees an SRAM only through its LEF: it counts neither the gates nor the
wire inside the macro on each input. On the filled GDS of commit d5477dc, whose
layout is release 2.0's, a copy of the kit's antenna deck that counts a diode
or a driver on a layer only once that layer or a lower one joins it reads
``u_error_bank0``'s ``A_ADDR[6]`` at 226 on Metal3 against the cumulative limit
of 200, while sign-off passed. That reading is not from a run recorded here:
the release 2.0 GDS was not rebuilt. This record holds the runs of the flow
that protects every SRAM input (``doc/plan.rst``, section Floorplan), and of
the check that judges the GDS (``make antenna-gds``,
``scripts/antenna_gds.py``). No release has been made of it.

The check
---------

``make antenna-gds`` writes the stricter copy of the kit's deck into
``build/flow/antenna`` at run time, with the three edits that make a diffusion
count per layer, runs it on ``build/flow/final_filled.gds`` and fails on any
marker, on a deck that its edits no longer match, on a rule that the log does
not show running, and on a missing report. For each marker of a metal rule it
prints the gate's place and its cumulative ratio. ``make antenna-gds-selftest``
(part of ``make ci``) builds three small layouts from the kit's inverter with a
Metal2 wire of 300 x 0.5 um on its input, and ran as expected on this machine
(9 passed, 0 failed):

.. code-block:: text

   wire without a diode                 fails, 12 markers, cumulative ratio 620.8 from Metal2 up
   diode joined on Metal2               passes
   diode joined only through Metal3     fails, 12 markers; the kit's own deck passes it
   kit deck that the edits do not match fails
   missing GDS                          fails

Diodes alone: clean-checkout run of b68a34c
-------------------------------------------

Commit b68a34c put an ``sg13g2_antennanp`` on each of the 1,242 SRAM inputs
before the global route, in the first row outside the halo opposite its pin.
A fresh clone with ``build/`` linked to an empty folder ran ``make signoff`` on
12 threads from 17:44. Its clock-tree database had the same SHA-256 as that of
a second build of the same commit in the working folder. The diodes stood 41.07 to 64.68 um from their
pins as placed (mean 49.69), and legalisation moved three other cells (read
on the working folder's build). The
global route read setup -0.04 ns, TNS -0.21 ns and hold +0.10 ns with no
overflow (release 2.0: -0.04, -0.16 and +0.09), with the diodes 41.07 to
75.22 um from their pins after its repairs. The detailed route took 1,857 s
with one antenna round, and ``check_antennas`` found no violation.

The check ran on the routed GDS before the ECO (the stream of
``9_detail_route``, without fill, 3 threads, 1,551 s, 4.4 GB) and found one
gate over the limit, from Metal4 up (two markers a layer, for its two gate
shapes):

.. code-block:: text

   Ant.b_Metal4 gate at 668.920, 171.910 um, cumulative ratio 232.6

The gate lies inside ``u_error_bank1``, on its input ``A_ADDR[0]``. The
deck's ratios of that gate by layer were 0.91 (Metal1), 45.41 (Metal2), 1.89
(Metal3) and 184.40 (Metal4). ``check_antennas -net net26958 -verbose`` read
a cumulative ratio of 187.04 at Metal4 against 200: the same external wire,
without the SRAM's own Metal2 (the LEF gives the pin an
``ANTENNAMAXAREACAR`` of 45.22). The routed net runs from the pin 0.73 um on
Metal2 and 1.59 um on Metal3 into a Metal4 run of 184 um north to a Metal5
run east to its driver, 400 um away. Its diode was legalised 19 um west of the
pin's column and was joined to the Metal4 run by a Metal5 hop, so it counts
for Metal5 and above only. The run was stopped in its second ECO round,
since its layout could not pass.

Buffers at far inputs: global route in the working folder
---------------------------------------------------------

Commit 4c1e8c3 added a ``sg13g2_buf_2`` beside the diode of each SRAM input
whose driver lies over 80 um from its pin, driving the pin and the diode
alone. Its global-route stage, run in the working folder on the clock-tree
database of b68a34c (12 threads, 576 s), buffered 305 inputs and left every
input's driver within 79.13 um of its pin, and read setup -0.04 ns, TNS
-0.24 ns and hold +0.09 ns with no overflow. Commit 3701bc3 changes only a
comment of that script.

Diodes and buffers: clean-checkout run of 3701bc3
-------------------------------------------------

A fresh clone of commit 3701bc3 with ``build/`` linked to an empty folder and
an empty HOME ran ``make signoff`` on 12 threads from 19:37. Its clock-tree
database had the same SHA-256 as that of b68a34c's run, and its global route
gave the same report and the same diode report as the working folder's run of
4c1e8c3, though not the same database bytes:

.. code-block:: text

   global route (532 s)     setup -0.04 ns   TNS -0.24 ns   hold +0.09 ns   overflow 0
   SRAM inputs              1,242 with a diode, 305 buffered, every driver within 79.13 um of its pin
   nearest diode on a pin   41.07 um up to 106.79 um after the stage's repairs (u_chan_state's A_REN)

The detailed route took 2,401 s and ended with no router violation. Its
antenna loop found 7 nets over the limit, and then 1, 1 and 1 after each of
its three rounds (7, 1 and 1 diodes). The net left, ``net31891``, runs from
``place31892`` (a ``sg13g2_buf_2`` at 2,048.16, 929.88 um) to the input of
``sram_input_buffer_210`` (at 2,056.80, 1,277.64 um, by the halo of
``u_chan_state``) as a single Metal2 run of about 350 um, which
``check_antennas`` read at a cumulative ratio of 332.73 on Metal2 against 200.
The three diodes that the repair added on that net stand 38 to 45 um north of
the buffer (``ANTENNA_96``, ``ANTENNA_103``, ``ANTENNA_104``), in the nearest
free sites, and are joined to the buffer's input by a Metal3 hop and a Metal4
run of 37 um, so they do not protect the Metal2 run.

The stricter deck on the routed GDS before the ECO (3 threads, 1,584 s) found
that gate alone, at a cumulative ratio of 333.4 from Metal2 up, and no SRAM
input or other gate over the limit:

.. code-block:: text

   Ant.b_Metal2 gate at 2058.670, 1278.785 um, cumulative ratio 333.4   (and one marker for its second gate shape)

The first ECO round repaired setup to +0.25 ns and hold to +0.05 ns on its
estimates. Its own antenna loop found one net over the limit before its first
round and again after its first and second rounds, a diode a round. The run
was stopped in that round's third antenna round, since the repair had not
converged in five rounds.

Repeaters on the way to the buffers: routes in the working folder
-----------------------------------------------------------------

Commit 9cab227 puts ``sg13g2_buf_2`` repeaters on the straight line from the
driver to each SRAM input buffer, at most 120 um apart
(``SRAM_INPUT_REPEAT``), so that no wire into a buffer is longer than its
gate of 0.21 um\ :sup:`2` takes without a diode (about 213 um of
minimum-width wire). Its global and detailed route ran in the working folder
on 12 threads, from the clock-tree database of b68a34c's build there, which
equals that of the clean runs:

.. code-block:: text

   global route (435 s)     setup -0.10 ns   TNS -0.63 ns   hold +0.10 ns   overflow 0
   SRAM inputs              1,242 with a diode, 305 buffered, 576 repeaters
   drivers after repairs    3 inputs of u_chan_state with a driver over 80 um from the pin (83.11, 95.69
                            and 102.05 um: A_BIST_BM[20], A_BIST_ADDR[7], A_REN)
   detailed route (1,716 s) no router violation; 8 nets over the antenna limit, none after one round (10 diodes)

The stricter deck on the routed GDS of that trial (streamed from
``9_detail_route`` by the routed-fill stage's own two steps, without fill, 12
threads, 1,411 s, 4.5 GB) found no marker of any of its 31 rules (the metal
rules' lines of its report):

.. code-block:: text

   rule                  markers
   Ant.b_Metal1                0
   Ant.b_Metal2                0
   Ant.b_Metal3                0
   Ant.b_Metal4                0
   Ant.b_Metal5                0
   ANTENNA PASS

These routes are a trial: the ECO, the final stages, sign-off and the own
checks did not run on them. The clean-checkout run of f57285c below holds the
repeaters.

Diodes at the gates that the SRAM outputs drive: clean-checkout run of f57285c
------------------------------------------------------------------------------

Commit f57285c puts an ``sg13g2_antennanp`` beside each gate that an SRAM
output drives, once the global route's repairs have set those gates, and the
ECO does the same for any gate that its repairs put on an SRAM output
(``doc/plan.rst``, section Floorplan). On the global-route database of
9cab227's trial, which has none of these diodes, the stage's report counted
all 281 such gates as without a diode; placed and legalised on that database,
272 diodes served all 281 gates (4 s).

A fresh clone of f57285c with ``build/`` linked to an empty folder and an
empty HOME ran ``make signoff`` on 12 threads from 22:54:

.. code-block:: text

   global route (520 s)     setup -0.08 ns   TNS -0.50 ns   hold +0.10 ns   overflow 0
   SRAM inputs              1,242 with a diode, 305 buffered, 576 repeaters
   drivers after repairs    2 inputs of u_chan_state with a driver over 80 um from the pin
                            (86.57 um A_BIST_ADDR[7], 82.32 um A_REN); farthest diode 124.64 um (A_CLK)
   SRAM output gates        281, 272 diodes placed; after the stage 5 with the nearest diode over 20 um,
                            the farthest 56.88 um (wire36771, u_chan_state's read data bit 19)
   detailed route (2,202 s) no router violation; antenna nets cleared in one round (7 diodes)
   first ECO round (1,025 s) 6 diodes at SRAM output gates; no antenna net after its route

The second ECO round stopped at the end of its incremental global route
(GRT-0116). Run again on the same database at 6 threads with the congestion
allowed, that route ended with a total overflow of 1, on one Metal2 grid cell,
both with and without the round's three new diodes, so the diodes did not
cause it. Commit 78d1492 lets that route end over capacity and stops an ECO
round if its detailed route leaves a violation.

Carried on by 78d1492 in the same build folder
----------------------------------------------

The clone was moved to 78d1492 (with f34a67a's documents, which the flow does
not read) and ran ``make signoff`` again, from 02:06, with an empty HOME.
Only the ECO's stage key had changed, so every stage up to the detailed route
was kept, and the first ECO round ran again:

.. code-block:: text

   first ECO round (998 s)   6 diodes at SRAM output gates; setup +0.24 ns, hold +0.05 ns on its extraction
   second ECO round (1,017 s) 3 diodes at SRAM output gates; the incremental route ended with congestion
                             (GRT-0115); detailed route 534, 2, then 0 violations; no antenna net;
                             setup +0.31 ns, hold +0.05 ns on its extraction
   SRAM output gates         281 with a diode on the net; 3 by u_chan_state with the nearest diode
                             27.72 to 36.42 um away after both rounds
   sign-off                  SIGNOFF PASS, 29 passed: setup +0.319 ns at slow, hold +0.047 ns at fast,
                             power 104.4 mW, cell area 1,536,480 um2, wire 4,084,420 um
   make fill-timing          setup +0.186 ns at slow, hold +0.055 ns at fast with the fill grounded
   make density              no marker on the 36 rules that the block decides
   antenna_gds.py by hand    ANTENNA PASS, no marker of any of the 31 rules (11 threads, 38.1 min)

The stricter deck ran by hand (``scripts/antenna_gds.py`` with its own work
folder, beside the run) on that run's ``build/flow/final_filled.gds``
(SHA-256 beginning 51b216dfcc30), since the run's own ``make antenna-gds``
step, which comes last among its own checks on 3 threads, had not ended when
this record was written; nor had the hand-off views. Its report, the metal
rules' lines:

.. code-block:: text

   rule                  markers
   Ant.b_Metal1                0
   Ant.b_Metal2                0
   Ant.b_Metal3                0
   Ant.b_Metal4                0
   Ant.b_Metal5                0
   Ant.b_TopMetal1             0
   Ant.b_TopMetal2             0
   ANTENNA PASS

This is not a release: the build was not one run of one commit from an empty
folder, and ``make release`` was not run. The ECO rounds each leave about
the same diodes far from the same three gates, since the rows by
``u_chan_state`` are full.
