#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def without_port(text, port):
    """Turn an output of the top into an inner wire."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck_job: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck_job: {port} is no port of the top")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;", rf"wire\1{port};", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def with_scope(text, old, new):
    """Move the netlist's names under scope old to scope new, as the reference names them."""
    names = set(re.findall(r"\\(\S+)", text))
    moved = {name for name in names if name.startswith(old + ".")}
    if not moved:
        sys.exit(f"eqcheck_job: no name under {old} in the netlist")
    clashes = {new + name[len(old):] for name in moved} & names
    if clashes:
        sys.exit(f"eqcheck_job: {sorted(clashes)[0]} is already a name of the netlist")
    text = re.sub(r"\\" + re.escape(old + "."), lambda match: "\\" + new + ".", text)
    print(f"eqcheck_job: {len(moved)} names under {old} moved to {new}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist-top")
    parser.add_argument("--scopes", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Copy the netlist without its scan outputs, its scopes named as the reference names them
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    text = Path(args.netlist).read_text()
    for scope in args.scopes:
        old, _, new = scope.partition("=")
        text = with_scope(text, old, new)
    (inputs / "netlist.v").write_text(without_port(text, SCAN_OUTPUTS))
    print(f"eqcheck_job: {args.netlist} copied without {SCAN_OUTPUTS}")

    # Copy the synthesis hints
    hints = []
    for source in map(Path, args.hints):
        if not source.is_dir():
            sys.exit(f"eqcheck_job: no hint folder {source}")
        shutil.copytree(source, inputs / source.name)
        hints.append(f"in/{source.name}")

    # Read what the reference leaves open
    findings = (inputs / "findings.txt").read_text().split("\n")
    kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("#")}
    loose = sorted(kinds & LOOSE_FINDINGS)
    if loose:
        print(f"eqcheck_job: the reference holds {', '.join(loose)}, so its unknowns take any value")

    # List the physical cells of a placed netlist
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M))
    physical = sorted(name for name in masters if PHYSICAL_CELLS.match(name))

    # Write the job
    job = {
        "input_paths": "\n  - ['in/reference.v', 'in/reference.v.boxes']\n  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top": args.top,
        "verilog_design2_top": args.netlist_top or args.top,
        "liberty_files": "[" + ", ".join(str(Path(lib).resolve()) for lib in args.libs) + "]",
        "mode": "replace",
        "golden_x": "dont_care" if loose else "free",
        "coarse_cells": "true",
        "clock": "[" + ", ".join(args.clocks) + "]",
        "control_rule": "off",
        "constants": "{scan_en: 0}",
        "hints": "[" + ", ".join(hints) + "]",
        "report_json": "out/report.json",
        "log_file": "out/eqcheck.log",
        "budget_wall_s": str(args.wall),
        "threads": str(args.threads),
    }
    if physical:
        job["ignored_cells"] = "[" + ", ".join(physical) + "]"
    (folder / "out").mkdir(exist_ok=True)
    lines = [f"{key}:{value}" if value.startswith("\n") else f"{key}: {value}" for key, value in job.items()]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {folder / 'job.yaml'} with clocks {', '.join(args.clocks)}")


if __name__ == "__main__":
    main()
