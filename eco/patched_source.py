#!/usr/bin/env python3
# =============================================================================
# patched_source.py
# Patched copy of the sources for a revision
# =============================================================================

import json
import pathlib
import shutil
import subprocess
import sys

root     = pathlib.Path(__file__).resolve().parent.parent
revision = sys.argv[1]
patches  = sorted((root / "eco").glob(f"{revision}_*.patch"))
copy     = root / "build" / revision / "src"

if not patches:
    sys.exit(f"no patches eco/{revision}_*.patch")

# Fresh copy of the parts that a revision may change
if copy.exists():
    shutil.rmtree(copy)
copy.mkdir(parents=True)
for part in ["rtl", "model", "tb", "tests/cases", "tests/netlist_bist_tb.sv",
             "tests/reset_x_tb.sv", "tests/scan_shift_tb.sv"]:
    source = root / part
    target = copy / part
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.is_dir():
        shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
    else:
        shutil.copy2(source, target)

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                             "-i", str(patch)], cwd=copy, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch.name} does not apply:\n{result.stdout}{result.stderr}")
    rejects = list(copy.rglob("*.rej")) + list(copy.rglob("*.orig"))
    if rejects:
        sys.exit(f"{patch.name} left {[str(r) for r in rejects]}")

# Design description with every source path in the copy. Runs start in the
# project's root, so the paths are given from there.
prefix = copy.relative_to(root).as_posix()
design = json.loads((root / "design.json").read_text())
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["model"] = f"{prefix}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
(root / "build" / revision / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"build/{revision}/src: {len(patches)} patches applied")
