#!/usr/bin/env python3
"""Bad input for the scan shift check: a copy of a netlist with one chain edited."""

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("skip", "break", "enable", "stray"):
    sys.exit("usage: scan_shift_edit_chain.py skip|break|enable|stray NETLIST OUTPUT")
mode, source, target = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# stray ties the reset pin of the first asynchronous-reset flop that is not
# a reset synchronizer's stage (a reset copy, or a ready flop that clears
# with its synchronized reset) high, so its reset no longer comes from a
# synchronizer and the trace must count it as a flop left off the chains.
if mode == "stray":
    flop = re.compile(r"(?m)^\s*DFFASRHQN\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    found = sorted((match for match in flop.finditer(text) if ".stages[" not in match.group(1)),
                   key=lambda match: match.group(1).strip())
    if not found:
        sys.exit(f"{source}: no asynchronous-reset flop outside the synchronizers to edit")
    match = found[0]
    start, end = match.span(2)
    connections, count = re.subn(r"\.RESETN\([^()]*\)", ".RESETN(1'b1)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{source}: {match.group(1).strip()} has no RESETN pin")
    with open(target, "w") as handle:
        handle.write(text[:start] + connections + text[end:])
    print(f"{match.group(1).strip()}: RESETN tied high")
    sys.exit(0)

flop = re.compile(r"(?m)^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

flops = {}
for match in flop.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(2))}
    flops[match.group(1).strip()] = (match.span(2), pins)
by_output = {pins["QN"]: name for name, (_, pins) in flops.items() if pins.get("QN")}

# A flop fed by a flop that is itself fed by a flop, taken from the middle of
# the sorted names so the same netlist always gives the same edit
candidates = sorted(name for name, (_, pins) in flops.items()
                    if pins.get("SI") in by_output
                    and flops[by_output[pins["SI"]]][1].get("SI") in by_output)
if not candidates:
    sys.exit(f"{source}: no scan flop fed by two scan flops in a row")
chosen = candidates[len(candidates) // 2]
(start, end), pins = flops[chosen]
previous = by_output[pins["SI"]]
# skip moves the SI of the chosen flop to the SI net of the flop before it,
# which then drops out of the chain. break leaves the SI open. enable ties SE
# low, which leaves the connections intact, so only the simulation can see it.
if mode == "enable":
    connections = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end], count=1)
    message = f"{chosen}: SE tied low"
else:
    replacement = flops[previous][1]["SI"] if mode == "skip" else ""
    if replacement.startswith("\\"):
        replacement += " "
    connections = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({replacement})", text[start:end], count=1)
    if mode == "skip":
        message = f"{chosen}: SI moved from {pins['SI']} to {replacement}, so {previous} leaves its chain"
    else:
        message = f"{chosen}: SI left open (was {pins['SI']})"

with open(target, "w") as handle:
    handle.write(text[:start] + connections + text[end:])
print(message)
