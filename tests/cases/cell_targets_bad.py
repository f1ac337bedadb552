import re
import sys

# three bad inputs: every clock gate bypassed, every RVT cell turned SLVT, and a core
# with its top fifth of rows removed
netlist, floorplan, bad_netlist, bad_floorplan = sys.argv[1:5]

text = open(netlist).read()
bypass = {}
for block in re.finditer(r"ICGx\w+\s+\S+\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", block.group(1)))
    bypass[pins["GCLK"].strip()] = pins["CLK"].strip()
text = re.sub(r"\.CLK\(([^()]+)\)", lambda match: f".CLK({bypass.get(match.group(1).strip(), match.group(1))})", text)
text = text.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ")
open(bad_netlist, "w").write(text)
print(f"{len(bypass)} clock gates bypassed")

lines = open(floorplan).read().splitlines(keepends=True)
rows = sorted((int(line.split()[4]), index) for index, line in enumerate(lines) if line.startswith("ROW "))
dropped = {index for _, index in rows[len(rows) * 4 // 5:]}
open(bad_floorplan, "w").write("".join(line for index, line in enumerate(lines) if index not in dropped))
print(f"{len(dropped)} of {len(rows)} rows removed")
