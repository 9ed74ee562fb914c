Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 8ddf54f (RTL frozen at
2a4f708, ``REMOD_MULTIPLIERS`` = 2) with an empty build folder and 8 threads. It
rebuilt every stage to the GDS, then ran ``signoff run`` whole in both modes at
every corner, the per-corner Liberty views and the project's own checks.

Flow
----

===================  ===========  ========  ========  =========  ========  ===
Stage                Time         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC
===================  ===========  ========  ========  =========  ========  ===
synthesis            about 3 min  n/a       n/a       n/a        n/a       n/a
global placement     468 s        n/a       n/a       n/a        n/a       n/a
detailed placement   138 s        -0.02     -0.03     n/a        n/a       n/a
clock tree           480 s        -0.02     n/a       0.10       n/a       n/a
global route         1,836 s      -0.34     -6.20     0.09       0         n/a
detailed route       7,083 s      n/a       n/a       n/a        n/a       0
final (flow RCX)     247 s        0.27      0.00      -0.07      n/a       n/a
===================  ===========  ========  ========  =========  ========  ===

The flow's slack is at the slow corner for setup and over the slow, typical and
fast corners for hold, with the flow's constraints. Synthesis gave 80,227 logic
cells (165,339 with buffers and ties). The clock tree stage gave 89 SRAM input
pins a buffer of their own before hold repair. Detailed routing reached no
violations, and two rounds of antenna repair (each a further detailed route of
about 25 minutes) left none. The router's first pass took 54 minutes of the
detailed route stage.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL bokaro_ina (not signed off): 24 passed; failed: rtl, antenna, drc, record;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

``antenna``, ``drc`` and ``record`` failed only because their pending rows were
still in place: the checks themselves passed, and the rows are removed. DRC ran
without the kit's extra rules and without density, as the configuration states.
LVS, routing, equivalence with the synthesized netlist, gate-level simulation,
crossings, grid, static drop (fed at 450 points a rail), power (108.5 mW),
clocks, constraints and exceptions passed.

Open and failed items, with their figures:

- ``slack``: setup in the functional mode -3.88 ns at slow from ``scan_in[5]``
  to ``u_impulse_detector.multiply_step[1]`` (SCD), 10 endpoints. The path holds
  six ``sg13g2_dlygate4sd3_1`` cells (3.8 ns at slow) that hold repair put in,
  because the flow's own SDC timed the scan ports at the ideal clock edge while
  the tree's latency is about 2 ns. scan_out missed its 7.7 ns output budget by
  0.20 ns (8 endpoints), for the same reason: the flow gave it no budget. Hold
  missed by 0.058 ns at fast (27 endpoints, register read-back into
  ``s_axil_rdata``) and by 0.018 ns at slow on ``u_error_bank1`` ``A_ADDR[2]``.
  The tracker loop and every other functional path met setup.
- ``electrical``: 8 pins over the slew limit at slow on the net of ``_203631_``
  (a ``sg13g2_nor3_1`` in ``u_fold``), 2.78 ns against 2.51 ns, which the flow
  itself read at 2.52 ns; ``u_burst_power`` ``A_DOUT[31]`` at 68.4 fF against
  64 fF, which the flow read below the limit at nominal capacitance.
- ``rtl``: 386 of 9,527 registers and 8 SRAM enable pins did not match the RTL.
  All are registers without a bit-by-bit partner, or what they feed:
  carry-save product pairs whose constant low bits synthesis removed, bits 33
  and 34 of the Levinson accumulators (no flop of their own), two FFT delay
  lines whose flops synthesis named by their place in the flattened array, and
  the read-back region register, recoded from two bits to three flops. Gate-level
  simulation of the bench passed on the same netlist. The groups are listed
  under ``[[retimed]]`` in the sign-off configuration since; a whole run with
  that list has not been made.

The project's own checks on the same layout:

- ``make check-floorplan``: 61 passed, 0 failed;
- ``make four-state`` on the final netlist: passes, no unknown control output
  over 400 cycles after reset;
- ``make scan-shift``: passes, 8 chains of 1,252 flops, 2,504 bits each back
  unchanged, one lockup latch (chain 7);
- ``make clock-tree-report``: ``clk`` insertion delay 1.73 to 2.16 ns and skew
  0.43 ns at slow (0.20 ns at fast), SRAM clock pins 1.94 to 2.04 ns;
  ``s_axil_aclk`` 2.56 ns mean, skew 0.014 ns; passes;
- ``make stall-slack``: 361 endpoints, setup +0.660 ns at slow, hold +0.274 ns
  at fast; passes;
- ``make views``: Liberty views at slow, fast and typical, one session a corner.

Fixes after this run
--------------------

- The flow's SDC keeps the functional south-edge budgets on the scan ports at
  the clock's mean arrival (commit e62c990). This changes every stage, and has
  been run only through global placement in CI.
- A timing ECO stage (``flow/eco.tcl``, ``make eco``) was tried on this run's
  routed database. Its first version repaired hold with 45 cells (flow estimate
  -0.069 to +0.050 ns) and stopped in the detailed router with ``DRT-1010`` on
  off-grid jogs at SRAM pins and ports that the router had written itself. The
  second version also routed those nets again and repaired slew and capacitance
  (99 changed cells, 195 touched nets, 1,731 nets at SRAM pins and ports); the
  router then read the untouched nets' wires back with 664,859 violations
  (shorts and minimum area on Metal2 to Metal5) after its first pass, and the
  run was stopped. The stage stays outside the chain to the GDS until it routes
  cleanly.
- The RTL check was run again alone on this run's layout with the moved
  registers listed under ``[[retimed]]`` (``signoff run --only rtl``): it
  passed. 34 of 31,557 compare points rest on 20,000 random cycles, and 224
  outputs (``m_rec_tdata`` among them) were always unknown in the RTL's random
  cycles and were not compared there.
