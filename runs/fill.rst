Fill of the release layout
==========================

``make fill`` (``scripts/fill.py``, as committed at 2f1fc8a) ran on the GDS
of the sign-off run of commit dd20967, release 1.0 (SHA-256 ``7824b5e6…``),
on 4 threads beside other jobs, in 571 s, of which about 180 s went to its own
density report before and after. It wrote a filled GDS (SHA-256
``33711f59…``). The step stands outside the chain to sign-off, so the release
was signed off on the GDS without fill.

What was filled
---------------

Fill sits on the kit's filler datatype 22 of each layer, as instances of
small fill cells named ``bokaro_ina_fill_*`` directly in the top cell
``bokaro_ina``. Each layer first takes a regular pattern of large
rectangles, as sparse as reaches 45% in each 100 um tile, and then smaller
rectangles that start afresh at each piece of room left, until the tile
reaches 45% or nothing fits.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Clearance to drawn shapes and the die edge
     - Shapes
   * - Activ
     - outside every cell's and macro's outline, by 1.1 um
     - 1.1 um to the edge, the kit's rules to the front-end layers
     - 19,696
   * - GatPoly
     - as Activ, and 1.1 um from Activ fill
     - as Activ
     - 0
   * - Metal1 to Metal3
     - everywhere but over the SRAMs, which draw on these layers
     - 0.42 um, and 1 um to the SRAM outlines
     - 79,127, 166,418, 134,292
   * - Metal4
     - as Metal1
     - 0.7 um, and 1 um to the SRAM outlines
     - 108,513
   * - Metal5
     - everywhere, over the SRAMs too
     - 1 um
     - 104,493
   * - TopMetal1
     - everywhere, over the SRAMs too
     - 3.1 um
     - 15,220
   * - TopMetal2
     - nothing, the layer is the chip's
     -
     - 0

The script removed 198 shapes that came closer than 0.42 um to other fill where
two pieces of room nearly touch, and its own check then found every fill shape
inside the die's margin, clear of its keep-outs, at least the kit's fill space
from other fill and at least the kit's fill width wide.

Density
-------

.. list-table:: Density of the release layout's GDS, before and after ``make fill`` (script's own measure)
   :header-rows: 1

   * - Layer
     - Before
     - After
     - 800 um windows after
     - Kit's rules
   * - Activ
     - 32.16%
     - 37.19%
     - 34.24 to 38.51%
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 17.38%
     - 17.38%
     - 16.96 to 18.50%
     - 15% or more
   * - Metal1
     - 28.21%
     - 45.20%
     - 43.95 to 46.05%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 13.64%
     - 36.51%
     - 32.30 to 37.43%
     - as Metal1
   * - Metal3
     - 16.67%
     - 38.94%
     - 34.91 to 40.77%
     - as Metal1
   * - Metal4
     - 12.88%
     - 42.24%
     - 34.59 to 44.00%
     - as Metal1
   * - Metal5
     - 6.16%
     - 42.46%
     - 36.37 to 44.92%
     - as Metal1
   * - TopMetal1
     - 5.72%
     - 44.01%
     - 43.04 to 45.25%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%

The script's measure uses the density deck's window positions. On the
development GDS below it agreed with the kit's deck to 0.01 point on every
layer. The margins are thin on Metal2 (1.5 points) and Activ (2.2 points).
After fill almost no room 1 um wide is left between the Metal2 wires, and the
16% of the die under the SRAMs takes no fill on Metal1 to Metal4.

Sign-off on the filled GDS
--------------------------

``signoff run --only drc,lvs`` ran on the filled GDS and the release
database, with ``[decks] density = true`` in a copy of the configuration:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1080 s
   FAIL  drc          3 of 4 items passed, 1200 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1136.64, 761.67) in bokaro_ina
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

TM2.c is the global TopMetal2 minimum, which the block leaves to the chip, so
the project's configuration did not turn density on at the time. It now does,
with TM2.c in the pending list and the fill in the chain
(``runs/fill_timing.rst``). An earlier version of
the script (commit abc534f, 0.42 um and 0.6 um on Metal4 and Metal5) gave the
same result on the same GDS: DRC failed on TM2.c alone and LVS passed.

Development
-----------

The script was developed on streams of the run of c60ed6b: its clock-tree
database with fill cells placed, and its routed database before the ECO. A
fill with 0.6 um clearance on Metal2 to Metal4 and a fixed pattern origin
reached only 26.0% on Metal2 and 29.4% on Metal3 there, with Metal2 windows
down to 19.1%. Starting the small rectangles afresh at each piece of room and
coming to the rules' 0.42 um raised Metal2 to 36.5%. On that run's GDS the
kit's density deck, run by hand, gave TM2.c as its only marker.

Not checked
-----------

- The kit's extra rules on fill (AFil.a, AFil.b, MFil.a1, MFil.b, TM1Fil.a and
  TM1Fil.b, among others). The fill keeps them by construction and the
  script's check measures widths and spaces, but the extra deck did not run.
- The effect of the fill on timing, at the time of this record. It was
  measured later with the fill tied to ground (``runs/fill_timing.rst``),
  which added 89 pF to 681 pF of net capacitance, far below the by-hand upper
  bound of about 450 pF made here on the GDS of the run of c60ed6b.
- Fill over the SRAMs on Metal5 and TopMetal1, which lies outside their
  characterization.
- The kit's grid checks, run by hand on the development GDS, gave 3,072
  ``metal1_pin_Offgrid`` markers on the unfilled and the filled file alike.
  They come from the stream, and the fill adds none.
- TopMetal2 with the chip's straps and fill over the block.
