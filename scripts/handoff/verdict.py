#!/usr/bin/env python3
import argparse
import hashlib
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--asynchronous", nargs="*", default=[])
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)
check = out / "check"
faults = []

# VIEWS
expected = ["rxeq_top.gds", "rxeq_top.lef", "rxeq_top.v", "rxeq_top.pg.v", "rxeq_part.v", "rxeq_part.pg.v"]
for corner in arguments.corners:
    expected += [f"rxeq_top_{corner}.lib", f"rxeq_top_{corner}.spef", f"rxeq_part_{corner}.spef"]
for level in ("rxeq_top", "rxeq_part"):
    expected += [f"constraints/{level}/{mode}_{corner}.sdc" for mode in arguments.modes for corner in arguments.corners]

listed = {}
manifest = out / "MANIFEST"
if manifest.is_file():
    for line in manifest.read_text().splitlines()[2:]:
        name, level, corner, mode, sha1, note = line.split(" ", 5)
        listed[name] = (sha1, note)
else:
    faults.append("no MANIFEST")
for name in expected:
    path = out / name
    if name not in listed:
        faults.append(f"{name} not in MANIFEST")
    elif not path.is_file() or path.stat().st_size == 0:
        faults.append(f"{name} missing or empty")
    elif hashlib.sha1(path.read_bytes()).hexdigest() != listed[name][0]:
        faults.append(f"{name} differs from its sha1 in MANIFEST")
estimates = [name for name, (sha1, note) in listed.items() if note.startswith("estimate")]
print(f"views: {len(expected)} expected, {len(listed)} in MANIFEST, estimates: {' '.join(estimates) or 'none'}")


# PINS
def read_pins(path):
    outline = None
    shapes = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "outline":
            outline = tuple(words[1:])
        else:
            shapes.setdefault(words[0], set()).add(tuple(words[1:]))
    return outline, shapes


pins = {}
for source in ("lef", "database"):
    path = check / f"{source}.pins"
    if path.is_file():
        pins[source] = read_pins(path)
    else:
        faults.append(f"no pin list from the {source} session")
if len(pins) == 2:
    (lef_outline, lef), (database_outline, database) = pins["lef"], pins["database"]
    if lef_outline != database_outline:
        faults.append(f"LEF outline {lef_outline} against database {database_outline}")
    for name in sorted(set(lef) | set(database)):
        if lef.get(name) != database.get(name):
            faults.append(f"pin {name}: LEF {sorted(lef.get(name, []))} against database {sorted(database.get(name, []))}")
    height = lef_outline[1]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        taps = [shape for shape in lef.get(net, []) if shape[0] == use and shape[2] == "TopMetal2" and shape[6] == height]
        print(f"LEF {net}: {len(taps)} taps on TopMetal2 at the north edge, USE {use}")
        if len(taps) != 5:
            faults.append(f"LEF {net} has {len(taps)} TopMetal2 taps at the north edge, not 5")
    signals = sum(1 for shapes in lef.values() for shape in shapes if shape[0] == "SIGNAL")
    print(f"LEF: outline {lef_outline[0]} x {lef_outline[1]} um, {signals} signal pins, equal to the database: {'no' if any(f.startswith(('pin', 'LEF outline')) for f in faults) else 'yes'}")


# PORT TIMING
def read_slacks(path):
    return {line.split()[0]: line.split()[1:] for line in path.read_text().splitlines()}


worst_difference = 0.0
for corner in arguments.corners:
    for mode in arguments.modes:
        paths = [check / f"{view}_{corner}_{mode}.slacks" for view in ("abstract", "flat")]
        if not all(path.is_file() for path in paths):
            faults.append(f"{corner} {mode}: a timing session wrote no slacks")
            continue
        abstract, flat = (read_slacks(path) for path in paths)
        if set(abstract) != set(flat):
            faults.append(f"{corner} {mode}: ports differ, {sorted(set(abstract) ^ set(flat))}")
            continue
        largest = (0.0, "-")
        worst = {}
        for port in sorted(flat):
            if port in arguments.asynchronous:
                continue
            for index, side in enumerate(("setup", "hold")):
                values = (abstract[port][index], flat[port][index])
                if "INF" in values:
                    if values[0] != values[1]:
                        faults.append(f"{corner} {mode} {port} {side}: abstract {values[0]}, flat {values[1]}")
                    continue
                difference = float(values[0]) - float(values[1])
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{port} {side}")
                for view, value in zip(("abstract", "flat"), values):
                    worst[view, side] = min(worst.get((view, side), float("inf")), float(value))
        worst_difference = max(worst_difference, abs(largest[0]))
        print(f"{corner} {mode}: setup abstract {worst.get(('abstract', 'setup'), 0):+.3f} flat {worst.get(('flat', 'setup'), 0):+.3f}, "
              f"hold abstract {worst.get(('abstract', 'hold'), 0):+.3f} flat {worst.get(('flat', 'hold'), 0):+.3f}, "
              f"largest difference {largest[0] * 1000:+.0f} ps at {largest[1]}")
        if abs(largest[0]) > arguments.tolerance:
            faults.append(f"{corner} {mode}: abstract and flat differ by {largest[0] * 1000:+.0f} ps at {largest[1]}, over {arguments.tolerance * 1000:.0f} ps")
        for port in arguments.asynchronous:
            if port in flat:
                print(f"  {port} (asynchronous, not compared): setup abstract {abstract[port][0]} flat {flat[port][0]}")

for fault in faults:
    print(f"FAULT {fault}")
print(f"largest port difference {worst_difference * 1000:.0f} ps against {arguments.tolerance * 1000:.0f} ps")
print("HANDOFF CHECK PASS" if not faults else f"HANDOFF CHECK FAIL ({len(faults)} faults)")
raise SystemExit(1 if faults else 0)
