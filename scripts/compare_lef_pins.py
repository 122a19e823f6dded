#!/usr/bin/env python3
"""LEF footprint comparison"""

import argparse
import re
import sys


def say(message):
    print(f"lef-footprint: {message}", flush=True)


# Read a LEF abstract's size and pins, each pin as its whitespace-folded text
def footprint(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE line")
    pins = {name: " ".join(body.split())
            for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S)}
    if not pins:
        raise ValueError(f"{path} has no PIN block")
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = footprint(args.reference)
        candidate = footprint(args.candidate)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Compare the outline, then every pin of either side
    failures = 0
    if reference[0] != candidate[0]:
        say(f"FAIL outline {' x '.join(candidate[0])} um against {' x '.join(reference[0])} um")
        failures += 1
    else:
        say(f"PASS outline {' x '.join(candidate[0])} um in both")
    names = sorted(set(reference[1]) | set(candidate[1]))
    differing = [name for name in names if reference[1].get(name) != candidate[1].get(name)]
    if differing:
        say(f"FAIL pins: {len(differing)} of {len(names)} differ, first {', '.join(differing[:5])}")
        failures += 1
    else:
        say(f"PASS pins: all {len(names)} equal in layer, shape and direction")
    say("PASS" if failures == 0 else f"FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
