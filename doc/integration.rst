Bokaro-INA integration notes
============================

Bokaro-INA comes to the chip top as a hard macro of 2,228.16 x 1,493.10 um
(3.327 mm\ :sup:`2`) in IHP SG13G2. Its signals use Metal1 to Metal5, its
supplies are TopMetal1 straps, and TopMetal2 is yours. The burst stream enters
on the west edge, the record stream leaves on the east edge, and the
AXI4-Lite, interrupt, scan, clock and reset pins are on the south edge. This
page tells you what the block needs from the chip and what it gives back.

This page is true of release 2.0, the clean-checkout run of commit 966357f
(``runs/rtl_mends.rst``), and its figures are that run's. The block's
sign-off leaves the kit's density rule TM2.c to you (see Metal fill).

The GDS of release 2.0 breaks the antenna rule at one SRAM input once the
SRAM's own wires and gates are counted, which the block's sign-off does not
see: a copy of the kit's antenna deck in which a diode or a driver counts for
a layer only once that layer or a lower one joins it reads
``u_error_bank0``'s ``A_ADDR[6]`` at 226 against the cumulative limit of 200
on the GDS of d5477dc, whose layout is release 2.0's. A chip-level antenna
run with that deck will show it. The flow that protects the SRAM inputs and
the gates that the SRAM outputs drive has no release yet (``README.rst``,
Status).

Views
-----

``make signoff`` ends with ``make handoff``, which writes the views below into
``build/handoff`` from the final database of that one run, the sign-off run's
output and committed files. It refuses to run when the flow files differ from
the commit, and ``manifest.json`` lists every file with its SHA-256, the
commit and the sign-off verdict. ``make release`` then runs sign-off again
with the release bars on the same database and GDS and records its verdict in
``manifest.json`` beside the first (``release_verdict``). Check a copy that
you have received with
``sha256sum -c SHA256SUMS``, or with ``python3 scripts/handoff_manifest.py
check``, which also fails when a view is missing (add ``--release`` to
require the release run's verdict).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/bokaro_ina.gds``
     - the layout with the SRAM layouts merged and the fill, the file that
       sign-off's DRC and LVS read (its checksum is held to the sign-off
       report's)
   * - ``lef/bokaro_ina.lef``
     - the abstract, described under Pins and Power
   * - ``lef/pins.tsv``
     - every signal pin with its direction, layer, edge and position
   * - ``netlist/bokaro_ina.v``
     - the scan-inserted netlist, without fill and decap cells
   * - ``liberty/bokaro_ina_{slow,fast,typ}.lib``
     - timing models of the routed and extracted block, each written in a
       session that had only its own corner loaded
   * - ``spef/bokaro_ina_{slow,fast,typ}.spef``
     - sign-off's extraction at each corner (maximum, nominal and minimum RC)
   * - ``sdc/bokaro_ina_{func,shift}_{slow,fast,typ}.sdc``
     - the constraints of each mode, self-contained, with numbers only
   * - ``timing/{func,shift}/{slow,fast,typ}/``
     - sign-off's worst setup and hold paths, slew and capacitance reports,
       and the port paths timed again from the shipped netlist, SPEF and SDC
   * - ``scan/chains.tsv``, ``scan/chain_order.tsv``
     - the chains and the order of every flop and latch on them

The fast Liberty view carries the fast corner's clock-to-output delays. A
view written with several corners loaded takes the slow corner's instead,
which would hide hold misses at the chip top.

Pins
----

The signal pins are 0.2 um wide and 0.72 um deep. They sit on Metal3 at a
2.52 um pitch on the west and east edges, and on Metal2 at a 2.4 um pitch on
the south edge. The table gives each port's span along its edge, from the
south-west corner, in release 2.0 (commit 966357f). Buses are interleaved
with their neighbours, so take the exact place of each bit from
``lef/pins.tsv``.

.. include:: pin_map.rst

The abstract obstructs Metal1 to Metal5 over the whole block, except a ring
of 0.6 um (the widest spacing of those layers) around each signal pin, so
your router reaches a pin from outside the block only. TopMetal1 is obstructed
except over the supply straps and 1.64 um around them. Nothing of the block is
on TopMetal2. ``scripts/handoff_lef.py`` builds these obstructions from the
abstract that OpenROAD writes and fails if any shape of the block falls
outside them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns (25 MHz)
     - chip clock tree
   * - ``s_axil_aclk``
     - 17.02 ns
     - 40 ns
     - ``clk`` divided by 2 in the chip, rising edges aligned

The block times every path between the two clocks as synchronous, with no
synchronizer, so ``s_axil_aclk`` must come from a divider by 2 of ``clk``
whose rising edges align with those of ``clk``. You may let the two clock
ports differ by up to 100 ps either way. The block carries that allowance as
0.35 ns setup and 0.15 ns hold uncertainty on the paths between the clocks,
against 0.25 ns and 0.05 ns within a clock. In test mode you must bypass the
divider, so that both ports carry the same 40 ns shift clock in phase.

The block's insertion delay is the mean clock arrival at its registers,
measured from each port.

.. list-table:: Insertion delay, release 2.0 (commit 966357f)
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``s_axil_aclk`` (ns)
   * - slow (1.08 V, 125 C)
     - 2.099
     - 2.110
   * - typical (1.2 V, 25 C)
     - 1.355
     - 1.355
   * - fast (1.32 V, -40 C)
     - 0.937
     - 0.955

Port budgets
------------

Every input is driven by an ``sg13g2_buf_4`` (``sg13g2_buf_8`` on the clocks)
and every output loaded with 20 fF. The budgets below are the time that your
logic may take on each side, counted from the clock edge as the block's
registers see it.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` budget, each way
     - ``shift`` budget, each way
   * - burst stream, west
     - 3.4 ns
     - 7.7 ns
   * - record stream, east
     - 4.3 ns
     - 7.7 ns
   * - AXI4-Lite and ``irq``, south
     - 7.7 ns
     - 7.7 ns
   * - ``scan_in``, ``scan_out``, south
     - 3.4 ns
     - 7.7 ns
   * - ``scan_en``, ``test_mode``, south
     - 7.7 ns
     - 7.7 ns

The project's own constraints state the budgets against the register nearest
the mean arrival. In the shipped SDC files each budget is a plain number from
the clock port instead, the budget plus that register's late arrival for
setup and its early arrival for hold, so each mode has one file a corner.
``make handoff`` times the shipped netlist with the shipped SDC and fails
unless its worst setup and hold slacks match sign-off's to 1 ps at every mode
and corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 ``clk`` cycles
     - loader, stages and slots, record FIFO, channel valid bits and counts,
       floors in use, core counters, stall
     - register settings, IRQ_STATUS, SRAM contents
   * - ``s_axil_aresetn``
     - 4 ``s_axil_aclk`` cycles
     - register settings, IRQ_STATUS, IRQ_ENABLE, ``irq``, the AXI4-Lite
       handshakes
     - everything in the core

Both resets are active low and may be asserted and released at any time. Each
passes through a two-flop synchronizer in its own domain, takes effect at the
second rising edge of its clock after the pin falls, and ends at the second
rising edge after it rises. The wire from each reset pin must settle within
one ``clk`` period (8.51 ns, or 40 ns in shift), and no hold is needed. In
``test_mode`` the pins bypass the synchronizers and act on the flops
directly, so hold both inactive while you shift.

Scan
----

Every flop is a scan flop on one of eight chains. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Chain 7 alone crosses from ``s_axil_aclk``
to ``clk``, through the lockup latch ``scan_lockup_7`` (``sg13g2_dllrq_1``).
Each chain has 1,235 or 1,236 flops, and chain 7 starts with the 81 flops of
``s_axil_aclk`` and has its lockup latch after flop 81.
The latch is open while ``s_axil_aclk`` is low and adds no shift cycle, so a
full load takes 1,236 shift cycles. The last flop of each chain has a reset,
so no scan output is unknown once both resets have acted. Chain 3 ends on an
IRQ event register, which is clocked by ``clk`` and cleared by
``s_axil_aresetn`` alone.

For the test, drive ``test_mode`` high and keep it high, bypass the clock
divider, and hold both resets inactive. Shift with ``scan_en`` high at 25 MHz.
``scan_en`` also drives the test enables of the clock gates, so the gated
clocks run during shift. Only shift is signed off in test mode, and a capture
cycle with ``scan_en`` low has not been timed. In functional operation tie
``scan_en`` and ``test_mode`` low. ``scan_in`` and ``scan_out`` have the south
edge's 7.7 ns in ``shift``. In ``func`` they carry no data but are timed
against ``clk`` at 8.51 ns, with the burst stream's 3.4 ns.

The SRAMs are not on the chains, and their test pins are tied inside the
block: the BIST inputs to 0, the bit masks to all ones, and ``A_DLY`` and
``B_DLY`` to 1 as the macro datasheets require. No memory test reaches the
block's ports. The SRAM contents can be written and read only through the
functional paths and the read-back registers of the interface.

Power
-----

The supply pins are VDD and VSS straps on TopMetal1, 2.2 um wide, over the
height of the core, as ``lef/bokaro_ina.lef`` shows. A VDD and VSS pair
repeats every 75.6 um, with each VSS strap 7.2 um east of its VDD strap.
Run your TopMetal2 straps east to west over the block, each rail at 100 um
pitch or finer (``POWER_SOURCE_PITCH`` in the flow settings), with VSS lines
at whole pitches above the core's lower edge (y = 111.34, 211.34 um and on)
and VDD lines halfway between (y = 61.34, 161.34 um and on). Drop vias where
a line crosses a strap of its own net.

The block's static drop was measured with ideal supplies at those crossings
(one feed point at each crossing, generated by ``scripts/power_sources.tcl``
into ``signoff/power_sources.toml``). Budget it apart from the drop in your
own grid up to the crossings, and add the two.

.. list-table:: Power and drop, release 2.0 (commit 966357f)
   :header-rows: 1

   * - Item
     - Value
   * - Power, workload run, ``func``, typical corner
     - 104.2 mW
   * - of which clock network
     - 40.3 mW
   * - of which SRAMs
     - 8.8 mW
   * - of which leakage
     - 0.022 mW
   * - Workload length and energy
     - 254.9 us, 26.6 uJ
   * - Static drop, VDD
     - 1.46 mV (0.122%)
   * - Static drop, VSS
     - 1.69 mV (0.141%)
   * - Drop limit inside the block, each rail
     - 3%

The activity comes from a simulation without cell delays, so glitch power is
left out.

Timing
------

Sign-off timed both modes at the three corners on its own extraction, with 5%
on-chip variation. The kit's extraction rules are nominal only, so sign-off
takes the wires at the slow and fast corners as the nominal capacitance times
1.12 and 0.88. The slow and fast figures on this page are estimates to that
extent.

.. list-table:: Sign-off slack, release 2.0 (commit 966357f)
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Tightest path
   * - ``func``, slow
     - 0.335
     - 0.143
     - setup into ``u_error_bank0.capture_0[31]``
   * - ``func``, typical
     - 1.839
     - 0.100
     - hold into ``u_error_bank0.macro_512x32.u_macro/A_ADDR[0]``
   * - ``func``, fast
     - 2.617
     - 0.029
     - hold into ``u_chan_state.macro_256x32.u_macro/A_ADDR[3]``
   * - ``shift``, slow
     - 17.250
     - 0.143
     - hold as in ``func``
   * - ``shift``, typical
     - 18.182
     - 0.100
     - hold as in ``func``
   * - ``shift``, fast
     - 18.709
     - 0.029
     - hold as in ``func``

Metal fill
----------

The block carries its own fill on Activ and on Metal1 to TopMetal1, and the
GDS of the hand-off is the filled one that sign-off's DRC and LVS read. The
fill step (``make fill``, ``scripts/fill.py``) reads the streamed layout and
writes ``build/flow/final_filled.gds``. The fill shapes are on the kit's
filler datatype 22 of each layer, as instances of small cells named
``bokaro_ina_fill_*`` directly in the top cell ``bokaro_ina``, and every shape
is floating. The file has one top cell, ``bokaro_ina``.

Activ fill lies only outside the outlines of the standard cells and the SRAM
macros, at least 1.1 um from them. Metal fill lies wherever the kit's spacing
allows, over the standard cells too. It keeps 0.42 um from drawn metal on
Metal1 to Metal3, 0.7 um on Metal4, 1 um on Metal5 and 3.1 um on TopMetal1,
and the same from the die's edge, so your shapes outside the block meet the
fill rules against it as they meet them against the edge. Over the SRAMs it
fills only Metal5 and TopMetal1, since the SRAMs draw on Metal1 to Metal4.
That fill lies outside the SRAMs' characterization, and neither sign-off nor
``make fill-timing`` sees it inside their models.
GatPoly gets no fill, because Activ fill takes the little room outside the
cells, and GatPoly meets its rule without it. The abstract already covers
Metal1 to TopMetal1 over the whole block, so the fill changes nothing in it.

The block puts nothing on TopMetal2, which is yours. The block's sign-off does
not run the kit's density rules. They judge a whole chip, and their global
minima count your straps and fill over the block, so TM2.c (TopMetal2 at 25%
at least) is the chip's to meet, and your own density run must include the
block. A separate check, ``make density``, runs the kit's density deck on the
filled GDS of the block and fails on a violation of any rule but TM2.c. The
density of each layer of this layout as the deck measures it, and the result
of that check, are in ``runs/rtl_mends.rst``.

The fill is timing-aware. It keeps 1 um on Metal2 and 2 um on Metal3 to
Metal5 from the wires of the paths within 0.3 ns of their setup limit
(``doc/plan.rst``), so the near-critical wires of a layer may have fill-free
channels beside them.

.. list-table:: Density of the GDS of release 2.0 (commit 966357f) before and after the fill, from the fill step's own measure
   :header-rows: 1

   * - Layer
     - Before
     - After
     - 800 um windows after
     - Kit's rules
   * - Activ
     - 32.20%
     - 37.44%
     - 34.71 to 38.64%
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 17.36%
     - 17.36%
     - 17.05 to 18.44%
     - 15% or more
   * - Metal1
     - 28.35%
     - 45.09%
     - 43.77 to 45.69%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 13.76%
     - 36.65%
     - 32.14 to 38.12%
     - as Metal1
   * - Metal3
     - 16.62%
     - 38.95%
     - 34.33 to 40.73%
     - as Metal1
   * - Metal4
     - 12.87%
     - 42.52%
     - 35.37 to 44.42%
     - as Metal1
   * - Metal5
     - 5.69%
     - 43.47%
     - 37.38 to 45.44%
     - as Metal1
   * - TopMetal1
     - 5.64%
     - 44.05%
     - 43.59 to 45.02%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%

Sign-off's timing does not see the fill. Its extraction reads the database,
which holds none, and it reads no fill even where the database has some
(``runs/fill_timing.rst``). So the SPEF, the Liberty views and the timing
reports of the hand-off are without fill. The flow accounts for the fill in
two places instead. The ECO repairs setup on an extraction of the routed
layout with its fill tied to ground, and ``make fill-timing`` times the final
layout with its own fill tied to ground, at sign-off's capacitance scaling. A
grounded piece of fill couples at least as much as a floating one, so these
figures bound what the floating fill costs.

.. list-table:: Worst slack in ``func`` with the fill tied to ground, release 2.0 (commit 966357f)
   :header-rows: 1

   * - Check
     - Without fill (sign-off)
     - With the fill on ground
   * - Setup at slow
     - 0.335 ns
     - 0.226 ns
   * - Hold at fast
     - 0.029 ns
     - 0.058 ns

Your TopMetal2 over the block is in none of these figures.
