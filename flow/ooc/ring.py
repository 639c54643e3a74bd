#!/usr/bin/env python3
"""Wrapper that times one unit out of context."""

import json
import sys


def load_spec(path):
    spec = {"parameters": {}, "domains": {}, "pins": {}}
    with open(path) as handle:
        exec(handle.read(), spec)
    return spec


def main():
    spec_path, ports_path, out_path = sys.argv[1:4]
    spec = load_spec(spec_path)
    top = spec["top"]
    clocks = list(spec["clocks"])
    pins = spec["pins"]
    domains = spec["domains"]
    default_clock = clocks[0]

    with open(ports_path) as handle:
        netlist = json.load(handle)
    ports = netlist["modules"][top]["ports"]

    for name in list(clocks) + list(domains) + list(pins):
        if name not in ports and name not in clocks:
            sys.exit(f"ring: {top} has no port {name}")
    for name, clock in domains.items():
        if clock not in clocks:
            sys.exit(f"ring: port {name} is on {clock}, which is not a clock of {top}")
    for name, sites in pins.items():
        if len(sites) != len(ports[name]["bits"]):
            sys.exit(f"ring: {name} is {len(ports[name]['bits'])} bits wide, {len(sites)} pins given")

    # Every port but the clocks and pins gets a flip-flop on its own clock,
    # because nextpnr leaves paths from and to out-of-context ports untimed.
    # Pins go through IB and OB cells named after the real port, which
    # pins.py places on the pin plan's site.
    header = []
    body = []
    registers = {clock: [] for clock in clocks}
    pads = []
    connections = []

    for name, port in ports.items():
        width = len(port["bits"])
        direction = port["direction"]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction not in ("input", "output"):
            sys.exit(f"ring: {top}.{name} is {direction}, only inputs and outputs are wrapped")

        if name in pins:
            header.append(f"  {direction:6} logic {vector}pad_{name}")
            body.append(f"  logic {vector}{name};")
            cell = "IB" if direction == "input" else "OB"
            for bit, site_name in enumerate(pins[name]):
                index = f"[{bit}]" if width > 1 else ""
                if direction == "input":
                    pads.append(f"  {cell} \\{site_name} (.I(pad_{name}{index}), .O({name}{index}));")
                else:
                    pads.append(f"  {cell} \\{site_name} (.I({name}{index}), .O(pad_{name}{index}));")
            connections.append(f"    .{name} ({name})")
        elif name in clocks:
            if direction != "input":
                sys.exit(f"ring: clock {name} of {top} is not an input")
            header.append(f"  input  logic {name}")
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            header.append(f"  input  logic {vector}{name}")
            body.append(f"  logic {vector}port_{name};")
            registers[domains.get(name, default_clock)].append(f"    port_{name} <= {name};")
            connections.append(f"    .{name} (port_{name})")
        else:
            header.append(f"  output logic {vector}{name}")
            body.append(f"  logic {vector}unit_{name};")
            registers[domains.get(name, default_clock)].append(f"    {name} <= unit_{name};")
            connections.append(f"    .{name} (unit_{name})")

    for clock in clocks:
        if clock not in ports:
            sys.exit(f"ring: {top} has no clock port {clock}")

    parameters = ", ".join(f".{name}({value})" for name, value in spec["parameters"].items())
    lines = ["module ooc_ring (", ",\n".join(header), ");", ""]
    lines += body + [""]
    for clock, assignments in registers.items():
        if assignments:
            lines += [f"  always_ff @(posedge {clock}) begin"] + assignments + ["  end", ""]
    if pads:
        lines += pads + [""]
    lines += [f"  {top} {'#(' + parameters + ') ' if parameters else ''}unit (", ",\n".join(connections), "  );", "", "endmodule"]

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
