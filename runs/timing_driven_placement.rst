Timing-driven placement
=======================

The placed worst slack had stayed near -1.8 ns through two rounds of RTL path
fixes, with the tracker's second loop cycle at the top. Its worst path at global
route in ``build/flow2`` was 9.4 ns of logic, and 2.25 ns of that was spent in
fanout buffers (``sg13g2_buf_1`` and ``sg13g2_buf_2`` at 0.23 to 0.28 ns each)
on long nets between cells of the same loop. The tracker's registers spread over
about 220 x 130 um. Setup repair after placement had stopped after its three
passes with ``RSZ-0062``, and placement did not see timing at all.

Two runs started from the grid and placement databases of ``build/flow2``
(netlist of commit 2a4f708), with 4 threads each.

- Setup repair allowed 100 passes instead of 3, on the same placement.
- Timing-driven global placement (``global_placement -timing_driven``), then
  detailed placement with the same 100 passes.

.. code-block:: text

   100 repair passes, setup repair after detailed placement
       final |      58 |    1191 |      291 |      0 |   195 |    +0.4% |   -1.366 |     -220.7 |      -70.7 |    229 | u_spectrum_engine.u_welch.sample\[31\]$_DFF_P_/D
   timing-driven, setup repair after detailed placement
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.440 |     -187.4 |      -21.9 |    124 | u_tracker.up_q\[14\]$_DFFE_PP_/D
       final |       0 |      14 |        2 |      0 |     1 |    +0.0% |    0.015 |     -184.8 |        0.0 |      0 | u_tracker.gain_q\[13\]$_SDFFE_PP0P_/D

==========================  ========  ========  =========  ===============  ==============
Run                         WNS (ns)  TNS (ns)  Hold (ns)  Cell area (um²)  Placement time
==========================  ========  ========  =========  ===============  ==============
3 repair passes (flow2)     -2.11     -90.6     -0.55      1,427,617        355 s
100 repair passes           -1.38     -76.1     -0.55      1,431,387        470 s
timing-driven, 100 passes   -0.02     -0.03     -0.60      1,436,148        about 13 min
==========================  ========  ========  =========  ===============  ==============

Hold is with ideal clocks, before the tree. With timing-driven placement the two
loop cycles came out even at the slow corner (cycle one +0.05 ns, cycle two
-0.02 ns), and ``u_tracker.error`` to the impulse detector had +0.58 ns. The flow
now places timing-driven with 100 repair passes (commit 2729029).

Clock offset trial
------------------

Before that, a later clock on the tracker's gain registers was tried on the clock
tree database of ``build/flow2``, to move time from loop cycle one to cycle two.
Five levels of ``sg13g2_buf_4`` in front of their clock pins gave them a mean
latency 0.62 ns above the other tracker registers. Cycle two went from -1.54 to
-1.07 ns and cycle one from -0.21 to -0.73 ns, so the loop as a whole gained
nothing. It was not kept, since timing-driven placement evened the two cycles.

Hold buffer shared with logic
-----------------------------

On the same tree database, the -0.99 ns path from ``u_tracker.error[14]`` to
``u_impulse_detector.part_cross[15]`` ran through a hold delay cell
(``sg13g2_dlygate4sd3_1``, 1.42 ns) whose output fed both the error bank's
``A_DIN[14]`` and the detector's multiplier. Hold repair had placed it for the
SRAM pin, which needs up to 0.91 ns of hold at the slow corner. The clock tree
stage now gives each SRAM input that shares its net a buffer of its own before
repair, so that the delay goes on the SRAM's branch alone. On the ``build/flow2``
tree database, where hold was already repaired, 40 pins still shared a net.
