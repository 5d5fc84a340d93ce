"""Gate-level netlists of Moonrise-ME for the ECO scripts: cell functions from
the kit's Liberty, flattened netlists through Yosys, and bit-parallel random
simulation in which every register, input port and macro output is a free
variable with the same values in every netlist that is loaded."""

import gzip
import hashlib
import json
import os
import re
import subprocess
import tempfile

import numpy as np

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
WORDS = 64


def liberty_files(corner="TT"):
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "SLVT", "RVT"):
            for name in sorted(os.listdir(NLDM)):
                if name.startswith(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm") and "FAKE" not in name:
                    files.append(os.path.join(NLDM, name))
    files.append(os.path.join(NLDM, "fakeregfile_64x64.lib"))
    files.append(os.path.join(NLDM, "fakeram7_256x32.lib"))
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.kind = "logic"


def load_cells(files):
    cells = {}
    for path in files:
        depth = 0
        cell = pin = direction = None
        for line in read_text(path).splitlines():
            text = line.strip()
            if depth == 1:
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            elif depth == 2 and cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
                bus = re.match(r'bus\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    pin, direction = match.group(1), None
                elif bus:
                    pin, direction = bus.group(1), None
                elif re.match(r"ff\s*\(", text):
                    cell.kind = "flop"
                    cell.state = re.findall(r"\w+", text)[1:3]
                    pin = "ff"
                elif re.match(r"latch\s*\(", text):
                    cell.kind = "latch"
                elif text.startswith("statetable") or text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif text.startswith("is_macro_cell") or text.startswith("memory"):
                    cell.kind = "macro"
            elif depth == 3 and pin == "ff":
                match = re.match(r'next_state\s*:\s*"([^"]*)"', text)
                if match:
                    cell.next_state = match.group(1)
            elif depth == 3 and pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and direction == "output":
                    cell.outputs[pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                pin = None
            if depth <= 0:
                cell = None
    for cell in cells.values():
        if cell.name.startswith("fake"):
            cell.kind = "macro"
    return cells


# Liberty function strings: ! and ' for not, * & or juxtaposition for and,
# + | for or, ^ for xor
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            assert take() == ")"
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    assert position[0] == len(tokens), text
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ONES if tree[1] else ZEROS
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


def free_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


def normal(name):
    """Instance names as Yosys flattens them and as the layout writes them."""
    return name.replace("/", ".").lstrip("\\")


def to_json(netlist, top, libraries, work):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "read.ys")
    output = os.path.join(work, os.path.basename(netlist) + ".json")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib -ignore_miss_func {library}\n")
        handle.write(f"read_verilog -defer {netlist}\n")
        handle.write(f"hierarchy -top {top}\nsetattr -mod -unset keep_hierarchy *\nflatten\nopt_clean\n")
        handle.write(f"write_json {output}\n")
    subprocess.run(["yosys", "-q", "-s", script], check=True)
    return output


class Netlist:
    def __init__(self, json_path, cells, top):
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]
        self.library = cells
        self.ports = module["ports"]
        self.instances = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or net.get("hide_name", 0) == 0 and self.names[bit].startswith("$"):
                        self.names[bit] = label
        self.bit_of = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.bit_of.setdefault(name if len(net["bits"]) == 1 else f"{name}[{index}]", bit)
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            for pin, bits in instance["connections"].items():
                direction = instance.get("port_directions", {}).get(pin)
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, key)
                    else:
                        self.loads.setdefault(bit, []).append((name, key))
        self.values = {}

    def cell(self, name):
        return self.library.get(self.instances[name]["type"])

    def registers(self):
        return {normal(name): name for name, instance in self.instances.items()
                if self.library.get(instance["type"]) and self.library[instance["type"]].kind == "flop"}

    def pin_bit(self, name, pin):
        return self.instances[name]["connections"][pin][0]

    def simulate(self, overrides=None, aliases=None, register_overrides=None, inputs=None):
        """Values of every net bit, with registers and inputs free. aliases
        gives a register the variable of another name, register_overrides a
        register its state (the flop's IQN) and inputs a bit its value."""
        overrides = overrides or {}
        aliases = aliases or {}
        register_overrides = register_overrides or {}
        values = {"0": ZEROS, "1": ONES, "x": ZEROS, "z": ZEROS}
        for port, data in self.ports.items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    key = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                    values[bit] = overrides.get(key, free_value("port:" + key))
        values.update(inputs or {})
        order = []
        pending = {}
        for name, instance in self.instances.items():
            cell = self.library.get(instance["type"])
            if instance["type"] == "$scopeinfo":
                continue
            if cell is None:
                raise KeyError(f"no Liberty cell {instance['type']} for {name}")
            outputs = instance["connections"]
            if cell.kind == "flop":
                register = aliases.get(normal(name), normal(name))
                state = register_overrides.get(register)
                if state is None:
                    state = free_value("reg:" + register)
                states = {cell.state[0]: state, cell.state[1]: ~state}
                for pin, function in cell.outputs.items():
                    if pin in outputs:
                        tree = COMPILED.setdefault(function, compile_function(function))
                        values[outputs[pin][0]] = evaluate(tree, states)
            elif cell.kind in ("macro", "latch", "gate"):
                for pin in cell.outputs:
                    for index, bit in enumerate(outputs.get(pin, [])):
                        values[bit] = free_value(f"out:{normal(name)}.{pin}[{index}]")
            elif cell.outputs:
                order.append(name)
        # topological order over combinational cells
        done = set(values)
        remaining = order
        while remaining:
            waiting = []
            for name in remaining:
                instance = self.instances[name]
                cell = self.library[instance["type"]]
                inputs = {pin: instance["connections"][pin][0] for pin in cell.inputs if pin in instance["connections"]}
                if all(bit in done for bit in inputs.values()):
                    pin_values = {pin: values[bit] for pin, bit in inputs.items()}
                    for pin, function in cell.outputs.items():
                        if pin in instance["connections"]:
                            tree = COMPILED.setdefault(function, compile_function(function))
                            bit = instance["connections"][pin][0]
                            values[bit] = evaluate(tree, pin_values)
                            done.add(bit)
                else:
                    waiting.append(name)
            if len(waiting) == len(remaining):
                raise RuntimeError(f"combinational loop or undriven input at {waiting[:5]}")
            remaining = waiting
        self.values = values
        return values

    def next_states(self):
        """The functional next state of every register (scan enable low)."""
        result = {}
        for name, instance in self.instances.items():
            cell = self.library.get(instance["type"])
            if cell is not None and cell.kind == "flop":
                pins = {pin: self.values[instance["connections"][pin][0]]
                        for pin in cell.inputs if pin in instance["connections"] and pin != "CLK"}
                if "SE" in pins:
                    pins["SE"] = ZEROS
                tree = COMPILED.setdefault(cell.next_state, compile_function(cell.next_state))
                result[normal(name)] = evaluate(tree, pins)
        return result


COMPILED = {}


def signature(value):
    return value.tobytes()
