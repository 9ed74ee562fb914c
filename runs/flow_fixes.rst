Fixes after the first full pass
===============================

Tracker restructure trial
-------------------------

A version of the tracker that kept the gain update's total, with its low step
bits cleared, in registers beside the gain, so that loop cycle two no longer
read the gain through a shifter, was proved equal to the committed tracker by
sequential equivalence (Yosys equiv_make, equiv_simple and equiv_induct, every
cell proved). Placed with the new Welch multiply in ``build/flow2``, its worst
path moved to the rounding candidates and came out at -2.03 ns
(``u_tracker.down_i`` to ``u_tracker.gain_i``), against -1.94 ns for the
committed tracker. The change was dropped, since it added 68 registers and
gained nothing. Module-level runs had moved by 0.3 to 0.4 ns between
equivalent versions, so they could not decide it either.

The two loop cycles miss together by about 1.4 ns after the clock tree, so
moving logic between them cannot close the loop. The logic of one cycle has to
get shorter.

Flow fixes
----------

The RTL of commit 2a4f708 (the new Welch multiply and the shared Booth
package) went through the fixed flow to global route in ``build/flow2``. The
fixes, each from a miss of the first full pass:

- chains start and end on the free flops nearest their scan pins, and end on
  a flop with a reset;
- each SRAM clock pin gets its leaf on a register leaf's parent that has room
  under the fanout limit, never on a clock gate's leaf;
- tree nets over eight loads are split;
- buffers between the ``s_axil_aclk`` port and its tree bring its mean
  insertion delay to that of ``clk`` (21 buffers, 2.42 against 2.15 ns at the
  slow corner);
- trunk buffers every 200 um instead of 100 um, which cut ``clk``'s mean
  insertion delay from 2.71 to 2.15 ns;
- every port buffered, slew and capacitance repaired with a 20% margin at
  global route, hold repaired at the slow, fast and typical corners with a
  0.1 ns margin;
- antennas repaired after detailed routing too, with the fill taken out for
  the diodes. On the first pass's routed database one round cleared all 29
  nets, and the router then reached no violations (55 minutes on 4 threads).

=================================  ===========  ==========  =========
Run                                WNS (ns)     TNS (ns)    Hold (ns)
=================================  ===========  ==========  =========
first pass, clock tree             -1.08        -26.2       0.05
first pass, global route           -1.41        -42.1       -0.09
2a4f708, clock tree                -1.60        -45.1       0.04
2a4f708, global route              -1.69        -48.9       0.04
2a4f708, all fixes, clock tree     -1.66        n/a         0.10
2a4f708, all fixes, global route   -2.01        -67.0       0.09
=================================  ===========  ==========  =========

The first two rows of the commit 2a4f708 carry the fixes up to the clock
balancing and the hold corners; the last two carry all of them. The hold
buffers at the tree fell from 1,015 to 686 with the two clocks balanced, and
rose to 1,286 (and 335 more at global route) with three corners and the 0.1 ns
margin, which cleared hold at every corner in the flow. Setup at the tree is worse than in the first pass because the
placement differs: the tracker's cycle two is -1.60 ns against -1.08, and
``u_tracker.error`` to the impulse detector reached -1.20 ns with 0.43 ns of
clock skew between the tracker's and the detector's gated trees. With all fixes the worst groups at global route were:

.. code-block:: text

   -2.01  u_tracker.down_q -> u_tracker.gain_i
   -1.56  u_tracker.error -> u_impulse_detector.part_cross
   -1.53  u_tracker.down_q -> u_tracker.gain_q
   -0.91  u_tracker.error -> u_impulse_detector.part_high
   -0.83  u_spectrum_engine.u_welch -> u_spectrum_engine.u_welch
   -0.42  u_spectrum_engine.u_fft -> u_spectrum_engine.u_fft

No path from the stall or a scan port is among them, and no net is over
Liberty's slew, capacitance or fanout limits in the flow's own report. These
runs were stopped at global route, since the tracker loop still needs an RTL
change before a routed pass can close.
