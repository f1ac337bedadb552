import re
import sys

# a copy of a macro model whose read data has one bit stuck at 1 in the instance whose path holds NAME
source, target, name, bit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()

read = re.search(r"^(\s*)(\w+) <= mem\[(\w+)\];$", text, re.M)
if not read:
    sys.exit(f"no registered read in {source}")
indent, data, address = read.groups()
text = text.replace(read.group(0), f"{indent}{data} <= mem[{address}] | (stuck << {bit});", 1)

selection = f"""
  logic [63:0] stuck;

  initial begin
    string path;
    string name;
    path = $sformatf("%m");
    name = "{name}";
    stuck = '0;
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        stuck = 64'd1;
  end
"""
text, count = re.subn(r"(\n\s*logic \[63:0\] mem \[\d+\];\n)", lambda match: match.group(1) + selection, text, count=1)
if count != 1:
    sys.exit(f"no memory array in {source}")
open(target, "w").write(text)
print(f"{target}: bit {bit} of the read data stuck at 1 in {name}")
