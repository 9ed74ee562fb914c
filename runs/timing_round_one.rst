First round of path fixes
=========================

The first placement (four remodulator multipliers) missed the 8.51 ns clock by
2.48 ns at the slow corner, with 384 endpoints below -0.2 ns. Grouped by start
and end register, the largest groups were the remodulator's multiplier inputs
fed through the slot's tap select in the same cycle (110 endpoints), the
Levinson datapath (63), the remodulator's symbol broadcast (55), the FFT
twiddle multipliers (31), the tracker loop (about 70) and a path from
``m_rec_tready`` to ``m_rec_tdata``, which can never meet two 4.3 ns port
budgets.

The RTL changes of commit 33930c1 registered the record outputs, gave each
remodulator multiplier its own tap register, ended the remodulator, FFT twiddle
and Levinson product stages in carry-save registers and shortened the
tracker's saturation tests. ``REMOD_MULTIPLIERS`` was set to 2. Every unit test
and all ten bench runs stayed bit-exact.

The same flow on commit 33930c1 (``build/lead_flow``, 6 threads, detailed
placement with three repair passes) gave:

.. code-block:: text

   final |  38 |  617 |  145 |  0 |  107 | +0.2% | -2.083 | -405.6 | -82.7 | 173 | u_record.m_rec_tdata\[49\]$_DFFE_PP_/D

===========================================  ===========  ===========
Group (worst endpoint slack, ns)             Before       After
===========================================  ===========  ===========
endpoints below -0.2 ns                      384          110
slot select to remodulator products          -2.48        met
record select to ``m_rec_tdata``             -1.99        -2.08
Levinson datapath                            -1.86        -2.03
tracker cycle two (``gain_*``)               -2.01        -2.03
Welch window multiply                        n/a          -1.33
``m_rec_tready`` to ``record_count``         n/a          -0.68
===========================================  ===========  ===========

The remaining long paths are chains of 40 or more two-input gates. The flow
maps with ``abc_area.script``, which ignores the delay target, so adders come
out as ripple chains. Not checked: hold (repaired after the clock tree) and
congestion.
