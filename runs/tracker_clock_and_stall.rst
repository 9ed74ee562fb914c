Tracker clock and stall fanout
==============================

These runs rebuilt the clock tree and the global route of the release 1.1
build of commit 364beb5 with two changes to ``flow/clock_tree.tcl``, on 4
threads (the release ran on 8). There were three runs: the first kept the
tracker's gate whole and added the enable trees, the second also rebuilt the
stall's fanout, and the third, the change as committed, moved the root of
each tree beside its driver. Synthesis to detailed placement were not run
again, since their keys did not change. The release's own databases of the
two stages were copied aside first and measured with the same scripts. Two
comments of ``flow/clock_tree.tcl`` were reworded after the third run, and the
stage ran again from the committed script: its database and report were byte
for byte those of the third run, so the global route's key did not change.

Tracker loop
------------

The tracker's clock gate fed 243 registers, which the split by location put
under four copies on separate branches of the gate tree. At the clock tree
stage their clocks arrived from 2.151 to 2.371 ns at slow, and the worst loop
paths launched up to 0.18 ns after their capture, the skew that the ECO had to
balance with clock buffers. The gate of every unit named in
``CLOCK_GATE_WHOLE`` (``u_tracker``) now keeps all of its sinks under one
copy, so the loop has one subtree:

.. code-block:: text

   release 1.1, 7_clock_tree
   Tracker loop at slow: 243 registers, clock arrival 2.151 to 2.371 ns, spread 0.220 ns
     0.003 -0.142 u_tracker.up_i[17]$_DFFE_PP_ u_tracker.gain_q[4]$_SDFFE_PP0P_
     skew on those paths from -0.177 to -0.021 ns

   this change, 7_clock_tree
   Tracker loop at slow: 243 registers, clock arrival 2.188 to 2.359 ns, spread 0.170 ns
     0.001 -0.005 u_tracker.up_q[15]$_DFFE_PP_ u_tracker.gain_q[4]$_SDFFE_PP0P_
     skew on those paths from -0.007 to +0.011 ns

The spread that is left lies within the one subtree, and on the 20 worst
setup paths of the loop the skew is now within 0.011 ns either way. The gate now sits one level higher above its registers,
and the stall still reaches its enable with 4.9 ns to spare at slow.

Stall fanout
------------

The stall's worst path in release 1.1 with the fill on ground ran from
``u_stall_control.stall`` to the enable of the FFT's gate copy 47. Its data
path took 7.1 ns from the register's clock pin, of which 3.8 ns was a chain
of four ``sg13g2_buf_1`` and ``sg13g2_buf_2`` with slews of up to 1.1 ns from
the enable logic to the copy.
The copies of each gate share its enable, and that net, widened across the
unit by the split, was left to ``repair_design``, which chained small buffers
along it. The stall itself reached the enable logic through a tree that
placement's repair had built: two of its buffers stood at the west edge, 1.3
mm from the register and 150 to 530 um from their loads, and the inverted
stall ran 780 um west of the register to one ``sg13g2_inv_1`` and came back
east, 3.7 ns from the register to the far enable logic. The gate copies'
clocks arrive about 0.7 ns ahead of the registers', which the enables must
give up as well, but that is the gate tree's depth and was left as it is.

The clock tree stage now drives every split gate's enable through a tree by
location (``ENABLE_BUFFER``, ``ENABLE_FANOUT``), and takes the buffers off the
stall and the inverted stall and drives them the same way, with the inverter
beside the register. Each level groups its loads by the halving that splits
the gates, with a ``sg13g2_buf_8`` at the centre of each group, and the root
buffer stands beside the driver. The register is found by its RTL name and
the buffers by walking its fanout, so nothing depends on instance numbers or
coordinates. The second run put the root buffer at the centre of its groups,
and the stall's path to ``u_registers.fit_count``, whose loads sit beside the
register, lost 0.7 ns at the clock tree stage (+1.053 to +0.336 ns), so the
third run moved the root beside the driver (+0.859 ns).

Results
-------

Slack of the stall at the clock tree and global route stages is from ``make
stall-slack`` with ``LAYOUT_SPEF`` empty, so on parasitics estimated from
placement, for the release's databases and for the third run's alike. The
slack to the gate enables was read from the same paths, grouped by gate, in a
session of its own whose script is not part of the flow. Worst slack and TNS
are the stages' own reports, and the clock difference on the stage's worst
path was read from its report.

.. list-table:: Clock tree stage (``7_clock_tree``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This change
   * - Tracker loop clock arrivals, slow
     - 2.151 to 2.371 ns (0.220 ns)
     - 2.188 to 2.359 ns (0.170 ns)
   * - Skew on the 20 worst loop setup paths, slow
     - -0.177 to -0.021 ns
     - -0.007 to +0.011 ns
   * - Tracker loop clock spread, fast
     - 0.136 ns
     - 0.088 ns
   * - Skew on the 20 worst loop hold paths, fast
     - -0.015 to +0.086 ns
     - -0.009 to +0.055 ns
   * - ``clk`` skew and insertion delay, slow
     - 0.474 ns, 1.957 to 2.430 ns
     - 0.472 ns, 2.095 to 2.567 ns
   * - Stall, worst setup at slow
     - +0.060 ns (``u_record.g_entry[0]`` gate copy 13)
     - +0.859 ns (``u_registers.fit_count[29]``)
   * - Stall, worst setup to a gate enable at slow
     - +0.060 ns
     - +4.893 ns (``u_pipeline_control.g_result[3]`` gate copy 3)
   * - Stall, worst setup to an FFT data gate copy at slow
     - +0.083 ns (copy 47)
     - +5.001 ns (copy 10)
   * - Stall, worst hold at fast
     - +0.177 ns
     - +0.223 ns
   * - Stage report: setup, hold, TNS
     - -0.00, +0.10, -0.00 ns
     - -0.01, +0.10, -0.01 ns

.. list-table:: Global route stage (``8_global_route``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This change
   * - Skew on the 20 worst loop setup paths, slow
     - -0.180 to -0.066 ns
     - +0.001 to +0.012 ns
   * - Stage's worst path, capture less launch clock with CRPR
     - -0.28 ns (``u_tracker.up_i[16]`` to ``gain_q[4]``)
     - -0.05 ns (``u_tracker.down_i[15]`` to ``gain_q[11]``)
   * - Stall, worst setup at slow
     - +0.052 ns (``u_record.g_entry[0]`` gate copy 13)
     - +1.175 ns (``u_registers.fit_count[29]``)
   * - Stall, worst setup to a gate enable at slow
     - +0.052 ns
     - +4.895 ns
   * - Stall, worst hold at fast
     - +0.177 ns
     - +0.222 ns
   * - Stage report: setup, hold, TNS
     - -0.20, +0.10, -4.51 ns
     - -0.19, +0.09, -2.60 ns
   * - Nets over the fanout limit of 8 in the stage report
     - none
     - 11, each over only by antenna diodes

The stage's worst path is still a tracker loop path, now with its clocks
0.23 ns closer, but its data path came out of the global route's repair 0.21
ns longer (8.05 against 7.84 ns), so the worst setup moved only from -0.20 to
-0.19 ns. That is left to the ECO, as in release 1.1, which was not run
here. The stage's worst hold went from +0.10 to +0.09 ns, and its worst hold
path at fast, the read-back into ``u_registers.s_axil_rdata[19]``, keeps
+0.10 ns.

The global route inserted 133 antenna diodes, against 151 in release 1.1,
but more of them sit on nets that were at the fanout limit of 8. Four tree
nets and seven others now exceed it only by their diodes. OpenROAD counts a
diode as a load and sign-off does not, and the ECO already holds such nets
out of ``repair_design``.

The ``sg13g2_buf_8`` trees added 50 buffers: 35 on the enables and 15 on the
stall and the inverted stall, in place of 13 buffers of placement's.

In the first run, with the stall's own buffers left as placement made them,
the stall reached +0.169 ns at the clock tree stage (into the port B address
of ``u_burst_power``) and +0.136 ns at the global route, since it still took
3.7 ns from the register to the far enable logic.

What was not run
----------------

The detailed route, the ECO, the fill and sign-off were not run on this
change, so the stall's slack with the fill on ground, the figure that started
this, is not measured. The ECO's clock buffers for the tracker remain in the
flow, and how many it places on this tree was not measured. Of the new failure
branches, two were seen to fail on a bad input: the clock tree stage on a
copy of ``6_detail_place`` with the stall register renamed stopped with
"Expected one register named u_stall_control.stall*, found 0", and ``make
clock-tree-report`` on a copy of this change's ``7_clock_tree`` with the
tracker's instances renamed gave "CLOCK-TREE FAIL: no clocked register under
u_tracker" at both corners. The branch for a loop without a timed path was
not exercised. The runs used 4 threads, so their
databases are not those that an 8-thread clean checkout would build. The
other gates' loops were not looked at, since only the tracker's gate is kept
whole.
