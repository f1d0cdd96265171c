"""Generates the net figures of the record of the wire RC correlation: the global-route estimate of each net against
sign-off's extraction, and the fit of per-layer capacitance and resistance.

usage: rc_correlation.py RUN_DIR EXTRACTED.spef ROUTED.def

RUN_DIR holds the SPEF files that tests/rc_correlation.tcl writes from the global-route database: est_before.spef
(the kit's setRC.tcl), est_after.spef (flow/scripts/layer_rc.tcl, when it exists) and the unit runs unit_m2m3.spef,
unit_m4m5.spef and unit_viam1.spef, in which one layer has 1 kohm/um or 1 pF/um and every other a negligible value, so
that their totals are the estimator's own length of a net on that layer and its number of vias.
"""

import math
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FIT_MIN_LENGTH = 300.0
REPORT_MIN_LENGTH = 100.0
SAMPLE_PER_LAYER = 100


def read_spef(path, connections=None):
    """Each net's total capacitance (pF) and the sum of its resistors (kohm). With a dictionary given, every pin's net
    and every net's driver are entered in it."""
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
    c_unit = r_unit = None
    nets = {}
    names = {}
    net = None
    in_map = in_res = False
    total_res = 0.0
    with open(path) as lines:
        for line in lines:
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, value = line.split()
                    names[key] = value.replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * c_unit, 0.0]
                total_res = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif connections is not None and net is not None and line.startswith(("*I ", "*P ")):
                fields = line.split()
                pin = fields[1]
                instance, _, port = pin.rpartition(":")
                pin = (names.get(instance, instance) + "/" + port) if instance else names.get(port, port)
                pin = pin.replace("\\", "")
                connections[pin] = net
                if (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I"):
                    connections["driver of " + net] = pin
            elif line.startswith("*END"):
                if net is None:
                    raise SystemExit(f"{path}: *END outside a net")
                nets[net][1] = total_res * r_unit
                net = None
                in_res = False
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                c_unit = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                r_unit = float(fields[1]) * units[fields[2].upper()]
            elif in_res and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}: unparsed resistor: {line.strip()}")
                total_res += float(fields[3])
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def read_def(path):
    """Each routed net's wire length per layer (um), its via count and its use."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    nets = {}
    scale = None
    in_nets = False
    name = None
    with open(path) as lines:
        for line in lines:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = {"use": "SIGNAL", "vias": 0, **{layer: 0.0 for layer in LAYERS}}
            if name is None:
                continue
            if "+ USE" in text:
                nets[name]["use"] = text.split("+ USE")[1].split()[0]
            for keyword in ("+ ROUTED", "NEW"):
                if keyword in text:
                    text = text.split(keyword, 1)[1]
                    break
            else:
                continue
            fields = text.split(None, 1)
            layer = fields[0]
            body = fields[1] if len(fields) > 1 else ""
            if "RECT" in body or "VIRTUAL" in body:
                continue
            x = y = None
            for match in point.finditer(body):
                new_x = x if match.group(1) == "*" else float(match.group(1))
                new_y = y if match.group(2) == "*" else float(match.group(2))
                if x is not None and layer in nets[name]:
                    nets[name][layer] += (abs(new_x - x) + abs(new_y - y)) / scale
                x, y = new_x, new_y
            tail = body.rsplit(")", 1)[-1].strip().rstrip(";").strip()
            if tail:
                nets[name]["vias"] += 1
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def read_limits(path):
    """Violators of a report_check_types report: (check, pin, limit, value), each pin once per check."""
    found = {}
    check = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text in ("max slew", "max capacitance"):
                check = text
            elif text.endswith("(VIOLATED)"):
                fields = text.split()
                if len(fields) != 5 or check is None:
                    raise SystemExit(f"{path}: unparsed line: {text}")
                found[(check, fields[0])] = (float(fields[1]), float(fields[2]))
    return [(check, pin, limit, value) for (check, pin), (limit, value) in found.items()]


def cell_kind(instance):
    """Which step made a cell, from the prefix of its name."""
    name = instance.rsplit("/", 1)[-1]
    for prefix, kind in (("hold", "hold buffer (repair_timing -hold)"), ("rebuffer", "setup buffer (repair_timing)"),
                         ("split", "setup buffer (repair_timing)"), ("place", "placement repair buffer"),
                         ("clkbuf", "clock tree"), ("wire", "repair_design buffer"), ("fanout", "repair_design buffer"),
                         ("max_", "repair_design buffer"),
                         ("load_slew", "repair_design buffer")):
        if name.startswith(prefix):
            return kind
    return "synthesized cell"


def routed_length(net):
    return sum(net[layer] for layer in LAYERS)


def fit(rows, targets):
    """Plain least squares, so that each net weighs with its own capacitance or resistance and the long nets lead."""
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows, dtype=float), numpy.array(targets, dtype=float), rcond=None)
    return solution


def error_stats(estimate, extracted):
    ratio = numpy.array(estimate) / numpy.array(extracted)
    return float(numpy.mean(ratio)), float(numpy.std(ratio)), float(numpy.min(ratio)), float(numpy.max(ratio))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    run_dir, extracted_path, def_path = sys.argv[1:]
    extracted = read_spef(extracted_path)
    routed = read_def(def_path)
    before = read_spef(os.path.join(run_dir, "est_before.spef"))
    after_path = os.path.join(run_dir, "est_after.spef")
    after = read_spef(after_path) if os.path.exists(after_path) else None
    unit_m2m3 = read_spef(os.path.join(run_dir, "unit_m2m3.spef"))
    unit_m4m5 = read_spef(os.path.join(run_dir, "unit_m4m5.spef"))
    unit_viam1 = read_spef(os.path.join(run_dir, "unit_viam1.spef"))

    # estimator's own lengths per layer and vias
    estimated = {}
    for net in before:
        if net not in unit_m2m3 or net not in unit_m4m5 or net not in unit_viam1:
            continue
        estimated[net] = {
            "Metal1": unit_viam1[net][0],
            "Metal2": unit_m2m3[net][1],
            "Metal3": unit_m2m3[net][0],
            "Metal4": unit_m4m5[net][1],
            "Metal5": unit_m4m5[net][0],
            "vias": unit_viam1[net][1],
        }

    common = [net for net in estimated if net in extracted and net in routed and extracted[net][0] > 0]
    print(f"nets: estimate {len(before)}, extraction {len(extracted)}, routed {len(routed)}, in all three {len(common)}")
    missing = [net for net in before if net not in extracted]
    print(f"estimated nets without extraction: {len(missing)} {' '.join(missing[:5])}")

    # sample
    signal = [net for net in common if routed[net]["use"] == "SIGNAL"]
    clock = [net for net in common if routed[net]["use"] == "CLOCK"]
    longest = sorted(signal, key=lambda net: -routed_length(routed[net]))[:20]
    sample = list(longest)
    for layer in LAYERS[1:]:
        candidates = [net for net in signal if routed_length(routed[net]) >= FIT_MIN_LENGTH]
        candidates.sort(key=lambda net: -routed[net][layer] / routed_length(routed[net]))
        candidates = candidates[: 4 * SAMPLE_PER_LAYER]
        candidates.sort(key=lambda net: routed_length(routed[net]))
        step = max(1, len(candidates) // SAMPLE_PER_LAYER)
        sample += [net for net in candidates[::step] if net not in sample][:SAMPLE_PER_LAYER]
    print(f"sample: {len(sample)} signal nets (20 longest, up to {SAMPLE_PER_LAYER} led by each of Metal2 to Metal5)")

    # capacitance and resistance fit
    # Metal1 carries no estimated length, so it keeps the kit's value
    cap_rows = [[estimated[net][layer] for layer in LAYERS[1:]] for net in sample]
    cap_fit = numpy.concatenate([[1e-10], fit(cap_rows, [extracted[net][0] for net in sample])])
    res_rows = [[estimated[net][layer] for layer in LAYERS[1:]] + [estimated[net]["vias"]] for net in sample]
    res_fit = fit(res_rows, [extracted[net][1] for net in sample])
    print("fit over the sample (pF/um, kohm/um, kohm per via):")
    for index, layer in enumerate(LAYERS):
        resistance = res_fit[index - 1] if index > 0 else float("nan")
        print(f"  {layer}: capacitance {cap_fit[index]:.5e} resistance {resistance:.5e}")
    print(f"  via: resistance {res_fit[-1]:.5e}")

    # layer shares of the sample
    print("layer shares of routed length, sample (routed / estimated):")
    routed_total = {layer: sum(routed[net][layer] for net in sample) for layer in LAYERS}
    estimated_total = {layer: sum(estimated[net][layer] for net in sample) for layer in LAYERS}
    routed_sum = sum(routed_total.values())
    estimated_sum = sum(estimated_total.values())
    for layer in LAYERS:
        print(f"  {layer}: {100 * routed_total[layer] / routed_sum:.1f}% / {100 * estimated_total[layer] / estimated_sum:.1f}%")
    print(f"  total length routed {routed_sum:.0f} um, estimated {estimated_sum:.0f} um")
    print(f"  vias routed {sum(routed[net]['vias'] for net in sample)}, estimated {sum(estimated[net]['vias'] for net in sample):.0f}")

    # correlation of populations
    populations = [("20 longest", longest), ("sample", sample),
                   (f"signal nets over {REPORT_MIN_LENGTH:.0f} um",
                    [net for net in signal if routed_length(routed[net]) >= REPORT_MIN_LENGTH]),
                   ("signal nets over 500 um", [net for net in signal if routed_length(routed[net]) >= 500.0]),
                   ("all signal nets", signal), ("clock nets", clock)]
    print("estimate / extraction, mean std min max (capacitance | resistance):")
    for label, nets in populations:
        if not nets:
            print(f"  {label}: none")
            continue
        fitted = {net: (float(numpy.dot(cap_fit, [estimated[net][layer] for layer in LAYERS])),
                        float(numpy.dot(res_fit, [estimated[net][layer] for layer in LAYERS[1:]] + [estimated[net]["vias"]])))
                  for net in nets}
        for tag, estimate in (("before", before), ("fit", fitted), ("after", after)):
            if estimate is None:
                continue
            cap = error_stats([estimate[net][0] for net in nets], [extracted[net][0] for net in nets])
            res = error_stats([estimate[net][1] for net in nets], [max(extracted[net][1], 1e-9) for net in nets])
            print(f"  {label} ({len(nets)}) {tag}: C {cap[0]:.3f} {cap[1]:.3f} {cap[2]:.3f} {cap[3]:.3f} | "
                  f"R {res[0]:.3f} {res[1]:.3f} {res[2]:.3f} {res[3]:.3f}")

    # clock nets against their extraction, per routed length
    if clock:
        length = sum(routed_length(routed[net]) for net in clock)
        print(f"clock nets: {len(clock)}, routed {length:.0f} um, extracted "
              f"{sum(extracted[net][0] for net in clock) / length:.5e} pF/um "
              f"{sum(extracted[net][1] for net in clock) / length:.5e} kohm/um over routed length")
        for layer in LAYERS:
            share = sum(routed[net][layer] for net in clock) / length
            print(f"  {layer}: {100 * share:.1f}%")
    signal_length = sum(routed_length(routed[net]) for net in signal)
    print(f"signal nets: routed {signal_length:.0f} um, extracted "
          f"{sum(extracted[net][0] for net in signal) / signal_length:.5e} pF/um "
          f"{sum(extracted[net][1] for net in signal) / signal_length:.5e} kohm/um over routed length")

    # Steiner estimate of placement, for set_wire_rc
    place_path = os.path.join(run_dir, "unit_place.spef")
    if os.path.exists(place_path):
        steiner = read_spef(place_path)
        for label, nets in (("clock", clock), ("signal", signal)):
            nets = [net for net in nets if net in steiner and steiner[net][0] > 0
                    and routed_length(routed[net]) >= REPORT_MIN_LENGTH]
            length = sum(steiner[net][0] for net in nets)
            print(f"{label} nets over {REPORT_MIN_LENGTH:.0f} um ({len(nets)}): extracted "
                  f"{sum(extracted[net][0] for net in nets) / length:.4e} pF/um "
                  f"{sum(extracted[net][1] for net in nets) / length:.4e} kohm/um of Steiner length, "
                  f"Steiner / routed {length / sum(routed_length(routed[net]) for net in nets):.3f}")
    else:
        print("no Steiner estimate")

    # table of the 20 longest
    print("20 longest signal nets:")
    print("net | routed um | M2 M3 M4 M5 % | C extracted fF | C before fF | C after fF | R extracted ohm | R before ohm | R after ohm")
    for net in longest:
        length = routed_length(routed[net])
        shares = " ".join(f"{100 * routed[net][layer] / length:.0f}" for layer in LAYERS[1:])
        after_cap = f"{1000 * after[net][0]:.1f}" if after else "-"
        after_res = f"{1000 * after[net][1]:.0f}" if after else "-"
        print(f"{net} | {length:.0f} | {shares} | {1000 * extracted[net][0]:.1f} | {1000 * before[net][0]:.1f} | "
              f"{after_cap} | {1000 * extracted[net][1]:.0f} | {1000 * before[net][1]:.0f} | {after_res}")
    # drivers over their limits
    connections = {}
    read_spef(extracted_path, connections)
    for label in ("before", "after", "extracted_grt", "extracted_final"):
        path = os.path.join(run_dir, f"limits_{label}.rpt")
        if not os.path.exists(path):
            print(f"limits {label}: no report")
            continue
        violators = read_limits(path)
        print(f"limits {label}: {sum(1 for v in violators if v[0] == 'max slew')} slew, "
              f"{sum(1 for v in violators if v[0] == 'max capacitance')} capacitance")
        kinds = {}
        for check, pin, limit, value in violators:
            net = connections.get(pin)
            if net is None:
                raise SystemExit(f"pin {pin} of {path} is not in the extraction")
            driver = connections.get("driver of " + net, pin)
            instance = driver.rsplit("/", 1)[0]
            kinds.setdefault((check, cell_kind(instance)), []).append((value / limit, pin, instance, value, limit))
        for (check, kind), entries in sorted(kinds.items()):
            entries.sort(reverse=True)
            worst = entries[0]
            print(f"  {check}, driver {kind}: {len(entries)} pins, worst {worst[1]} ({worst[2]}) "
                  f"{worst[3]:.3f} against {worst[4]:.3f} ({100 * (worst[0] - 1):.0f}% over), "
                  f"median {100 * (entries[len(entries) // 2][0] - 1):.0f}% over")
            if kind.startswith("hold"):
                for ratio, pin, instance, value, limit in entries:
                    print(f"    {pin} {value:.3f} / {limit:.3f} ({100 * (ratio - 1):.0f}% over)")

    if any(math.isnan(value) for value in list(cap_fit) + list(res_fit)):
        raise SystemExit("fit failed")


if __name__ == "__main__":
    main()
