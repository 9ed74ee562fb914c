Release 1.1
===========

Release 1.1 is the layout of commit 364beb5, with the metal fill in the GDS.
It comes from one clean-checkout run: a fresh clone of 364beb5 whose
``build/`` linked to an empty folder, ``make signoff`` on 8 threads with an
empty HOME, and then ``signoff run signoff/bokaro_ina.toml --release`` on its
output. The hand-off is that run's.

make signoff
------------

``make signoff`` ran from 15:33 to 18:23 (10,206 s, 2 h 50 min) and ended
with exit status 0:

.. code-block:: text

   SIGNOFF PASS bokaro_ina: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FOUR-STATE PASS
   SCAN-SHIFT PASS
   CLOCK-TREE PASS at slow
   CLOCK-TREE PASS at fast
   STALL-SLACK PASS: setup at slow
   STALL-SLACK PASS: hold at fast
   FILL-TIMING PASS: setup at slow
   FILL-TIMING PASS: hold at fast
   HANDOFF-MANIFEST PASS: 75 files match, commit 364beb529cda, sign-off PASS, no release run recorded
   HANDOFF PASS: build/handoff

The floorplan check passed too (starting utilization 56.17%). Sign-off's
DRC and LVS read ``build/flow/final_filled.gds``, the filled GDS, whose
SHA-256 begins 6438dfa26f83. The density rules are off in the configuration
(the chip's check, see below), and the kit's extra rules did not run, as
sign-off leaves them out of a design of over 10,000 cells.

Its figures, written to ``runs/signoff.csv`` by that run:

.. code-block:: text

   setup   +0.210 ns at slow in func, u_tracker.up_i[17] to u_tracker.gain_q[8]
   hold    +0.022 ns at fast, u_chan_power.readback_data[26] to u_registers.s_axil_rdata[26]
   setup with the fill tied to ground  +0.042 ns at slow   (make fill-timing), u_stall_control.stall to
                                       u_spectrum_engine.u_fft.u_data_clock_gate.u_cell_copy_47; the tracker loop +0.073 ns
   hold with the fill tied to ground   +0.057 ns at fast   (make fill-timing)
   clock skew 0.440 ns, port skew 0.239 ns (clk at slow), clock slew 112 ps
   stall to every enable: setup +1.190 ns at slow, hold +0.206 ns at fast
   cell area 1,592,597 um2, 80,261 logic cells, 10,068 flops, wire 4.43 m
   power 108.96 mW on the workload at typical, static drop 0.122% (VDD) and 0.117% (VSS)

Against the run of 36bcda4 (``runs/fill_timing.rst``) setup without fill
rose from +0.168 to +0.210 ns and with the fill on ground from +0.006 to
+0.042 ns. The timing-aware fill is the change (``runs/timing_aware_fill.rst``):
with less fill beside the near-critical wires the ECO's extraction read
-0.48 ns before its repair, against -0.67 ns with the plain fill, and the
final layout with its fill on ground keeps +0.042 ns where the plain fill of
the same layout read -0.126 ns.

The build repeats. The databases of this run are byte for byte those of the
clean clone of 31dd486 with the timing-aware fill (``runs/timing_aware_fill.rst``)
at every stage compared: synthesis, scan, floorplan, grid, global and
detailed placement, clock tree, detailed route, the fill boxes of the routed
layout, the ECO's database, ``final.odb`` and the filled GDS. The global
route's database differs in bytes, but its log and the detailed route from it
are equal, as found before. The unfilled ``final.gds`` differs in its header
(the stream's time stamp) and the filled GDS made from it is equal.

Wall time of each stage
-----------------------

Written by ``scripts/stage_times.py`` from the run's logs
(``--after`` for the steps that write no time line), before the release
run, whose step rewrites ``manifest.json`` and so moves the hand-off's end:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time, s
     - Peak memory, GB
   * - synthesis
     - 106
     - 1.5
   * - scan insertion
     - 7
     - 0.4
   * - floorplan
     - 3
     - 0.3
   * - power grid
     - 4
     - 0.3
   * - global placement
     - 273
     - 1.1
   * - detailed placement
     - 90
     - 1.1
   * - clock tree
     - 285
     - 1.6
   * - global route
     - 749
     - 3.0
   * - detailed route
     - 2,781
     - 6.9
   * - routed layout: stream
     - 17
     - 0.9
   * - routed layout: first fill
     - 502
     - 1.4
   * - routed layout: timing with the first fill
     - 137
     - 1.6
   * - routed layout: timing-aware fill
     - 525
     - 1.4
   * - ECO: extraction without fill
     - 51
     - 1.2
   * - ECO: extraction with fill
     - 121
     - 1.6
   * - ECO: repair and route
     - 1,659
     - 8.7
   * - final database
     - 134
     - 1.5
   * - final GDS
     - 16
     - 0.9
   * - final layout: first fill
     - 578
     - 1.5
   * - final layout: timing with the first fill
     - 127
     - 1.6
   * - final layout: timing-aware fill
     - 530
     - 1.4
   * - flow stages in all
     - 8,695
     -

After the fill, from the times at which each step's last file was written:

.. code-block:: text

   sign-off and own checks side by side             1204 s
   Liberty views, one session a corner               119 s
   hand-off views                                    165 s
   whole run, from its start                       10206 s

The fill is four passes of about nine minutes, a third of an hour each on
the routed and on the final layout. The fills took 502 to 578 s here, against
380 to 500 s in the clean clone's run of the same layout, and the ECO 1,659 s
against 1,413 s. No other run of the project's was on the machine after
15:51, so the spread does not come from a run beside it; its cause was not
looked for.

Release run
-----------

``signoff run signoff/bokaro_ina.toml -j 8 --release --out
build/signoff/release`` ran in the same clone from 18:35 to 18:54 (18 min
27 s), on the output of ``make signoff``, with the figures that run had
written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  rtl          7 of 7 items passed, 1039 s
   PASS  lvs          12 of 12 items passed, 1085 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bokaro_ina: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release commit's ``make release`` target was tried first, at 18:30, and
stopped at once: it passed ``--record``, and sign-off refuses that on a
release run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), after which the manifest step
stopped on the missing report with a traceback. The run above is the
target's command without ``--record``. The verdict then went into the
hand-off manifest with the release commit's own script:

.. code-block:: text

   $ python3 scripts/handoff_manifest.py release build/handoff --report build/signoff/release/report.json \
       --config signoff/bokaro_ina.toml --odb build/flow/final.odb
   Recorded the release run in build/handoff/manifest.json: PASS, sign-off run PASS
   $ python3 scripts/handoff_manifest.py check build/handoff --corners slow fast typ --release
   HANDOFF-MANIFEST PASS: 75 files match, commit 364beb529cda, sign-off PASS, release run PASS

The manifest holds ``"signoff_verdict": "PASS"``, ``"release_verdict":
"PASS"``, no open checks in either, and the SHA-256 of both reports. Commit
1c27dfc takes ``--record`` out of the target and makes the manifest step fail
with a message on a missing report; it changes nothing that ``make signoff``
builds.

Density
-------

Sign-off's DRC with the kit's density rules on ran once on the filled GDS,
from a copy of the configuration outside the repository that differs only in
``density = true``, in the clean clone of 31dd486 whose build made the same
filled GDS (SHA-256 6438dfa26f833eefd46c9f6a360039e7f5d7ce6732441b73669466b00cafda3f,
equal to this run's ``build/flow/final_filled.gds``):

.. code-block:: text

   signoff run bokaro_ina_density.toml --only drc -j 6 --out DENSITY_OUT

   FAIL  drc          3 of 4 items passed, 1062 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.64, 761.67) in bokaro_ina
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL bokaro_ina_density (not signed off): 0 passed; failed: drc

Every rule but TM2.c passed: the 590 rules of the main deck and every
density rule, windows included. TM2.c is the global TopMetal2 minimum, which
the block leaves to the chip. The kit's density deck gave, in its own report:

.. code-block:: text

   Activ      Density % = 37.21%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.38%  [Min = 15.00%]
   Metal1     Density % = 45.19%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.39%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 38.60%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 41.61%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 42.33%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 44.01%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

Against the plain fill of 36bcda4 the timing-aware fill lowered Metal2 from
36.47% to 36.39%, Metal3 from 38.92% to 38.60%, Metal4 from 42.25% to 41.61%
and Metal5 from 42.47% to 42.33%. Metal2 keeps 1.39 points over its minimum.

Not run or left out
-------------------

- The kit's extra DRC rules, in sign-off and in the density run.
- Sign-off's timing reads no fill; ``make fill-timing`` bounds it with the
  fill on ground. The floating fill's own cost was not measured.
- The equivalence of the RTL and the final netlist rests on random cycles at
  34 of 31,713 compare points, with 224 outputs always unknown in those
  cycles and not compared there (sign-off's notes).
- Glitch power: the activity comes from a simulation without cell delays.
