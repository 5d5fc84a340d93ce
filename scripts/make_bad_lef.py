#!/usr/bin/env python3
"""Copy a block LEF with one pin taken out."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "res_ready"
with open(source) as handle:
    text = handle.read()
pattern = re.compile(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", re.MULTILINE | re.DOTALL)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"{source}: found pin {pin} {count} times")
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: {source} without pin {pin}")
