import argparse
import hashlib
import json
import re
import sys
import tomllib

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


# the [files] def of a sign-off configuration, with its variables filled in
def resolve(config_path, overrides):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    values = dict(config.get("vars", {}))
    values.update(overrides)
    path = config.get("files", {}).get("def")
    if not path:
        raise SystemExit(f"{config_path}: no [files] def")
    for name in sorted(values, key=len, reverse=True):
        path = path.replace(f"${name}", values[name])
    if "$" in path:
        raise SystemExit(f"{config_path}: unresolved variable in {path}")
    return path


# ports, instances (name -> master) and nets (name -> set of terminals) of a flat netlist
def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [match.group(0) for match in TOKEN.finditer(text)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise SystemExit(f"{path}: unexpected end")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"{path}: expected '{expected}', found '{token}' near token {position}")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    widths = {}

    # net bits of a connection, first bit first, and whether it is a bus
    def expression():
        token = take()
        if token == ")":
            return [], False, True
        if token == "{":
            bits = []
            while True:
                part, _, _ = expression()
                bits.extend(part)
                separator = take()
                if separator == "}":
                    return bits, True, False
                if separator != ",":
                    raise SystemExit(f"{path}: unread concatenation near token {position}")
        if "'" in token:
            return [f"constant {token}"], False, False
        net = name(token)
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return [f"{net}[{index}]"], False, False
        if net in widths:
            msb, lsb = widths[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)], True, False
        return [net], False, False

    while take() != "module":
        pass
    top = take()
    take("(")
    ports = []
    while True:
        token = take()
        if token == ")":
            break
        if token != ",":
            ports.append(name(token))
    take(";")

    directions = {}
    instances = {}
    nets = {}
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                declared = name(take())
                if width:
                    widths[declared] = width
                if token != "wire":
                    directions[declared] = token
                if take() == ";":
                    break
            continue
        if token == "assign":
            raise SystemExit(f"{path}: assign statements are not read by this check")
        master = token
        instance = name(take())
        take("(")
        if instance in instances:
            raise SystemExit(f"{path}: instance {instance} appears twice")
        instances[instance] = master
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise SystemExit(f"{path}: unread connection of {instance} near token {position}")
            pin = name(take())
            take("(")
            bits, bus, empty = expression()
            if not empty:
                take(")")
            for index, bit in enumerate(bits):
                terminal = f"{pin}[{len(bits) - 1 - index}]" if bus else pin
                nets.setdefault(bit, set()).add((instance, terminal))
        take(";")

    port_bits = set()
    for port in ports:
        if port in widths:
            msb, lsb = widths[port]
            bits = [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits = [port]
        for bit in bits:
            port_bits.add(bit)
            nets.setdefault(bit, set()).add(("PIN", bit))
    return top, port_bits, instances, nets


# design name, signal pins, components (name -> master) and nets (name -> terminals) of a DEF
def read_def(path):
    design = None
    pins = set()
    components = {}
    nets = {}
    section = None
    entry = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith(("PINS ", "COMPONENTS ", "NETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[words[1].replace("\\", "")] = words[2]
            elif section == "PINS":
                if stripped.startswith("- ") and "+ USE POWER" not in stripped and "+ USE GROUND" not in stripped:
                    pins.add(stripped.split()[1].replace("\\", ""))
            elif section == "NETS":
                if entry is None:
                    if not stripped.startswith("- "):
                        continue
                    words = stripped.split()
                    entry = {"name": words[1].replace("\\", ""), "text": stripped[len(words[1]) + 2:], "open": True}
                else:
                    if entry["open"]:
                        entry["text"] += " " + stripped
                if entry["open"] and ("+" in entry["text"] or entry["text"].endswith(";")):
                    entry["open"] = False
                    connections = re.split(r"\s\+\s|;", entry["text"])[0]
                    terminals = set()
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        terminals.add(("PIN", pin.replace("\\", "")) if instance == "PIN"
                                      else (instance.replace("\\", ""), pin.replace("\\", "")))
                    nets[entry["name"]] = terminals
                if stripped.endswith(";"):
                    entry = None
    if design is None or not components or not nets:
        raise SystemExit(f"{path}: design, components or nets not found")
    return design, pins, components, nets


def sample(names, count=4):
    names = sorted(names)
    return " ".join(names[:count]) + (" ..." if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [files] def is compared")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE, as signoff's -D")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run on that layout")
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.var)
    def_path = resolve(args.config, overrides)
    results = []

    # the DEF is the one that sign-off read
    with open(args.report) as handle:
        recorded = json.load(handle).get("inputs", {})
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    signed = recorded.get(def_path)
    results.append(("netlist_signoff_def", f"{def_path} sha256 {digest.hexdigest()[:12]}, sign-off read "
                    f"{signed[:12] if signed else 'no such file'}", signed == digest.hexdigest()))

    top, ports, instances, verilog_nets = read_verilog(args.netlist)
    design, pins, components, def_nets = read_def(def_path)

    results.append(("netlist_top", f"module {top}, DEF design {design}", top == design))

    missing = set(pins) - ports
    extra = ports - set(pins)
    text = f"{len(ports)} port bits, {len(pins)} DEF signal pins"
    if missing or extra:
        text += f", missing {sample(missing)}, not in DEF {sample(extra)}"
    results.append(("netlist_ports", text, not missing and not extra))

    missing = set(components) - set(instances)
    extra = set(instances) - set(components)
    swapped = [name for name in set(instances) & set(components) if instances[name] != components[name]]
    text = f"{len(instances)} instances, {len(components)} DEF components"
    if missing:
        text += f", missing {sample(missing)}"
    if extra:
        text += f", not in DEF {sample(extra)}"
    if swapped:
        text += f", other master on {sample(swapped)}"
    results.append(("netlist_instances", text, not missing and not extra and not swapped))

    used_verilog = {name: terminals for name, terminals in verilog_nets.items() if terminals}
    used_def = {name: terminals for name, terminals in def_nets.items() if terminals}
    differ = [name for name in set(used_verilog) | set(used_def)
              if used_verilog.get(name) != used_def.get(name)]
    terminals = sum(len(value) for value in used_def.values())
    text = f"{len(used_verilog)} nets, {len(used_def)} DEF nets with {terminals} pins"
    if differ:
        text += f", {len(differ)} differ: {sample(differ)}"
    results.append(("netlist_nets", text, not differ))

    for item, text, ok in results:
        print(f"{item} {text} {'PASS' if ok else 'FAIL'}")
    return 0 if all(ok for _, _, ok in results) else 1


if __name__ == "__main__":
    sys.exit(main())
