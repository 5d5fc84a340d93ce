#!/usr/bin/env python3
"""Builds the layout edit of one ECO step from its patch (eco/STEP/patch.v and
eco/STEP/bindings.py): binds the patch's ports to nets of the start netlist by
their function, maps the patch onto the kit's cells, reuses every start net
that already computes one of its signals, checks the edited netlist against
the step's synthesized RTL by random simulation, and writes the edit as an
OpenROAD script for the repair stage.

usage: eco_build.py STEP START_NETLIST NEW_NETLIST OUT_DIR
"""

import importlib.util
import json
import os
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as E  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP = "SDFHx1_ASAP7_75t_L"
# the flow's own bar on cells (flow/Makefile DONT_USE) and the RVT set
BARRED = ("x1p", "xp", "SDF", "ICG", "DFF", "TIE", "HB", "FILLER", "DECAP", "TAPCELL", "CKINV", "A2O1A1", "O2A1O1")


class Context:
    """Registers and net values of the new netlist, for the bindings."""

    def __init__(self, new, registers, index=None, overrides=None):
        self.new = new
        self.registers = sorted(registers)
        self.index = index or {}
        self.overrides = overrides or {}
        self.by_name = new.bit_of

    def net(self, name):
        """A register's value (the complement of its flop's state), else a
        named net's."""
        register = self.register_or_none(name)
        if register is not None:
            return ~self.state(register)
        if name not in self.by_name:
            raise KeyError(f"no register or net {name} in the new netlist")
        return self.new.values[self.by_name[name]]

    def bits(self, name, count):
        return [self.net(f"{name}[{index}]") for index in range(count)]

    def register_or_none(self, prefix):
        found = [name for name in self.registers if name.startswith(prefix + "$")]
        return found[0] if len(found) == 1 else None

    def register(self, prefix):
        name = self.register_or_none(prefix)
        if name is None:
            raise KeyError(f"no single register {prefix} in the new netlist")
        return name

    def state(self, name):
        return self.overrides.get(name, E.free_value("reg:" + name))

    def mask(self, label, share):
        words = E.free_value("mask:" + label)
        mask = words
        for round_ in range(1, {0.5: 1, 0.25: 2, 0.125: 3}[share]):
            mask = mask & E.free_value(f"mask:{label}:{round_}")
        return mask

    @staticmethod
    def zero():
        return E.ZEROS.copy()

    def exists(self, value):
        return E.signature(value) in self.index or E.signature(~value) in self.index

    @staticmethod
    def borrow(minuend, subtrahend):
        return borrow(minuend, subtrahend)


def borrow(minuend, subtrahend):
    """Borrow out of minuend - subtrahend over the given bits (LSB first)."""
    result = E.ZEROS.copy()
    for a, b in zip(minuend, subtrahend):
        result = (~a & b) | (~(a ^ b) & result)
    return result


def load_module(path):
    spec = importlib.util.spec_from_file_location("bindings", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def allowed_cells(cells):
    return sorted(name for name, cell in cells.items()
                  if name.endswith("_ASAP7_75t_L") and cell.kind == "logic" and cell.inputs
                  and not any(mark in name for mark in BARRED))


def main():
    step, start_netlist, new_netlist, out = sys.argv[1:5]
    # ECO_PATCH_DIR may give another patch.v (the check's bad case)
    patch_dir = os.environ.get("ECO_PATCH_DIR", os.path.join(ROOT, "eco", step))
    os.makedirs(out, exist_ok=True)
    bindings = load_module(os.path.join(ROOT, "eco", step, "bindings.py"))
    libraries = E.liberty_files()
    cells = E.load_cells(libraries)

    start = E.Netlist(E.to_json(start_netlist, "moonrise_me", libraries, os.path.join(out, "start")), cells, "moonrise_me")
    new = E.Netlist(E.to_json(new_netlist, "moonrise_me", libraries, os.path.join(out, "new")), cells, "moonrise_me")
    start_registers = set(start.registers())
    new_registers = set(new.registers())
    aliases = match_renamed(start, new, start_registers, new_registers)
    added = sorted(set(new_registers) - start_registers - set(aliases))
    removed = sorted(start_registers - set(new_registers) - set(aliases.values()))
    print(f"eco_build: {len(added)} registers added, {len(removed)} removed, {len(aliases)} renamed")
    if removed:
        raise SystemExit(f"eco_build: registers of the start netlist missing from the new one: {removed[:10]}")

    overrides = bindings.bias(Context(new, new_registers))
    start.simulate(register_overrides=overrides)
    new.simulate(aliases=aliases, register_overrides=overrides)
    index = {}
    for bit, value in start.values.items():
        if isinstance(bit, int):
            index.setdefault(E.signature(value), []).append(bit)
    context = Context(new, new_registers, index, overrides)

    # bind the patch's inputs and the nets that its outputs replace
    flops = {name: f"eco_{step}_q{number}" for number, name in enumerate(added)}
    inputs, outputs, parameters = bindings.ports(context)
    ports, replaced, register_outputs = bind(inputs, outputs, context, start, index, flops)
    missing = sorted(set(added) - set(register_outputs.values()))
    if missing:
        raise SystemExit(f"eco_build: the patch drives no D for {missing[:5]}")

    # map the patch, then cut it at every signal the start netlist already has
    mapped = synthesize(patch_dir, ports, parameters, cells, out)
    patch = E.Netlist(mapped, cells, "eco_patch_top")
    clock_references = clock_peers(new, added, start_registers)
    edit = Edit(step, start, patch, ports, replaced, register_outputs, flops)
    edit.clock_references = clock_references
    edit.flop_masters = getattr(bindings, "FLOP_MASTERS", {})
    edit.hold_keep_off = getattr(bindings, "HOLD_KEEP_OFF", [])
    edit.simulate_patch(overrides)
    edit.reuse(index)
    edit.sweep()
    edit.buffer_fanout()

    # check the edited netlist against the new one, register by register
    edit.apply_to(start)
    start.simulate(register_overrides=overrides)
    check(start, new, aliases, out)

    edit.write_tcl(os.path.join(out, "edits.tcl"))
    summary = edit.summary()
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("eco_build:", json.dumps({key: summary[key] for key in ("cells", "flops", "reused_nets", "replaced_nets")}))


def match_renamed(start, new, start_registers, new_registers):
    """Auto-named registers that differ in name only, matched by next state."""
    aliases = {}
    start.simulate()
    start_states = start.next_states()
    for _ in range(4):
        new.simulate(aliases=aliases)
        states = new.next_states()
        orphans = {E.signature(start_states[name]): name for name in start_registers
                   if name not in new_registers and name not in aliases.values()}
        found = 0
        for name in new_registers - start_registers - set(aliases):
            key = E.signature(states[name])
            if key in orphans:
                aliases[name] = orphans.pop(key)
                found += 1
        if not found:
            break
    return aliases


def clock_peers(new, added, start_registers):
    """For each new register, a register of the start netlist on the same
    clock net of the new netlist, whose clock tree the new flop joins."""
    by_clock = {}
    for name, data in new.instances.items():
        if E.normal(name) in start_registers and "CLK" in data["connections"]:
            by_clock.setdefault(data["connections"]["CLK"][0], E.normal(name))
    peers = {}
    for name, data in new.instances.items():
        if E.normal(name) in added:
            clock = data["connections"]["CLK"][0]
            if clock not in by_clock:
                raise SystemExit(f"eco_build: no register of the start shares the clock of {name}")
            peers[E.normal(name)] = by_clock[clock]
    return peers


def bind(inputs, outputs, context, start, index, flops):
    """Input entries: ("value", net name or value) for a start net that keeps
    its function, ("complement", ...) for its complement, ("pin", instance/pin)
    for the net on a named start pin, ("d_net", register) for the net on a
    register's D pin, ("after", value) for one whose function the edit changes,
    ("register", name) for a new flop. Output entries: ("register", name),
    ("replace", (input port, bit)) for every load of the port's start net, or
    ("replace_toward", (input port, bit, pattern)) for the loads whose
    combinational fan-out ends only at D pins of registers that the regular
    expression pattern names; loads that end elsewhere keep the start net, and
    a load that ends at both stops the build."""
    ports = {}
    replaced = {}
    register_outputs = {}
    toward_nets = set()
    for port, entries in inputs.items():
        bound = []
        for kind, argument in entries:
            if kind in ("register", "register_qn"):
                bound.append(("new_flop", flops[argument], kind == "register"))
                continue
            if kind == "d_of":
                bound.append(("net", d_net(start, argument), False, True))
                continue
            if kind == "pin":
                bound.append(("net", pin_net(start, argument), False, False))
                continue
            if kind == "d_net":
                bit = start.instances[register_instance(start, argument)]["connections"]["D"][0]
                bound.append(("net", bit, False, False))
                continue
            value = context.net(argument) if isinstance(argument, str) else argument
            if kind == "complement":
                value = ~value
            net = find_net(start, index, value, f"{port}[{len(bound)}]")
            bound.append(net + (kind == "after",))
        ports[port] = ("input", bound)
    for port, entries in outputs.items():
        bound = []
        for kind, argument in entries:
            if kind == "register":
                register_outputs[(port, len(bound))] = argument
                bound.append(("register", argument))
            elif kind == "replace":
                input_port, bit = argument
                target = ports[input_port][1][bit]
                if target[0] != "net":
                    raise SystemExit(f"eco_build: {port} replaces {input_port}[{bit}], which is no start net")
                # a value and its complement bound to one net (the start
                # computes only one polarity) are replaced once
                if target[1] in replaced.values():
                    print(f"eco_build: {input_port}[{bit}]: its net is replaced by another output")
                    bound.append(("unused",))
                    continue
                replaced[(port, len(bound))] = target[1]
                bound.append(("replace", target[1], target[2]))
            elif kind == "replace_toward":
                input_port, bit, pattern = argument[:3]
                target = ports[input_port][1][bit]
                if target[0] != "net":
                    raise SystemExit(f"eco_build: {port} replaces {input_port}[{bit}], which is no start net")
                through = set()
                for other in (argument[3] if len(argument) > 3 else []):
                    for entry in ports[other][1]:
                        value = start.values[entry[1]]
                        for key in (E.signature(value), E.signature(~value)):
                            through.update(index.get(key, []))
                # the same net bound twice (a value and its complement on one
                # net) is replaced once
                if target[1] in toward_nets:
                    print(f"eco_build: {input_port}[{bit}]: its net is replaced by another output")
                    bound.append(("unused",))
                    continue
                toward_nets.add(target[1])
                moved = loads_toward(start, index, target[1], pattern, f"{input_port}[{bit}]", through)
                if not moved:
                    bound.append(("unused",))
                    continue
                replaced[(port, len(bound))] = target[1]
                bound.append(("replace", target[1], target[2], moved))
        ports[port] = ("output", bound)
    return ports, replaced, register_outputs


def loads_toward(start, index, bit, pattern, label, through=()):
    """The loads that a "replace_toward" output takes over: on every start
    net with the function of this one (buffered copies too), each load whose
    combinational fan-out ends only at the D pins of registers named by
    pattern. A buffer whose fan-out ends there and elsewhere is looked
    through. Nets of the complement, and inverters onto them, are left to an
    output bound to the complement (the step's check finds one missing). A load whose fan-out meets only nets in through is left to the
    output that replaces those. Any other load that ends both at the named
    registers and elsewhere (a net in through included) stops the build.
    Returns (instance, pin, old net) triples, none if no load qualifies (the
    output is then unused)."""
    expression = re.compile(pattern)
    output_ports = {b for data in start.ports.values() if data["direction"] == "output" for b in data["bits"]}

    def ends_of(instance, pin):
        ends = set()
        seen = set()
        frontier = [(instance, pin)]
        while frontier:
            name, load_pin = frontier.pop()
            data = start.instances[name]
            cell = start.library.get(data["type"])
            if cell is None or cell.kind != "logic":
                ends.add(E.normal(name) + "/" + load_pin)
                continue
            if name in seen:
                continue
            seen.add(name)
            for out_pin, bits in data["connections"].items():
                if data["port_directions"][out_pin] != "output":
                    continue
                if bits[0] in output_ports:
                    ends.add("port")
                if bits[0] in through:
                    ends.add("through")
                    continue
                frontier.extend(start.loads.get(bits[0], []))
        return ends

    def is_buffer(instance):
        data = start.instances[instance]
        cell = start.library.get(data["type"])
        return cell is not None and cell.kind == "logic" and data["type"].startswith("BUF")

    def output_of(instance):
        data = start.instances[instance]
        return next(bits[0] for out_pin, bits in data["connections"].items()
                    if data["port_directions"][out_pin] == "output")

    moved = []
    kept = 0
    left = 0
    nets = list(index.get(E.signature(start.values[bit]), []))
    complements = set(index.get(E.signature(~start.values[bit]), []))
    frontier = [net for net in nets]
    while frontier:
        net = frontier.pop()
        for instance, pin in start.loads.get(net, []):
            if is_buffer(instance) and output_of(instance) in nets:
                continue
            if start.instances[instance]["type"].startswith("INV") and output_of(instance) in complements:
                continue
            ends = ends_of(instance, pin)
            if ends == {"through"}:
                left += 1
                continue
            matching = {end for end in ends if end.endswith("/D") and expression.fullmatch(end[:-2])}
            if not ends:
                raise SystemExit(f"eco_build: the load {instance}/{pin} of {label} ends nowhere")
            if matching and matching == ends:
                moved.append((instance, pin, net))
            elif matching and is_buffer(instance):
                nets.append(output_of(instance))
                frontier.append(output_of(instance))
            elif matching:
                raise SystemExit(f"eco_build: the load {instance}/{pin} of {label} ends at {sorted(ends - matching)[:3]} "
                                 f"as well as at {sorted(matching)[:3]}")
            else:
                kept += 1
    print(f"eco_build: {label}: {len(moved)} loads on {len({net for _, _, net in moved})} nets replaced, "
          f"{kept} kept, {left} left to other outputs")
    return moved


def pin_net(start, pin):
    """The start net on a named instance pin (a "pin" binding)."""
    instance, name = pin.rsplit("/", 1)
    found = [key for key in start.instances if E.normal(key) == instance]
    if len(found) != 1 or name not in start.instances[found[0]]["connections"]:
        raise SystemExit(f"eco_build: no single start pin {pin}")
    return start.instances[found[0]]["connections"][name][0]


def register_instance(start, prefix):
    found = [name for name in start.instances
             if E.normal(name).startswith(prefix + "$") and "D" in start.instances[name]["connections"]]
    if len(found) != 1:
        raise SystemExit(f"eco_build: no single start register {prefix}")
    return found[0]


def d_net(start, prefix):
    """The net on the D pin of a start register (a "d_of" binding), which
    may feed only other registers' D pins, directly or through buffers and
    hold cells (a layout's hold repair puts them between one driver and the
    D pins of copies of a register). Replacing the net rebinds such a
    buffer's input, so the buffer then carries the new value on."""
    bit = start.instances[register_instance(start, prefix)]["connections"]["D"][0]
    frontier = [bit]
    while frontier:
        net = frontier.pop()
        for name, pin in start.loads.get(net, []):
            data = start.instances[name]
            cell = start.library[data["type"]]
            if cell.kind == "flop" and pin == "D":
                continue
            if cell.kind == "logic" and len(cell.inputs) == 1 and data["type"].startswith(("BUF", "HB")):
                frontier.extend(bits[0] for out_pin, bits in data["connections"].items()
                                if data["port_directions"][out_pin] == "output")
                continue
            raise SystemExit(f"eco_build: the D net of {prefix} also feeds {name}/{pin}")
    return bit


# A function that the random values rarely set or rarely clear can match an
# unrelated net, a tie cell even, so it is neither bound nor reused: a port
# that needs one is bound by structure, or the step's bias makes it common.
RARE = 0.01


def rare(value):
    ones = sum(bin(int(word)).count("1") for word in value)
    total = 64 * len(value)
    return min(ones, total - ones) < RARE * total


def find_net(start, index, value, label):
    """The start net with this value; a net driven by a buffer of another
    match is skipped, so that the root of a buffer tree is taken."""
    if rare(value):
        raise SystemExit(f"eco_build: {label} is too rarely set or cleared to be bound by its function")
    for inverted, key in ((False, E.signature(value)), (True, E.signature(~value))):
        bits = index.get(key, [])
        roots = [bit for bit in bits if not buffer_of(start, bit, bits)]
        if roots:
            return ("net", sorted(roots, key=lambda bit: len(start.loads.get(bit, [])))[-1], inverted)
    raise SystemExit(f"eco_build: no net of the start netlist computes {label}")


def buffer_of(netlist, bit, group):
    driver = netlist.driver.get(bit)
    if driver is None:
        return False
    instance = netlist.instances[driver[0]]
    cell = netlist.library[instance["type"]]
    if cell.kind != "logic" or len(cell.inputs) != 1:
        return False
    return instance["connections"][cell.inputs[0]][0] in group


def synthesize(patch_dir, ports, parameters, cells, out):
    """A wrapper puts each input in the polarity that the start netlist has,
    and Yosys and ABC map the flattened patch for area."""
    wrapper = os.path.join(out, "patch_top.v")
    with open(wrapper, "w") as handle:
        declarations = []
        connections = []
        inversions = []
        for port, (direction, bound) in ports.items():
            width = len(bound)
            declarations.append(f"  {direction} [{width - 1}:0] {port}_pin")
            if direction == "input":
                mask = "".join("1" if entry[2] else "0" for entry in reversed(bound))
                connections.append(f"    .{port}({port}_pin ^ {width}'b{mask})")
            else:
                mask = "".join("1" if entry[0] == "replace" and entry[2] else "0" for entry in reversed(bound))
                connections.append(f"    .{port}({port}_wire)")
                inversions.append(f"  wire [{width - 1}:0] {port}_wire;\n  assign {port}_pin = {port}_wire ^ {width}'b{mask};\n")
        handle.write("module eco_patch_top (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write("".join(inversions))
        settings = ", ".join(f".{name}({value})" for name, value in sorted(parameters.items()))
        handle.write(f"  eco_patch #({settings}) patch (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    liberty = os.path.join(out, "cells.lib")
    write_mapping_library(cells, liberty)
    output = os.path.join(out, "patch.json")
    script = os.path.join(out, "patch.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {liberty}\n")
        handle.write(f"read_verilog -sv {os.path.join(patch_dir, 'patch.v')} {wrapper}\n")
        handle.write("synth -flatten -top eco_patch_top\n")
        handle.write(f"abc -liberty {liberty}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"write_json {output}\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, "patch.log"), "-s", script], check=True)
    return output


def write_mapping_library(cells, path):
    """The allowed LVT cells of the kit's typical Liberty, in one file."""
    allowed = set(allowed_cells(cells))
    with open(path, "w") as handle:
        handle.write("library (eco_cells) {\n")
        for source in E.liberty_files("TT"):
            if "_LVT_" not in source:
                continue
            text = E.read_text(source)
            if not handle.tell() > 30:
                header_end = text.find("cell (")
                handle.write(text[text.find("{") + 1:header_end])
            position = 0
            while True:
                start = text.find("\n  cell (", position)
                if start < 0:
                    break
                name = text[start:].split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                depth = 0
                cursor = text.find("{", start)
                end = cursor
                while True:
                    if text[end] == "{":
                        depth += 1
                    elif text[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                if name in allowed:
                    handle.write(text[start:end + 1] + "\n")
                position = end + 1
        handle.write("}\n")


class Edit:
    def __init__(self, step, start, patch, ports, replaced, register_outputs, flops):
        self.step = step
        self.start = start
        self.patch = patch
        self.ports = ports
        self.replaced = replaced
        self.register_outputs = register_outputs
        self.flops = flops
        self.cells = {name: data for name, data in patch.instances.items() if data["type"] != "$scopeinfo"}
        # a patch bit's source: ("net", start bit) / ("flop", name) / ("patch", bit)
        self.source = {}
        self.after = {}
        for port, (direction, bound) in ports.items():
            bits = patch.ports[f"{port}_pin"]["bits"]
            for bit, entry in zip(bits, bound):
                if direction == "input":
                    if entry[0] == "new_flop":
                        self.source[bit] = ("flop", entry[1])
                    else:
                        self.source[bit] = ("net", entry[1])
                        self.after[bit] = entry[3]
        self.reused = {}

    def simulate_patch(self, overrides):
        """The patch on the start netlist's values; a new flop's QN is its state."""
        register = {flop: name for name, flop in self.flops.items()}
        values = {}
        for bit, source in self.source.items():
            if source[0] == "net":
                values[bit] = self.start.values[source[1]]
            else:
                name = register[source[1]]
                values[bit] = overrides.get(name, E.free_value("reg:" + name))
        self.patch.simulate(inputs=values)

    def reuse(self, index):
        """A patch signal that a start net already carries is taken from it,
        unless it depends on a new flop or on a net whose function changes."""
        tainted = {bit for bit, source in self.source.items()
                   if source[0] == "flop" or source[0] == "net" and self.after.get(bit)}
        changed = True
        while changed:
            changed = False
            for data in self.cells.values():
                if any(bit in tainted for pin, bits in data["connections"].items()
                       if data["port_directions"][pin] == "input" for bit in bits):
                    for pin, bits in data["connections"].items():
                        if data["port_directions"][pin] == "output" and bits[0] not in tainted:
                            tainted.add(bits[0])
                            changed = True
        for name, data in list(self.cells.items()):
            for pin, bits in data["connections"].items():
                if data["port_directions"][pin] != "output":
                    continue
                bit = bits[0]
                matches = index.get(E.signature(self.patch.values[bit]), [])
                if matches and bit not in self.source and bit not in tainted and not rare(self.patch.values[bit]):
                    self.reused[bit] = matches[0]

    def sweep(self):
        """Drops patch cells whose outputs are reused or unread."""
        needed = set()
        for port, (direction, bound) in self.ports.items():
            if direction == "output":
                needed.update(bit for bit, entry in zip(self.patch.ports[f"{port}_pin"]["bits"], bound)
                              if entry[0] != "unused")
        keep = {}
        frontier = list(needed)
        while frontier:
            bit = frontier.pop()
            if bit in self.reused or bit in self.source or not isinstance(bit, int):
                continue
            driver = self.patch.driver.get(bit)
            if driver is None or driver[0] in keep:
                continue
            keep[driver[0]] = self.cells[driver[0]]
            data = self.cells[driver[0]]
            for pin, bits in data["connections"].items():
                if data["port_directions"][pin] == "input":
                    frontier.extend(bits)
        self.cells = keep
        used = set()
        for data in keep.values():
            for pin, bits in data["connections"].items():
                used.update(bits)
        self.reused = {bit: net for bit, net in self.reused.items() if bit in used or bit in needed}

    def buffer_fanout(self):
        """A start net that feeds more than four patch pins, or a patch net
        that feeds more than twelve, gets a buffer of its own, so that no
        driver of the start design and no small patch cell takes a row of
        new loads."""
        loads = {}
        for name, data in self.cells.items():
            for pin, bits in data["connections"].items():
                if data["port_directions"][pin] == "input":
                    loads.setdefault(self.resolve(bits[0]), []).append((name, pin))
        next_bit = 1 + max(bit for data in self.cells.values() for bits in data["connections"].values()
                           for bit in bits if isinstance(bit, int))
        for number, (source, pins) in enumerate(sorted(loads.items(), key=str)):
            kind = source[0]
            if not (kind == "net" and len(pins) > 4 or kind == "patch" and len(pins) > 12):
                continue
            original = pins[0]
            original_bit = self.cells[original[0]]["connections"][original[1]][0]
            buffer_bit = next_bit
            next_bit += 1
            self.cells[f"fanout_{number}"] = {
                "type": "BUFx4_ASAP7_75t_L",
                "connections": {"A": [original_bit], "Y": [buffer_bit]},
                "port_directions": {"A": "input", "Y": "output"},
            }
            for name, pin in pins:
                self.cells[name]["connections"][pin] = [buffer_bit]
        self.buffered = sum(1 for name in self.cells if name.startswith("fanout_"))

    def resolve(self, bit):
        """Where a patch bit comes from, after reuse."""
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in self.reused:
            return ("net", self.reused[bit])
        if bit in self.source:
            return self.source[bit]
        return ("patch", bit)

    def apply_to(self, netlist):
        """Adds the patch and new flops to an in-memory copy of the start
        netlist, for its simulation."""
        self.extra = {}
        offset = 10_000_000
        for name, data in self.cells.items():
            connections = {}
            for pin, bits in data["connections"].items():
                mapped = []
                for bit in bits:
                    kind, value = self.resolve(bit)
                    if kind == "net":
                        mapped.append(value)
                    elif kind == "flop":
                        mapped.append(f"flop:{value}")
                    elif kind == "const":
                        mapped.append(value)
                    else:
                        mapped.append(offset + value)
                connections[pin] = mapped
            netlist.instances[f"eco/{name}"] = {"type": data["type"], "connections": connections,
                                                "port_directions": data["port_directions"]}
        # outputs: new flops' D and replaced nets
        self.output_bits = {}
        for port, (direction, bound) in self.ports.items():
            if direction != "output":
                continue
            for bit, entry in zip(self.patch.ports[f"{port}_pin"]["bits"], bound):
                if entry[0] == "unused":
                    continue
                kind, value = self.resolve(bit)
                target = value if kind == "net" else (f"flop:{value}" if kind == "flop" else (offset + value if kind == "patch" else value))
                self.output_bits[(port, bound.index(entry))] = (entry, target)
        for (port, position), (entry, target) in self.output_bits.items():
            if entry[0] == "register":
                name = entry[1]
                netlist.instances[name] = {"type": FLOP, "connections": {"D": [target], "QN": [f"flop:{self.flops[name]}"],
                                           "SE": ["0"], "SI": ["0"], "CLK": ["0"]},
                                           "port_directions": {"D": "input", "QN": "output", "SE": "input",
                                                               "SI": "input", "CLK": "input"}}
            else:
                old = entry[1]
                chosen = entry[3] if len(entry) > 3 else None
                pins = list(netlist.loads.get(old, [])) if chosen is None else [(i, p) for i, p, _ in chosen]
                for instance, pin in pins:
                    old = entry[1] if chosen is None else next(n for i, p, n in chosen if (i, p) == (instance, pin))
                    data = netlist.instances[instance]
                    base_pin = pin.split("[")[0]
                    bits = data["connections"][base_pin]
                    data["connections"][base_pin] = [target if bit == old else bit for bit in bits]

    def write_tcl(self, path):
        net_names = {}
        for bit, name in self.start.names.items():
            net_names[bit] = name
        lines = [f"# {self.step}: generated by scripts/eco_build.py from eco/{self.step}; do not edit", ""]
        lines.append(f"set eco_step {self.step}")
        lines.append("set eco_cells {}")
        lines.append("set eco_flops {}")
        new_nets = {}

        def net_of(kind, value):
            if kind == "net":
                return f"[eco_net {{{net_names[value]}}}]"
            if kind == "flop":
                return f"[eco_new_net {value}_qn]"
            if kind == "const":
                return f"[eco_tie {value}]"
            name = f"eco_{self.step}_n{value}"
            new_nets[value] = name
            return f"[eco_new_net {name}]"

        for name, data in sorted(self.cells.items()):
            instance = f"eco_{self.step}_{name.strip(chr(92)).replace('$', '_').replace('.', '_').replace(':', '_')}"
            lines.append(f"set inst [eco_cell {data['type']} {instance}]")
            for pin, bits in data["connections"].items():
                kind, value = self.resolve(bits[0])
                lines.append(f"eco_connect $inst {pin} {net_of(kind, value)}")
        for (port, position), (entry, target) in sorted(self.output_bits.items()):
            kind, value = self.resolve(self.patch.ports[f"{port}_pin"]["bits"][position])
            if entry[0] == "register":
                flop = self.flops[entry[1]]
                db_name = entry[1].replace(".", "/", 1)
                peer = self.clock_references[entry[1]].replace(".", "/", 1)
                master = next((cell for prefix, cell in self.flop_masters.items()
                               if entry[1].startswith(prefix + "[")), FLOP)
                lines.append(f"set inst [eco_flop {{{db_name}}} {{{peer}}} {master}]")
                lines.append(f"eco_connect $inst D {net_of(kind, value)}")
                lines.append(f"eco_connect $inst QN [eco_new_net {flop}_qn]")
                if any(entry[1].startswith(prefix + "[") for prefix in self.hold_keep_off):
                    lines.append("eco_hold_keep_off $inst")
            elif len(entry) > 3:
                pins = " ".join(f"{{{{{instance}}} {pin} {{{net_names[net]}}}}}" for instance, pin, net in entry[3])
                lines.append(f"eco_replace_loads {{{net_names[entry[1]]}}} {net_of(kind, value)} {{{pins}}}")
            else:
                lines.append(f"eco_replace {{{net_names[entry[1]]}}} {net_of(kind, value)}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        counts = {}
        for data in self.cells.values():
            counts[data["type"]] = counts.get(data["type"], 0) + 1
        return {"cells": len(self.cells), "flops": len(self.flops), "reused_nets": len(self.reused),
                "fanout_buffers": self.buffered,
                "replaced_nets": [self.start.names.get(bit, bit) for bit in self.replaced.values()],
                "cell_types": counts}


def check(start, new, aliases, out):
    start_states = start.next_states()
    new_states = {aliases.get(name, name): value for name, value in new.next_states().items()}
    differ = [name for name, value in new_states.items()
              if name in start_states and (value != start_states[name]).any()]
    absent = [name for name in new_states if name not in start_states]
    with open(os.path.join(out, "check.txt"), "w") as handle:
        handle.write(f"registers compared: {len(new_states)}\ndiffer: {len(differ)}\nabsent: {len(absent)}\n")
        for name in differ + absent:
            handle.write(name + "\n")
    print(f"eco_build: simulation check, {len(new_states)} registers, {len(differ)} differ, {len(absent)} absent")
    if differ or absent:
        raise SystemExit(f"eco_build: the edited netlist differs from the new one: {(differ + absent)[:10]}")


if __name__ == "__main__":
    main()
