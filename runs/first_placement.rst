First detailed placement of the RTL
===================================

The first RTL netlist (86,760 logic cells) was placed in ``build/flow/6_detail_place.odb`` with the flow SDC, both
corners loaded, ideal clocks, 5% derates and the scan flops in place. Detailed placement ran ``repair_design``, the
legalizer and three passes of ``repair_timing`` at zero margin. The stage took 412 s on 8 threads and 0.9 GB.

.. code-block:: text

   [INFO RSZ-0035] Found 1439 fanout violations.
   [INFO RSZ-0038] Inserted 8365 buffers in 1687 nets.
   [INFO RSZ-0094] Found 2573 endpoints with setup violations.
       final |      81 |    1340 |      244 |      0 |   217 |    +0.3% |   -2.481 |     -696.4 |     -385.1 |    460 | u_remodulator.product_q\[2\]\[29\]$_DFF_P_/D

=============================  ============  ============  ===================
Step                           WNS (ns)      TNS (ns)      Violating endpoints
=============================  ============  ============  ===================
after ``repair_design``        -8.95         -1,314        2,573
after three setup passes       -2.48         -402          460
=============================  ============  ============  ===================

The worst path starts at ``u_pipeline_control.stage1_slot[0]``, fans out through seven buffers to the operand
selection of the remodulator's multipliers, and ends at ``u_remodulator.product_q[2][29]`` after a chain of
twelve XOR gates, 10.36 ns in all against 7.88 ns required. The slot select reaches the multiplier inputs in the
same cycle as the product. The plan asks for placed timing within about 5% of the period (0.43 ns) before the flow
goes past placement, so this netlist does not yet meet the bar.

Hold is -0.62 ns at the fast corner with ideal clocks. Hold is repaired after the clock tree, so it was not
repaired here. The reset paths are met: the synchronized core reset reaches its farthest flop with 1.61 ns of
recovery slack, and ``rst_n`` meets its 8.51 ns bound with 0.71 ns to spare through the test mode bypass.

A later revision of the RTL (81,786 logic cells, core 2,261.76 x 1,508.22 um) went through the same stage in
174 s. After three setup passes the worst slack was -2.08 ns, the TNS -88.7 ns over 173 endpoints, and the worst
path ran from ``u_record.select[5]`` through the record's output selection to ``u_record.m_rec_tdata[49]``, 9.96 ns
against 7.88 ns required.

Not checked here: routing congestion, the clock tree, IR drop.
