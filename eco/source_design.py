#!/usr/bin/env python3
# Design description of the patched copy

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: source_design.py COPY_DIR PROJECT_ROOT")
    copy_dir = os.path.abspath(sys.argv[1])
    root = os.path.abspath(sys.argv[2])
    path = os.path.join(copy_dir, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # Point every source, bench and document entry at the copy, relative to the project root
    prefix = os.path.relpath(copy_dir, root)

    def moved(entry):
        if os.path.isabs(entry):
            return entry
        target = os.path.join(prefix, entry)
        if not os.path.exists(os.path.join(root, target)):
            sys.exit(f"source_design: {entry} is not in the copy")
        return target

    design["files"] = [moved(entry) for entry in design["files"]]
    design["inc"] = [moved(entry) for entry in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(entry) for entry in bench.get(key, [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"source_design: {len(design['files'])} RTL and {len(bench['files'])} bench files under {prefix}")


if __name__ == "__main__":
    main()
