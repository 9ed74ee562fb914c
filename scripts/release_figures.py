#!/usr/bin/env python3
# Release figures of a build folder

import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
NOT_HERE = "not in the build folder"
REPORT = "signoff/full/report.json"


def fail(message):
    print(f"RELEASE-FIGURES FAIL: {message}", flush=True)
    sys.exit(1)


class Build:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.texts = {}

    def text(self, name):
        if name not in self.texts:
            path = self.folder / name
            if not path.is_file():
                fail(f"{path} is missing")
            print(f"Reading {path}", flush=True)
            self.texts[name] = path.read_text(errors="replace")
        return self.texts[name]

    def json(self, name):
        try:
            data = json.loads(self.text(name))
        except json.JSONDecodeError as error:
            fail(f"{self.folder / name} is not JSON: {error}")
        if not isinstance(data, dict):
            fail(f"{self.folder / name} holds no JSON object")
        return data

    def match(self, name, pattern):
        found = re.search(pattern, self.text(name), re.M)
        if not found:
            fail(f"{self.folder / name} has no line matching {pattern!r}")
        return found

    def matches(self, name, pattern, count):
        found = re.findall(pattern, self.text(name), re.M)
        if len(found) != count:
            fail(f"{self.folder / name} has {len(found)} lines matching {pattern!r}, not {count}")
        return found


def show(section, label, value, source):
    print(f"  {section:<13} {label:<46} {value:<26} {source}", flush=True)


def signed(value):
    return f"{value:+.3f} ns"


def main():
    if len(sys.argv) != 2:
        fail("usage: release_figures.py BUILD_FOLDER (holding flow/, signoff/full/ and handoff/)")
    build = Build(sys.argv[1])
    if not build.folder.is_dir():
        fail(f"{build.folder} is not a folder")

    # Read the sign-off report
    report = build.json(REPORT)
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        fail(f"{build.folder / REPORT} has no figures or no checks")

    def figure(key):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{build.folder / REPORT} has no figure {key}")
        return value

    def check(name):
        if not isinstance(checks.get(name), dict) or "status" not in checks[name]:
            fail(f"{build.folder / REPORT} has no check {name}")
        return checks[name]

    def item(name, item_name, pattern):
        for entry in check(name).get("items", []):
            if entry.get("name") == item_name:
                found = re.search(pattern, entry.get("text", ""))
                if not found:
                    fail(f"{build.folder / REPORT}: item {name}/{item_name} does not match {pattern!r}")
                return found
        fail(f"{build.folder / REPORT} has no item {name}/{item_name}")

    def note(name, pattern):
        for text in check(name).get("notes", []):
            found = re.search(pattern, text)
            if found:
                return found
        fail(f"{build.folder / REPORT}: no note of check {name} matches {pattern!r}")

    def key(name):
        return f"{REPORT} figures.{name}"

    def status(*names):
        return ", ".join(f"{name} {check(name)['status']}" for name in names)

    manifest = build.json("handoff/manifest.json")
    for name in ("files", "signoff_verdict", "release_verdict"):
        if name not in manifest:
            fail(f"{build.folder}/handoff/manifest.json has no {name}")

    # Targets and results table of the README
    section = "targets"
    print("Targets and results, README", flush=True)
    show(section, "burst_cycles", f"{figure('bench_burst_cycles'):,.0f}", key("bench_burst_cycles"))
    show(section, "line and branch coverage",
         f"{figure('lines_percent'):.0f}% and {figure('branches_percent'):.2f}%",
         f"{key('lines_percent')}, branches_percent")
    caught = item("mutants", "all", r"(\d+) of (\d+) caught")
    control = item("mutants", "control", r"(\d+) of (\d+) caught")
    show(section, "mutants caught, all and control",
         f"{caught[1]} of {caught[2]} and {control[1]} of {control[2]}", f"{REPORT} checks.mutants items")
    survivor = note("mutants", r"^survivor \d+ \(all\): (\S+?):(\d+):")
    show(section, "surviving mutant", f"{survivor[1]} line {survivor[2]}", f"{REPORT} checks.mutants notes")
    show(section, "logic cells at synthesis", f"{figure('logic_cells'):,}", key("logic_cells"))
    setup = f"setup_slack_func_{CORNERS['slow']}_ns"
    show(section, "setup, func at slow, without fill", signed(figure(setup)), key(setup))
    fill_setup = float(build.match("flow/logs/fill_timing_slow.log",
                                   r"^Worst setup slack at slow with the fill grounded: (-?[\d.]+) ns")[1])
    build.match("flow/logs/fill_timing_slow.log", r"^FILL-TIMING PASS: setup at slow")
    show(section, "setup with the fill on ground, slow", signed(fill_setup),
         "flow/logs/fill_timing_slow.log, Worst setup slack line")
    fill_hold = float(build.match("flow/logs/fill_timing_fast.log",
                                  r"^Worst hold slack at fast with the fill grounded: (-?[\d.]+) ns")[1])
    build.match("flow/logs/fill_timing_fast.log", r"^FILL-TIMING PASS: hold at fast")
    show(section, "hold with the fill on ground, fast", signed(fill_hold),
         "flow/logs/fill_timing_fast.log, Worst hold slack line")
    show(section, "hold, worst of every mode and corner", signed(figure("hold_slack_ns")), key("hold_slack_ns"))
    show(section, "slew, capacitance and fanout", status("electrical"), f"{REPORT} checks.electrical")
    show(section, "stall to every enable, setup and hold", NOT_HERE,
         "make stall-slack prints to the console only")
    show(section, "clock-tree-report skew and insertion, clk", NOT_HERE,
         "make clock-tree-report prints to the console only")

    # Scan chains and shift
    chains = build.matches("handoff/scan/chains.tsv", r"^(\d+)\tscan_in\[\d+\]\tscan_out\[\d+\]\t(\d+)\t", 8)
    lengths = sorted({int(length) for _, length in chains})
    show(section, "scan chains and their lengths", f"{len(chains)} of {' and '.join(f'{n:,}' for n in lengths)}",
         "handoff/scan/chains.tsv")
    shifted = build.matches("scan_shift/simulation.log", r"^Chain \d+: length \d+, \d+ bits compared, (\d+) wrong", 8)
    build.match("scan_shift/simulation.log", r"^SCAN-SHIFT PASS")
    show(section, "scan shift, bits wrong in 8 chains", f"{sum(int(n) for n in shifted)}",
         "scan_shift/simulation.log, Chain lines and SCAN-SHIFT PASS")
    build.match("four_state/simulation.log", r"^FOUR-STATE PASS")
    unknown = build.match("four_state/simulation.log", r"cycles checked, (\d+) errors")
    show(section, "unknown control outputs after reset", unknown[1],
         "four_state/simulation.log, cycles checked line and FOUR-STATE PASS")
    utilization = build.match("flow/logs/check_floorplan.log", r"^PASS starting utilization ([\d.]+)%")
    show(section, "starting utilization", f"{utilization[1]}%", "flow/logs/check_floorplan.log")
    show(section, "die area", f"{figure('die_area_um2'):,.0f} um2", key("die_area_um2"))
    show(section, "static IR drop, worst rail", f"{figure('ir_drop_pct'):.2f}%", key("ir_drop_pct"))
    show(section, "LVS, routing, antennas, DRC", status("lvs", "routing", "antenna", "drc"), f"{REPORT} checks")
    show(section, "RTL against the final netlist", status("rtl"), f"{REPORT} checks.rtl")
    show(section, "power, workload", f"{figure('power_mw'):.1f} mW", key("power_mw"))
    show(section, "hand-off files, verdicts",
         f"{len(manifest['files'])}, {manifest['signoff_verdict']}, {manifest['release_verdict']}",
         "handoff/manifest.json files, signoff_verdict, release_verdict")

    # Status section of the README
    section = "status"
    print("Status, README", flush=True)
    show(section, "die", f"{figure('die_width_um'):,.2f} x {figure('die_height_um'):,.2f} um",
         f"{key('die_width_um')}, die_height_um")
    show(section, "die area", f"{figure('die_area_um2') / 1e6:.3f} mm2", key("die_area_um2"))
    show(section, "core", f"{figure('core_width_um'):,.2f} x {figure('core_height_um'):,.2f} um",
         f"{key('core_width_um')}, core_height_um")
    plain = build.match("flow/logs/final_fill_critical.log",
                        r"^Worst setup slack at slow with the first fill on ground: (-?[\d.]+) ns")
    show(section, "setup with the plain fill on ground, slow", signed(float(plain[1])),
         "flow/logs/final_fill_critical.log, Worst setup slack line")
    show(section, "setup with the plain fill, layout of 36bcda4", NOT_HERE, "run of commit 36bcda4")
    show(section, "Metal2 density in the density-on DRC run", NOT_HERE,
         "kit's density report of a separate sign-off run")

    # Integration notes, clocks and insertion delay
    section = "clocks"
    print("Clocks, integration notes", flush=True)
    show(section, "release 1.0 setup slack at slow", NOT_HERE, "release 1.0 build")
    for clock in ("clk", "s_axil_aclk"):
        func_period = figure(f"period_{clock}_ns")
        shift_period = float(build.match("handoff/sdc/bokaro_ina_shift_slow.sdc",
                                         r"^create_clock -name clk -period ([\d.]+)")[1])
        if clock == "s_axil_aclk":
            build.match("handoff/sdc/bokaro_ina_shift_slow.sdc",
                        r"^create_generated_clock -name s_axil_aclk .*-divide_by 1 ")
        show(section, f"{clock} period, func and shift",
             f"{func_period:g} ns ({1000 / func_period:.1f} MHz) and {shift_period:g} ns",
             f"{key(f'period_{clock}_ns')}; handoff/sdc/bokaro_ina_shift_slow.sdc create_clock")
    uncertainty = {}
    for kind in ("setup", "hold"):
        within = build.match("handoff/sdc/bokaro_ina_func_slow.sdc",
                             rf"^set_clock_uncertainty -{kind} ([\d.]+) \[all_clocks\]")
        between = build.match("handoff/sdc/bokaro_ina_func_slow.sdc",
                              rf"^set_clock_uncertainty -{kind} ([\d.]+) -from \[get_clocks {{clk}}\]")
        uncertainty[kind] = f"{between[1]} / {within[1]}"
    show(section, "uncertainty between / within, setup", f"{uncertainty['setup']} ns",
         "handoff/sdc/bokaro_ina_func_slow.sdc set_clock_uncertainty")
    show(section, "uncertainty between / within, hold", f"{uncertainty['hold']} ns",
         "handoff/sdc/bokaro_ina_func_slow.sdc set_clock_uncertainty")
    derate = build.match("handoff/sdc/bokaro_ina_func_slow.sdc", r"^set_timing_derate -late -cell_delay ([\d.]+)")
    show(section, "on-chip variation", f"{(float(derate[1]) - 1) * 100:.0f}%",
         "handoff/sdc/bokaro_ina_func_slow.sdc set_timing_derate")
    for corner, suffix in CORNERS.items():
        show(section, f"insertion delay at {corner}, clk / s_axil_aclk",
             f"{figure(f'clock_arrival_clk_func_{suffix}_ns'):.3f} / "
             f"{figure(f'clock_arrival_s_axil_aclk_func_{suffix}_ns'):.3f} ns",
             key(f"clock_arrival_{{clk,s_axil_aclk}}_func_{suffix}_ns"))
    for clock in ("clk", "s_axil_aclk"):
        spread = item("clocks", f"port_skew/func/{CORNERS['slow']}/{clock}", r"^([\d.]+) ns")
        show(section, f"port registers from the mean, {clock}, slow", f"{float(spread[1]):.3f} ns",
             f"{REPORT} checks.clocks port_skew/func/{CORNERS['slow']}/{clock}")

    # Port budgets from the shipped constraints
    section = "ports"
    print("Port budgets, integration notes", flush=True)
    arrival = {}
    for clock in ("clk", "s_axil_aclk"):
        found = build.match("handoff/logs/sdc_func_slow.log",
                            rf"^Clock {clock} at \S+: early ([\d.]+) ns, late ([\d.]+) ns")
        arrival[clock] = (float(found[1]), float(found[2]))
    show(section, "clk register at slow, late / early", f"{arrival['clk'][1]:.4f} / {arrival['clk'][0]:.4f} ns",
         "handoff/logs/sdc_func_slow.log, Clock clk line")
    burst = build.match("handoff/sdc/bokaro_ina_func_slow.sdc",
                        r"^set_input_delay -clock clk -max ([\d.]+) \[get_ports {s_burst_tdata")
    burst_min = build.match("handoff/sdc/bokaro_ina_func_slow.sdc",
                            r"^set_input_delay -clock clk -min ([\d.]+) \[get_ports {s_burst_tdata")
    show(section, "burst inputs, input delay max / min", f"{burst[1]} / {burst_min[1]} ns",
         "handoff/sdc/bokaro_ina_func_slow.sdc set_input_delay")
    groups = [("burst stream", "s_burst_tdata", "s_burst_tready"),
              ("record stream", "m_rec_tready", "m_rec_tdata"),
              ("AXI4-Lite and irq", "s_axil_awaddr", "s_axil_awready"),
              ("scan_in, scan_out", "scan_in", "scan_out"),
              ("scan_en, test_mode", "scan_en", None)]
    for mode in ("func", "shift"):
        sdc = f"handoff/sdc/bokaro_ina_{mode}_slow.sdc"
        for name, port_in, port_out in groups:
            budgets = set()
            found = build.match(sdc, rf"^set_input_delay -clock (\w+) -max ([\d.]+) \[get_ports {{[^}}]*\b{port_in}\b")
            budgets.add(round(float(found[2]) - arrival[found[1]][1], 4))
            if port_out:
                found = build.match(sdc,
                                    rf"^set_output_delay -clock (\w+) -max ([\d.]+) \[get_ports {{[^}}]*\b{port_out}\b")
                budgets.add(round(float(found[2]) + arrival[found[1]][1], 4))
            show(section, f"{name} budget, {mode}", " and ".join(f"{budget:g} ns" for budget in sorted(budgets)),
                 f"{sdc} less the late arrival")
    load = build.match("handoff/sdc/bokaro_ina_func_slow.sdc", r"^set_load ([\d.]+) \[all_outputs\]")
    show(section, "output load", f"{float(load[1]) * 1000:g} fF", "handoff/sdc/bokaro_ina_func_slow.sdc set_load")

    # Pins of the abstract
    section = "pins"
    print("Pins, integration notes", flush=True)
    pins = re.findall(r"^(\S+)\t(\w+)\t(\w+)\t(\w+)\t([\d.]+)$", build.text("handoff/lef/pins.tsv"), re.M)
    if not pins:
        fail(f"{build.folder}/handoff/lef/pins.tsv has no pins")
    for edge in ("west", "east", "south"):
        on_edge = [pin for pin in pins if pin[3] == edge]
        if not on_edge:
            fail(f"{build.folder}/handoff/lef/pins.tsv has no pin on the {edge} edge")
        places = sorted(float(pin[4]) for pin in on_edge)
        pitch = min(round(later - earlier, 3) for earlier, later in zip(places, places[1:]))
        layers = ", ".join(sorted({pin[2] for pin in on_edge}))
        show(section, f"{edge} edge: pins, layer, pitch", f"{len(on_edge)}, {layers}, {pitch:g} um",
             "handoff/lef/pins.tsv")
    lef = build.text("handoff/lef/bokaro_ina.lef")
    sizes = set()
    for name in {pin[0] for pin in pins}:
        rect = re.search(rf"^  PIN {re.escape(name)}\n(?:.*\n)*?\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", lef,
                         re.M)
        if not rect:
            fail(f"{build.folder}/handoff/lef/bokaro_ina.lef has no shape for pin {name}")
        left, bottom, right, top = (float(value) for value in rect.groups())
        sizes.add(tuple(sorted((round(right - left, 3), round(top - bottom, 3)))))
    show(section, "pin width x depth", ", ".join(f"{width:g} x {depth:g} um" for width, depth in sorted(sizes)),
         "handoff/lef/bokaro_ina.lef PIN shapes")

    # Supply straps of the abstract
    section = "power"
    print("Power, integration notes", flush=True)
    straps = {}
    for net in ("VDD", "VSS"):
        block = build.match("handoff/lef/bokaro_ina.lef", rf"^  PIN {net}\n((?:.*\n)*?)  END {net}$")[1]
        straps[net] = sorted(tuple(float(value) for value in rect)
                             for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block))
        if not straps[net] or "TopMetal1" not in block:
            fail(f"{build.folder}/handoff/lef/bokaro_ina.lef has no TopMetal1 strap of {net}")
    widths = {round(rect[2] - rect[0], 3) for net in straps for rect in straps[net]}
    show(section, "straps VDD / VSS, width", f"{len(straps['VDD'])} / {len(straps['VSS'])}, "
         f"{', '.join(f'{width:g}' for width in sorted(widths))} um", "handoff/lef/bokaro_ina.lef PIN VDD, PIN VSS")
    centres = [round((rect[0] + rect[2]) / 2, 3) for rect in straps["VDD"]]
    pitches = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
    offsets = {round((vss[0] + vss[2]) / 2 - centre, 3) for vss, centre in zip(straps["VSS"], centres)}
    show(section, "VDD pitch, first VDD centre, VSS offset",
         f"{', '.join(f'{p:g}' for p in sorted(pitches))}, {centres[0]:g}, {', '.join(f'{o:g}' for o in offsets)} um",
         "handoff/lef/bokaro_ina.lef PIN VDD, PIN VSS")
    bottom = min(rect[1] for rect in straps["VDD"])
    top = min(rect[3] for rect in straps["VDD"])
    low = [rect for rect in straps["VSS"] if rect[1] < bottom]
    high = [rect for rect in straps["VDD"] if rect[3] > top]
    show(section, "strap span y, VSS lower, VDD higher",
         f"{bottom:.1f} to {top:,.1f} um, {len(low)}, {len(high)}", "handoff/lef/bokaro_ina.lef PIN VDD, PIN VSS")
    feeds = note("ir", r"VSS at the (\d+) points .* VDD at the (\d+) points")
    show(section, "feed points a rail, VSS / VDD", f"{feeds[1]} / {feeds[2]}", f"{REPORT} checks.ir notes")
    show(section, "power, workload, typical", f"{figure('power_mw'):.1f} mW", key("power_mw"))
    show(section, "of which clock network", f"{figure('clock_power_mw'):.1f} mW", key("clock_power_mw"))
    show(section, "of which SRAMs", f"{figure('macro_power_mw'):.1f} mW", key("macro_power_mw"))
    show(section, "of which leakage", f"{figure('leakage_power_mw'):.3f} mW", key("leakage_power_mw"))
    show(section, "workload length and energy",
         f"{figure('workload_ns') / 1000:.1f} us, {figure('workload_energy_nj') / 1000:.1f} uJ",
         f"{key('workload_ns')}, workload_energy_nj")
    for rail in ("VDD", "VSS"):
        drop = item("ir", f"drop/{rail}", r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV")
        show(section, f"static drop {rail}, limit", f"{float(drop[3]):.2f} mV ({float(drop[1]):.3f}%), {drop[2]}%",
             f"{REPORT} checks.ir drop/{rail}")

    # Sign-off slack by mode and corner
    section = "timing"
    print("Timing, integration notes", flush=True)
    nominal = figure(f"wire_capacitance_{CORNERS['typical']}_pf")
    scales = [figure(f"wire_capacitance_{CORNERS[corner]}_pf") / nominal for corner in ("slow", "fast")]
    show(section, "wire capacitance at slow / fast over nominal", f"{scales[0]:.2f} / {scales[1]:.2f}",
         f"{REPORT} figures.wire_capacitance_*_pf")
    for mode in ("func", "shift"):
        for corner, suffix in CORNERS.items():
            setup = f"setup_slack_{mode}_{suffix}_ns"
            hold = f"hold_slack_{mode}_{suffix}_ns"
            show(section, f"{mode} at {corner}, setup / hold", f"{figure(setup):.3f} / {figure(hold):.3f} ns",
                 key(f"{{setup,hold}}_slack_{mode}_{suffix}_ns"))
    for kind, corner in (("setup", "slow"), ("hold", "typical"), ("hold", "fast")):
        path = item("slack", f"{kind}/func/{CORNERS[corner]}", r" to (\S+?)(?:\$\S*)?$")
        show(section, f"tightest {kind} path, func at {corner}", path[1],
             f"{REPORT} checks.slack {kind}/func/{CORNERS[corner]}")
    for name in ("slack", "electrical", "clocks", "constrained", "exceptions"):
        for entry in check(name).get("items", []):
            if entry.get("status") != "pass":
                fail(f"{build.folder / REPORT}: item {name}/{entry.get('name')} is {entry.get('status')}")
    show(section, "slack, electrical, clock, constraint items", "every item pass",
         f"{REPORT} checks slack, electrical, clocks, constrained, exceptions")
    ports = re.findall(r"^Startpoint: (\S+) \(input port clocked by \w+\)\n(?:.*\n)*?Path Type: max\n(?:.*\n)*?"
                       r"\s+(-?[\d.]+)\s+slack \(", build.text("handoff/timing/func/slow/ports.rpt"), re.M)
    summary = build.match("handoff/timing/func/slow/summary.tsv", r"^func\tslow\tinput_setup\t(-?[\d.]+)$")
    if not ports:
        fail(f"{build.folder}/handoff/timing/func/slow/ports.rpt has no input path")
    port, slack = min(ports, key=lambda found: float(found[1]))
    if abs(float(slack) - float(summary[1])) > 5e-5:
        fail(f"ports.rpt and summary.tsv differ on the worst input setup slack: {slack} and {summary[1]}")
    show(section, "tightest input, func at slow", f"{port} {float(slack):.3f} ns",
         "handoff/timing/func/slow/ports.rpt and summary.tsv input_setup")
    output = item("slack", f"output_setup/func/{CORNERS['slow']}", r"^([\d.]+) ns .* to (\S+)$")
    show(section, "tightest output, func at slow", f"{output[2]} {float(output[1]):.3f} ns",
         f"{REPORT} checks.slack output_setup/func/{CORNERS['slow']}")
    slew = item("electrical", f"slew/func/{CORNERS['slow']}", r" ([\d.]+) ns \(at most ([\d.]+)\)")
    show(section, "slew nearest its limit, slow", f"{float(slew[1]):.3f} ns against {float(slew[2]):.3f} ns",
         f"{REPORT} checks.electrical slew/func/{CORNERS['slow']}")
    load = item("electrical", f"capacitance/func/{CORNERS['slow']}", r" ([\d.]+) fF \(at most ([\d.]+)\)")
    show(section, "load nearest its limit, slow", f"{float(load[1]):.1f} fF against {float(load[2]):g} fF",
         f"{REPORT} checks.electrical capacitance/func/{CORNERS['slow']}")

    # Scan chains
    section = "scan"
    print("Scan, integration notes", flush=True)
    by_length = {}
    for chain, length in chains:
        by_length.setdefault(int(length), []).append(chain)
    for length, members in sorted(by_length.items()):
        show(section, f"chains of {length:,} flops", ", ".join(members), "handoff/scan/chains.tsv")
    lockup = build.matches("handoff/scan/chains.tsv", r"^(\d+)\t\S+\t\S+\t\d+\t(scan_lockup_\d+)\t(\d+)$", 1)[0]
    show(section, "lockup latch, chain, flops ahead", f"{lockup[1]}, {lockup[0]}, {lockup[2]}",
         "handoff/scan/chains.tsv")
    show(section, "shift cycles for a full load", f"{max(by_length):,}", "handoff/scan/chains.tsv, longest chain")

    # Density before and after the fill
    section = "density"
    print("Metal fill, integration notes", flush=True)
    log = "flow/logs/final_fill.log"
    before = build.match(log, r"^Density before fill\n((?:  .*\n)+)")[1]
    after = build.match(log, r"^Density after fill\n((?:  .*\n)+)")[1]
    pattern = r"^  (\w+)\s+([\d.]+)%\s+800 um windows\s+([\d.]+)% to\s+([\d.]+)%$"
    before = {row[0]: row for row in re.findall(pattern, before, re.M)}
    after = {row[0]: row for row in re.findall(pattern, after, re.M)}
    for layer in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        if layer not in before or layer not in after:
            fail(f"{build.folder / log} has no density of {layer} before and after the fill")
        row = after[layer]
        show(section, f"{layer}, before / after / windows after",
             f"{before[layer][1]}% / {row[1]}% / {row[2]} to {row[3]}%", f"{log}, Density before and after fill")

    # Timing with the fill on ground
    section = "fill timing"
    print("Fill timing, integration notes", flush=True)
    setup = f"setup_slack_func_{CORNERS['slow']}_ns"
    show(section, "setup at slow, without / with fill", f"{figure(setup):.3f} / {fill_setup:.3f} ns",
         f"{key(setup)}; flow/logs/fill_timing_slow.log")
    hold = f"hold_slack_func_{CORNERS['fast']}_ns"
    show(section, "hold at fast, without / with fill", f"{figure(hold):.3f} / {fill_hold:.3f} ns",
         f"{key(hold)}; flow/logs/fill_timing_fast.log")
    paths = re.findall(r"^Startpoint: (\S+?)(?:\$\S*)?\n(?:.*\n)*?Endpoint: (\S+?)(?:\$\S*)?\n(?:.*\n)*?"
                       r"\s+(-?[\d.]+)\s+slack \(", build.text("flow/logs/fill_timing_slow.log"), re.M)
    worst = min(paths, key=lambda path: float(path[2]), default=None)
    tracker = [path for path in paths if path[0].startswith("u_tracker.")]
    if worst is None or not tracker:
        fail(f"{build.folder}/flow/logs/fill_timing_slow.log has no path reports of the tracker")
    show(section, "worst path with fill, slow", f"{worst[0]} to {worst[1].split('.')[-1]} {float(worst[2]):.3f} ns",
         "flow/logs/fill_timing_slow.log path reports")
    show(section, "tracker loop with fill, slow", f"{min(float(path[2]) for path in tracker):.3f} ns",
         "flow/logs/fill_timing_slow.log path reports")
    show(section, "fill capacitance on the layout of 36bcda4", NOT_HERE, "run of commit 36bcda4")
    print("RELEASE-FIGURES PASS: every source read", flush=True)


if __name__ == "__main__":
    main()
