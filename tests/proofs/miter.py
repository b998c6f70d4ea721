#!/usr/bin/env python3
"""Miter of the modules original and mutant: shared inputs, every output asserted equal.

Ports that match a --skip pattern are not compared. Each line of the invariant file is
asserted as well, with {original.PORT} and {mutant.PORT} naming a port of either copy, and
[*] in a line repeating it for every index.
"""

import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--skip", action="append", default=[])
parser.add_argument("--invariant")
arguments = parser.parse_args()

modules = json.load(open(arguments.design))["modules"]
ports = modules["original"]["ports"]
if ports.keys() != modules["mutant"]["ports"].keys():
    raise SystemExit("miter.py: original and mutant have different ports")

# [*] in a skip pattern matches any index, and every other character stands for itself
skip_patterns = [re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") for pattern in arguments.skip]

names = {}
lines = ["module miter ("]
inputs = [name for name, port in ports.items() if port["direction"] == "input"]
lines.append(",\n".join(f"  input [{len(ports[name]['bits']) - 1}:0] input_{index}"
                        for index, name in enumerate(inputs)))
lines.append(");")
lines.append("")

outputs = [name for name, port in ports.items() if port["direction"] == "output"]
for index, name in enumerate(outputs):
    width = len(ports[name]["bits"])
    names[name] = index
    lines.append(f"  wire [{width - 1}:0] original_{index};")
    lines.append(f"  wire [{width - 1}:0] mutant_{index};")
lines.append("")

for side in ("original", "mutant"):
    connections = [f"    .\\{name} (input_{index})" for index, name in enumerate(inputs)]
    connections += [f"    .\\{name} ({side}_{names[name]})" for name in outputs]
    lines.append(f"  {side} u_{side} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

lines.append("  always @(*) begin")
for name in outputs:
    if not any(re.fullmatch(pattern, name) for pattern in skip_patterns):
        lines.append(f"    assert (original_{names[name]} == mutant_{names[name]});")

if arguments.invariant:
    def port(match):
        return f"{match.group(1)}_{names[match.group(2)]}"

    # A line with [*] stands for every index at which all its ports exist
    def expand(text):
        if "[*]" not in text:
            return [text]
        found = []
        for index in range(256):
            line = text.replace("[*]", f"[{index}]")
            used = re.findall(r"\{(?:original|mutant)\.([^}]+)\}", line)
            if all(name in names for name in used):
                found.append(line)
        return found

    for text in open(arguments.invariant):
        if text.strip() and not text.lstrip().startswith("//"):
            for line in expand(text.strip()):
                lines.append("    " + re.sub(r"\{(original|mutant)\.([^}]+)\}", port, line))

lines.append("  end")
lines.append("")
lines.append("endmodule")
open(arguments.output, "w").write("\n".join(lines) + "\n")
