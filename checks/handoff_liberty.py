import argparse
import csv
import re
import sys
from bisect import bisect_right

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'$*/]+|[(){}:;,]')

# the view's arcs as the layout session names them
CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
OUTPUTS = {"rising_edge": "rise", "falling_edge": "fall"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attributes[name] = value
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex[name] = args
                position = close + 2 if after == ";" else close + 1
        else:
            raise SystemExit(f"{path}: unread Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise SystemExit(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]


# linear interpolation, and extrapolation from the end segments, of one row
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


# value of a table at the named variables
def lookup(table, templates, point):
    template = templates.get(table.args[0] if table.args else "scalar")
    if template is None and table.args and table.args[0] != "scalar":
        raise SystemExit(f"unknown table template {table.args[0]}")
    values = numbers(table.complex["values"])
    if template is None:
        return values[0]
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    axes = [numbers(table.complex.get(f"index_{index}", template.complex.get(f"index_{index}", [])))
            for index in (1, 2)]
    if variables[1] is None:
        return interpolate(axes[0], values, point[variables[0]])
    width = len(axes[1])
    rows = [values[row * width:(row + 1) * width] for row in range(len(axes[0]))]
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


# {(port, kind, data edge, clock edge): ps} of the grouped ports
def view_arcs(library, clock_of, load):
    templates = {group.args[0]: group for group in library.children if group.kind == "lu_table_template"}
    arcs = {}
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"the view holds {len(cells)} cells, not one")
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(member for member in child.children if member.kind == "pin")
    for pin in pins:
        if pin.args[0] not in clock_of:
            continue
        port = pin.args[0]
        # An output's load axis starts at the pin's own capacitance, which the layout's port adds
        # to the constraints' load.
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0.0))}
        for timing in pin.children:
            if timing.kind != "timing" or timing.attributes.get("related_pin") != clock_of[port]:
                continue
            timing_type = timing.attributes.get("timing_type")
            if timing_type in CONSTRAINTS:
                kind, clock_edge = CONSTRAINTS[timing_type]
            elif timing_type in OUTPUTS:
                # the early delays are the groups with an sdf_cond
                kind = "output_early" if "sdf_cond" in timing.attributes else "output_late"
                clock_edge = OUTPUTS[timing_type]
            else:
                continue
            for table in timing.children:
                if table.kind in TABLES:
                    arcs[(port, kind, TABLES[table.kind], clock_edge)] = lookup(table, templates, point)
    return arcs


# output load and the late and early cell derates that the constraints set for the whole design
def boundary(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read()
    load = re.findall(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", text, re.M)
    late = re.findall(r"^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$", text, re.M)
    early = re.findall(r"^\s*set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s*$", text, re.M)
    if len(load) != 1 or len(late) != 1 or len(early) != 1:
        raise SystemExit(f"{' '.join(paths)}: no single output load and late and early cell derate")
    return float(load[0]), float(late[0]), float(early[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("layout", help="figures of handoff_liberty.tcl")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the layout session")
    parser.add_argument("--table", help="write every compared arc here")
    args = parser.parse_args()

    layout = {}
    group_of = {}
    clock_of = {}
    with open(args.layout) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["port"], row["kind"], row["data_edge"], row["clock_edge"])
            layout[key] = float(row["value_ps"])
            group_of[row["port"]] = row["group"]
            clock_of[row["port"]] = row["clock"]
    if not layout:
        raise SystemExit(f"{args.layout}: no figures")

    library = parse_liberty(args.liberty)
    libraries = [group for group in library.children if group.kind == "library"]
    if len(libraries) != 1:
        raise SystemExit(f"{args.liberty}: no single library group")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        raise SystemExit(f"{args.liberty}: units other than ps and fF are not read by this check")

    # The view's delay arcs carry no derate, because the top derates them as arcs of its own cells,
    # so they are compared with that derate applied. The setup and hold constraints contain it.
    load, late, early = boundary(args.sdc)
    view = view_arcs(library, clock_of, load)
    factors = {"output_late": late, "output_early": early}
    view = {key: value * factors.get(key[1], 1.0) for key, value in view.items()}

    rows = []
    for key in sorted(set(view) | set(layout)):
        rows.append((group_of.get(key[0], "?"), *key, view.get(key), layout.get(key)))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("group\tport\tkind\tdata_edge\tclock_edge\tview_ps\tlayout_ps\tdifference_ps\n")
            for group, port, kind, data_edge, clock_edge, view_ps, layout_ps in rows:
                difference = "" if view_ps is None or layout_ps is None else f"{view_ps - layout_ps:.2f}"
                handle.write(f"{group}\t{port}\t{kind}\t{data_edge}\t{clock_edge}\t"
                             f"{'' if view_ps is None else f'{view_ps:.2f}'}\t"
                             f"{'' if layout_ps is None else f'{layout_ps:.2f}'}\t{difference}\n")

    failed = False
    for group in ("axi", "descriptor", "walker", "ahb", "tap"):
        mine = [row for row in rows if row[0] == group]
        if not mine:
            print(f"liberty_{group} {library.args[0]}: no arc in the view or on the layout FAIL")
            failed = True
            continue
        parts = []
        ok = True
        for kind in ("setup", "hold", "output_late", "output_early"):
            arcs = [row for row in mine if row[2] == kind]
            if not arcs:
                continue
            only_view = [row for row in arcs if row[6] is None]
            only_layout = [row for row in arcs if row[5] is None]
            compared = [row for row in arcs if row[5] is not None and row[6] is not None]
            worst = max(compared, key=lambda row: abs(row[5] - row[6]), default=None)
            text = f"{kind} {len(compared)} arcs"
            if worst:
                text += f" worst {worst[5] - worst[6]:+.2f} ps ({worst[1]} {worst[3]})"
                if abs(worst[5] - worst[6]) > args.tolerance:
                    ok = False
            if only_view or only_layout:
                text += f", {len(only_view)} only in the view, {len(only_layout)} only on the layout"
                ok = False
            parts.append(text)
        print(f"liberty_{group} {library.args[0]}: {'; '.join(parts)} {'PASS' if ok else 'FAIL'}")
        failed = failed or not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
