#!/usr/bin/env python3
"""Writes a copy of a netlist in which the first clock gate copy (NAME_bankN) takes the enable of another gate.

Bad input for the layout equivalence check, which must find the difference: the copy's registers then load on the
other gate's cycles.
"""
import argparse
import re
import sys

GATE_CELL = re.compile(r"\n (sky130_fd_sc_hd__sdlclkp_\d+) (\\\S+) +\((.*?)\);", re.S)
ENABLE = re.compile(r"\.GATE\(([^)]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = [(match, match.group(2), ENABLE.search(match.group(3)).group(1).strip()) for match in GATE_CELL.finditer(text)]
    copies = [gate for gate in gates if re.search(r"_bank\d+$", gate[1])]
    if not copies:
        sys.exit(f"{args.netlist}: no clock gate copy found")
    match, name, enable = copies[0]
    # The copy's own gate may reach the same enable through another buffer, so it is never the one taken.
    original = re.sub(r"_bank\d+$", "", name)
    others = [gate for gate in gates
              if gate[2] != enable and gate[1] != original and not re.search(r"_bank\d+$", gate[1])]
    if not others:
        sys.exit(f"{args.netlist}: no gate with another enable found")
    other_name, other_enable = others[0][1], others[0][2]

    start, end = match.span(3)
    pins = text[start:end]
    broken = ENABLE.sub(lambda _: f".GATE({other_enable})", pins, count=1)
    open(args.output, "w").write(text[:start] + broken + text[end:])
    print(f"{name} now takes the enable of {other_name} ({enable} -> {other_enable})")


if __name__ == "__main__":
    main()
