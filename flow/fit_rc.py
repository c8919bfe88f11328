import argparse
import csv
import math
import re
import sys
from pathlib import Path

import numpy as np

LAYER_LIMIT = 0.05
PATH_LIMIT = 0.05
MIN_SHARE = 0.02
MIN_VIAS = 200
MIN_NET_UM = 5.0


def read_rc(path):
    layers, vias, wires = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) < 2:
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] in ("set_layer_rc", "set_wire_rc") else {}
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "clock" if "-clock" in words else "signal"
            flags = dict(zip(words[1:], words[2:]))
            if "-layer" in flags:
                wires[kind] = layers[flags["-layer"]]
            else:
                wires[kind] = (float(flags["-resistance"]), float(flags["-capacitance"]))
    return layers, vias, wires


def read_csv(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


def least_squares(matrix, target, weight):
    scaled = matrix * weight[:, None]
    values, _, rank, _ = np.linalg.lstsq(scaled, target * weight, rcond=None)
    if rank < matrix.shape[1]:
        raise SystemExit("fit_rc: the layer fit is singular; too few routed nets")
    residual = target * weight - scaled @ values
    dof = max(len(target) - matrix.shape[1], 1)
    covariance = (residual @ residual / dof) * np.linalg.inv(scaled.T @ scaled)
    return values, np.sqrt(np.diag(covariance))


def spread(predicted, measured):
    error = predicted / measured - 1
    return error.mean(), math.sqrt((error ** 2).mean()), (abs(error) <= 0.10).mean()


def main():
    parser = argparse.ArgumentParser()
    for name in ("nets", "estimated", "paths", "under-test", "platform", "rules", "database", "output", "report"):
        parser.add_argument("--" + name, required=True)
    args = parser.parse_args()

    rows = read_csv(args.nets)
    columns = [name for name in rows[0] if ":" in name]
    routing = [name.split(":")[0] for name in columns if name.endswith(":routing")]
    cuts = [name.split(":")[0] for name in columns if name.endswith(":cut")]
    lengths = np.array([[float(row[f"{name}:routing"]) for name in routing] for row in rows])
    counts = np.array([[float(row[f"{name}:cut"]) for name in cuts] for row in rows])
    res = np.array([float(row["res_kohm"]) for row in rows])
    cap = np.array([float(row["cap_pf"]) for row in rows])
    total = lengths.sum(axis=1)
    keep = (total >= MIN_NET_UM) & (cap > 0) & (res > 0)
    lengths, counts, res, cap, total = lengths[keep], counts[keep], res[keep], cap[keep], total[keep]
    if keep.sum() < 100:
        raise SystemExit(f"fit_rc: only {keep.sum()} routed nets of {MIN_NET_UM} um or more")

    tested_layers, tested_vias, tested_wires = read_rc(args.under_test)
    platform_layers, platform_vias, platform_wires = read_rc(args.platform)
    default_layers = {**platform_layers, **tested_layers}
    default_vias = {**platform_vias, **tested_vias}

    # Layers with little wire would be fitted to noise. They keep the values under test.
    share = lengths.sum(axis=0) / lengths.sum()
    fitted = [i for i, name in enumerate(routing) if share[i] >= MIN_SHARE]
    held = [i for i in range(len(routing)) if i not in fitted]
    via_fitted = [i for i, name in enumerate(cuts) if counts[:, i].sum() >= MIN_VIAS and name in default_vias]
    via_held = [i for i in range(len(cuts)) if i not in via_fitted]

    # Variance of a net's total grows with its length, so rows are weighted by 1/sqrt(length).
    weight = 1 / np.sqrt(total)
    held_cap = sum(lengths[:, i] * default_layers.get(routing[i], (0, 0))[1] for i in held)
    cap_values, cap_errors = least_squares(lengths[:, fitted], cap - held_cap, weight)
    held_res = sum(lengths[:, i] * default_layers.get(routing[i], (0, 0))[0] for i in held)
    held_res = held_res + sum(counts[:, i] * default_vias.get(cuts[i], 0) for i in via_held)
    matrix = np.hstack([lengths[:, fitted], counts[:, via_fitted]])
    res_values, res_errors = least_squares(matrix, res - held_res, weight)

    layers = dict(default_layers)
    errors = {}
    for k, i in enumerate(fitted):
        name = routing[i]
        layers[name] = (res_values[k], cap_values[k])
        errors[name] = (res_errors[k] / res_values[k], cap_errors[k] / cap_values[k])
    vias = dict(default_vias)
    for k, i in enumerate(via_fitted):
        vias[cuts[i]] = res_values[len(fitted) + k]

    predicted_cap = lengths @ np.array([layers.get(name, (0, 0))[1] for name in routing])
    predicted_res = lengths @ np.array([layers.get(name, (0, 0))[0] for name in routing]) \
        + counts @ np.array([vias.get(name, 0) for name in cuts])

    # wire values of the placement estimate, against the Steiner length of each net
    estimated = {row["net"]: row for row in read_csv(args.estimated)}
    wires = {}
    wire_notes = {}
    for kind in ("signal", "clock"):
        pairs = [(float(estimated[row["net"]]["steiner_um"]), float(row["res_kohm"]), float(row["cap_pf"]))
                 for row in rows if row["type"] == kind and row["net"] in estimated]
        pairs = np.array([pair for pair in pairs if pair[0] >= MIN_NET_UM and pair[2] > 0])
        if len(pairs) < 50:
            wire_notes[kind] = f"{len(pairs)} routed {kind} nets, too few to fit"
            continue
        steiner = pairs[:, 0:1]
        weight = 1 / np.sqrt(pairs[:, 0])
        wire_res, _ = least_squares(steiner, pairs[:, 1], weight)
        wire_cap, _ = least_squares(steiner, pairs[:, 2], weight)
        wires[kind] = (wire_res[0], wire_cap[0])
        predicted = steiner[:, 0] * wire_cap[0]
        mean, rms, within = spread(predicted, pairs[:, 2])
        wire_notes[kind] = f"{len(pairs)} nets, capacitance error mean {mean:+.1%}, rms {rms:.1%}"

    paths = read_csv(args.paths)
    faults = []
    lines = []
    lines.append(f"OpenRCX extraction of {args.database} with {Path(args.rules).name}")
    lines.append(f"{len(res)} routed nets of {MIN_NET_UM:g} um or more, {total.sum() / 1000:.1f} mm of wire")
    lines.append(f"values under test: {args.under_test}")
    lines.append("")
    lines.append("layer   share   fitted R     +-     fitted C     +-     under test R   dev     under test C   dev    platform R  platform C")
    for i, name in enumerate(routing):
        if name not in layers:
            continue
        fit_r, fit_c = layers[name]
        test_r, test_c = default_layers.get(name, (float("nan"), float("nan")))
        plat_r, plat_c = platform_layers.get(name, (float("nan"), float("nan")))
        if i in fitted:
            dev_r, dev_c = test_r / fit_r - 1, test_c / fit_c - 1
            error_r, error_c = errors[name]
            lines.append(f"{name:6s} {share[i]:6.1%}  {fit_r:10.4e} {error_r:5.1%}  {fit_c:10.4e} {error_c:5.1%}  "
                         f"{test_r:10.4e}  {dev_r:+6.1%}  {test_c:10.4e}  {dev_c:+6.1%}  {plat_r:10.4e}  {plat_c:10.4e}")
            for quantity, deviation in (("resistance", dev_r), ("capacitance", dev_c)):
                if not abs(deviation) <= LAYER_LIMIT:
                    faults.append(f"{name} {quantity} under test is {deviation:+.1%} from extraction, limit {LAYER_LIMIT:.0%}")
        else:
            lines.append(f"{name:6s} {share[i]:6.1%}  not fitted, too little wire; keeps {test_r:.4e} {test_c:.4e}")
    lines.append("")
    lines.append("via     count     fitted R   under test R   platform R")
    for i, name in enumerate(cuts):
        if name not in vias:
            continue
        state = f"{vias[name]:10.4e}" if i in via_fitted else "not fitted"
        lines.append(f"{name:6s} {int(counts[:, i].sum()):8d}   {state:>10s}   {default_vias.get(name, float('nan')):10.4e}   "
                     f"{platform_vias.get(name, float('nan')):10.4e}")
    lines.append("")
    mean, rms, within = spread(predicted_cap, cap)
    lines.append(f"net capacitance from fitted layers: error mean {mean:+.1%}, rms {rms:.1%}, {within:.0%} of nets within 10%")
    mean, rms, within = spread(predicted_res, res)
    lines.append(f"net resistance from fitted layers: error mean {mean:+.1%}, rms {rms:.1%}, {within:.0%} of nets within 10%")
    for kind in ("signal", "clock"):
        if kind in wires:
            test_r, test_c = tested_wires.get(kind, (float("nan"), float("nan")))
            lines.append(f"{kind} wire per Steiner um: fitted R {wires[kind][0]:.4e} C {wires[kind][1]:.4e}, "
                         f"under test R {test_r:.4e} C {test_c:.4e} ({wire_notes[kind]})")
        else:
            lines.append(f"{kind} wire: {wire_notes[kind]}")
    lines.append("")

    if not paths:
        faults.append("no setup path was compared")
    else:
        extracted = np.array([float(row["extracted_ns"]) for row in paths])
        estimate = np.array([float(row["estimated_ns"]) for row in paths])
        error = estimate / extracted - 1
        worst = int(np.argmax(abs(error)))
        lines.append(f"{len(paths)} worst setup paths, estimated data delay against extraction: "
                     f"worst {error[worst]:+.2%} ({paths[worst]['endpoint']}), mean {error.mean():+.2%}, "
                     f"mean magnitude {abs(error).mean():.2%}")
        lines.append(f"worst extracted slack {min(float(row['extracted_slack_ns']) for row in paths):.3f} ns")
        outside = int((abs(error) > PATH_LIMIT).sum())
        if outside:
            faults.append(f"{outside} of {len(paths)} paths differ by more than {PATH_LIMIT:.0%}, worst {error[worst]:+.2%}")
    lines.extend(f"FAIL: {fault}" for fault in faults)
    lines.append("fit_rc: " + ("limits broken" if faults else "every layer and path within limits"))

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")

    out = [f"# generated by flow/fit_rc.tcl and flow/fit_rc.py from the OpenRCX extraction of {args.database}",
           f"# with {Path(args.rules).name} over {len(res)} routed nets; do not edit",
           "# units: kohm and pF per um, kohm per cut"]
    for name in routing:
        if name in layers:
            out.append(f"set_layer_rc -layer {name} -resistance {layers[name][0]:.4e} -capacitance {layers[name][1]:.4e}")
    for name in cuts:
        if name in vias:
            out.append(f"set_layer_rc -via {name} -resistance {vias[name]:.4e}")
    for kind in ("signal", "clock"):
        if kind in wires:
            out.append(f"set_wire_rc -{kind} -resistance {wires[kind][0]:.4e} -capacitance {wires[kind][1]:.4e}")
        else:
            held_r, held_c = tested_wires.get(kind) or platform_wires[kind]
            out.append(f"set_wire_rc -{kind} -resistance {held_r:.4e} -capacitance {held_c:.4e}")
    Path(args.output).write_text("\n".join(out) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
