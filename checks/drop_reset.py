#!/usr/bin/env python3
"""Copies a netlist in which one register holds its own output in place of its reset value."""

import re
import sys

source, target, register = sys.argv[1:4]
text = open(source).read()

# The register is named after its RTL signal, so its instance name starts with it.
pattern = re.compile(r"(\\" + re.escape(register) + r"\$\S*\s*\()(.*?)(\);)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"drop_reset: no register {register} in {source}")

pins = match.group(2)
output = re.search(r"\.QN\(([^()]*)\)", pins)
if not output or not re.search(r"\.D\([^()]*\)", pins):
    sys.exit(f"drop_reset: {register} has no D and QN pins")
pins = re.sub(r"\.D\([^()]*\)", lambda found: f".D({output.group(1)})", pins, count=1)

with open(target, "w") as out:
    out.write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"fault: {register} holds its own output, D = QN ({output.group(1).strip()})")
