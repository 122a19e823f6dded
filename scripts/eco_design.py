#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's files."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=pathlib.Path, help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    # Rewrite the paths of RTL, bench, cases and model
    path = args.copy / "design.json"
    design = json.loads(path.read_text())
    prefix = args.copy.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: {path} names {len(design['files'])} RTL files under {prefix}")


if __name__ == "__main__":
    main()
