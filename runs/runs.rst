Flow runs
=========

Each row is one run of the flow that decided something, and its record is the file named in the last column. Cell
area is without the SRAMs, and in the synthesis row it still holds the synthesis buffers. Slack is at the slow
corner for setup and the fast corner for hold, with ideal clocks, 5% derates and estimated placement parasitics. No
run has been routed yet, so overflow and DRC counts are not available.

=============================  ================  ==========  ==========  ===========  =================  =============================
Netlist                        Stage reached     WNS (ns)    TNS (ns)    Hold (ns)    Cell area (um²)    Record
=============================  ================  ==========  ==========  ===========  =================  =============================
development, 40 multipliers    synthesis         n/a         n/a         n/a          1,655,003          synthesis_abc_pass.rst
development, 16 multipliers    power grid        n/a         n/a         n/a          527,134            rotated_sram_grid.rst
development, 16 multipliers    global place      -94.29      -133,830    -0.23        527,134            global_placement_checks.rst
RTL, first complete            global place      -46.26      -87,044     -0.65        1,447,260          first_synthesis.rst
RTL, first complete            detailed place    -2.48       -402        -0.62        1,478,471          first_placement.rst
RTL, later revision            detailed place    -2.08       -89         -0.64        1,426,663          first_placement.rst
RTL 33930c1, path fixes        detailed place    -2.08       -89         -0.64        1,426,663          timing_round_one.rst
RTL 33930c1, ABC_AREA = 0      detailed place    -4.22       -487        -0.65        1,451,939          abc_speed_script.rst
RTL 2c0bf5b, path fixes        detailed place    -1.94       -86         -0.64        1,425,353          timing_round_two.rst
=============================  ================  ==========  ==========  ===========  =================  =============================

The global placement rows are before any repair, so their slack is dominated by unbuffered high-fanout nets. The
development netlist had the block's ports and SRAMs and served to bring up the scripts before the RTL was complete.
It is not in the repository.
