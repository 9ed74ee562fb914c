Integration notes
=================

Bokaro-INA is placed as a hard macro beside the burst receiver, with its
burst stream on the west edge, its record stream on the east edge and the
AXI4-Lite, scan, clock and reset pins on the south edge. This page gives what
the chip top must provide for the block's sign-off to hold.

Clocks
------

``s_axil_aclk`` must be ``clk`` divided by 2, with its rising edges aligned to
rising edges of ``clk``. The block times every path between the two clocks as
synchronous, so the chip must keep the skew between the two clock ports within
the allowance below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Largest skew between the ``clk`` and ``s_axil_aclk`` ports, either sign
     - 100 ps
   * - Added to setup and hold uncertainty of every path between the clocks
     - 100 ps, in both modes

When ``test_mode`` is 1 the chip must bypass its divider, so both clock ports
get the 40 ns scan clock in phase during shift. A chain that holds flops of
both domains then shifts both parts at the same rate.

Resets
------

Both resets may be asserted and released at any time, because each passes
through a two-flop synchronizer in its own domain. The minimum lengths are
four cycles of the reset's own clock (see the interface's reset table). In
``test_mode`` the reset pins act directly on the flops, so the tester must
hold them inactive during shift.

Power
-----

The block's supply pins are its upright TopMetal1 straps, a VDD and VSS pair
every 75.6 um. The chip's TopMetal2 grid must run east to west over the block
and feed the straps where the two cross. The block's drop analysis assumes a
feed at every such crossing, with the chip's straps at the pitch below, VSS on
lines a whole pitch above the core's lower edge and VDD halfway between them.
Static drop is held to 3% a rail inside the block, and the chip's own drop adds
to it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chip TopMetal2 strap pitch over the block, each rail
     - 100 um or less
   * - Block static drop limit, each rail
     - 3%

Ports
-----

Every input port is timed with an ``sg13g2_buf_4`` driver (``sg13g2_buf_8`` on
the clocks) and every output with a 20 fF load. The port budgets are 3.4 ns
each way on the burst stream, 4.3 ns on the record stream and 7.7 ns on
AXI4-Lite, ``irq`` and, in shift, every scan port, counted from the mean clock
arrival at the block's registers.
