#!/usr/bin/env python3
"""RTL files of a design, in order, from its JSON description."""
import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2] if len(sys.argv) > 2 else "files"
if key == "bench":
    print(" ".join(design["bench"]["files"]))
else:
    print(" ".join(design[key]))
