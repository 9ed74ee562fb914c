Checks on the global placement
==============================

The CI checks (``make check-flow`` and ``make check-floorplan``) were first run on the global placement of the
development netlist that preceded the RTL, and then on the RTL. Three findings changed the flow.

Cells in the halos
------------------

The floorplan check found 161 cells inside the SRAM halos after global placement:

.. code-block:: text

   FAIL no cell lies in a halo or channel (161 found, first _135234_)

The placer treats the hard blockages as density, not as walls, and pulls tie cells toward the SRAM pins they feed.
The deepest was a tie cell 43.3 um inside the halo of ``u_burst_power``. After the legalizer no cell was left in a
halo. The global placement stage now ends with ``detailed_placement``, which took seconds, so that the checks
judge cells on rows. Average displacement was 2.6 um, and the largest 158 um.

Scan pins that wait for stitching
---------------------------------

``check_setup`` reported 3,510 unconstrained endpoints, all on the scan data (SCD) and scan enable (SCE) pins of
the scan flops, which stay open until the chains are stitched. The flow check counts open SCD and SCE pins in the
database and accepts that many reported endpoints, and nothing else.

Reset synchronizers
-------------------

On the RTL, whose reset synchronizers take the reset pin on the first stage's D input, ``check_setup`` also
reported ``u_core_reset_sync.first_stage/D`` and ``u_registers.u_reset_sync.first_stage/D``. Both are bounded by
the 8.51 ns ``set_max_delay`` from the reset pins (8.15 ns of slack), and their hold check is cut on purpose, as
sign-off asks for an asynchronous input. The flow check now accepts an endpoint whose setup slack is finite.
``signoff run --early`` passed the same database with no unconstrained endpoint.

==================================  ===============  ===============
Check                               Before           After
==================================  ===============  ===============
cells in halos (global placement)   161              0
check_setup, func, other lines      2                0
==================================  ===============  ===============
