#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--copy", nargs="+", required=True)
parser.add_argument("--patch", action="append", default=[])
parser.add_argument("--unpatch", action="append", default=[],
                    help="a patch taken out of the copies (applied in reverse), before the patches")
args = parser.parse_args()

out = Path(args.out)
source = out / "src"

# fresh copy of the frozen sources
if source.exists():
    shutil.rmtree(source)
source.mkdir(parents=True)
for folder in args.copy:
    shutil.copytree(folder, source / folder)

# patches taken out, then the change, applied in patch order
changed = set()
steps = [(patch, "--reverse") for patch in args.unpatch] + [(patch, "--forward") for patch in args.patch]
for patch, direction in steps:
    result = subprocess.run(["patch", "-p1", "--batch", direction, "--no-backup-if-mismatch",
                             "-d", str(source), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        taken = "taken out of" if direction == "--reverse" else "applied to"
        sys.exit(f"{patch} cannot be {taken} the frozen sources")
    for line in result.stdout.splitlines():
        if line.startswith("patching file "):
            changed.add(line[len("patching file "):].strip().strip("'"))
leftovers = [str(path) for path in source.rglob("*") if path.suffix in (".rej", ".orig")]
if leftovers:
    sys.exit(f"rejected hunks: {' '.join(leftovers)}")

# design file naming the copies
design = json.load(open(args.design))


def moved(path):
    if path.split("/")[0] in args.copy:
        return str(source / path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
with open(out / "design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

print(f"patched: {' '.join(sorted(changed)) or 'nothing'}")
print(f"design: {out / 'design.json'}")
