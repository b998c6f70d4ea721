#!/usr/bin/env python3
"""Flops behind a kit clock gate become flops with an enable, on the gate's input clock.

The proofs run on one clock. The gate's test enable is dropped, since scan_en is 0 in
functional mode.
"""

import json
import sys

GATE_TYPE = "ICGx1_ASAP7_75t_L"

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))

for module in design["modules"].values():
    cells = module.get("cells", {})
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_TYPE}
    by_clock = {}
    for name, gate in gates.items():
        by_clock[tuple(gate["connections"]["GCLK"])] = gate["connections"]

    for name, cell in cells.items():
        if cell["type"] != "$dff":
            continue
        gate = by_clock.get(tuple(cell["connections"]["CLK"]))
        if gate is None:
            continue
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = gate["CLK"]
        cell["connections"]["EN"] = gate["ENA"]

    for name in gates:
        del cells[name]

    left = [name for name, cell in cells.items()
            if cell["type"] in ("$dff", "$dffe") and tuple(cell["connections"]["CLK"]) in by_clock]
    if left:
        sys.exit("flops still on a gated clock: " + ", ".join(left))

design["modules"].pop(GATE_TYPE, None)
json.dump(design, open(target, "w"), indent=1)
