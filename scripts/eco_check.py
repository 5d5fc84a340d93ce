#!/usr/bin/env python3
"""Random simulation of an edited layout's netlist against the step's
synthesized RTL, register by register, with the step's biased values.

usage: eco_check.py STEP EDITED_NETLIST NEW_NETLIST WORK_DIR
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_build as B  # noqa: E402
import eco_netlist as E  # noqa: E402


def main():
    step, edited_netlist, new_netlist, work = sys.argv[1:5]
    bindings = B.load_module(os.path.join(B.ROOT, "eco", step, "bindings.py"))
    libraries = E.liberty_files()
    cells = E.load_cells(libraries)
    edited = E.Netlist(E.to_json(edited_netlist, "moonrise_me", libraries, os.path.join(work, "edited")), cells, "moonrise_me")
    new = E.Netlist(E.to_json(new_netlist, "moonrise_me", libraries, os.path.join(work, "new")), cells, "moonrise_me")
    edited_registers = set(edited.registers())
    new_registers = set(new.registers())
    aliases = B.match_renamed(edited, new, edited_registers, new_registers)
    overrides = bindings.bias(B.Context(new, new_registers))
    edited.simulate(register_overrides=overrides)
    new.simulate(aliases=aliases, register_overrides=overrides)
    B.check(edited, new, aliases, work)


if __name__ == "__main__":
    main()
