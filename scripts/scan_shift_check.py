#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 16
FLAVOURS = ("R", "L", "SL")
KIT_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")

# Cell pins that drive a net, and the cells that may stand in a scan path
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def say(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def plain(name):
    """Net or instance name without Verilog or Tcl escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Read the placed netlist
def read_netlist(path, top):
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]

    aliases = {}
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body):
        aliases[plain(target)] = plain(source)

    cells = {}
    drivers = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in instance.findall(body):
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, drivers, aliases


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif current is not None and line.startswith((" ", "\t")):
            chains[current]["flops"].append(plain(line))
        else:
            fail(f"cannot read line of {path}: {line[:80]}")
    return chains


def read_taken(path):
    """Spare flops named in a change's list of taken spare pins, with their roles."""
    if not path.is_file():
        fail(f"missing {path}")
    flops = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["role", "cell", "master", "pin", "net"]:
                fail(f"{path}: the header is '{line}', not role, cell, master, pin and net")
            continue
        if len(fields) != 5 or not all(fields):
            fail(f"cannot read line {number} of {path}: {line[:80]}")
        role, cell = fields[0], fields[1]
        if re.fullmatch(r"spare_\d+_flop", cell):
            flops.setdefault(cell, role)
    if header is None:
        fail(f"{path} holds no header")
    return flops


# Walk a chain backward from its output port to its input port
def trace(index, cells, drivers, aliases):
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    flops = []
    inversions = 0
    while net != f"scan_in[{index}]":
        if net not in drivers:
            return None, 0, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, connections = cells[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = connections.get("SI", "")
        elif BUFFER.match(cell):
            net = connections.get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = connections.get("A", "")
        else:
            return None, 0, f"{cell} {name} drives the scan path at pin {pin}"
        if len(flops) > 20000:
            return None, 0, "the path does not end"
    flops.reverse()
    return flops, inversions, None


# Find the clock port behind a flop, through clock gates and buffers
def clock_root(flop, cells, drivers, aliases, ports):
    net = cells[flop][1].get("CLK", "")
    for _ in range(64):
        net = aliases.get(net, net)
        if net in ports:
            return net
        if net not in drivers:
            return None
        cell, connections = cells[drivers[net][0]]
        if cell.startswith("ICG"):
            net = connections.get("CLK", "")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = connections.get("A", "")
        else:
            return None
    return None


# Build cell models for every flavour from the kit's views, read in place.
# The views name the RVT cells only, so each module the netlist uses is
# copied under its LVT and SLVT names into the work folder. The project's
# own models take the place of the kit's where both name a cell.
def write_models(kit, cell_types, own_models, path):
    own = set()
    for model in own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    blocks = []
    found = set()
    primitives = {}
    block = re.compile(r"^(module|primitive)\b.*?^end(?:module|primitive)\b", re.S | re.M)
    for name in KIT_FILES:
        source = kit / name
        if not source.is_file():
            fail(f"missing cell view {source}")
        for match in block.finditer(source.read_text()):
            text = match.group(0)
            if match.group(1) == "primitive":
                primitives[re.match(r"primitive\s+(\w+)", text).group(1)] = text
                continue
            module = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", text)
            if not module:
                continue
            for flavour in FLAVOURS:
                cell = f"{module.group(1)}_ASAP7_75t_{flavour}"
                if cell in cell_types and cell not in own:
                    blocks.append(text.replace(f"{module.group(1)}_ASAP7_75t_R", cell, 1))
                    found.add(cell)
    missing = sorted(cell_types - found - own)
    if missing:
        fail(f"no model for {len(missing)} cell types: {' '.join(missing[:8])}")
    path.write_text("\n\n".join(list(primitives.values()) + blocks) + "\n")
    return len(found)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/pnr/7_place.v")
    parser.add_argument("chains", nargs="?", default="build/pnr/scan_chains.txt")
    parser.add_argument("--work", default=os.environ.get("SCAN_CHECK_DIR", "build/scan_check"))
    parser.add_argument("--bits", type=int, default=128, help="pattern bits checked at each output")
    parser.add_argument("--top", default=os.environ.get("SCAN_TOP", "alofi_tie"), help="module of the design")
    parser.add_argument("--spare-taken", default=os.environ.get("SPARE_TAKEN"),
                        help="list of the spare pins that a change took, whose flops must stay on chains")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    chain_file = pathlib.Path(args.chains)
    for path in (netlist, chain_file):
        if not path.is_file():
            fail(f"missing {path}")
    simulator = os.environ.get("SIM_GATE") or os.environ.get("SIM")
    if not simulator:
        fail("neither SIM_GATE nor SIM is set; run this through make")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Trace each chain in the netlist and hold it to the flow's list
    say(f"reading {netlist}")
    cells, drivers, aliases = read_netlist(netlist, args.top)
    chains = read_chains(chain_file)
    say(f"{len(cells)} instances, {len(chains)} chains listed in {chain_file}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    plusargs = []
    problems = 0
    spares = {"clk": 0, "ring_clk": 0}
    spares_traced = {}
    for index in range(CHAINS):
        listed = chains[index]
        flops, inversions, error = trace(index, cells, drivers, aliases)
        if error:
            say(f"chain {index}: broken, {error}")
            problems += 1
            continue
        if len(flops) != listed["length"] or flops != listed["flops"]:
            position = next((k for k, (a, b) in enumerate(zip(flops, listed["flops"])) if a != b),
                            min(len(flops), len(listed["flops"])))
            say(f"chain {index}: the netlist has {len(flops)} flops against {listed['length']} listed, "
                f"first difference at position {position}")
            problems += 1
            continue
        roots = {clock_root(flop, cells, drivers, aliases, ("clk", "ring_clk")) for flop in flops}
        if roots != {listed["clock"]}:
            say(f"chain {index}: flops on clocks {sorted(str(root) for root in roots)}, listed on {listed['clock']}")
            problems += 1
            continue
        inverted = inversions % 2
        chain_spares = [flop for flop in flops if flop.startswith("spare_")]
        spares[listed["clock"]] += len(chain_spares)
        for flop in chain_spares:
            spares_traced[flop] = (index, flops.index(flop) + 1, len(flops), listed["clock"])
        say(f"chain {index}: {len(flops)} flops on {listed['clock']} ({len(chain_spares)} spare), "
            f"{inversions - len(flops)} inverters, scan_out is scan_in{' inverted' if inverted else ''}")
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inverted}"]
    if problems:
        fail(f"{problems} chains do not match their list")

    # Every spare flop of the netlist must stand on a chain
    spare_flops = {name for name, (cell, _) in cells.items() if re.fullmatch(r"spare_\d+_flop", name)}
    say(f"spare flops on chains: {spares['clk']} on clk, {spares['ring_clk']} on ring_clk, "
        f"{len(spare_flops)} in the netlist")
    if spare_flops - spares_traced.keys():
        fail(f"spare flops on no chain: {sorted(spare_flops - spares_traced.keys())[:10]}")

    # Find the spare flops that a change took on their chains
    if args.spare_taken:
        taken = read_taken(pathlib.Path(args.spare_taken))
        say(f"{len(taken)} spare flops taken in {args.spare_taken}")
        astray = []
        for flop, role in sorted(taken.items()):
            if flop not in spares_traced:
                say(f"taken spare flop {flop} ({role}) is on no chain"
                    f"{'' if flop in cells else ', and not in the netlist'}")
                astray.append(flop)
                continue
            index, position, length, clock = spares_traced[flop]
            say(f"taken spare flop {flop} ({role}): chain {index} on {clock}, position {position} of {length}")
        if astray:
            fail(f"{len(astray)} taken spare flops on no chain")

    # Shift the pattern in simulation
    own_models = sorted((ROOT / "tests" / "models").glob("*.v"))
    models = work / "cell_models.v"
    count = write_models(kit, {cell for cell, _ in cells.values()}, own_models, models)
    say(f"{count} cell models written to {models}")
    top_file = work / "top.sv"
    top_file.write_text(f"`define ALOFI_TOP {args.top}\n")
    log = work / "simulation.log"
    command = shlex.split(simulator) + [str(netlist), str(models)] + [str(path) for path in own_models] + \
        [str(top_file), str(ROOT / "tests" / "scan_shift_tb.sv"), f"+bits={args.bits}"] + plusargs
    (work / "simulation.cmd").write_text(shlex.join(command) + "\n")
    say(f"simulating, log in {log}")
    with log.open("w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan-shift: "):
                if line.strip() in ("scan-shift: PASS", "scan-shift: FAIL"):
                    verdict = line.strip()
                else:
                    print(line, end="", flush=True)
        status = process.wait()
    if status != 0:
        fail(f"the simulation ended with status {status}, see {log}")
    if verdict != "scan-shift: PASS":
        fail("the harness gave no verdict" if verdict is None else "a chain did not shift")
    say("PASS")


if __name__ == "__main__":
    main()
