First synthesis of the RTL
==========================

The first complete RTL was synthesized with the flow's settings (slow corner Liberty, ``ABC_AREA = 1``,
``SYNTH_ARGS = -noabc``, four remodulator multipliers) and carried through scan replacement and the floorplan.
``build/flow/reports/synth_cells.txt`` gave:

.. code-block:: text

   logic cells (no buffers, no ties)       86760
   buffers                                 91556
   flops                                    9941
   clock_gates                                16
   macros                                      7
   standard cell area (um2)              1892933

The block is planned at about 33,000 cells, so the netlist is 2.6 times the estimate. It is under the locked limit of
66,000 cells times 1.5 (99,000 logic cells) that sign-off allows for the synthesized netlist.

Removing the 91,556 synthesis buffers and replacing every flop by a scan flop left 1,447,260 um² of cells. With the
SRAMs (544,355 um²) at 56% the floorplan script computed a core of 2,309.76 x 1,538.46 um, against the trial
outline of about 1,750 x 1,170 um in the plan. The north row (1,616 um) fits. ``u_chan_state`` now stands 575 um
east of the end of the north row, since the core grew wider than the row.

A hierarchical count of Yosys's generic cells (before mapping, so only the proportions are meaningful) shows where
the cells are:

======================================  ===============
Unit                                    Generic cells
======================================  ===============
remodulator                             21,445
FFT (two twiddle units 11,682)          15,611
Levinson with divider                   9,431
tracker with compressor trees           8,676
Welch                                   6,160
fold                                    3,605
impulse detector                        3,515
pipeline control                        3,521
record                                  3,084
registers, loader, SRAM wrappers        4,230
======================================  ===============

Synthesis took 153 s, scan replacement 8 s, the floorplan 5 s, the grid 6 s and global placement with
legalization 100 s.

The outline follows the netlist until RTL freeze, so nothing in the flow changes with this figure. The size and the
choice of ``REMOD_MULTIPLIERS`` are open with the RTL.
