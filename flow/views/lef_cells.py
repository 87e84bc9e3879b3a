#!/usr/bin/env python3
# ============================================================================
# lef_cells.py    Blackbox Verilog modules from the cell LEF views
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Verilog blackboxes with every LEF pin, supplies included")
parser.add_argument("--output", required=True)
parser.add_argument("lefs", nargs="+")
arguments = parser.parse_args()


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Pins of each macro
# ----------------------------------------------------------------------------
macros = {}
for lef in arguments.lefs:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif macro is not None and len(words) == 2 and words[0] == "PIN":
                bus = re.fullmatch(r"(.+)\[(\d+)\]", words[1])
                name, index = (bus.group(1), int(bus.group(2))) if bus else (words[1], None)
                macro.setdefault(name, set()).add(index)
if not macros:
    print(f"lef_cells: FAIL, no MACRO found in {' '.join(arguments.lefs)}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
# Every pin is written as inout, because the check is of names and widths.
with open(arguments.output, "w") as stream:
    for name, pins in sorted(macros.items()):
        ports = [identifier(pin) for pin in sorted(pins)]
        stream.write(f"(* blackbox *)\nmodule {identifier(name)}({', '.join(ports)});\n")
        for pin, indices in sorted(pins.items()):
            if indices == {None}:
                stream.write(f"  inout {identifier(pin)};\n")
            else:
                stream.write(f"  inout [{max(indices)}:{min(indices)}] {identifier(pin)};\n")
        stream.write("endmodule\n\n")
print(f"lef_cells: {len(macros)} cells written to {arguments.output}")
