#!/usr/bin/env python3
# ------------------------------------------------------------------
# rebase_design.py    Prefix the paths that a design.json names
# ------------------------------------------------------------------

import argparse
import json
import os
import sys

LISTS = (("files",), ("inc",), ("verilog",), ("bench", "files"), ("bench", "inc"), ("bench", "data"),
         ("flow", "sdc"))
SINGLES = (("spec",), ("model",), ("flow", "config"))


def parent_of(design, keys):
    node = design
    for key in keys[:-1]:
        node = node.get(key) if isinstance(node, dict) else None
    return node if isinstance(node, dict) else None


def main():
    parser = argparse.ArgumentParser(description="Write a design.json whose paths carry a prefix.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("prefix", help="folder that the source's paths are relative to, as seen from here")
    args = parser.parse_args()

    with open(args.source) as file:
        design = json.load(file)

    # Rebase
    paths = []
    for keys in LISTS:
        parent = parent_of(design, keys)
        if parent is not None and parent.get(keys[-1]):
            parent[keys[-1]] = [os.path.join(args.prefix, path) for path in parent[keys[-1]]]
            paths += parent[keys[-1]]
    for keys in SINGLES:
        parent = parent_of(design, keys)
        if parent is not None and parent.get(keys[-1]):
            parent[keys[-1]] = os.path.join(args.prefix, parent[keys[-1]])
            paths.append(parent[keys[-1]])

    # Every rebased path must exist from here, or the copy is incomplete
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        print(f"rebase_design: {len(missing)} named files missing: {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.target, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
