#!/usr/bin/env python3
# Patched copy of the design

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("--patch", action="append", default=[])
    args = parser.parse_args()

    # Copy the RTL, bench and design description
    design = json.load(open(args.design))
    sources = design["files"] + design["bench"]["files"] + [args.design]
    if os.path.isdir(args.copy):
        shutil.rmtree(args.copy)
    for source in sources:
        target = os.path.join(args.copy, source)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copyfile(source, target)

    # Apply each patch to the copy
    for patch in args.patch:
        print(f"eco-copy: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", args.copy, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco-copy: {patch} does not apply")

    # Point the copy's design description at the copied files
    patched = json.load(open(os.path.join(args.copy, args.design)))
    for key in ("files",):
        patched[key] = [os.path.join(args.copy, name) for name in patched[key]]
    patched["bench"]["files"] = [os.path.join(args.copy, name) for name in patched["bench"]["files"]]
    with open(os.path.join(args.copy, args.design), "w") as handle:
        json.dump(patched, handle, indent=2)
        handle.write("\n")
    print(f"eco-copy: {args.copy} holds {len(patched['files'])} RTL files and {len(patched['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
