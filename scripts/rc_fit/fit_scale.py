#!/usr/bin/env python3
# Wire and via resistance scales of the global-route estimate, fitted sink by sink
# usage: fit_scale.py FIT_DIR
import json
import sys

import numpy as np

fit_dir = sys.argv[1]


def sink_resistance(name):
    found = {}
    with open("%s/%s_paths.jsonl" % (fit_dir, name)) as handle:
        for line in handle:
            net = json.loads(line)
            for sink, resistance in net["sinks"].items():
                if resistance is not None:
                    found[(net["net"], sink)] = resistance
    return found


extracted = sink_resistance("extracted")
estimate = sink_resistance("estimate")
without_vias = sink_resistance("estimate_novia")
missing = [key for key in extracted if key not in estimate or key not in without_vias]
if missing:
    sys.exit("fit_scale: %d of %d extracted sinks have no estimate, %s first"
             % (len(missing), len(extracted), "/".join(missing[0])))

keys = list(extracted)
measured = np.array([extracted[key] for key in keys])
total = np.array([estimate[key] for key in keys])
wire = np.array([without_vias[key] for key in keys])
via = total - wire
print("fit_scale: %d sinks" % len(keys))
print("| extracted driver-to-sink R (ohm) | sinks | extracted/estimate | via share of estimate |")
for low, high in ((0, 250), (250, 500), (500, 1000), (1000, 2000), (2000, 4000), (4000, np.inf)):
    chosen = (measured >= low) & (measured < high)
    if chosen.any():
        print("| %g-%g | %d | %.3f | %.3f |" % (low, high, chosen.sum(), measured[chosen].sum() / total[chosen].sum(),
              via[chosen].sum() / total[chosen].sum()))

# sinks with extracted resistance
chosen = measured > 0
(wire_scale, via_scale), *_ = np.linalg.lstsq(np.vstack([wire[chosen], via[chosen]]).T, measured[chosen], rcond=None)
print("wire x%.3f, via x%.3f" % (wire_scale, via_scale))
with open(fit_dir + "/scale.json", "w") as handle:
    json.dump({"sinks": int(chosen.sum()), "wire": wire_scale, "via": via_scale}, handle, indent=1)
