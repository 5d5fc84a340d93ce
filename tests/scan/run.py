#!/usr/bin/env python3
"""Scan shift check of the stitched moonrise_me layout, in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESULTS = ROOT / "build/flow/results/asap7/moonrise_me/base"
CHAINS = 8
CHAIN_CLOCKS = ["cfg_clk"] + ["core_clk"] * 7
THREADS = 4
TIME_LIMIT = 300

VT_OF_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACROS = ["fakeram7_256x32", "fakeregfile_64x64"]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")

started = time.monotonic()


def fail(message, folder=None):
    where = f" (logs in {folder})" if folder else ""
    print(f"scan: FAIL, {message}{where}")
    sys.exit(1)


def run(command, log, folder, what, env=None):
    left = TIME_LIMIT - (time.monotonic() - started)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    env=env, timeout=max(left, 1), cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out", folder)
    if status:
        fail(f"{what} exited with status {status}", folder)


def default_database():
    if (RESULTS / "6_final.odb").is_file():
        return RESULTS / "6_final.odb"
    stages = sorted(path for path in RESULTS.glob("[456]_*.odb") if "failed" not in path.name)
    return stages[-1] if stages else RESULTS / "6_final.odb"


# netlist reading

def read_netlist(path):
    """Instances as (master, {pin: net}), the alias root of every net, and the text by statement."""
    text = path.read_text()
    instances = {}
    alias = {}
    statements = []

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for statement in text.split(";"):
        statements.append((None, statement))
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = (side.strip() for side in statement[len("assign"):].split("=", 1))
            alias[root(left)] = root(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = net.strip()
        instances[name.strip().lstrip("\\")] = (master, pins)
        statements[-1] = (name.strip().lstrip("\\"), statements[-1][1])

    for master, pins in instances.values():
        for pin in pins:
            pins[pin] = root(pins[pin])
    return instances, root, statements


def pin_directions(files):
    """Output pins of every module in the cell models and macro models."""
    outputs = {}
    for path in files:
        text = Path(path).read_text()
        for module, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            outputs[module] = set(re.findall(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", body))
    return outputs


def shift_cone(instances, root, outputs):
    """Instances that can reach a scan output while scan_en is high.

    A scan flop ignores D while SE is high, so the search leaves D out and
    follows CLK, SE and SI only.
    """
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = name
    kept = set()
    nets = [root(f"scan_out[{k}]") for k in range(CHAINS)]
    while nets:
        name = drivers.get(nets.pop())
        if name is None or name in kept:
            continue
        kept.add(name)
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or (SCAN_FLOP.match(master) and pin == "D"):
                continue
            nets.append(net)
    return kept


def write_cone(statements, kept, path):
    with open(path, "w") as out:
        out.write("// Shift cone of the stitched netlist, written by tests/scan/run.py\n")
        out.write(";".join(text for name, text in statements if name is None or name in kept))


def trace_chains(instances, root):
    """Follows each chain from scan_in[k] through SI and QN, and through any buffer or inverter."""
    sinks = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            sinks.setdefault(pins["SI"], []).append(("SI", name))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            sinks.setdefault(pins["A"], []).append(("A", name))
        if (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
            drivers[pins["Y"]] = (pins.get("A"), bool(INVERTER.match(master)))
        elif CLOCK_GATE.match(master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (pins.get("CLK"), False)
    outputs = {root(f"scan_out[{k}]"): k for k in range(CHAINS)}

    def reach(net):
        """Flop scan inputs and scan outputs reached from a net, each with its inverter count."""
        found = []
        stack = [(net, 0, 0)]
        while stack:
            net, inverters, depth = stack.pop()
            if depth > 64:
                continue
            if net in outputs:
                found.append(("port", outputs[net], inverters))
            for pin, name in sinks.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append(("flop", name, inverters))
                elif "Y" in pins:
                    stack.append((pins["Y"], inverters + bool(INVERTER.match(master)), depth + 1))
        return found

    def port_root(net):
        """The port that drives a net through buffers, inverters and clock gates, if not inverted."""
        inverted = False
        for _ in range(64):
            if net not in drivers:
                break
            net, inverter = drivers[net]
            inverted ^= inverter
        return None if inverted else net

    chains = []
    for k in range(CHAINS):
        chain = {"flops": [], "inverters": 0, "problem": None, "clock_errors": 0, "enable_errors": 0}
        net = root(f"scan_in[{k}]")
        while True:
            found = reach(net)
            if len(found) != 1:
                last = chain["flops"][-1] if chain["flops"] else f"scan_in[{k}]"
                if not found:
                    chain["problem"] = f"the chain stops after {len(chain['flops'])} flops, at {last}"
                else:
                    chain["problem"] = f"the chain forks after {last} into {len(found)} scan inputs or ports"
                break
            kind, target, inverters = found[0]
            chain["inverters"] += inverters
            if kind == "port":
                if target != k:
                    chain["problem"] = f"scan_in[{k}] reaches scan_out[{target}]"
                break
            if target in chain["flops"]:
                chain["problem"] = f"the chain loops back to {target}"
                break
            chain["flops"].append(target)
            if port_root(instances[target][1].get("CLK")) != CHAIN_CLOCKS[k]:
                chain["clock_errors"] += 1
            if port_root(instances[target][1].get("SE")) != "scan_en":
                chain["enable_errors"] += 1
            net = instances[target][1].get("QN")
            if net is None:
                chain["problem"] = f"{target} has no QN connection"
                break
        chains.append(chain)
    return chains


# cell models

def write_cell_models(instances, folder):
    masters = {master for master, _ in instances.values()}
    suffixes = {master.rsplit("_", 1)[-1] for master in masters if "_ASAP7_75t_" in master}
    unknown = suffixes - VT_OF_SUFFIX.keys()
    if unknown:
        fail(f"cells of an unknown threshold voltage ({', '.join(sorted(unknown))})")
    libraries = []
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    for suffix in sorted(suffixes):
        for group in CELL_GROUPS:
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{VT_OF_SUFFIX[suffix]}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {VT_OF_SUFFIX[suffix]} Liberty file in {kit}, is FLOW_HOME set?")
            libraries.append(found[-1])

    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {folder}/cells.v\n"
    (folder / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(folder / "cells.ys")], folder / "yosys.log", folder, "Yosys cell models")

    # read_liberty leaves out the integrated clock gates, so their latch is written here.
    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    with open(folder / "clock_gates.v", "w") as out:
        out.write("// Clock gate models, generated by tests/scan/run.py\n")
        for gate in gates:
            out.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                      "  reg enable;\n"
                      "  always @* if (!CLK) enable = ENA | SE;\n"
                      "  assign GCLK = CLK & enable;\n"
                      "endmodule\n")
    return [folder / "cells.v", folder / "clock_gates.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", help="layout database (default: newest stage of the base run)")
    parser.add_argument("--netlist", help="check this netlist instead of one written from a database")
    arguments = parser.parse_args()

    for tool in ["openroad", "yosys", "verilator"]:
        if not shutil.which(tool) and not (tool == "openroad" and arguments.netlist):
            fail(f"{tool} not found")

    # netlist
    if arguments.netlist:
        netlist = Path(arguments.netlist).absolute()
        if not netlist.is_file():
            fail(f"no netlist {arguments.netlist}")
        folder = ROOT / "build/scan" / netlist.stem
        folder.mkdir(parents=True, exist_ok=True)
        print(f"scan: netlist {netlist}")
    else:
        database = Path(arguments.database) if arguments.database else default_database()
        database = database.absolute()
        if not database.is_file():
            fail(f"no database {database}" + ("" if arguments.database else ", nor any stage from 4_cts on"))
        folder = ROOT / "build/scan" / f"{database.parent.name}_{database.stem}"
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / "netlist.v"
        netlist.unlink(missing_ok=True)
        print(f"scan: database {database}")
        environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
        run(["openroad", "-no_splash", "-threads", str(THREADS), "-exit", str(ROOT / "tests/scan/write_netlist.tcl")],
            folder / "openroad.log", folder, "OpenROAD netlist writing", environment)
        if not netlist.is_file():
            fail("OpenROAD wrote no netlist", folder)

    # chains in the netlist
    instances, root, statements = read_netlist(netlist)
    if not any(SCAN_FLOP.match(master) for master, _ in instances.values()):
        fail("no scan flops in the netlist")
    chains = trace_chains(instances, root)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    other_flops = [name for name, (master, _) in instances.items() if OTHER_FLOP.match(master)]
    chained = [flop for chain in chains for flop in chain["flops"]]

    # simulation
    # The whole netlist took Verilator over two minutes to build, so only the
    # cone of the scan outputs is simulated, without the flops' D logic. That
    # is exact while SE is high, which the trace checks for every flop.
    models = write_cell_models(instances, folder) + [ROOT / f"macros/{macro}.sv" for macro in MACROS]
    kept = shift_cone(instances, root, pin_directions(models))
    write_cone(statements, kept, folder / "cone.v")
    print(f"scan: {len(kept)} of {len(instances)} cells in the shift cone")

    # The macro models' assertions concern functional traffic, which shift does not respect.
    build = folder / "obj"
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "--no-assert", "-j", str(THREADS), "--Mdir", str(build),
         "--top-module", "scan_shift_tb", "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTITOP", "-CFLAGS", "-O0", "--output-split", "3000",
         str(ROOT / "tests/scan/scan_shift_tb.sv"), *map(str, models), str(folder / "cone.v")],
        folder / "verilator.log", folder, "Verilator build")

    arguments_of_chains = []
    for k, chain in enumerate(chains):
        length = -1 if chain["problem"] else len(chain["flops"])
        inverted = (len(chain["flops"]) + chain["inverters"]) % 2
        arguments_of_chains += [f"+length{k}={length}", f"+invert{k}={inverted}"]
    run([str(build / "scan_shift"), *arguments_of_chains], folder / "simulation.log", folder, "simulation")

    results = {}
    cycles = None
    for line in (folder / "simulation.log").read_text().splitlines():
        match = re.match(r"scan_shift: chain (\d+) (pass|fail) lag (-?\d+) invert (\d)", line)
        if match:
            results[int(match[1])] = (match[2], int(match[3]), int(match[4]))
        match = re.match(r"scan_shift: cycles (\d+)", line)
        if match:
            cycles = int(match[1])
        if line.startswith("scan_shift: error"):
            fail(line.split("error ", 1)[1], folder)
    if len(results) != CHAINS or cycles is None:
        fail("the simulation ended without a result for every chain", folder)

    # one line per chain
    failures = 0
    for k, chain in enumerate(chains):
        length = len(chain["flops"])
        sense = "inverting" if (length + chain["inverters"]) % 2 else "non-inverting"
        result, lag, inverted = results[k]
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        if chain["clock_errors"]:
            problems.append(f"{chain['clock_errors']} flops not on {CHAIN_CLOCKS[k]}")
        if chain["enable_errors"]:
            problems.append(f"{chain['enable_errors']} flops with SE not buffered from scan_en")
        if result != "pass":
            if lag < 0:
                shown = f"scan_out[{k}] does not follow scan_in[{k}] at any delay"
            else:
                shown = (f"scan_out[{k}] follows scan_in[{k}] after {lag} cycles, "
                         f"{'inverted' if inverted else 'not inverted'}")
            problems.append(shown)
        line = f"scan: chain {k} {CHAIN_CLOCKS[k]:8} {length:5} flops, {chain['inverters']} inverters, {sense:13}"
        if problems:
            failures += 1
            print(f"{line} FAIL, {'; '.join(problems)}")
        else:
            print(f"{line} pass, {cycles - lag} bits after {lag} cycles")

    # every scan flop on exactly one chain
    duplicates = len(chained) - len(set(chained))
    missing = len(scan_flops - set(chained))
    summary = f"{len(set(chained))} of {len(scan_flops)} scan flops on the chains"
    if duplicates or missing or other_flops:
        failures += 1
        details = [f"{missing} on no chain"] if missing else []
        details += [f"{duplicates} on two chains"] if duplicates else []
        details += [f"{len(other_flops)} flops without scan"] if other_flops else []
        print(f"scan: {summary}, FAIL, {', '.join(details)}")

    elapsed = time.monotonic() - started
    if failures:
        print(f"scan: FAIL, {failures} problems, {summary}, {cycles} shift cycles, {elapsed:.0f} s (logs in {folder})")
        sys.exit(1)
    print(f"scan: PASS, {CHAINS} chains, {summary}, {cycles} shift cycles, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
