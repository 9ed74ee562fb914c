Synthesis without Yosys's generic ABC pass
==========================================

The first synthesis of the flow was run on a development netlist with the block's ports, its seven SRAMs and
forty 16 x 16 multipliers, written to exercise the scripts before the RTL was complete. It is not part of the
repository. Yosys spent 23 minutes of a 24-minute run in ABC:

.. code-block:: text

   Time spent: 97% 2x abc (1389 sec), 0% 26x opt_clean (11 sec), ...
   Took 162 seconds: abc -script /opt/orfs/flow/scripts/abc_area.script ...

Only 162 seconds of that were the flow's own mapping with the area script. The rest was the ``abc -fast`` that
Yosys's ``synth`` runs at the end of its fine stage, whose result the flow's mapping then replaces. With
``SYNTH_ARGS = -noabc`` that pass is skipped, and the same netlist, cut to sixteen multipliers, synthesized in
58 seconds.

The setting stays in ``flow/config.mk``. CI has 20 minutes for the whole flow through global placement, so a
synthesis that spends most of its time in a discarded mapping would not fit.

========================  ==================  ==================
Run                       ``SYNTH_ARGS``      Synthesis time
========================  ==================  ==================
40 multipliers            (none)              1,419 s
16 multipliers            ``-noabc``          58 s
========================  ==================  ==================

The two runs differ in size as well, so the table shows the order of the saving, not its exact value. The quality of
results with and without the extra pass was not compared.
