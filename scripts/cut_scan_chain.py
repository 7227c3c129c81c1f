#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_scan_chain.py NETLIST OUTPUT")

text = open(sys.argv[1]).read()

# Tie the scan input of the tenth scan cell on a chain low, which cuts whichever chain it sits in. The spare
# flops are scan cells on no chain, with their scan input on their cluster's tie net, so cutting one cuts nothing:
# a scan input on a constant or on a spare cluster's net is passed over.
def on_chain(net):
    net = net.strip().lstrip("\\")
    return net != "" and not re.fullmatch(r"1'b[01]", net) and not net.startswith("spare_")

matches = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text) if on_chain(match.group(1))]
if len(matches) < 10:
    sys.exit("cut_scan_chain: fewer than ten scan cells on a chain")
target = matches[9]
text = text[:target.start()] + ".SCD(1'b0)" + text[target.end():]
open(sys.argv[2], "w").write(text)
print(f"cut_scan_chain: scan input {target.group(1).strip()} of the tenth scan cell on a chain tied low")
