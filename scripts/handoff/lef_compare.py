#!/usr/bin/env python3
import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    found = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if not found:
        sys.exit(f"LEF COMPARE FAIL: no MACRO in {path}")
    name, body = found.group(1), found.group(2)
    macro = {"name": name, "pins": {}}
    for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
        line = re.search(rf"^  {key} (.*?) ;", body, re.M)
        macro[key] = " ".join(line.group(1).split()) if line else None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        entry = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            line = re.search(rf"^\s+{key} (\S+) ;", pin_body, re.M)
            entry[key] = line.group(1) if line else None
        shapes = []
        for port in re.finditer(r"^\s+PORT\n(.*?)^\s+END\n", pin_body, re.S | re.M):
            layer = None
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    values = [round(float(value), 3) for value in words[1:] if value != "MASK"]
                    shapes.append((layer, words[0], tuple(values)))
                elif words[0] not in ("CLASS",):
                    sys.exit(f"LEF COMPARE FAIL: unparsed port statement '{' '.join(words)}' in pin {pin_name} of {path}")
        if not shapes:
            sys.exit(f"LEF COMPARE FAIL: pin {pin_name} of {path} has no port shape")
        entry["shapes"] = sorted(shapes)
        macro["pins"][pin_name] = entry
    if not macro["pins"]:
        sys.exit(f"LEF COMPARE FAIL: no PIN in {path}")
    return macro


def grow_north(macro, height):
    """Move the reference's north edge and the shapes on it up by height um."""
    words = macro["SIZE"].split() if macro["SIZE"] else []
    if len(words) != 3 or words[1] != "BY":
        sys.exit(f"LEF COMPARE FAIL: cannot read SIZE '{macro['SIZE']}' of the reference")
    top = round(float(words[2]), 3)
    macro["SIZE"] = f"{words[0]} BY {top + height:g}"
    for entry in macro["pins"].values():
        moved = []
        for layer, kind, values in entry["shapes"]:
            if kind != "RECT" or len(values) != 4:
                sys.exit(f"LEF COMPARE FAIL: --north-grown reads rectangles only, found {kind} on {layer}")
            x1, y1, x2, y2 = values
            if y2 == top:
                values = (x1, round(y1 + height, 3), x2, round(y2 + height, 3))
            moved.append((layer, kind, values))
        entry["shapes"] = sorted(moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--north-grown", type=float, default=0.0,
                        help="the outline is this many um taller, and shapes on the north edge move up with it")
    args = parser.parse_args()

    old = read_macro(args.reference)
    new = read_macro(args.candidate)
    if args.north_grown:
        grow_north(old, args.north_grown)
    faults = []
    for key in ("name", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
        if old[key] != new[key]:
            faults.append(f"{key}: {old[key]} in the reference, {new[key]} now")

    supplies = 0
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            faults.append(f"pin {pin} is missing")
            continue
        if pin not in old["pins"]:
            faults.append(f"pin {pin} is new")
            continue
        before, after = old["pins"][pin], new["pins"][pin]
        if before["USE"] in ("POWER", "GROUND"):
            supplies += 1
        for key in ("DIRECTION", "USE", "SHAPE"):
            if before[key] != after[key]:
                faults.append(f"pin {pin}: {key} {before[key]} in the reference, {after[key]} now")
        if before["shapes"] != after["shapes"]:
            lost = [shape for shape in before["shapes"] if shape not in after["shapes"]]
            added = [shape for shape in after["shapes"] if shape not in before["shapes"]]
            faults.append(f"pin {pin}: {len(lost)} shapes gone, {len(added)} new, first {(lost + added)[0]}")

    print(f"{len(old['pins'])} pins in the reference, {len(new['pins'])} now, {supplies} of them supplies; "
          f"outline {new['SIZE']} at {new['ORIGIN']}")
    for fault in faults:
        print(f"difference: {fault}")
    if faults:
        print(f"LEF COMPARE FAIL: {len(faults)} differences")
        return 1
    print("LEF COMPARE PASS: outline, pins and supply taps match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
