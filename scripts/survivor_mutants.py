#!/usr/bin/env python3
# Mutated copies of RTL modules for the survivor proofs

import argparse
import pathlib
import sys

# Each mutant renames its module and makes one exact substitution. The
# controls change the same place so that an output does change.
MUTANTS = {
    "ring_urgent": (
        "rtl/rslv_bank_arbiter.sv",
        ("module rslv_bank_arbiter\n", "module rslv_bank_arbiter_mutant\n"),
        ("assign ring_urgent = ring_valid && ring_wait[4];",
         "assign ring_urgent = 1'b1 && ring_wait[4];"),
    ),
    "ring_urgent_control": (
        "rtl/rslv_bank_arbiter.sv",
        ("module rslv_bank_arbiter\n", "module rslv_bank_arbiter_mutant\n"),
        ("assign ring_urgent = ring_valid && ring_wait[4];",
         "assign ring_urgent = 1'b0 && ring_wait[4];"),
    ),
    "write_epoch": (
        "rtl/rslv_sw_input.sv",
        ("module rslv_sw_input (\n", "module rslv_sw_input_mutant (\n"),
        ("      wr_epoch <= head_tag.epoch;\n    end\n",
         "      wr_epoch <= head_tag.epoch;\n    end else begin\n      wr_epoch[1] <= !wr_epoch[1];\n    end\n"),
    ),
    "write_epoch_control": (
        "rtl/rslv_sw_input.sv",
        ("module rslv_sw_input (\n", "module rslv_sw_input_mutant (\n"),
        ("      wr_epoch <= head_tag.epoch;\n",
         "      wr_epoch <= {!head_tag.epoch[1], head_tag.epoch[0]};\n"),
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("output")
args = parser.parse_args()

source, *substitutions = MUTANTS[args.mutant]
text = pathlib.Path(source).read_text()

# substitute, each text exactly once
for old, new in substitutions:
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: FAIL, {source} holds {count} copies of {old!r}, not one")
    text = text.replace(old, new)
    print(f"mutate: {args.mutant}: {source}: {old.strip()!r} -> {new.strip()!r}")

pathlib.Path(args.output).write_text(text)
