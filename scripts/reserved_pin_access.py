#!/usr/bin/env python3
"""Pin access of an unrotated SRAM against the reserved met4 tracks, over every x offset of the macro."""
import re
import sys

RESERVED_PITCH = 4.6
WIRE_CLEARANCE = 0.6    # centre to centre: half a 0.3 um wire, 0.3 um spacing, half the 0.3 um reserved track
STEP = 0.01


def edge_pins(lef_text):
    bottom, top = [], []
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", lef_text).group(1))
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", lef_text, re.S):
        if name.startswith(("vccd", "vssd")):
            continue
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([\d. -]+) ;", body):
            x0, y0, x1, y1 = map(float, rect.split())
            if layer != "met4":
                continue
            if y0 < 0.5:
                bottom.append((name, (x0 + x1) / 2))
            elif y1 > height - 0.5:
                top.append((name, (x0 + x1) / 2))
    return bottom, top


def blocked(pins, offset):
    found = []
    for name, centre in pins:
        distance = (centre + offset) % RESERVED_PITCH
        if min(distance, RESERVED_PITCH - distance) < WIRE_CLEARANCE:
            found.append(name)
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: reserved_pin_access.py MACRO.lef")
    bottom, top = edge_pins(open(sys.argv[1]).read())
    if not bottom or not top:
        sys.exit("FAIL: no met4 pins found on the long edges")
    for label, pins in (("port-0 edge", bottom), ("port-1 edge", top)):
        offsets = [step * STEP for step in range(int(RESERVED_PITCH / STEP))]
        offset = min(offsets, key=lambda value: len(blocked(pins, value)))
        names = blocked(pins, offset)
        print(f"{label}: {len(pins)} met4 pins, at best {len(names)} within {WIRE_CLEARANCE} um of a reserved "
              f"track (offset {offset:.2f} um): {' '.join(names)}")


if __name__ == "__main__":
    main()
