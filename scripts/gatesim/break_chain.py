#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan connection broken.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--mode", choices=["tie", "bypass"], required=True,
                    help="tie: the scan input of one flop is tied low; bypass: one flop is left out of its chain")
parser.add_argument("--index", type=int, default=1000, help="which scan flop, in netlist order")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# SCAN FLOPS
instance = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)

flops = []
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    flops.append((match, pins))
if arguments.index >= len(flops):
    sys.exit(f"only {len(flops)} scan flops in {arguments.netlist}")

# BREAK
# In bypass mode the chosen flop takes its scan data from the flop ahead of
# its predecessor, so the chain is one flop shorter but still shifts cleanly.
by_output = {pins.get("Q"): pins for _, pins in flops}
for match, pins in flops[arguments.index:]:
    if arguments.mode == "tie":
        new_net = "1'b0"
        break
    feeder = by_output.get(pins["SCD"])
    if feeder is not None:
        new_net = feeder["SCD"]
        break
else:
    sys.exit("no flop is fed by another scan flop")

old_block = match.group(0)
new_block, count = re.subn(r"\.SCD\(\s*" + re.escape(pins["SCD"]) + r"\s*\)", lambda found: f".SCD({new_net} )", old_block, count=1)
if count != 1:
    sys.exit(f"no SCD pin found on {match.group(2).strip()}")
text = text[:match.start()] + new_block + text[match.end():]
open(arguments.output, "w").write(text)
print(f"{match.group(2).strip()}: SCD {pins['SCD']} replaced by {new_net}")
