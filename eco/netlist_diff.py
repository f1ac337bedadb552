import argparse
import collections
import glob
import gzip
import hashlib
import json
import random
import re

# The two synthesized netlists differ in structure far beyond the change, because synthesis
# optimizes the whole block at once. Registers are therefore compared by function: every net is
# simulated on the same random words at the registers, ports and macros, by name. A register
# input whose function differs takes the new netlist's logic, copied only down to nets whose
# function an existing net already has.
WIDTH = 4096
MIN_ONES = 24


def read_pin_directions(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


# output functions of the combinational cells, as Python expressions on the input names
def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    python = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = (python, sorted(set(re.findall(r"[A-Za-z_]\w*", expression))))
    return functions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs, cells = [], [], {}
    statement = re.compile(r"\s*(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?([^;]+);|"
                           r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    position = 0
    for match in statement.finditer(body):
        if body[position:match.start()].strip():
            raise SystemExit(f"unparsed text in {path}: {body[position:match.start()].strip()[:80]}")
        position = match.end()
        kind, width, names, master, name, pins = match.groups()
        if kind in ("input", "output"):
            for port in names.split(","):
                port = port.strip()
                if width:
                    high, low = [int(v) for v in width.strip()[1:-1].split(":")]
                    bits = [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [port]
                (inputs if kind == "input" else outputs).extend(bits)
        elif master:
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [normal_net(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = normal_net(net)
            cells[name.lstrip("\\")] = (master, connections)
    if body[position:].strip():
        raise SystemExit(f"unparsed text at the end of {path}")
    return inputs, outputs, cells


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return re.sub(r"\s+", "", net)


def is_leaf_cell(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fake", "TIE"))


# a register's name without the suffix that synthesis gives its kind of flip-flop
def base_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def leaf_word(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(WIDTH)


class Design:
    def __init__(self, path, pin_outputs, functions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.pin_outputs = pin_outputs
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            if master not in pin_outputs and pins:
                raise SystemExit(f"no LEF view of {master}")
            for pin, net in pins.items():
                if pin in pin_outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.by_base = {}
        for name, (master, _) in self.cells.items():
            if is_leaf_cell(master) and not master.startswith("TIE"):
                self.by_base[base_name(name)] = name
        self.value = {}

    def leaf_key(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return (1 << WIDTH) - 1
        driver = self.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net}")
        name, pin = driver
        if name == "port":
            return leaf_word("port:" + pin)
        master = self.cells[name][0]
        if master.startswith("TIEHI"):
            return (1 << WIDTH) - 1
        if master.startswith("TIELO"):
            return 0
        if is_leaf_cell(master):
            return leaf_word(f"cell:{base_name(name)}/{pin}")
        return None

    def evaluate(self, net):
        stack = [net]
        mask = (1 << WIDTH) - 1
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            word = self.leaf_key(current)
            if word is not None:
                self.value[current] = word
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            missing = [n for p, n in pins.items() if p not in self.pin_outputs[master] and n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                raise SystemExit(f"no function for {master}/{pin}")
            expression, names = self.functions[master][pin]
            scope = {n: self.value[pins[n]] for n in names}
            self.value[current] = eval(expression, {}, scope) & mask
            stack.pop()
        return self.value[net]

    def evaluate_all(self):
        for net in list(self.driver):
            self.evaluate(net)


def informative(word):
    ones = bin(word).count("1")
    return MIN_ONES <= ones <= WIDTH - MIN_ONES


# layout names escape the brackets of a bus bit
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def reference(net):
    if "const" in net:
        return ["const", str(net["const"])]
    if "port" in net:
        return ["port", net["port"]]
    if "new_cell" in net:
        return ["new", net["net"]]
    loads = " ".join("{" + layout_name(load) + "}" for load in net.get("loads", []))
    return ["cell", "{" + layout_name(net["cell"]) + "}", net["pin"], "{" + loads + "}"]


def write_tcl(result, path):
    with open(path, "w") as file:
        file.write("# generated by eco/netlist_diff.py from the two synthesized netlists; do not edit\n")
        file.write("set eco_removed_registers {\n")
        for name in result["removed_registers"]:
            file.write("    {" + layout_name(name) + "}\n")
        file.write("}\n")
        file.write("set eco_new_cells {\n")
        for name, cell in sorted(result["added_registers"].items()) + sorted(result["added_gates"].items()):
            file.write("    {{" + layout_name(name) + "} " + cell["master"] + "}\n")
        file.write("}\n")
        file.write("# cell, pin and what the pin connects to: a new net, an old cell's output, a port or a constant\n")
        file.write("set eco_connections {\n")
        for name, cell in sorted(result["added_registers"].items()) + sorted(result["added_gates"].items()):
            for pin, net in sorted(cell["pins"].items()):
                target = ["new", net["net"]] if set(net) == {"net"} else reference(net)
                file.write("    {{" + layout_name(name) + "} " + pin + " " + " ".join(target) + "}\n")
        for change in result["new_register_inputs"] + result["changed_inputs"]:
            file.write("    {{" + layout_name(change["cell"]) + "} " + change["pin"] + " " + " ".join(reference(change["net"])) + "}\n")
        file.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--layout", required=True, help="the routed netlist that the change is made on")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same change as Tcl lists, for the layout script")
    args = parser.parse_args()
    pin_outputs = read_pin_directions([p for g in args.lef for p in sorted(glob.glob(g))])
    functions = read_functions([p for g in args.lib for p in sorted(glob.glob(g))])
    old = Design(args.old, pin_outputs, functions)
    new = Design(args.new, pin_outputs, functions)
    layout = Design(args.layout, pin_outputs, functions)
    old.evaluate_all()
    new.evaluate_all()
    layout.evaluate_all()

    # The nets of the routed netlist by function, where repair has added buffers and inverter
    # pairs, so that a name of the synthesized netlist may carry another function there. A net
    # driven by logic is taken before one driven by a buffer.
    old_by_value = {}
    for net, word in layout.value.items():
        if not informative(word):
            continue
        driver = layout.driver[net]
        buffered = driver[0] != "port" and layout.cells[driver[0]][0].startswith("BUF")
        if word not in old_by_value or (old_by_value[word][1] and not buffered):
            old_by_value[word] = (net, buffered)
    old_by_value = {word: net for word, (net, buffered) in old_by_value.items()}

    removed = sorted(name for base, name in old.by_base.items() if base not in new.by_base)
    added_registers = sorted(name for base, name in new.by_base.items() if base not in old.by_base)

    # register, gate and macro inputs whose function changed, and the inputs of new registers
    targets = []
    for base, new_name in sorted(new.by_base.items()):
        master, pins = new.cells[new_name]
        old_name = old.by_base.get(base)
        for pin, net in sorted(pins.items()):
            if pin in pin_outputs[master]:
                continue
            if old_name is None:
                targets.append((new_name, pin, net))
                continue
            old_net = old.cells[old_name][1].get(pin)
            if old_net is None or old.value[old_net] != new.value[net]:
                targets.append((old_name, pin, net))
    for port in new.outputs:
        if old.value.get(port) != new.value.get(port):
            raise SystemExit(f"output {port} changed, which this script does not patch")

    # copy each changed input's new logic down to nets that an old net matches
    new_cells = {}
    net_map = {}

    def resolve(net):
        if net in net_map:
            return net_map[net]
        if net in ("1'b0", "1'b1"):
            net_map[net] = {"const": int(net[-1])}
            return net_map[net]
        driver = new.driver[net]
        name, pin = driver
        if name == "port":
            net_map[net] = {"port": pin}
            return net_map[net]
        master, pins = new.cells[name]
        if is_leaf_cell(master) and not master.startswith("TIE"):
            old_name = layout.by_base.get(base_name(name))
            if old_name is not None:
                net_map[net] = {"cell": old_name, "pin": pin}
            else:
                net_map[net] = {"new_cell": name, "pin": pin, "net": "eco1_" + net.strip("_")}
            return net_map[net]
        word = new.value[net]
        if master.startswith("TIE"):
            net_map[net] = {"const": 1 if master.startswith("TIEHI") else 0}
            return net_map[net]
        if word in old_by_value:
            old_net = old_by_value[word]
            old_driver = layout.driver[old_net]
            if old_driver[0] == "port":
                net_map[net] = {"port": old_driver[1]}
            else:
                net_map[net] = {"cell": old_driver[0], "pin": old_driver[1], "old_net": old_net}
            return net_map[net]
        net_map[net] = {"new_cell": "eco1_" + name.strip("_"), "pin": pin, "net": "eco1_" + net.strip("_")}
        if name not in new_cells:
            new_cells[name] = None
            connections = {}
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in pin_outputs[master]:
                    connections[cell_pin] = {"net": "eco1_" + cell_net.strip("_")}
                else:
                    connections[cell_pin] = resolve(cell_net)
            new_cells[name] = {"master": master, "pins": connections}
        return net_map[net]

    import sys
    sys.setrecursionlimit(100000)
    changes = []
    for cell, pin, net in targets:
        changes.append({"cell": cell, "pin": pin, "net": resolve(net)})

    registers = {}
    for name in added_registers:
        master, pins = new.cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in pin_outputs[master]:
                connections[pin] = {"net": "eco1_" + net.strip("_")}
        registers[name] = {"master": master, "pins": connections}

    result = {
        "removed_registers": removed,
        "added_registers": registers,
        "added_gates": {f"eco1_{name.strip('_')}": cell for name, cell in new_cells.items()},
        "changed_inputs": [c for c in changes if c["cell"] not in added_registers],
        "new_register_inputs": [c for c in changes if c["cell"] in added_registers],
    }
    with open(args.out, "w") as file:
        json.dump(result, file, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(result, args.tcl)
    print(f"registers removed {len(removed)}, added {len(registers)}; gates added {len(new_cells)}; "
          f"changed inputs {len(result['changed_inputs'])}")
    for change in result["changed_inputs"]:
        print("  changed", change["cell"], change["pin"])


main()
