#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: plant_reserved_wire.py DEF OUTPUT")

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))

# A 20 um met4 wire on the tenth reserved track (0.46 um + 9 x 4.6 um), at the middle of the die's height, in the
# band between the tiers of SRAMs and outside every footprint.
x = round((0.46 + 9 * 4.6) * units)
y0 = top // 2 - 10 * units
y1 = top // 2 + 10 * units
net = f"- planted_reserved_wire\n  + ROUTED met4 ( {x} {y0} ) ( {x} {y1} ) ;\n"
count = re.search(r"^NETS (\d+) ;", text, re.M)
if count is None:
    sys.exit("plant_reserved_wire: no NETS section")
text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n" + net + text[count.end() + 1:]
open(sys.argv[2], "w").write(text)
print(f"plant_reserved_wire: met4 wire at x = {x / units:.2f} um")
