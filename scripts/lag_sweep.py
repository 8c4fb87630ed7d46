#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import textwrap

BENCH_GAP = 20
LIMIT = 3000
PERIOD_NS = "8.695"

RESULT = re.compile(r"^NOTE lag result: carrier (\d+) behind by (\d+) periods, gap (\d+) cycles: "
                    r"worst latency (-?\d+) cycles, (\d+) dropped, (\d+) packets missing$")


def parse_args():
    parser = argparse.ArgumentParser(description="Run paced/lag over a range of lags and write the table.")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--gap", type=int, default=798, help="cycles per beat at the converter's rate")
    parser.add_argument("--converter-step", type=int, default=1,
                        help="run every Nth lag of each range at the converter's rate (both ends always run)")
    parser.add_argument("--table", help="reStructuredText file to write")
    return parser.parse_args()


def lag_list():
    lags = [(3, periods) for periods in range(170, 243)]
    lags += [(3, periods) for periods in range(315, 337)]
    lags.append((2, 195))
    return lags


def converter_lags(step):
    chosen = []
    for low, high in ((170, 242), (315, 336)):
        picked = list(range(low, high + 1, step))
        if picked[-1] != high:
            picked.append(high)
        chosen += [(3, periods) for periods in picked]
    chosen.append((2, 195))
    return chosen


def run_one(bench, logs, carrier, periods, gap):
    log = os.path.join(logs, f"carrier{carrier}_lag{periods}_gap{gap}.log")
    command = [bench, "+test=paced", "+lag_only", f"+lag_carrier={carrier}", f"+lag_periods={periods}",
               f"+beat_gap={gap}", f"+period_ns={PERIOD_NS}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return judge(log, status, carrier, periods, gap)


def judge(log, status, carrier, periods, gap):
    result = {"carrier": carrier, "periods": periods, "gap": gap, "worst": None, "dropped": None,
              "missing": None, "reasons": [], "verdict": "FAIL"}
    lines = open(log).read().splitlines()
    found = [RESULT.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        result["reasons"].append("no result line")
    else:
        match = found[0]
        if (int(match.group(1)), int(match.group(2)), int(match.group(3))) != (carrier, periods, gap):
            result["reasons"].append("result line for another lag")
        result["worst"] = int(match.group(4))
        result["dropped"] = int(match.group(5))
        result["missing"] = int(match.group(6))
        if result["worst"] > LIMIT:
            result["reasons"].append("latency")
        if result["dropped"] > 0:
            result["reasons"].append("dropped")
        if result["missing"] > 0:
            result["reasons"].append("missing")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if any("ended its first half" in line for line in failures):
        result["reasons"].append("late first half")
    if any("watchdog" in line for line in failures):
        result["reasons"].append("watchdog")
    verdict = [line for line in lines if not line.startswith("- ")]
    passed = bool(verdict) and verdict[-1] == "BENCH PASS" and not failures and status == 0
    if passed and not result["reasons"]:
        result["verdict"] = "PASS"
    elif not result["reasons"]:
        result["reasons"].append("other bench check")
    return result


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def rtl_state():
    commit = git("log", "-1", "--format=%h", "--abbrev=7", "HEAD", "--", "rtl")
    changed = git("diff", "--name-only", "HEAD", "--", "rtl").splitlines()
    changed += git("ls-files", "--others", "--exclude-standard", "--", "rtl").splitlines()
    files = []
    for path in changed:
        blob = git("hash-object", path)
        found = git("log", "--all", "--reverse", "--format=%h", f"--find-object={blob}").splitlines()
        files.append((path, blob[:12], found[0] if found else None))
    return commit, files


def cell(result, key):
    if result is None:
        return "not run"
    value = result[key]
    return "n/a" if value is None else f"{value:,}"


def verdict_text(result):
    if result is None:
        return "not run"
    if result["verdict"] == "PASS":
        return "pass"
    return "fail (" + ", ".join(result["reasons"]) + ")"


def lag_ranges(lags):
    ranges = []
    for carrier, periods in lags:
        if ranges and ranges[-1][0] == carrier and ranges[-1][2] == periods - 1:
            ranges[-1][2] = periods
        else:
            ranges.append([carrier, periods, periods])
    return ranges


def range_text(ranges):
    parts = []
    for carrier, low, high in ranges:
        span = f"{low}" if low == high else f"{low} to {high}"
        parts.append(f"{span} (carrier {carrier})")
    return ", ".join(parts)


def paragraph(text):
    return textwrap.fill(text, width=100).splitlines() + [""]


def write_table(path, results, gap, step):
    commit, files = rtl_state()
    lags = lag_list()
    bench = {(r["carrier"], r["periods"]): r for r in results if r["gap"] == BENCH_GAP}
    converter = {(r["carrier"], r["periods"]): r for r in results if r["gap"] == gap}

    lines = ["Lagged-carrier sweep", "====================", ""]
    lines += paragraph("This file is written by scripts/lag_sweep.py (make bench-lag-sweep) and is not edited by hand.")
    if files:
        listed = ", ".join(f"{name} as in commit {origin}" if origin else f"{name} (blob {blob}, in no commit)"
                           for name, blob, origin in files)
        lines += paragraph(f"The sweep ran on the RTL of commit {commit} with these files changed from it: {listed}.")
    else:
        lines += paragraph(f"The sweep ran on the RTL of commit {commit}, the latest that changed rtl/.")
    lines += paragraph(
        "Each lag is one run of test=paced +lag_only, the workload run's lagged-carrier phase with the lag chosen "
        "by plusargs. Carriers 2 and 3 of case workload "
        "are fed, one of them the stated number of sample periods behind the other. At the bench rate one beat is "
        f"accepted every {BENCH_GAP} cycles, and at the converter's rate every {gap} cycles. A run passes when every "
        "burst of both carriers arrives with the model's soft bits, none is dropped, every first half ends before "
        f"its own window closes and every burst ends within {LIMIT:,} cycles of its window close. The latency is "
        "the worst over the run's bursts. It is negative when every burst ended before its window closed.")
    if step > 1:
        lines += paragraph(f"Every lag ran at the bench rate. At the converter's rate the lags of carrier 3 ran in "
                           f"steps of {step} periods, with both ends of each range, and carrier 2 ran at 195.")
    for rate, table, name in ((BENCH_GAP, bench, "bench rate"), (gap, converter, "converter's rate")):
        failed = [lag for lag in lags if lag in table and table[lag]["verdict"] != "PASS"]
        if failed:
            lines += paragraph(f"At the {name} {len(failed)} lags fail: {range_text(lag_ranges(failed))}.")
        else:
            lines += paragraph(f"At the {name} every lag that ran passes.")

    header = ["carrier", "lag", "bench rate", "drops", "verdict", "converter rate", "drops", "verdict"]
    rows = []
    for lag in lags:
        fast = bench.get(lag)
        slow = converter.get(lag)
        rows.append([str(lag[0]), str(lag[1]), cell(fast, "worst"), cell(fast, "dropped"), verdict_text(fast),
                     cell(slow, "worst"), cell(slow, "dropped"), verdict_text(slow)])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += paragraph("The carrier column names the lagging carrier, the lag is in sample periods and the latencies "
                       "are in cycles at 115 MHz.")
    lines.append(rule)
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    args = parse_args()
    if not os.access(args.bench, os.X_OK):
        print(f"FAIL: no bench at {args.bench}")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    runs = [(carrier, periods, args.gap) for carrier, periods in converter_lags(args.converter_step)]
    runs += [(carrier, periods, BENCH_GAP) for carrier, periods in lag_list()]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = [pool.submit(run_one, args.bench, args.logs, *run) for run in runs]
        for future in concurrent.futures.as_completed(pending):
            results.append(future.result())

    results.sort(key=lambda r: (r["gap"], r["carrier"], r["periods"]))
    print(f"{'carrier':>7} {'lag':>4} {'gap':>4} {'worst':>7} {'drops':>5} {'missing':>7}  verdict")
    for result in results:
        print(f"{result['carrier']:>7} {result['periods']:>4} {result['gap']:>4} {cell(result, 'worst'):>7} "
              f"{cell(result, 'dropped'):>5} {cell(result, 'missing'):>7}  {verdict_text(result)}")
    if args.table:
        write_table(args.table, results, args.gap, args.converter_step)
    failed = [r for r in results if r["verdict"] != "PASS"]
    print(f"LAG SWEEP {'PASS' if not failed else 'FAIL'}: {len(results) - len(failed)} of {len(results)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
