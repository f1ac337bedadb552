import glob
import os
import re


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


class Library:
    def __init__(self):
        self.outputs = {}
        self.size = {}
        self.kind = {}
        self.site_size = {}
        lef_dir = os.path.join(platform_dir(), "lef")
        for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        site = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    macro = words[1]
                    self.outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif words[0] == "CLASS" and macro and pin is None:
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macro and pin is None:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    self.site_size[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, top="mxu"):
        self.instances = {}
        self.ports = {}
        self.alias = {}
        self.read(path, top)
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        if re.match(r"^\d*'[bhd]", expression) or not expression:
            return [None]
        name = unescape(expression)
        if expression.startswith("\\"):
            return [self.resolve(name)]
        match = re.match(r"^(.*?)\s*\[(\d+):(\d+)\]$", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [self.resolve(f"{base}[{i}]") for i in range(high, low + step, step)]
        match = re.match(r"^(.*?)\s*\[(\d+)\]$", name)
        if match:
            return [self.resolve(f"{match.group(1)}[{match.group(2)}]")]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [self.resolve(f"{name}[{i}]") for i in range(high, low + step, step)]
        return [self.resolve(name)]

    def resolve(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def read(self, path, top):
        with open(path) as text:
            source = text.read()
        source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
        source = re.sub(r"//[^\n]*", "", source)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", source, re.S)
        if not match:
            raise SystemExit(f"no module {top} in {path}")
        body = match.group(1)
        statements = self.statements(body)
        self.widths = {}
        pending = []
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
                names = width.group(3) if width else rest
                for name in split_top(names):
                    name = unescape(name)
                    if width:
                        self.widths[name] = (int(width.group(1)), int(width.group(2)))
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                pending.append((left, right))
            else:
                pending.append(statement)
        for item in pending:
            if isinstance(item, tuple):
                left = self.bits(item[0])
                right = self.bits(item[1])
                for target, source in zip(left, right):
                    if target is not None and source is not None and target != source:
                        self.alias[target] = source
        for item in pending:
            if isinstance(item, tuple):
                continue
            self.instance(item)

    @staticmethod
    def statements(body):
        # escaped names may hold a semicolon, so they are matched whole
        return [item.strip() for item in re.findall(r"((?:\\\S+\s|[^;\\])*);", body)]

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            return
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(body):
            connection = connection.strip()
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                continue
            pins[pin.group(1)] = self.bits(pin.group(2))
        self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for net in self.bits(port):
                if direction == "input":
                    self.driver[net] = ("port", port if len(self.bits(port)) == 1 else net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        for name, (master, pins) in self.instances.items():
            outputs = LIBRARY.outputs.get(master, set())
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    if pin in outputs:
                        self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, pin))

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None


LIBRARY = Library()

BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def vt_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else None
