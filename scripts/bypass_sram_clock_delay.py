#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bypass_sram_clock_delay.py DEF_IN DEF_OUT")

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"(?<=;)\n", text[start:end])

# NET CONNECTIONS
connections = []
for index, net in enumerate(nets):
    match = re.search(r"^\s*- (\S+)", net, re.M)
    if not match:
        continue
    head = net.split("+")[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    connections.append((index, match.group(1), pins))

driver_of = {}
for index, name, pins in connections:
    for inst, pin in pins:
        if inst.startswith("sram_clock_delay_") and pin == "X":
            driver_of[name] = inst
input_of = {}
for index, name, pins in connections:
    for inst, pin in pins:
        if inst.startswith("sram_clock_delay_") and pin == "A":
            input_of[inst] = (index, name)

# The macro clock pin behind the longest delay chain moves to the net ahead of the chain.
candidates = []
for index, name, pins in connections:
    macro_pins = [(inst, pin) for inst, pin in pins if re.fullmatch(r"clk[01]", pin) and inst.endswith("u_macro")]
    if not macro_pins or name not in driver_of:
        continue
    head_index, head_name = None, name
    stages = 0
    while head_name in driver_of:
        head_index, head_name = input_of[driver_of[head_name]]
        stages += 1
    candidates.append((stages, index, name, head_index, head_name, macro_pins[0]))
if not candidates:
    sys.exit("bypass: no macro clock pin behind a delay buffer was found")
stages, index, name, head_index, head_name, (inst, pin) = max(candidates, key=lambda entry: entry[0])
pattern = r"\(\s*" + re.escape(inst) + r"\s+" + pin + r"\s*\)"
nets[index] = re.sub(pattern, "", nets[index], count=1)
nets[head_index] = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + " ( " + inst + " " + pin + " )", nets[head_index],
                          count=1, flags=re.M)
print(f"bypass: {inst} {pin} moved from {name} past {stages} delay buffers to {head_name}")

open(sys.argv[2], "w").write(text[:start] + "\n".join(nets) + text[end:])
