import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

GATING_LIMIT = 95.0
SLVT_LIMIT = 35.0
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 1.0

failures = 0


def result(name, figure, limit, ok, source):
    global failures
    if not ok:
        failures += 1
    print(f"{name:<13} {figure} in {source}, limit {limit} {'PASS' if ok else 'FAIL'}")


def clock_source(design, net):
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return "undriven", net
        if driver[0] == "port":
            return "port", driver[1]
        master = design.instances[driver[1]][0]
        if master.startswith("ICG"):
            return "gate", driver[1]
        if not nl.BUFFER.match(master):
            return "logic", driver[1]
        net = design.pin_net(driver[1], "A")
    return "loop", net


def gating(path):
    design = nl.Netlist(path)
    counts = {}
    ungated = {}
    for name, (master, pins) in design.instances.items():
        if not nl.FLOP.match(master):
            continue
        kind, source = clock_source(design, pins["CLK"][0])
        counts[kind] = counts.get(kind, 0) + 1
        if kind != "gate":
            unit = name.split(".")[0]
            ungated[(kind, source, unit)] = ungated.get((kind, source, unit), 0) + 1
    total = sum(counts.values())
    if total == 0:
        result("clock_gating", "no flops found", f">= {GATING_LIMIT:.0f}%", False, path)
        return
    share = 100.0 * counts.get("gate", 0) / total
    for (kind, source, unit), count in sorted(ungated.items(), key=lambda item: -item[1])[:8]:
        print(f"  ungated: {count:6d} flops of {unit} clocked from {kind} {source}")
    result("clock_gating", f"{share:.2f}% of {total} flops", f">= {GATING_LIMIT:.0f}%", share >= GATING_LIMIT, path)


def vt_mix(path):
    design = nl.Netlist(path)
    counts = {}
    for master, _ in design.instances.values():
        if nl.LIBRARY.kind.get(master, "").startswith("BLOCK") or nl.PHYSICAL.match(master):
            continue
        vt = nl.vt_of(master)
        if vt:
            counts[vt] = counts.get(vt, 0) + 1
    total = sum(counts.values())
    if total == 0:
        result("slvt_share", "no standard cells found", f"<= {SLVT_LIMIT:.0f}%", False, path)
        return
    print("  cells by threshold: " + ", ".join(f"{vt} {counts[vt]}" for vt in sorted(counts)))
    share = 100.0 * counts.get("SL", 0) / total
    result("slvt_share", f"{share:.2f}% of {total} cells", f"<= {SLVT_LIMIT:.0f}%", share <= SLVT_LIMIT, path)


def utilization(path):
    library = nl.LIBRARY
    rows = []
    used = 0.0
    with open(path) as text:
        source = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", source).group(1))
    for match in re.finditer(r"^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", source, re.M):
        site, x, y, count_x, count_y = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5))
        site_width, site_height = library.site_size[site]
        rows.append((x, y, x + site_width * units * count_x, y + site_height * units * count_y))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", source, re.M | re.S)
    if not rows or not components:
        result("utilization", "no rows or components", f"{UTILIZATION_TARGET:.0f}%", False, path)
        return
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M):
        master = match.group(1)
        kind = library.kind.get(master, "")
        if kind in ("CORE WELLTAP", "ENDCAP") or nl.PHYSICAL.match(master):
            continue
        width, height = library.size[master]
        used += width * height
    left = min(row[0] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    right = max(row[2] for row in rows) / units
    top = max(row[3] for row in rows) / units
    core = (right - left) * (top - bottom)
    share = 100.0 * used / core
    ok = abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    result("utilization", f"{share:.2f}% of {core:.0f} um2 core", f"{UTILIZATION_TARGET:.0f}% +- {UTILIZATION_TOLERANCE:.0f}", ok, path)


parser = argparse.ArgumentParser()
parser.add_argument("--gating", metavar="NETLIST")
parser.add_argument("--vt", metavar="NETLIST")
parser.add_argument("--floorplan", metavar="DEF")
arguments = parser.parse_args()

for check, path in ((gating, arguments.gating), (vt_mix, arguments.vt), (utilization, arguments.floorplan)):
    if path is None:
        continue
    if not os.path.exists(path):
        result(check.__name__, "input missing", "", False, path)
        continue
    check(path)
sys.exit(1 if failures else 0)
