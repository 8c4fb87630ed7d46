#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--module", default="rxeq_top")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# PORTS OF THE MODULE
# Only the declarations up to the first instance are read, which keeps the
# partition's and the top's large netlists quick.
text = []
with open(arguments.netlist) as netlist:
    inside = False
    for line in netlist:
        if re.match(rf"\s*module\s+{re.escape(arguments.module)}\b", line):
            inside = True
        if inside:
            if re.match(r"\s*(wire|sg13g2_|RM_|rxeq_part|endmodule)", line):
                break
            text.append(line)
if not text:
    sys.exit(f"no module {arguments.module} in {arguments.netlist}")

declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\[\]]+)\s*;", "".join(text), re.M)
if not declarations:
    sys.exit(f"module {arguments.module} declares no ports")

# SHELL
# The block sits alone in a shell with the same ports, so that a view
# of it is linked and timed at the pins that the chip sees.
names = [name for _, _, name in declarations]
with open(arguments.out, "w") as shell:
    shell.write(f"module {arguments.module}_shell ({', '.join(names)});\n")
    for direction, width, name in declarations:
        shell.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    shell.write(f"  {arguments.module} u_block (\n    {connections});\n")
    shell.write("endmodule\n")
print(f"{arguments.out}: {len(names)} ports of {arguments.module}")
