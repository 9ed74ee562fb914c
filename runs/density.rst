Density check
=============

``make density`` runs the kit's density deck,
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc``
(the deck that the kit's ``run_drc.py --density_only`` runs), in KLayout's
batch mode on the filled GDS and the top cell ``bokaro_ina``, with the kit's
rule values and the deck's boundary sanity markers on. Sign-off leaves the
deck out for TM2.c alone, the global TopMetal2 minimum, which counts the
chip's straps and fill over the block. The check reports TM2.c as left to the
chip and fails on a marker of any other rule: the global minima and maxima of
Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2 and LBE, the 800 um
windows of Activ and Metal1 to Metal5, and the slit rules. It also fails when
the deck does not run to its density report, leaves no marker report, or its
log shows no run of one of those rules.

The window figures come from the fill step's own measure
(``scripts/fill.py``), placed on the chip box that the deck prints. The check
fails when that measure and the deck differ by more than 0.02 points over the
block on any layer. The block has no prBoundary, so the deck takes the
layout's extent, which is the die, 2,228.16 x 1,493.10 um, with 15 windows:
five columns (0, 400, 800, 1,200 and 1,428.16 um) and three rows (0, 400 and
693.10 um).

Runs on the current design
--------------------------

The full run of commit 4e2bdcd, whose flow files are those of ea6bce1, was
stopped during the fill of its first ECO round, so it left no ``final.gds``
and no ``final_filled.gds``. The check ran instead on that round's routed
stream, ``10_eco`` as ``make eco-fill`` streams it (SHA-256
``c6d592ef0861…``), unfilled and filled. The fill was ``scripts/fill.py`` of
this commit on 4 threads in 805 s, one pass, keeping away from the
near-critical wires of the same run's detailed route
(``9_fill_critical.boxes``) in place of its own. It stands in for the final
fill: the final layout differs by the second ECO round and by its own list of
near-critical wires. The filled GDS has SHA-256 ``9f73b280e5e3…``.

Without fill, ``make density`` failed as it should (879 s):

.. code-block:: text

   AFil.g: 1 marker
     block: 32.166% against 35.000 (min), 2.834 (below limit)
   M1.j: 1 marker
     block: 28.259% against 35.000 (min), 6.741 (below limit)
   M2.j: 1 marker
     block: 13.722% against 35.000 (min), 21.278 (below limit)
   M3.j: 1 marker
     block: 16.641% against 35.000 (min), 18.359 (below limit)
   M4.j: 1 marker
     block: 12.888% against 35.000 (min), 22.112 (below limit)
   M5.j: 1 marker
     block: 5.612% against 35.000 (min), 29.388 (below limit)
   M2Fil.h: 15 markers
     window (1428.160,0.000) - (2228.160,800.000) um: 9.230% against 25.000 (min), 15.770 (below limit)
     ...
   M3Fil.h: 15 markers, lowest window 12.290%
   M4Fil.h: 15 markers, lowest window 5.930%
   M5Fil.h: 15 markers, lowest window 4.002%
   TM1.c: 1 marker
     block: 5.642% against 25.000 (min), 19.358 (below limit)
   TM2.c, left to the chip: 1 marker, TopMetal2 0.00% over the block against a minimum of 25.00%. [...]
   DENSITY FAIL: AFil.g has 1 marker; M1.j has 1 marker; M2.j has 1 marker; M3.j has 1 marker; M4.j has 1 marker;
   M5.j has 1 marker; M2Fil.h has 15 markers; M3Fil.h has 15 markers; M4Fil.h has 15 markers; M5Fil.h has 15
   markers; TM1.c has 1 marker

With the fill it passed (867 s):

.. code-block:: text

   Density over the block (the deck's) and over its 15 windows of 800 um (the fill step's measure)
     Layer        Block   Windows             Kit's limits
     Activ       37.41%   34.47 to 39.02%     block 35.00 to 55.00%, windows 25.00 to 65.00%
     GatPoly     17.41%   17.09 to 18.64%     block 15.00% or more
     Metal1      45.18%   43.82 to 45.80%     block 35.00 to 60.00%, windows 25.00 to 75.00%
     Metal2      36.66%   31.96 to 37.88%     block 35.00 to 60.00%, windows 25.00 to 75.00%
     Metal3      38.71%   33.90 to 40.35%     block 35.00 to 60.00%, windows 25.00 to 75.00%
     Metal4      41.62%   34.43 to 41.79%     block 35.00 to 60.00%, windows 25.00 to 75.00%
     Metal5      43.42%   36.12 to 45.78%     block 35.00 to 60.00%, windows 25.00 to 75.00%
     TopMetal1   44.05%   43.59 to 45.02%     block 25.00 to 70.00%
     TopMetal2    0.00%   0.00 to 0.00%       block 25.00 to 70.00%
     LBE          0.00%   -                   block 20.00% at most

   No marker: AFil.g, AFil.g1, AFil.g2, AFil.g3, GFil.g, M1.j, M1.k, M2.j, M2.k, M3.j, M3.k, M4.j, M4.k, M5.j,
   M5.k, M1Fil.h, M1Fil.k, M2Fil.h, M2Fil.k, M3Fil.h, M3Fil.k, M4Fil.h, M4Fil.k, M5Fil.h, M5Fil.k, TM1.c, TM1.d,
   TM2.d, LBE.i, Slt.i_M1, Slt.i_M2, Slt.i_M3, Slt.i_M4, Slt.i_M5, Slt.i_TM1, Slt.i_TM2 (36 rules)
   TM2.c, left to the chip: 1 marker, TopMetal2 0.00% over the block against a minimum of 25.00%. The chip's
   straps and fill over the block count toward it, so the chip's density run decides it.
   DENSITY PASS: no marker on the 36 rules that the block decides; TM2.c is left to the chip

Metal2 keeps 1.66 points over its global minimum and Activ 2.41, the thinnest
margins, as in release 1.1 (1.39 and 2.21). The lowest windows are Metal2 at
31.96% and Metal4 at 34.43%, against 25%. The fill step's own figures after
the fill agree with the deck's to 0.01 point.

Run time
--------

On 4 threads beside other jobs, with KLayout 0.30.8, the deck took 767 s
without fill and 729 s with it, at a peak of 2.1 GB. On the filled GDS the
ten metal window rules took 330 s of it (Metal1's two 186 s), the slit rules
133 s and the Activ windows 73 s. The window measure took 111 s and 137 s
after the deck.

Not run
-------

- ``make density`` on a ``final_filled.gds``. ``make signoff`` runs it among
  the own checks, so the clean-checkout run of release 2.0 will give it on the
  release layout.
- The deck's slit rules (Slt.i) judge only metal that holds some slit: a plate
  wider than 35 um without any slit gives no marker. The unfilled stream has
  no metal 35 um wide on any layer, SRAMs included.
