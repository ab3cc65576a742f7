#!/usr/bin/env python3
"""Copy the released sources, apply an ECO's patches and point a design.json at the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="clock period of a speed grade, for that clock's period and target")
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# the RTL, the bench and the model as released
sources = list(design["files"]) + list(design["bench"]["files"])
for name in sources:
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(name, target)
shutil.copyfile(args.design, out / "design.json")

for patch in args.patches:
    text = pathlib.Path(patch).read_bytes()
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(out)],
                            input=text, capture_output=True)
    sys.stdout.write(result.stdout.decode())
    if result.returncode != 0 or b"FAILED" in result.stdout or b"offset" in result.stdout or b"fuzz" in result.stdout:
        sys.exit(f"eco sources: {patch} does not apply cleanly to the released sources")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco sources: {patch} left {', '.join(str(r) for r in rejects)}")

# Sign-off reads design.json's paths from the project's root, so the copy's
# own design.json names its files below the copy.
patched = json.loads((out / "design.json").read_text())
prefix = out.as_posix() + "/"
new_files = [name for name in patched["files"] + patched["bench"]["files"] if not (out / name).exists()]
if new_files:
    sys.exit(f"eco sources: the patches name files that they do not add: {', '.join(new_files)}")
patched["files"] = [prefix + name for name in patched["files"]]
patched["bench"]["files"] = [prefix + name for name in patched["bench"]["files"]]
patched["model"] = prefix + patched["model"]
for setting in args.period:
    port, _, period = setting.partition("=")
    clocks = [clock for clock in patched["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        sys.exit(f"eco sources: no single clock {port} for --period {setting}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
(out / "design.json").write_text(json.dumps(patched, indent=1) + "\n")
print(f"eco sources: {len(sources)} files in {out}, {len(args.patches)} patches applied")
