#!/usr/bin/env python3
# Layer and via values fitted to the extraction's net totals
# usage: fit_layers.py FIT_DIR
import json
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

fit_dir = sys.argv[1]


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    if not rows or any(len(row) != len(header) for row in rows):
        sys.exit("%s: empty or ragged table" % path)
    return rows


# Values are rounded to 0.01 ohm and 0.0001 fF before use, and the scale fit and
# the written file rest on the rounded values. Strings in kit units keep them exact.
def res_to_kit(ohm):
    return float("%.2fE-03" % ohm)


def cap_to_kit(femtofarad):
    return float("%.4f" % femtofarad)


extracted = {row["net"]: row for row in read_table(fit_dir + "/extracted_nets.tsv")}
routed = read_table(fit_dir + "/routed_nets.tsv")
missing = [row["net"] for row in routed if row["net"].replace("\\", "") not in extracted]
if missing:
    sys.exit("fit_layers: %d routed nets are not in the extraction, %s first" % (len(missing), missing[0]))
print("fit_layers: %d routed nets, all in the extraction" % len(routed))


def net_group(sigtype):
    rows = [row for row in routed if row["sigtype"] == sigtype
            and sum(float(row[layer]) for layer in LAYERS) > 0]
    nets = [extracted[row["net"].replace("\\", "")] for row in rows]
    lengths = np.array([[float(row[layer]) for layer in LAYERS] for row in rows])
    vias = np.array([[float(row[cut]) for cut in CUTS] for row in rows])
    total_cap = np.array([float(net["total_ff"]) for net in nets])
    total_res = np.array([float(net["res_ohm"]) for net in nets])
    return lengths, vias, total_cap, total_res


# placement values
result = {}
for sigtype in ("SIGNAL", "CLOCK"):
    lengths, _, total_cap, total_res = net_group(sigtype)
    length = lengths.sum(1).sum()
    result[sigtype] = {
        "nets": len(lengths),
        "length_um": float(length),
        "res_per_um": res_to_kit(total_res.sum() / length),
        "cap_per_um": cap_to_kit(total_cap.sum() / length),
    }
    print("%s: %d nets, %.0f um routed, %.2f ohm/um and %.4f fF/um with vias folded in"
          % (sigtype, len(lengths), length, total_res.sum() / length, total_cap.sum() / length))

# layer values from the signal nets
lengths, vias, total_cap, total_res = net_group("SIGNAL")
cap_fit, *_ = np.linalg.lstsq(lengths, total_cap, rcond=None)
res_fit, *_ = np.linalg.lstsq(np.hstack([lengths, vias]), total_res, rcond=None)


def r_squared(measured, model):
    return 1 - ((measured - model) ** 2).sum() / ((measured - measured.mean()) ** 2).sum()


print("C fit: R^2 %.4f, total %+.2f%%" % (r_squared(total_cap, lengths @ cap_fit),
      100 * ((lengths @ cap_fit).sum() / total_cap.sum() - 1)))
print("R fit: R^2 %.4f" % r_squared(total_res, np.hstack([lengths, vias]) @ res_fit))
print("| layer | C (fF/um) | R (ohm/um) |")
for i, layer in enumerate(LAYERS):
    print("| %s | %.4f | %.2f |" % (layer, cap_fit[i], res_fit[i]))
print("| cut | R (ohm) | vias |")
for i, cut in enumerate(CUTS):
    print("| %s | %.2f | %d |" % (cut, res_fit[len(LAYERS) + i], vias[:, i].sum()))
result["layers"] = {layer: {"res": res_to_kit(res_fit[i]), "cap": cap_to_kit(cap_fit[i])}
                    for i, layer in enumerate(LAYERS)}
result["cuts"] = {cut: {"res": res_to_kit(res_fit[len(LAYERS) + i])} for i, cut in enumerate(CUTS)}

# check on the sampled driver-to-sink paths
extracted_paths = {}
with open(fit_dir + "/extracted_paths.jsonl") as handle:
    for line in handle:
        net = json.loads(line)
        extracted_paths[net["net"]] = net["sinks"]
bins = ((0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9))
sums = {span: [0, 0.0, 0.0] for span in bins}
with open(fit_dir + "/routed_paths.jsonl") as handle:
    for line in handle:
        net = json.loads(line)
        sinks = extracted_paths.get(net["net"].replace("\\", ""), {})
        for sink, figures in net["sinks"].items():
            measured = sinks.get(sink.replace("\\", ""))
            if figures is None or measured is None:
                continue
            model = sum(figures.get(layer, 0.0) * result["layers"][layer]["res"] for layer in LAYERS) \
                + sum(figures.get(cut, 0.0) * result["cuts"][cut]["res"] for cut in CUTS)
            length = sum(figures.get(layer, 0.0) for layer in LAYERS)
            for span in bins:
                if span[0] <= length < span[1]:
                    sums[span][0] += 1
                    sums[span][1] += measured
                    sums[span][2] += model * 1e3
print("| routed path (um) | sinks | driver-to-sink R, extracted/fitted |")
for span, (count, measured, model) in sums.items():
    if count:
        print("| %g-%g | %d | %.3f |" % (span[0], span[1], count, measured / model))

with open(fit_dir + "/layers.json", "w") as handle:
    json.dump(result, handle, indent=1)

# values for the global-route estimate session
with open(fit_dir + "/layers_fitted.tcl", "w") as handle:
    for layer, values in result["layers"].items():
        handle.write("set_layer_rc -layer %s -resistance %r -capacitance %r\n" % (layer, values["res"], values["cap"]))
    for cut, values in result["cuts"].items():
        handle.write("set_layer_rc -via %s -resistance %r\n" % (cut, values["res"]))
    for sigtype in ("SIGNAL", "CLOCK"):
        handle.write("set_wire_rc -%s -resistance %r -capacitance %r\n"
                     % (sigtype.lower(), result[sigtype]["res_per_um"], result[sigtype]["cap_per_um"]))
