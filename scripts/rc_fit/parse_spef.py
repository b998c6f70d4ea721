#!/usr/bin/env python3
# Net totals of a SPEF (C in fF, R in ohm) and driver-to-sink resistance
# usage: parse_spef.py SPEF OUT_PREFIX
import heapq
import json
import sys
from collections import defaultdict

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*C_UNIT", "*R_UNIT"}

spef_file, prefix = sys.argv[1], sys.argv[2]
names = {}
cap_scale = res_scale = None


def fail(number, message):
    sys.exit("%s:%d: %s" % (spef_file, number, message))


# Escapes are dropped so that names match those of the database.
def resolve(token):
    if token.startswith("*"):
        index, _, pin = token[1:].partition(":")
        if index not in names:
            raise KeyError(token)
        token = names[index] + (":" + pin if pin else "")
    return token.replace("\\", "")


def driver_to_sinks(net):
    edges = defaultdict(list)
    for a, b, resistance in net["resistors"]:
        edges[a].append((b, resistance))
        edges[b].append((a, resistance))
    drivers = [node for node, is_driver in net["pins"] if is_driver]
    sinks = {}
    if len(drivers) == 1:
        distance = {drivers[0]: 0.0}
        heap = [(0.0, drivers[0])]
        while heap:
            here, node = heapq.heappop(heap)
            if here > distance[node]:
                continue
            for other, resistance in edges[node]:
                if other not in distance or here + resistance < distance[other]:
                    distance[other] = here + resistance
                    heapq.heappush(heap, (here + resistance, other))
        sinks = {node: distance.get(node) for node, is_driver in net["pins"] if not is_driver}
    return {"net": net["name"], "driver": drivers, "sinks": sinks}


nets_file = open(prefix + "_nets.tsv", "w")
nets_file.write("net\ttotal_ff\tground_ff\tcoupling_ff\tres_ohm\tresistors\n")
paths_file = open(prefix + "_paths.jsonl", "w")
section = None
net = None
count = 0
with open(spef_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]

        # header, name map and ports
        if net is None:
            if keyword == "*C_UNIT":
                cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif keyword == "*R_UNIT":
                res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
            elif keyword in HEADER:
                pass
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif section == "*NAME_MAP" and keyword[1:].isdigit() and len(fields) == 2:
                names[keyword[1:]] = fields[1]
            elif section == "*PORTS" and not keyword.startswith("*") and len(fields) == 2:
                pass
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(number, "net before the units")
                net = {"name": resolve(fields[1]), "total": float(fields[2]) * cap_scale, "ground": 0.0,
                       "coupling": 0.0, "res": 0.0, "pins": [], "resistors": []}
                section = None
            else:
                fail(number, "unexpected line: " + line.rstrip())
            continue

        # one net
        if keyword in ("*CONN", "*CAP", "*RES"):
            section = keyword
        elif keyword == "*END":
            nets_file.write("%s\t%.6f\t%.6f\t%.6f\t%.4f\t%d\n" % (net["name"], net["total"], net["ground"],
                            net["coupling"], net["res"], len(net["resistors"])))
            paths_file.write(json.dumps(driver_to_sinks(net)) + "\n")
            count += 1
            net = None
            section = None
        elif section == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
            # an instance output or a top-level input drives the net
            direction = fields[2]
            net["pins"].append((resolve(fields[1]), direction == ("O" if keyword == "*I" else "I")))
        elif section == "*CAP" and len(fields) == 3:
            net["ground"] += float(fields[2]) * cap_scale
        elif section == "*CAP" and len(fields) == 4:
            net["coupling"] += float(fields[3]) * cap_scale
        elif section == "*RES" and len(fields) == 4:
            resistance = float(fields[3]) * res_scale
            net["res"] += resistance
            net["resistors"].append((resolve(fields[1]), resolve(fields[2]), resistance))
        else:
            fail(number, "unexpected line in net %s: %s" % (net["name"], line.rstrip()))
if net is not None:
    sys.exit("%s: ends inside net %s" % (spef_file, net["name"]))
if count == 0:
    sys.exit("%s: no nets" % spef_file)
nets_file.close()
paths_file.close()
print("parse_spef: %d nets, %d mapped names, in %s" % (count, len(names), spef_file))
