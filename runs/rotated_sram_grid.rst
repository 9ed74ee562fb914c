Power grid over the rotated channel state SRAM
==============================================

The first power grid gave ``u_chan_state``, which stands rotated by 270 degrees at the east edge, a macro grid of
its own with TopMetal1 stripes at a 30 um pitch and stacked vias down to its Metal4 bars. The grid check failed:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between Metal4 and TopMetal1 at (1623.1200, 811.4000) - (1624.0400, 814.2100) on VDD
   [WARNING PSM-0039] Unconnected instance u_chan_state.g_256.u_macro/VDD! at location (1609.074um, 756.270um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen cut the core grid's TopMetal1 straps around the macro, because its macro grid used the same layer. The
macro grid's stripes then joined nothing but the SRAM, and one VDD stripe straddled the edge of the 38.8 um VDD!
band, too narrow for a via.

The rotated macro grid now holds only the Metal4 to TopMetal1 connection, and the core straps run across the
macro. ``flow/pdn.tcl`` reads the VDD! band of each rotated SRAM from its pin shapes and sets the strap offset so
that a VDD strap is centred in it (1604.63 um on a band from 1585.22 to 1624.05 um). The script stops if another
rotated SRAM would then have no VDD strap in its band.

==========================  ===============================  ==========================
Grid                        ``u_chan_state`` VDD!             ``check_power_grid``
==========================  ===============================  ==========================
Own TopMetal1 stripes       not connected                    PSM-0069 on VDD
Core straps, fitted offset  40 vias on its VDD! bars          all shapes connected
==========================  ===============================  ==========================

The upright SRAMs kept their Metal5 stripes at a 30 um pair pitch, which puts a VDD stripe inside every 38.8 um
band in both orientations. IR drop has not been analysed yet.
