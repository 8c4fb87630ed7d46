import argparse
import collections
import pathlib
import re
import statistics

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--runs", required=True, type=pathlib.Path, help="the fill and base sessions' summaries")
parser.add_argument("--routed", required=True, type=pathlib.Path, help="the routed timing's reports, without fill")
parser.add_argument("--shapes", required=True, type=pathlib.Path)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--spef", nargs=3, action="append", default=[], metavar=("CORNER", "BASE", "FILL"))
args = parser.parse_args()

failures = []
# A session's figures agree with the routed timing's when they round alike.
AGREE = 0.0015
TOP_NETS = 12
TOP_ENDPOINTS = 5


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


print(f"Metal fill in the timing of {args.level}, with every metal fill shape of the GDS grounded\n")

# FILL SHAPES
layers = collections.Counter()
areas = collections.Counter()
if args.shapes.is_file():
    for line in args.shapes.open():
        name, x1, y1, x2, y2 = line.split()
        layers[name] += 1
        areas[name] += (float(x2) - float(x1)) * (float(y2) - float(y1))
if not layers:
    failures.append(f"{args.shapes} holds no fill shape")
else:
    print(table(["layer", "rectangles", "area um2"], [[name, layers[name], f"{areas[name]:.0f}"] for name in layers]))
    print()


# SLACK
def summary(path):
    if not path.is_file():
        return None
    found = re.search(r"setup wns (\S+) tns (\S+) hold wns (\S+) tns (\S+)", path.read_text())
    return tuple(map(float, found.groups())) if found else None


sessions = {}
rows = []
for corner in args.corners:
    for mode in args.modes:
        figures = {}
        for name in ("base", "fill"):
            figures[name] = summary(args.runs / f"{name}_{corner}_{mode}.txt")
            if figures[name] is None:
                failures.append(f"the {name} session at {corner} {mode} did not finish (see {args.runs}/{name}_{corner}_{mode}.log)")
        routed = summary(args.routed / f"final_timing_{corner}_{mode}.txt")
        if routed is None:
            failures.append(f"{args.routed}/final_timing_{corner}_{mode}.txt is missing")
        elif figures["base"] and max(abs(a - b) for a, b in zip(routed, figures["base"])) > AGREE:
            failures.append(f"{corner} {mode}: the session without fill gives {figures['base']}, the routed timing {routed}")
        sessions[corner, mode] = figures
        if figures["base"] and figures["fill"]:
            base, fill = figures["base"], figures["fill"]
            rows.append([corner, mode, *(f"{base[i]:.3f} {fill[i]:.3f}" for i in range(4))])

print("Slack in ns, without fill and with grounded fill\n")
print(table(["corner", "mode", "setup WNS", "setup TNS", "hold WNS", "hold TNS"], rows))
print()


# CAPACITANCE
def net_capacitance(path):
    names, totals = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index)] = float(total)
            elif line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    failures.append(f"{path}: capacitance unit {line.strip()}")
            elif line.startswith("*") and not totals:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
    return totals


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


capacitances = {}
rows, bins_rows = [], []
BINS = [(0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)]
for corner, base_path, fill_path in args.spef:
    base = net_capacitance(base_path) if pathlib.Path(base_path).is_file() else {}
    fill = net_capacitance(fill_path) if pathlib.Path(fill_path).is_file() else {}
    if not base or not fill:
        failures.append(f"{corner}: no parasitics in {base_path if not base else fill_path}")
        continue
    if set(base) != set(fill):
        failures.append(f"{corner}: the two extractions hold different nets ({len(base)} and {len(fill)})")
    common = [net for net in base if net in fill]
    capacitances[corner] = (base, fill)
    total_base = sum(base[net] for net in common)
    total_fill = sum(fill[net] for net in common)
    rises = [100 * (fill[net] - base[net]) / base[net] for net in common if base[net] > 0]
    fell = sum(1 for net in common if fill[net] < base[net] - 1e-7)
    rows.append([corner, len(common), f"{total_base:.2f}", f"{total_fill:.2f}", f"{100 * (total_fill / total_base - 1):.1f}",
                 f"{statistics.median(rises):.1f}", f"{percentile(rises, 0.9):.1f}", f"{percentile(rises, 0.99):.1f}",
                 f"{max(rises):.1f}", sum(1 for rise in rises if rise > 10), fell])
    if total_fill <= total_base:
        failures.append(f"{corner}: signal nets gain no capacitance with the fill ({total_base:.3f} pF and {total_fill:.3f} pF)")
    for low, high in BINS:
        group = [net for net in common if low <= 1000 * base[net] < high]
        if group:
            before = sum(base[net] for net in group)
            after = sum(fill[net] for net in group)
            label = f"{low}-{high} fF" if high < 1e9 else f"over {low} fF"
            bins_rows.append([corner, label, len(group), f"{1000 * before:.0f}", f"{1000 * (after - before):.0f}",
                              f"{100 * (after / before - 1):.1f}"])

print("Wire capacitance of the signal nets in pF (SPEF totals, coupling included), rise in %\n")
print(table(["corner", "nets", "without", "with fill", "rise", "median", "90th", "99th", "max", "nets over 10%", "nets lower"], rows))
print()
print("Rise by the net's capacitance without fill\n")
print(table(["corner", "net", "nets", "without fF", "rise fF", "rise %"], bins_rows))
print()

if "slow" in capacitances:
    base, fill = capacitances["slow"]
    largest = sorted((net for net in base if net in fill), key=lambda net: base[net] - fill[net])[:TOP_NETS]
    print("Largest rises at the slow corner in fF\n")
    print(table(["net", "without", "with fill", "rise", "%"],
                [[net, f"{1000 * base[net]:.1f}", f"{1000 * fill[net]:.1f}", f"{1000 * (fill[net] - base[net]):.1f}",
                  f"{100 * (fill[net] / base[net] - 1):.1f}"] for net in largest]))
    print()


# PATHS
def session_lines(name, corner, mode, kind):
    path = args.runs / f"{name}_{corner}_{mode}.txt"
    return [line.split()[1:] for line in path.read_text().splitlines() if line.startswith(kind)] if path.is_file() else []


shown = set()
for corner in args.corners:
    for mode in args.modes:
        nets = [words[0] for words in session_lines("fill", corner, mode, "path_net ")]
        if not nets or tuple(nets) in shown or corner not in capacitances:
            continue
        shown.add(tuple(nets))
        base, fill = capacitances[corner]
        print(f"Worst setup path with fill, {corner} {mode}: its nets in fF\n")
        print(table(["net", "without", "with fill", "rise %"],
                    [[net, f"{1000 * base[net]:.1f}", f"{1000 * fill[net]:.1f}", f"{100 * (fill[net] / base[net] - 1):.1f}"]
                     for net in nets if net in base and net in fill and base[net] > 0]))
        print()

for side, label in (("max", "setup"), ("min", "hold")):
    rows = []
    for corner in args.corners:
        for mode in args.modes:
            compared = {words[1]: float(words[2]) for words in session_lines("base", corner, mode, "compared ") if words[0] == side}
            ends = [(float(words[2]), words[1]) for words in session_lines("fill", corner, mode, "endpoint ") if words[0] == side]
            for slack, pin in sorted(ends)[:TOP_ENDPOINTS]:
                before = compared.get(pin)
                rows.append([corner, mode, pin, "-" if before is None else f"{before:.3f}", f"{slack:.3f}",
                             "-" if before is None else f"{slack - before:+.3f}"])
    print(f"Worst {label} endpoints with fill, slack in ns\n")
    print(table(["corner", "mode", "endpoint", "without", "with fill", "change"], rows))
    print()

# VERDICT
results = []
missed = False
for (corner, mode), figures in sessions.items():
    if figures["fill"]:
        setup, _, hold, _ = figures["fill"]
        missed |= setup < 0 or hold < 0
        results.append(f"{corner} {mode} setup {setup:.3f} hold {hold:.3f}")
for failure in failures:
    print(f"cannot judge: {failure}")
verdict = "FAIL" if failures or missed or not results else "PASS"
print(f"FILL TIMING {verdict}: {', '.join(results) or 'no session finished'}")
raise SystemExit(verdict != "PASS")
