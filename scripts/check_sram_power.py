#!/usr/bin/env python3
"""SRAM clock power check"""

import argparse
import json
import math
import re
import sys
import tomllib

MACRO = "fakeram_256x64"


class CheckError(Exception):
    pass


def say(message):
    print(f"sram power: {message}", flush=True)


# Cut out the braced group that follows the first match of a pattern
def group(text, pattern, where):
    match = re.search(pattern, text)
    if not match:
        raise CheckError(f"{where}: no {pattern!r}")
    start = text.index("{", match.end() - 1)
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CheckError(f"{where}: unbalanced braces after {pattern!r}")


def attribute(text, name, where):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    if not match:
        raise CheckError(f"{where}: no {name}")
    return match.group(1).strip()


def scale(value, units, where):
    match = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]+)", value.strip())
    if not match or match.group(2).lower() not in units:
        raise CheckError(f"{where}: unit {value!r} not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def table_values(text, kind, where):
    body = group(text, rf"\b{kind}\s*\([^)]*\)\s*{{", where)
    match = re.search(r"values\s*\(([^)]*)\)", body)
    if not match:
        raise CheckError(f"{where}: {kind} has no values")
    numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", match.group(1))
    if not numbers:
        raise CheckError(f"{where}: {kind} values not understood")
    return [float(number) for number in numbers]


# Read the clock pin's energy per edge and the leakage from the macro's Liberty
def read_liberty(path):
    with open(path) as file:
        text = file.read()
    volts = scale(attribute(text, "voltage_unit", path), {"v": 1.0, "mv": 1e-3}, path)
    leakage_unit = scale(attribute(text, "leakage_power_unit", path),
                         {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}, path)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not load or load.group(2).lower() not in ("pf", "ff"):
        raise CheckError(f"{path}: capacitive_load_unit not understood")
    farads = float(load.group(1)) * {"pf": 1e-12, "ff": 1e-15}[load.group(2).lower()]
    joules = volts * farads

    cell = group(text, rf"\bcell\s*\(\s*\"?{MACRO}\"?\s*\)\s*{{", path)
    clock = group(cell, r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*{", f"{path} pin clk")
    powers = re.findall(r"\binternal_power\s*\(\s*\)\s*{", clock)
    if len(powers) != 1:
        raise CheckError(f"{path}: pin clk has {len(powers)} internal_power groups, one expected")
    internal = group(clock, r"\binternal_power\s*\(\s*\)\s*{", f"{path} pin clk")
    if re.search(r"\bwhen\s*:", internal):
        raise CheckError(f"{path}: the clk pin's internal power depends on a condition")
    rise = table_values(internal, "rise_power", f"{path} pin clk")
    fall = table_values(internal, "fall_power", f"{path} pin clk")
    leakage = float(attribute(cell, "cell_leakage_power", path)) * leakage_unit
    return {"rise": [value * joules for value in rise], "fall": [value * joules for value in fall],
            "leakage": leakage}


# Read the access counts of the RTL run
def read_counts(path):
    counts = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "enabled_cycles", "workload_cycles", "workload_ns"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, enabled, cycles, nanoseconds = fields
                counts[name] = (int(enabled), int(cycles), float(nanoseconds))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not counts:
        raise CheckError(f"{path}: no SRAM listed")
    if len({(cycles, nanoseconds) for _, cycles, nanoseconds in counts.values()}) != 1:
        raise CheckError(f"{path}: the SRAMs give different workload lengths")
    return counts


# Read every macro row of the power run's instance table
def read_instances(path):
    macros = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise CheckError(f"{path}:{number}: line not understood: {line.rstrip()}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise CheckError(f"{path}:{number}: figure not finite")
            if cell == MACRO:
                macros[name] = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    return macros


def read_report(path):
    with open(path) as file:
        report = json.load(file)
    power = report.get("checks", {}).get("power")
    if not power:
        raise CheckError(f"{path}: the run has no power check")
    if power.get("status") != "pass":
        raise CheckError(f"{path}: the power check ended {power.get('status')}")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{path}: figure {name} missing")
        figures[name] = float(value)
    return figures


def read_macro_addition(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    added = limits.get("power", {}).get("macro_mw", {}).get(MACRO)
    if not isinstance(added, (int, float)):
        raise CheckError(f"{path}: no [power] macro_mw for {MACRO}")
    return float(added)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="SRAM access counts of the RTL workload run")
    parser.add_argument("--run", required=True, help="output folder of the sign-off power run")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty of the SRAM macro")
    parser.add_argument("--limits", required=True, help="locked limits with the power added for each macro")
    parser.add_argument("--input-allowance-mw", type=float, default=0.1,
                        help="power that each macro may draw at its data, address and enable pins")
    arguments = parser.parse_args()

    try:
        liberty = read_liberty(arguments.liberty)
        counts = read_counts(arguments.counts)
        macros = read_instances(f"{arguments.run}/power/instances.tsv")
        figures = read_report(f"{arguments.run}/report.json")
        added_mw = read_macro_addition(arguments.limits)
    except (OSError, CheckError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        say(str(error))
        print("FAIL")
        return 1

    # Energy of one gated pulse, a rising and a falling edge
    pulse = (sum(liberty["rise"]) / len(liberty["rise"])) + (sum(liberty["fall"]) / len(liberty["fall"]))
    spread = (max(liberty["rise"]) - min(liberty["rise"])) + (max(liberty["fall"]) - min(liberty["fall"]))
    say(f"clk pin {pulse * 1e12:.4f} pJ a pulse (spread {spread * 1e12:.4f} pJ), leakage "
        f"{liberty['leakage'] * 1e3:.4f} mW, {added_mw} mW added to each {MACRO}")

    # Compare the two windows
    _, rtl_cycles, rtl_ns = next(iter(counts.values()))
    seconds = figures["workload_ns"] * 1e-9
    period_ns = rtl_ns / rtl_cycles
    # Allow one edge more, at the end of the run, which one simulator may count and the other not
    apart = math.ceil(abs(figures["workload_ns"] - rtl_ns) / period_ns) + 1
    say(f"workload {rtl_cycles} cycles in {rtl_ns:.3f} ns counted on the RTL, {figures['workload_ns']:.3f} ns "
        f"in the power run, so {apart} cycles may differ")
    passed = True
    if apart > rtl_cycles // 100:
        say("the power run's workload differs from the counted one by more than 1% of its cycles")
        passed = False

    # Hold each macro to its leakage, its counted pulses and its own output switching
    missing = sorted(set(counts) - set(macros))
    extra = sorted(set(macros) - set(counts))
    for name in missing:
        say(f"{name} is not in the power run")
    for name in extra:
        say(f"{name} has no access count")
    if missing or extra:
        passed = False
    window_mw = pulse * apart / seconds * 1e3
    tolerance_mw = arguments.input_allowance_mw + window_mw
    say(f"tolerance {tolerance_mw:.4f} mW: {arguments.input_allowance_mw:.4f} for the other pins, "
        f"{window_mw:.4f} for the window")
    width = max(len(name) for name in counts)
    sram_total_mw = 0.0
    for name in sorted(counts):
        if name not in macros:
            continue
        enabled = counts[name][0]
        macro = macros[name]
        clock_mw = pulse * enabled / seconds * 1e3
        expected_mw = liberty["leakage"] * 1e3 + clock_mw + macro["switching"] * 1e3
        reported_mw = macro["total"] * 1e3
        difference_mw = reported_mw - expected_mw
        allowed_mw = tolerance_mw + spread / 2 * enabled / seconds * 1e3
        verdict = "PASS" if abs(difference_mw) <= allowed_mw else "FAIL"
        passed &= verdict == "PASS"
        sram_total_mw += reported_mw
        print(f"{name:<{width}}  accesses {enabled:6d} ({100.0 * enabled / rtl_cycles:5.1f}%)  "
              f"expected {expected_mw:.4f} mW  reported {reported_mw:.4f} mW  "
              f"difference {difference_mw:+.4f} mW  {verdict}", flush=True)

    # Tie the macro figure to these instances and the limits' addition
    expected_mw = sram_total_mw + added_mw * len(macros)
    difference_mw = figures["macro_power_mw"] - expected_mw
    verdict = "PASS" if abs(difference_mw) <= 1e-3 and not missing else "FAIL"
    passed &= verdict == "PASS"
    print(f"{'macro_power_mw':<{width}}  expected {expected_mw:.4f} mW  reported {figures['macro_power_mw']:.4f} mW  "
          f"difference {difference_mw:+.4f} mW  {verdict}", flush=True)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
