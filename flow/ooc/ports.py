#!/usr/bin/env python3
"""LUT levels between the wrapper's port registers and the unit's own registers."""

import json
import sys
from collections import defaultdict, deque

# combinational cells, (inputs that add a level, inputs that add none)
COMBINATIONAL = {
    "LUT4": ({"A", "B", "C", "D"}, set()),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"}, {"CIN"}),
    "PFUMX": ({"ALUT", "BLUT", "C0"}, set()),
    "L6MUX21": ({"D0", "D1", "SD"}, set()),
    "DELAYG": (set(), {"A"}),
}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "IDDRX1F", "ODDRX1F", "TRELLIS_IO"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLKR", "CLKW", "SCLK", "WCK"}


def main():
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["ooc_ring"]

    ring_inputs = {}
    ring_outputs = {}
    for name, port in module["ports"].items():
        if name.startswith("pad_"):
            continue
        if port["direction"] == "output":
            for bit in port["bits"]:
                ring_outputs[bit] = name
        elif f"port_{name}" in module["netnames"]:
            for bit in module["netnames"][f"port_{name}"]["bits"]:
                ring_inputs[bit] = name

    driver = {}
    readers = defaultdict(list)
    starts = defaultdict(dict)
    ends = []
    ring_flops = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell["port_directions"]
        if kind in COMBINATIONAL:
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if directions[port] == "output":
                        driver[bit] = name
                    elif isinstance(bit, int):
                        readers[bit].append(name)
        elif kind in SEQUENTIAL or kind == "TRELLIS_DPR16X4":
            outputs = [bit for port, bits in cell["connections"].items()
                       if directions[port] == "output" for bit in bits if isinstance(bit, int)]
            is_ring = any(bit in ring_inputs for bit in outputs)
            is_ring_out = kind == "TRELLIS_FF" and any(bit in ring_outputs for bit in outputs)
            ring_flops += is_ring or is_ring_out
            if kind == "TRELLIS_DPR16X4":
                # the read address is combinational, the write side ends a path
                for bit in cell["connections"]["RAD"]:
                    if isinstance(bit, int):
                        readers[bit].append(name)
                for bit in cell["connections"]["DO"]:
                    driver[bit] = name
                for port in ("DI", "WAD", "WRE"):
                    ends += [(bit, None) for bit in cell["connections"][port] if isinstance(bit, int)]
                continue
            for bit in outputs:
                starts[bit] = {ring_inputs[bit]: 0} if bit in ring_inputs else {"": 0}
            target = ring_outputs.get(cell["connections"].get("Q", [None])[0]) if is_ring_out else None
            for port, bits in cell["connections"].items():
                if directions[port] == "input" and port not in CLOCK_PORTS:
                    ends += [(bit, target) for bit in bits if isinstance(bit, int)]
        elif kind not in ("$scopeinfo",):
            sys.exit(f"ports: no timing class for cell type {kind} ({name})")

    # longest level count per source, in topological order
    cells = module["cells"]
    pending = {}
    for name, cell in cells.items():
        if cell["type"] in COMBINATIONAL or cell["type"] == "TRELLIS_DPR16X4":
            inputs = [bit for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "input"
                      and (cell["type"] != "TRELLIS_DPR16X4" or port == "RAD")
                      for bit in bits if isinstance(bit, int) and bit in driver]
            pending[name] = len(inputs)
    ready = deque(name for name, count in pending.items() if count == 0)
    depth = defaultdict(dict, {bit: dict(sources) for bit, sources in starts.items()})
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        cell = cells[name]
        kind = cell["type"]
        levelled, free = COMBINATIONAL.get(kind, ({"RAD"}, set()))
        arrived = {}
        for port, bits in cell["connections"].items():
            if port not in levelled and port not in free:
                continue
            step = 1 if port in levelled else 0
            for bit in bits:
                for source, levels in depth.get(bit, {}).items():
                    if levels + step > arrived.get(source, -1):
                        arrived[source] = levels + step
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output" or (kind == "TRELLIS_DPR16X4" and port != "DO"):
                continue
            for bit in bits:
                depth[bit] = arrived
                for reader in readers.get(bit, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
    if done != len(pending):
        sys.exit(f"ports: combinational loop, {len(pending) - done} cells not levelled")

    inputs = defaultdict(int)
    outputs = defaultdict(int)
    through = defaultdict(int)
    for bit, target in ends:
        for source, levels in depth.get(bit, {}).items():
            if target is None and source:
                inputs[source] = max(inputs[source], levels)
            elif target is not None and not source:
                outputs[target] = max(outputs[target], levels)
            elif target is not None and source:
                through[(source, target)] = max(through[(source, target)], levels)

    print(f"ring flip-flops {ring_flops}")
    for name, levels in sorted(inputs.items(), key=lambda item: -item[1]):
        print(f"input {name} {levels}")
    for name, levels in sorted(outputs.items(), key=lambda item: -item[1]):
        print(f"output {name} {levels}")
    for (source, target), levels in sorted(through.items(), key=lambda item: -item[1]):
        print(f"through {source} {target} {levels}")


if __name__ == "__main__":
    main()
