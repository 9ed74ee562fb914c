Second round of path fixes
==========================

After the first round the worst groups were the record output select
(-2.08 ns), the Levinson divider's saturation compare (-2.03 ns), the tracker's
gain update (-2.03 ns), the Welch window multiply (-1.33 ns), a path from
``m_rec_tready`` into the 32-bit record counter (-0.68 ns) and the loader's
header check on the input port (-0.41 ns).

Commit 2c0bf5b selects the record beat by binary entry and beat registers
instead of a one-hot AND-OR chain, counts a sent record one cycle after its
last beat, checks the header length in one flat compare, and compares the
divider's numerator against a registered magnitude. The Welch multiply was
left alone, because a deeper Welch unit needs a change of the spectrum
engine's frame grant. Every unit test and all ten bench runs stayed bit-exact,
and the mutant check still passed.

The flow on commit 2c0bf5b (``build/flow``, 7 threads):

.. code-block:: text

   final | 50 | 698 | 152 | 0 | 109 | +0.2% | -1.894 | -418.3 | -76.5 | 192 | u_tracker.gain_i\[10\]$_SDFFE_PP0P_/D
   worst slack max -1.94
   tns max -86.10

==========================================  ===========  ===========
Group (worst endpoint slack, ns)            33930c1      2c0bf5b
==========================================  ===========  ===========
record select to ``m_rec_tdata``            -2.08        met
Levinson datapath                           -2.03        met
tracker gain update (``gain_*``)            -2.03        -1.94
Welch window multiply                       -1.33        -1.03
``m_rec_tready`` to ``record_count``        -0.68        met
tracker cycle one (``up_*``, ``down_*``)    -0.52        -0.74
==========================================  ===========  ===========

The tracker's second loop cycle is now the whole gap. Its path is about 45
gates from ``gain_i`` through the product of e and conj(q), the shift and the
saturating add back into ``gain_i``. It needs a structural change in the RTL,
such as forming the product from the two registered rounding candidates in
cycle one, and timing-driven placement of the loop. Hold and congestion were
not checked.
