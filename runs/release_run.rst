Release 1.0
===========

Release 1.0 is the layout of commit dd20967. ``make signoff`` ran at that
commit on the build folder of the second closure run
(``runs/closure_run_2.rst``), whose stages had been built from inputs equal in
content to dd20967's, so it rebuilt nothing before sign-off. It gave SIGNOFF
PASS, every own check passed, and ``make handoff`` wrote the 75 hand-off files
with a matching manifest. ``signoff run signoff/bokaro_ina.toml --release``
then ran on the same files, on 8 threads, in 16 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 235 s
   PASS  electrical   19 of 19 items passed, 232 s
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 969 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bokaro_ina: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of ``runs/signoff.csv``: setup +0.011 ns at slow and
hold +0.022 ns at fast, 80,261 logic cells, 108.9 mW on the workload, static
drop 0.12%.

The release says what its checks left out, in sign-off's notes. The kit's
extra DRC rules and its density rules were not run, and the GDS holds no fill.
The equivalence of RTL and final netlist rests on random cycles at 33 of
31,713 compare points, and 224 outputs were always unknown in those cycles
and not compared there. The hand-off manifest was written by ``make
signoff`` before the release run, so it records that run's PASS and not the
release flag.
