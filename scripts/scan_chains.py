#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: scan_chains.py NETLIST")

text = open(sys.argv[1]).read()
instances = {}
drivers = {}
scan_names = set()
for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (cell, pins)
    if re.match(r"sky130_fd_sc_hd__s(df|edf)", cell):
        scan_names.add(name)
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = name

# Walk each chain back from its scan output to its scan input through buffers and inverter pairs.
lengths = []
on_chains = set()
for chain in range(16):
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    while net != f"scan_in[{chain}]":
        name = drivers.get(net)
        if name is None:
            sys.exit(f"scan_chains: chain {chain} breaks at net {net} after {flops} flip-flops")
        cell, pins = instances[name]
        if re.match(r"sky130_fd_sc_hd__s(df|edf)", cell):
            flops += 1
            on_chains.add(name)
            net = pins["SCD"]
        elif re.match(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)", cell):
            inversions += 1
            net = pins["A"]
        elif re.match(r"sky130_fd_sc_hd__(buf_|bufbuf|clkbuf|dlygate|clkdlybuf|dlymetal)", cell):
            net = pins["A"]
        else:
            sys.exit(f"scan_chains: chain {chain} passes through {cell} {name}")
        if flops > len(scan_names):
            sys.exit(f"scan_chains: chain {chain} loops")
    if inversions % 2:
        sys.exit(f"scan_chains: chain {chain} inverts its data")
    lengths.append(flops)

# Spare scan flops stay off the chains until an ECO takes one into use; every other scan cell is on one.
off_chains = scan_names - on_chains
stray = sorted(name for name in off_chains if not name.startswith("spare_"))
if stray or sum(lengths) != len(on_chains):
    sys.exit(f"scan_chains: chains hold {sum(lengths)} of {len(scan_names)} scan cells, "
             f"{len(stray)} of those off the chains are no spares, such as {stray[:3]}")
print(f"scan_chains: {len(on_chains)} scan cells on the chains, {len(off_chains)} spare scan flops off them",
      file=sys.stderr)
if max(lengths) - min(lengths) > 1:
    sys.exit(f"scan_chains: chains are not balanced to one flip-flop: {min(lengths)} to {max(lengths)}")
print(" ".join(f"+chain{chain}={length}" for chain, length in enumerate(lengths)))
