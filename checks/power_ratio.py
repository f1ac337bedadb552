import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

IDLE_LIMIT = 15.0
FROZEN_LIMIT = 45.0
SRAM_ACTIVE_MW = 3.0
SRAM_DISABLED_MW = 0.2
ENABLE_PINS = ("ce_in", "ren_in", "wen_in")


def window(log, run):
    figures = {}
    for line in open(log):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    return float(figures[f"{run}_start_ns"]), float(figures[f"{run}_end_ns"])


def cell_power(report):
    groups = {}
    for line in open(report):
        words = line.split()
        if len(words) >= 5 and re.match(r"^[A-Z][a-z]+$", words[0]):
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                pass
    return groups["Total"] - groups.get("Macro", 0.0), groups.get("Macro", 0.0)


def macro_enables(design):
    macros = {}
    for name, (master, pins) in design.instances.items():
        if not nl.LIBRARY.kind.get(master, "").startswith("BLOCK"):
            continue
        nets = [pins[pin][0] for pin in ENABLE_PINS if pin in pins and pins[pin][0] is not None]
        macros[name] = nets
    return macros


def access_rates(vcd, macros, begin_ps, end_ps):
    wanted = {}
    for nets in macros.values():
        for net in nets:
            wanted[net] = None
    wanted["clk"] = None
    codes = {}
    with open(vcd) as text:
        for line in text:
            if line.startswith("$var"):
                words = line.split()
                name = words[4].lstrip("\\")
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif line.startswith("$enddefinitions"):
                break
        missing = [net for net in wanted if not any(net in names for names in codes.values())]
        if missing:
            raise SystemExit(f"{len(missing)} macro enable nets not in {vcd}, first {missing[0]}")

        value = {net: "x" for net in wanted}
        before = dict(value)
        clock_rose = False
        time = 0
        cycles = 0
        enabled = {name: 0 for name in macros}

        def close_step():
            nonlocal cycles
            if clock_rose and begin_ps <= time < end_ps:
                cycles += 1
                for name, nets in macros.items():
                    if any(before[net] == "1" for net in nets):
                        enabled[name] += 1

        for line in text:
            char = line[0]
            if char == "#":
                close_step()
                time = int(line[1:])
                before = dict(value)
                clock_rose = False
            elif char in "01xz":
                names = codes.get(line[1:].strip())
                if names:
                    for name in names:
                        if name == "clk" and value["clk"] == "0" and char == "1":
                            clock_rose = True
                        value[name] = char
        close_step()
    return cycles, enabled


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--source", required=True, help="what the activity and parasitics come from")
parser.add_argument("--sram-active-mw", type=float, default=SRAM_ACTIVE_MW, help="an SRAM accessed every cycle")
parser.add_argument("run", nargs="+", help="NAME:FIGURE_LOG:VCD:POWER_REPORT[:WINDOW_NAME]")
arguments = parser.parse_args()

design = nl.Netlist(arguments.netlist)
macros = macro_enables(design)
if len(macros) != 22:
    print(f"expected 22 macros, found {len(macros)}")

results = {}
problems = 0
for item in arguments.run:
    run, log, vcd, report, *window_name = item.split(":")
    try:
        start_ns, end_ns = window(log, window_name[0] if window_name else "dump")
        cells, library_macro = cell_power(report)
        cycles, enabled = access_rates(vcd, macros, round(start_ns * 1000), round(end_ns * 1000))
    except (OSError, KeyError, SystemExit) as error:
        print(f"{run}: could not be computed ({error})")
        problems += 1
        continue
    sram = 0.0
    for name in macros:
        rate = enabled[name] / cycles if cycles else 0.0
        sram += SRAM_DISABLED_MW + (arguments.sram_active_mw - SRAM_DISABLED_MW) * rate
    mean_rate = sum(enabled.values()) / (cycles * len(macros)) if cycles else 0.0
    units = {}
    for name, count in enabled.items():
        units.setdefault(name.split(".")[0], []).append(count)
    rates = ", ".join(f"{unit} {100 * sum(counts) / (cycles * len(counts)):.1f}%" for unit, counts in sorted(units.items()) if cycles)
    results[run] = cells
    annotation = report[:-len(".report")] + ".annotation"
    if os.path.exists(annotation):
        counts = dict(line.split()[:2] for line in open(annotation) if len(line.split()) >= 2)
        print(f"{run:<9} pins annotated from the dump {counts.get('vcd', '?')}, unannotated {counts.get('unannotated', '?')}")
    print(f"{run:<9} window {start_ns:.1f} to {end_ns:.1f} ns, {cycles} clk cycles: standard cells {1e3 * cells:.2f} mW, "
          f"22 SRAMs {sram:.2f} mW at a mean access rate of {100 * mean_rate:.1f}% (library macro power {1e3 * library_macro:.2f} mW set aside)")
    print(f"{run:<9} macro access rates: {rates}")

print(f"source: {arguments.source}")
failures = problems
for run, limit in (("idle", IDLE_LIMIT), ("frozen", FROZEN_LIMIT)):
    name = f"power_{run}_ratio"
    if run not in results or "workload" not in results or results["workload"] <= 0:
        print(f"{name:<20} not computed             <= {limit:.0f}%  FAIL")
        failures += 1
        continue
    ratio = 100.0 * results[run] / results["workload"]
    ok = ratio <= limit
    failures += not ok
    print(f"{name:<20} {ratio:6.2f}% of full load    <= {limit:.0f}%  {'PASS' if ok else 'FAIL'}")
sys.exit(1 if failures else 0)
