#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ns")
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)
faults = []


def read_slacks(path):
    ports = {}
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "port" and len(words) == 4:
            ports[words[1]] = words[2:]
        elif words[0] == "end" and len(words) == 7:
            key = " ".join(words[1:6])
            value = float(words[6])
            ends[key] = min(value, ends.get(key, value))
        else:
            raise ValueError(f"{path} line {number} is not understood: {line}")
    return ports, ends


# TEXT
# A delivered SDC names no file outside itself and nothing of the
# sign-off helper.
for level in arguments.levels:
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"constraints/{level}/{mode}_{corner}.sdc"
            path = out / name
            if not path.is_file():
                faults.append(f"{name} missing")
                continue
            for number, line in enumerate(path.read_text().splitlines(), 1):
                code = "" if line.lstrip().startswith("#") else line
                if re.match(r"\s*(source|include|read_sdc)\b", code) or re.search(r"\[\s*(source|open|read_sdc)\b", code):
                    faults.append(f"{name} line {number} sources a file: {line.strip()}")
                elif re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built", code):
                    faults.append(f"{name} line {number} needs the sign-off helper: {line.strip()}")

# SLACKS
# The project's constraints were timed where the delivered SDC was made,
# and the delivered SDC in a session that cannot read the helper. Every
# port and every endpoint must have the same slack in both.
print(f"{'level':10} {'mode':6} {'corner':6} {'ports':>5} {'ends':>6} {'setup':>8} {'hold':>8} {'difference':>10}  where")
largest_all = 0.0
for level in arguments.levels:
    for mode in arguments.modes:
        for corner in arguments.corners:
            row = f"{level} {mode} {corner}"
            paths = (out / "logs" / "sdc" / f"{level}_{mode}_{corner}.slacks", out / "check" / f"sdc_{level}_{mode}_{corner}.slacks")
            missing = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
            if missing:
                faults.append(f"{row}: no slacks in {' and '.join(missing)}")
                print(f"{level:10} {mode:6} {corner:6} {'-':>5} {'-':>6} {'-':>8} {'-':>8} {'-':>10}  missing")
                continue
            try:
                (project_ports, project_ends), (delivered_ports, delivered_ends) = (read_slacks(path) for path in paths)
            except ValueError as error:
                faults.append(f"{row}: {error}")
                continue
            for kind, project, delivered in (("ports", project_ports, delivered_ports), ("endpoints", project_ends, delivered_ends)):
                if not project:
                    faults.append(f"{row}: no {kind} timed with the project's constraints")
                if set(project) != set(delivered):
                    extra = sorted(set(project) ^ set(delivered))
                    faults.append(f"{row}: {len(extra)} {kind} differ between the two sessions, first {extra[:3]}")
            largest = (0.0, "-")
            for port in sorted(set(project_ports) & set(delivered_ports)):
                for index, side in enumerate(("setup", "hold")):
                    values = (project_ports[port][index], delivered_ports[port][index])
                    if "INF" in values:
                        if values[0] != values[1]:
                            faults.append(f"{row} port {port} {side}: project {values[0]}, delivered {values[1]}")
                        continue
                    difference = float(values[1]) - float(values[0])
                    if abs(difference) > abs(largest[0]):
                        largest = (difference, f"port {port} {side}")
            worst = {}
            for key in sorted(set(project_ends) & set(delivered_ends)):
                difference = delivered_ends[key] - project_ends[key]
                if abs(difference) > abs(largest[0]):
                    largest = (difference, key)
                side = key.split()[1]
                worst[side] = min(worst.get(side, float("inf")), project_ends[key])
            if abs(largest[0]) > arguments.tolerance:
                faults.append(f"{row}: delivered and project SDC differ by {largest[0] * 1000:+.2f} ps at {largest[1]}, over {arguments.tolerance * 1000:.0f} ps")
            largest_all = max(largest_all, abs(largest[0]))
            print(f"{level:10} {mode:6} {corner:6} {len(project_ports):5} {len(project_ends):6} "
                  f"{worst.get('max', float('nan')):+8.3f} {worst.get('min', float('nan')):+8.3f} {largest[0] * 1000:+8.2f}ps  {largest[1]}")

for fault in faults:
    print(f"FAULT {fault}")
print(f"largest slack difference {largest_all * 1000:.2f} ps against {arguments.tolerance * 1000:.0f} ps")
print("SDC READ-BACK PASS" if not faults else f"SDC READ-BACK FAIL ({len(faults)} faults)")
raise SystemExit(1 if faults else 0)
