Mapping with the speed script
=============================

The long paths left after the first round of fixes are chains of 40 or more
two-input gates ending in adders, which suggested that ``abc_area.script``
(``ABC_AREA = 1``) was mapping adders as ripple chains because it ignores the
8,510 ps target. The same RTL (commit 33930c1) was synthesized with
``ABC_AREA = 0`` and placed with the same settings in ``build/lead_flow2``.

.. code-block:: text

   logic cells (no buffers, no ties)       72688
   final | 73 | 721 | 555 | 0 | 299 | +0.4% | -4.161 | -1071.3 | -463.0 | 413 | u_tracker.gain_q\[6\]$_SDFFE_PP0P_/D

=============================  ================  ================
Figure                         ``ABC_AREA = 1``  ``ABC_AREA = 0``
=============================  ================  ================
logic cells at synthesis       81,786            72,688
WNS after placement (ns)       -2.08             -4.22
TNS (ns)                       -88.7             -486.8
failing endpoints              173               413
cell area (um2)                1,426,663         1,451,939
=============================  ================  ================

The speed script gives fewer cells but a much slower tracker loop, so the flow
keeps ``ABC_AREA = 1``. The tracker's second loop cycle needs a structural fix
in the RTL rather than a different mapping.
