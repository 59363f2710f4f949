#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire.

eqcheck compares the scan outputs of no reference, since the RTL ties them
low and the layout drives them from the chains.
"""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
head, body = text.split(");", 1)
names = [name.strip() for name in head.split("(", 1)[1].split(",")]
if port not in names:
    sys.exit(f"drop_output: {port} is not a port of {source}")
names.remove(port)
head = head.split("(", 1)[0] + "(" + ", ".join(names)
body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", r"\1wire\2" + port + ";", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_output: no output declaration of {port} in {source}")
open(target, "w").write(head + ");" + body)
print(f"drop_output: {port} is an inner wire in {target}")
