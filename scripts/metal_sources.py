#!/usr/bin/env python3
# =============================================================================
# metal_sources.py         Patched copy of the sources for revision 2
# =============================================================================
"""Copies the sources, applies the revision patches, and writes the design
description and file list of the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for name in args.files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i",
                                 str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or list(out.rglob("*.rej")):
            print(result.stderr, end="", file=sys.stderr)
            print(f"metal_sources.py: {patch} does not apply", file=sys.stderr)
            return 1

    # Paths of the copy, from the project's root
    def moved(path):
        return str(out / path) if (out / path).exists() else path

    design = json.loads((out / "design.json").read_text())
    design["files"] = [moved(f) for f in design["files"]]
    design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
    design["bench"]["data"] = [moved(f) for f in design["bench"]["data"]]
    design["model"] = moved(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    files = (out / "rtl" / "files.f").read_text().split()
    (out / "rtl" / "files.f").write_text("".join(moved(f) + "\n" for f in files))
    print(f"metal_sources.py: {len(args.files)} files, {len(args.patch)} patches into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
