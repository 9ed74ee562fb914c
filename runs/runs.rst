Flow runs
=========

Each row is one run of the flow that decided something, and its record is the file named in the last column. Cell
area is without the SRAMs, and in the synthesis row it still holds the synthesis buffers. Slack is at the slow
corner for setup and the fast corner for hold, with 5% derates. Up to detailed placement the clocks are ideal and the
parasitics estimated from placement. From the clock tree on the clocks are propagated, global route estimates from
the routes, and the final row is extracted by the flow's RCX with the flow's constraints. Overflow is at global
route, and DRC is the router's own count.

============================  ==============  ========  ========  =========  ========  ===  ===============  ===========================
Netlist                       Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area (um²)  Record
============================  ==============  ========  ========  =========  ========  ===  ===============  ===========================
development, 40 multipliers   synthesis       n/a       n/a       n/a        n/a       n/a  1,655,003        synthesis_abc_pass.rst
development, 16 multipliers   power grid      n/a       n/a       n/a        n/a       n/a  527,134          rotated_sram_grid.rst
development, 16 multipliers   global place    -94.29    -133,830  -0.23      n/a       n/a  527,134          global_placement_checks.rst
RTL, first complete           global place    -46.26    -87,044   -0.65      n/a       n/a  1,447,260        first_synthesis.rst
RTL, first complete           detailed place  -2.48     -402      -0.62      n/a       n/a  1,478,471        first_placement.rst
RTL, later revision           detailed place  -2.08     -89       -0.64      n/a       n/a  1,426,663        first_placement.rst
RTL 33930c1, path fixes       detailed place  -2.08     -89       -0.64      n/a       n/a  1,426,663        timing_round_one.rst
RTL 33930c1, ABC_AREA = 0     detailed place  -4.22     -487      -0.65      n/a       n/a  1,451,939        abc_speed_script.rst
RTL 2c0bf5b, path fixes       detailed place  -1.94     -86       -0.64      n/a       n/a  1,425,353        timing_round_two.rst
RTL 2c0bf5b, chains stitched  detailed place  -1.79     -95.5     -0.60      n/a       n/a  1,439,304        first_full_pass.rst
RTL 2c0bf5b, flow 5549602     clock tree      -1.08     -26.2     0.05       n/a       n/a  n/a              first_full_pass.rst
RTL 2c0bf5b, flow 5549602     global route    -1.41     -42.1     -0.09      0         n/a  n/a              first_full_pass.rst
RTL 2c0bf5b, flow 5549602     final, GDS      -0.81     -54.5     -0.27      0         0    n/a              first_full_pass.rst
tracker restructure trial     detailed place  -2.03     n/a       -0.58      n/a       n/a  n/a              flow_fixes.rst
RTL 2a4f708, flow fixes       clock tree      -1.60     -45.1     0.04       n/a       n/a  n/a              flow_fixes.rst
RTL 2a4f708, flow fixes       global route    -1.69     -48.9     0.04       0         n/a  n/a              flow_fixes.rst
RTL 2a4f708, all fixes        clock tree      -1.66     n/a       0.10       n/a       n/a  n/a              flow_fixes.rst
RTL 2a4f708, all fixes        global route    -2.01     -67.0     0.09       0         n/a  n/a              flow_fixes.rst
RTL 2a4f708, all fixes        detailed place  -2.11     -90.6     -0.55      n/a       n/a  1,427,617        timing_driven_placement.rst
RTL 2a4f708, 100 passes       detailed place  -1.38     -76.1     -0.55      n/a       n/a  1,431,387        timing_driven_placement.rst
RTL 2a4f708, timing-driven    detailed place  -0.02     -0.03     -0.60      n/a       n/a  1,436,148        timing_driven_placement.rst
RTL 2a4f708, clean 8ddf54f    clock tree      -0.02     n/a       0.10       n/a       n/a  n/a              clean_signoff.rst
RTL 2a4f708, clean 8ddf54f    global route    -0.34     -6.20     0.09       0         n/a  n/a              clean_signoff.rst
RTL 2a4f708, clean 8ddf54f    final, GDS      0.27      0.00      -0.07      0         0    n/a              clean_signoff.rst
RTL 2a4f708, closure 1a05818  clock tree      -0.02     n/a       0.10       n/a       n/a  n/a              closure_run.rst
RTL 2a4f708, closure 1a05818  global route    -0.31     -5.74     0.09       0         n/a  n/a              closure_run.rst
RTL 2a4f708, closure 1a05818  final, GDS      0.20      0.00      0.01       0         0    n/a              closure_run.rst
RTL 2a4f708, closure ECO      ECO repair      0.011     n/a       0.051      n/a       n/a  n/a              closure_run.rst
RTL 2411f48, floor fix        detailed place  0.01      0.00      -0.60      n/a       n/a  1,435,149        closure_run.rst
RTL 2411f48, c60ed6b          detailed place  0.01      0.00      -0.60      n/a       n/a  1,435,149        closure_run_2.rst
RTL 2411f48, c60ed6b          clock tree      -0.00     -0.00     0.10       n/a       n/a  n/a              closure_run_2.rst
RTL 2411f48, c60ed6b          global route    -0.23     -4.74     0.10       0         n/a  n/a              closure_run_2.rst
RTL 2411f48, c60ed6b          ECO             -0.61     -11.80    0.05       n/a       0    n/a              closure_run_2.rst
RTL 2411f48, 80d327f          global route    -0.23     -4.74     0.10       0         n/a  n/a              closure_run_2.rst
RTL 2411f48, 23ae5eb          ECO             0.00      0.00      0.05       n/a       0    n/a              closure_run_2.rst
RTL 2411f48, 23ae5eb          final, GDS      0.21      0.00      0.05       0         0    n/a              closure_run_2.rst
release layout, fill on VSS   final, GDS      -0.700    -16.26    0.055      n/a       n/a  n/a              fill_timing.rst
RTL 2411f48, 6a43c3d          ECO with fill   0.06      0.00      0.05       n/a       0    n/a              fill_timing.rst
RTL 2411f48, 6a43c3d          final, GDS      0.21      0.00      0.05       0         0    1,591,038        fill_timing.rst
6a43c3d, final fill on VSS    final, GDS      -0.135    -0.87     0.055      n/a       n/a  n/a              fill_timing.rst
RTL 2411f48, 3a8d606          second ECO      -0.14     -0.94     0.05       n/a       n/a  n/a              fill_timing.rst
RTL 2411f48, 36bcda4          ECO with fill   0.16      0.00      0.05       n/a       0    n/a              fill_timing.rst
RTL 2411f48, 36bcda4          final, GDS      0.36      0.00      0.06       0         0    1,592,922        fill_timing.rst
36bcda4, final fill on VSS    final, GDS      0.006     0.00      0.057      n/a       n/a  n/a              fill_timing.rst
release 1.1, clean 364beb5    clock tree      -0.00     -0.00     0.10       n/a       n/a  n/a              release_1_1.rst
release 1.1, clean 364beb5    global route    -0.20     -4.51     0.10       0         n/a  n/a              release_1_1.rst
release 1.1, clean 364beb5    ECO with fill   0.21      0.00      0.05       n/a       0    n/a              release_1_1.rst
release 1.1, clean 364beb5    final, GDS      0.35      0.00      0.05       0         0    1,592,597        release_1_1.rst
364beb5, final fill on VSS    final, GDS      0.042     0.00      0.057      n/a       n/a  n/a              release_1_1.rst
release 1.1, second ECO       second ECO      0.29      0.00      0.05       n/a       0    n/a              eco_fill_rounds.rst
release 1.1, second ECO       final, GDS      0.35      0.00      0.05       0         0    n/a              eco_fill_rounds.rst
second ECO, fill on VSS       final, GDS      0.163     0.00      0.057      n/a       n/a  n/a              eco_fill_rounds.rst
e28d987, 1.1 outline          detailed place  0.06      0.00      -0.52      n/a       n/a  1,359,241        release_2_0.rst
frozen f30a5aa, 2.0 outline   detailed place  0.03      0.00      -0.55      n/a       n/a  1,347,745        release_2_0.rst
f30a5aa, release 1.1 tree     global route    -0.05     -0.40     0.08       0         n/a  n/a              release_2_0.rst
e4d4484, new trees            global route    -0.05     n/a       0.08       0         n/a  n/a              release_2_0.rst
ea6bce1, leaf delays          clock tree      0.01      n/a       0.10       n/a       n/a  n/a              release_2_0.rst
ea6bce1, leaf delays          global route    -0.03     -0.07     0.07       0         n/a  n/a              release_2_0.rst
clean ea6bce1, 2.0 outline    clock tree      0.01      0.00      0.10       n/a       n/a  n/a              release_2_0.rst
clean ea6bce1, 2.0 outline    global route    -0.03     -0.07     0.07       0         n/a  n/a              release_2_0.rst
clean ea6bce1, 2.0 outline    first ECO       0.20      0.00      0.05       n/a       0    n/a              release_2_0.rst
clean ea6bce1, 2.0 outline    second ECO      0.29      0.00      0.05       n/a       0    n/a              release_2_0.rst
clean ea6bce1, 2.0 outline    final, GDS      0.33      0.00      0.05       0         0    1,509,853        release_2_0.rst
ea6bce1, final fill on VSS    final, GDS      0.205     0.00      0.057      n/a       n/a  n/a              release_2_0.rst
clean 33306c0, mended RTL     clock tree      0.02      0.00      0.10       n/a       n/a  n/a              rtl_mends.rst
clean 33306c0, mended RTL     global route    -0.09     -1.02     0.10       0         n/a  n/a              rtl_mends.rst
clean 109161c, mended RTL     global route    -0.09     -1.02     0.10       0         n/a  n/a              rtl_mends.rst
clean 109161c, mended RTL     first ECO       0.23      0.00      0.05       n/a       0    n/a              rtl_mends.rst
clean 109161c, mended RTL     second ECO      0.28      0.00      0.05       n/a       0    n/a              rtl_mends.rst
clean 9a26e5e, clock balance  clock tree      0.03      0.00      0.10       n/a       n/a  n/a              rtl_mends.rst
clean 9a26e5e, clock balance  global route    -0.04     -0.16     0.09       0         n/a  n/a              rtl_mends.rst
clean 9a26e5e, clock balance  first ECO       0.24      0.00      0.05       n/a       0    n/a              rtl_mends.rst
clean 9a26e5e, clock balance  second ECO      0.33      0.00      0.05       n/a       0    n/a              rtl_mends.rst
clean 9a26e5e, clock balance  final, GDS      0.335     0.00      0.029      0         0    1,521,057        rtl_mends.rst
9a26e5e, final fill on VSS    final, GDS      0.226     0.00      0.058      n/a       n/a  n/a              rtl_mends.rst
clean 966357f, release 2.0    final, GDS      0.335     0.00      0.029      0         0    1,521,057        rtl_mends.rst
clean b68a34c, SRAM diodes    global route    -0.04     -0.21     0.10       0         n/a  n/a              sram_antennas.rst
clean 3701bc3, SRAM buffers   global route    -0.04     -0.24     0.09       0         n/a  n/a              sram_antennas.rst
9cab227, repeaters, trial     global route    -0.10     -0.63     0.10       0         n/a  n/a              sram_antennas.rst
clean f57285c, output diodes  global route    -0.08     -0.50     0.10       0         n/a  n/a              sram_antennas.rst
78d1492 on f57285c's build    final, GDS      0.319     0.00      0.047      0         0    1,536,480        sram_antennas.rst
============================  ==============  ========  ========  =========  ========  ===  ===============  ===========================

The ECO row is the flow's extraction at 1.12 times RC after the ECO's repair, before its route stopped. The ECO rows of
c60ed6b and 23ae5eb are the ECO's own extraction at 1.12 times RC after its route. The
floor fix row is a placement trial of the RTL after the floor correction, on 3 threads. The global placement rows are
before any repair, so their slack is dominated by unbuffered high-fanout nets. The
development netlist had the block's ports and SRAMs and served to bring up the scripts before the RTL was complete.
It is not in the repository.

The rows with the fill on VSS are ``make fill-timing``, with sign-off's capacitance scaling and the fill tied to
ground, an upper bound for floating fill. The ECO row of 6a43c3d is the ECO's own extraction without fill after its
route, and the second ECO row of 3a8d606 is that round's reading before its repair stopped (RSZ-0074). The ECO of
6a43c3d repaired setup to a margin of 0.06 ns, that of 36bcda4 to 0.25 ns. The second ECO rows of release 1.1 come
from a second round run on the release's first round (commit 23dad7c, 4 threads), and the ECO row there is its
own extraction without fill after its route.

The chip-top views of the clean run of 8ddf54f, and the density of its GDS with and without a fill trial, are in
handoff_views.rst.

The clean clone of 31dd486 built stage by stage, where it parts from the recorded build, and the first run of the
timing-aware fill from its detailed route (ECO and final fill, ``make fill-timing`` +0.042 ns at slow with the fill on
ground, no sign-off run) are in timing_aware_fill.rst.

Release 1.1 is the clean-checkout run of commit 364beb5, ``make signoff`` and then the release run on its output, with
the wall time of each stage, the release run's result and the one run of sign-off's DRC with the density rules on its
filled GDS, in release_1_1.rst. Its cell area is sign-off's. Its stages equal those of the clean clone in
timing_aware_fill.rst byte for byte, so the ECO and fill rows there and here are one layout.

The rows of release_2_0.rst before the clean-checkout run were built on 4 threads in working folders, the placements
of the rewrites and the frozen RTL and two passes of the frozen RTL through the global route at its outline. The clean
run of ea6bce1 is on 8 threads, and its ECO rows are each round's own extraction without fill after its route; its
cell area is sign-off's, from the sign-off configuration of 84b0edb.

The runs of the mended RTL are in rtl_mends.rst. The clean run of 33306c0 stopped in its first ECO round (DRT-0218),
and the clean run of 109161c, on 12 threads, reached the filled GDS, where three own checks failed; its ECO rows are
each round's own extraction without fill after its route. The clean run of 9a26e5e, on 12 threads, passed sign-off
and every own check but the four-state simulation, whose bench judged scan_out before the AXI4-Lite reset had acted;
its final row is sign-off's (setup at slow, hold at fast, cell area), and its ECO rows as for 109161c. Release 2.0 is
the clean run of 966357f, whose databases equal those of 9a26e5e byte for byte but for 12 bytes of the global
route's, so its earlier rows are those of 9a26e5e.

The runs of the antenna protection at the SRAM inputs are in sram_antennas.rst. The clean runs of b68a34c and 3701bc3,
on 12 threads, were stopped in their ECO rounds once their routed layouts had shown an antenna fault, and the run of
9cab227 is a global and detailed route in the working folder from the same clock-tree database, on 12 threads. The
clean run of f57285c stopped in its second ECO round, and its build folder was carried on by 78d1492.
