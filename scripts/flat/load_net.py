#!/usr/bin/env python3
"""Write a copy of a SPEF with extra ground capacitance on named nets.

Test input generator for the port budget check of the flat run
(`make test-flat-budget`): a heavy load on the top's net at a slice input
makes the input arrive late at the slice, and on the net from a slice output
it takes the time that the top needs after the output, so each must fail its
budget. The load is added to the net's first grounded *CAP entry and to its total.
A net that is not found, or that has no *CAP entry, is an error.
"""

import argparse
import re
import sys
from pathlib import Path


def pin_net(netlist, pin):
    """The net on INSTANCE/PIN in a flat structural Verilog netlist."""
    instance, port = pin.rsplit("/", 1)
    text = netlist.read_text()
    match = re.search(r"\b\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        return None
    found = re.search(r"\." + re.escape(port) + r"\s*\(\s*([^()]*?)\s*\)", match.group(1))
    if not found or not found.group(1):
        return None
    net = found.group(1)
    return net[1:] if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--net", action="append", default=[], help="net name as the SPEF writes it (after *NAME_MAP)")
    parser.add_argument("--pin", action="append", default=[], help="INSTANCE/PIN of a cell in --netlist; its net is loaded")
    parser.add_argument("--netlist", type=Path, help="structural Verilog that names the nets of --pin")
    parser.add_argument("--farads", type=float, default=2e-12, help="extra capacitance per net (default 2 pF)")
    args = parser.parse_args()

    for pin in args.pin:
        net = pin_net(args.netlist, pin) if args.netlist else None
        if net is None:
            print(f"load_net: no net found for {pin}", file=sys.stderr)
            return 1
        args.net.append(net)
    if not args.net:
        parser.error("give --net or --pin")

    lines = args.spef.read_text().splitlines(keepends=True)
    unit = 1e-15
    names = {}
    for line in lines:
        match = re.match(r"\*C_UNIT\s+(\S+)\s+(\w+)", line)
        if match:
            scale = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}[match.group(2).upper()]
            unit = float(match.group(1)) * scale
        match = re.match(r"(\*\d+)\s+(\S+)", line)
        if match:
            names[match.group(2)] = match.group(1)
        if line.startswith("*D_NET"):
            break
    extra = args.farads / unit

    # A net from an escaped Verilog name is written with its brackets escaped
    wanted = {}
    for net in args.net:
        for form in (net, net.replace("[", "\\[").replace("]", "\\]")):
            wanted[names.get(form, form)] = net
    state = {}
    current = None
    in_cap = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            fields = line.split()
            current = fields[1] if fields[1] in wanted else None
            in_cap = False
            if current:
                total = float(fields[2]) + extra
                lines[index] = f"*D_NET {fields[1]} {total:.6g}\n"
                state[current] = "total"
            continue
        if current is None:
            continue
        if line.startswith("*CAP"):
            in_cap = True
            continue
        if line.startswith("*"):
            in_cap = False
        elif in_cap and state[current] == "total":
            fields = line.split()
            if len(fields) == 3:
                fields[2] = f"{float(fields[2]) + extra:.6g}"
                lines[index] = " ".join(fields) + "\n"
                state[current] = "loaded"
        if line.startswith("*END"):
            current = None
    loaded = {wanted[key] for key in wanted if state.get(key) == "loaded"}
    missing = [net for net in args.net if net not in loaded]
    if missing:
        print(f"load_net: no *D_NET with a grounded *CAP entry for {', '.join(missing)}", file=sys.stderr)
        return 1
    args.out.write_text("".join(lines))
    for key, net in wanted.items():
        if state.get(key) == "loaded":
            print(f"load_net: {net} ({key}) +{args.farads:g} F")
    return 0


if __name__ == "__main__":
    sys.exit(main())
