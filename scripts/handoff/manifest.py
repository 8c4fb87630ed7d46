#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
tree = "modified" if changes.strip() else "clean"

# The kit characterizes its fast SRAM models at -55 C against -40 C for the
# cells, so a view timed with them is an estimate.
estimates = {"rxeq_top_fast.lib": "estimate: SRAM fast model at -55 C"}

rows = []
for path in sorted(out.rglob("*")):
    name = path.relative_to(out).as_posix()
    if not path.is_file() or name == "MANIFEST" or name.split("/")[0] in ("check", "logs"):
        continue
    level = "rxeq_part" if "rxeq_part" in name else "rxeq_top"
    found = re.search(r"_(slow|typ|fast)\.", name)
    corner = found.group(1) if found else "-"
    found = re.search(r"/(func|mbist|shift)_\w+\.sdc$", name)
    mode = found.group(1) if found else "-"
    sha1 = hashlib.sha1(path.read_bytes()).hexdigest()
    rows.append((name, level, corner, mode, sha1, estimates.get(name, "-")))

with open(out / "MANIFEST", "w") as manifest:
    manifest.write(f"commit {commit} tree {tree}\n")
    manifest.write("file level corner mode sha1 note\n")
    for row in rows:
        manifest.write(" ".join(row[:5]) + " " + row[5] + "\n")
print(f"{out}/MANIFEST: {len(rows)} files at commit {commit} ({tree} tree)")
