import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

CHAINS = 17


def next_stages(design, net):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads.get(net, []):
            if load[0] == "port":
                found.append(("port", load[1], inverted))
                continue
            _, name, pin = load
            master = design.instances[name][0]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, inverted))
            elif pin == "A" and nl.BUFFER.match(master):
                output = design.pin_net(name, "Y")
                pending.append((output, inverted ^ bool(nl.INVERTER.match(master))))
    return found


def trace(design, chain):
    net = design.resolve(f"scan_in[{chain}]")
    target = f"scan_out[{chain}]"
    length = 0
    inverted = False
    flops = set()
    while True:
        stages = [stage for stage in next_stages(design, net) if stage[0] == "flop" or stage[1] == design.resolve(target)]
        if len(stages) != 1:
            return None, inverted, f"{len(stages)} next stages after {length} flops (net {net})"
        kind, name, flip = stages[0]
        inverted ^= flip
        if kind == "port":
            return length, inverted, ""
        if name in flops:
            return None, inverted, f"loop at {name}"
        flops.add(name)
        length += 1
        inverted ^= True
        net = design.pin_net(name, "QN")


def report_lengths(path):
    lengths = {}
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split()
            if len(words) >= 4 and words[0] == "chain":
                lengths[int(words[1])] = int(words[3])
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("header")
parser.add_argument("--report", help="the flow's chain report, for a chain that cannot be traced")
arguments = parser.parse_args()

design = nl.Netlist(arguments.netlist)
expected = report_lengths(arguments.report)
lengths = []
inversions = []
broken = 0
for chain in range(CHAINS):
    length, inverted, problem = trace(design, chain)
    if length is None:
        broken += 1
        # simulate it anyway at the length the flow reported, with one QN inversion a flop
        length = expected.get(chain, 0)
        inverted = bool(length % 2)
        print(f"chain {chain:2d}: trace broken, {problem}; simulated at the reported {length} flops")
    else:
        print(f"chain {chain:2d}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    lengths.append(length)
    inversions.append(int(inverted))

with open(arguments.header, "w") as header:
    header.write(f"localparam int CHAINS = {CHAINS};\n")
    header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    header.write("localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
    header.write(f"localparam int TRACE_BROKEN = {broken};\n")
