#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

# Per-cut resistance (ohm) that sign-off gives the cut layers before extraction
SIGNOFF_CUTS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}

# Below this share of the wire or of the cuts a layer is not fitted
LEAST_SHARE = 0.002


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        layer = None
        layers = []
        cuts = 0
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name, layers, cuts, layer = words[1], [], 0, None
                elif name and words[0] == "LAYER":
                    layer = words[1]
                    layers.append(layer)
                elif name and words[0] == "RECT" and layer and layer.startswith("V"):
                    cuts += 1
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    vias[name] = via_entry(name, layers, cuts)
                    name = None
    return vias


def via_entry(name, layers, cuts):
    metals = sorted(layer for layer in layers if not re.fullmatch(r"V\d", layer))
    cut = [layer for layer in layers if re.fullmatch(r"V\d", layer)]
    if len(metals) != 2 or len(cut) != 1 or cuts < 1:
        raise ValueError(f"via {name}: cannot tell its layers ({layers}, {cuts} cuts)")
    return {"bottom": metals[0], "top": metals[1], "cut": cut[0], "cuts": cuts}


def statements(lines):
    words = []
    for line in lines:
        # END lines close a section without a semicolon
        if not words and line.startswith("END "):
            yield line.split()
            continue
        if ";" not in line:
            words.extend(line.split())
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise ValueError("DEF: statement without its closing semicolon")


def read_def_vias(words, vias):
    # "- name + VIARULE r + CUTSIZE .. + LAYERS M1 V1 M2 .. + ROWCOL 1 27" or RECTs per layer
    name = words[1]
    layers = []
    cuts = 0
    if "LAYERS" in words:
        where = words.index("LAYERS")
        layers = words[where + 1:where + 4]
        cuts = 1
        if "ROWCOL" in words:
            where = words.index("ROWCOL")
            cuts = int(words[where + 1]) * int(words[where + 2])
    else:
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layer = words[index + 1]
                layers.append(layer)
                if layer.startswith("V"):
                    cuts += 1
        layers = sorted(set(layers))
    vias[name] = via_entry(name, layers, cuts)


def route_net(words, vias):
    """Routed length per metal layer (um, DEF units for now) and cuts per via."""
    lengths = collections.Counter()
    cuts = collections.Counter()
    inverse = collections.Counter()
    use = "SIGNAL"
    rule = None
    index = 2
    routing = False
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if keyword == "USE":
                use = words[index + 2]
            elif keyword == "NONDEFAULTRULE":
                rule = words[index + 2]
            index += 2
            if routing:
                layer = words[index]
                last = None
                index += 1
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in vias:
            via = vias[word]
            cuts[via["cut"]] += via["cuts"]
            inverse[via["cut"]] += 1.0 / via["cuts"]
            layer = via["top"] if layer == via["bottom"] else via["bottom"]
            index += 1
        else:
            raise ValueError(f"DEF net {words[1]}: unknown routing word {word}")
    return lengths, cuts, inverse, use, rule


def read_def(path, vias):
    nets = {}
    units = None
    section = None
    with open(path) as text:
        for words in statements(text):
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = int(words[3])
            elif head in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and section is None:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and head == "-":
                read_def_vias(words, vias)
            elif section == "NETS" and head == "-":
                lengths, cuts, inverse, use, rule = route_net(words, vias)
                name = words[1].replace("\\", "")
                nets[name] = {"lengths": lengths, "cuts": cuts, "inverse": inverse, "use": use, "rule": rule}
    if units is None or not nets:
        raise ValueError(f"{path}: no UNITS or no NETS section")
    for net in nets.values():
        net["lengths"] = {layer: value / units for layer, value in net["lengths"].items()}
    return nets


def read_spef(path):
    names = {}
    totals = {}
    scale = {"PF": 1e3, "FF": 1.0}
    resistance_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    section = None
    name = None
    with open(path) as text:
        for line in text:
            if not line.strip():
                continue
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_unit = float(words[1]) * resistance_scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS") \
                    and not line.startswith("*D_NET"):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                totals[name] = [float(words[2]) * cap_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                totals[name][1] += float(line.split()[3]) * res_unit
            elif section == "map" and line.startswith("*"):
                section = None
    if cap_unit is None or res_unit is None or not totals:
        raise ValueError(f"{path}: no units or no nets")
    return totals


def routed_via_ohms(routed, names):
    return numpy.array([sum(SIGNOFF_CUTS[cut] * count for cut, count in routed[name]["inverse"].items())
                        for name in names])


def least_squares(columns, target, weights):
    matrix = numpy.array(columns) * weights[:, None]
    values, _, rank, _ = numpy.linalg.lstsq(matrix, target * weights, rcond=None)
    if rank < matrix.shape[1]:
        raise ValueError(f"the fit is rank deficient ({rank} of {matrix.shape[1]})")
    return values


def spread(predicted, target):
    error = (predicted - target) / target
    return numpy.percentile(error, 50) * 100, numpy.percentile(numpy.abs(error), 90) * 100


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC of the global-route estimate to extraction")
    parser.add_argument("--probe", required=True, help="folder of unit estimates, one SPEF per layer and cut")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same run's final layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--platform", required=True, help="the platform's own RC file, for layers left unfitted")
    parser.add_argument("--run", required=True, help="name of the run that the routes and extraction come from")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-output", required=True, help="layer values fitted on the clock nets alone")
    arguments = parser.parse_args()

    routed = read_def(arguments.def_path, read_lef_vias(arguments.lef))
    extracted = read_spef(arguments.spef)
    units = {name: read_spef(f"{arguments.probe}/{name}.spef") for name in METALS + CUTS}

    # SAMPLE
    # Nets under a non-default rule (the clock trunks at twice the spacing)
    # couple less than the rest and are left out.
    names = []
    for name, net in routed.items():
        if net["use"] not in ("SIGNAL", "CLOCK") or net["rule"]:
            continue
        if name not in extracted or any(name not in units[probe] for probe in units):
            continue
        if extracted[name][0] > 0 and extracted[name][1] > 0:
            names.append(name)
    routed_nets = sum(1 for net in routed.values() if net["use"] in ("SIGNAL", "CLOCK") and not net["rule"])
    print(f"fit: {len(names)} of {routed_nets} routed nets have an extracted and an estimated value")
    if len(names) < 0.99 * routed_nets:
        sys.exit("fit: the estimates and the extraction do not come from the same netlist")

    # Each unit estimate holds one layer at 1 kohm/um and 1 fF/um, or one cut
    # at 1 kohm, so its capacitance in fF and resistance in kohm are the
    # net's lengths and cut counts as the global-route estimate sees them.
    length_c = numpy.array([[units[layer][name][0] for layer in METALS] for name in names])
    length_r = numpy.array([[units[layer][name][1] / 1000 for layer in METALS] for name in names])
    cuts = numpy.array([[units[cut][name][1] / 1000 for cut in CUTS] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    routed_length = numpy.array([[routed[name]["lengths"].get(layer, 0.0) for layer in METALS] for name in names])

    share = length_c.sum(axis=0) / length_c.sum()
    fitted = [index for index, layer in enumerate(METALS) if share[index] >= LEAST_SHARE]
    for index, layer in enumerate(METALS):
        print(f"fit: {layer} {length_c[:, index].sum() / 1000:7.1f} mm at global route, "
              f"{routed_length[:, index].sum() / 1000:7.1f} mm routed")
    print(f"fit: {cuts.sum():.0f} cuts at global route")

    # FIT
    # Each net weighs by its absolute error in fF and ohm. Weighed by relative
    # error, the many short nets set the values and nets over 80 um came out
    # 12% low, which left long nets on small drivers after repair.
    via_ohms = cuts @ numpy.array([SIGNOFF_CUTS[cut] for cut in CUTS])
    even = numpy.ones(len(names))
    cap = dict.fromkeys(METALS)
    res = dict.fromkeys(METALS)
    values = least_squares(length_c[:, fitted], capacitance, even)
    cap.update({METALS[index]: value for index, value in zip(fitted, values)})
    values = least_squares(length_r[:, fitted], resistance - via_ohms, even)
    res.update({METALS[index]: value for index, value in zip(fitted, values)})

    platform = {}
    with open(arguments.platform) as text:
        for line in text:
            found = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                platform[found[1]] = (float(found[2]) * 1000, float(found[3]))
    kept = [layer for layer in METALS if cap[layer] is None]
    for layer in kept:
        res[layer], cap[layer] = platform[layer]
    if any(res[METALS[index]] <= 0 or cap[METALS[index]] <= 0 for index in fitted):
        sys.exit("fit: a fitted value is not positive")

    # CHECKS OF THE FIT
    # The cuts fitted freely tell whether sign-off's values stand. A plain
    # fit on the routed lengths gives the layers' own values.
    used = [index for index in range(len(CUTS)) if cuts[:, index].sum() >= LEAST_SHARE * cuts.sum()]
    both = numpy.hstack([length_r[:, fitted], cuts[:, used]])
    free = least_squares(both, resistance, even)[len(fitted):]
    print("fit: cuts fitted freely (ohm): " + " ".join(f"{CUTS[index]} {value:.1f}" for index, value in zip(used, free)))
    own_cap = least_squares(routed_length[:, fitted], capacitance, even)
    own_res = least_squares(routed_length[:, fitted], resistance - routed_via_ohms(routed, names), even)
    own = {METALS[index]: (r, c) for index, r, c in zip(fitted, own_res, own_cap)}

    values_c = numpy.array([cap[layer] for layer in METALS])
    values_r = numpy.array([res[layer] for layer in METALS])
    platform_c = numpy.array([platform[layer][1] for layer in METALS])
    platform_r = numpy.array([platform[layer][0] for layer in METALS])
    for name, c, r in (("fitted", values_c, values_r), ("platform", platform_c, platform_r)):
        c_median, c_p90 = spread(length_c @ c, capacitance)
        r_median, r_p90 = spread(length_r @ r + via_ohms, resistance)
        print(f"fit: {name:8s} estimate against extraction: capacitance {c_median:+.1f}% at the median, "
              f"{c_p90:.1f}% p90; resistance {r_median:+.1f}% median, {r_p90:.1f}% p90")
    # Short nets are estimated high, so the long ones are the ones to watch
    edges = [0, 10, 40, 80, 160, float("inf")]
    total = length_c.sum(axis=1)
    print("fit: capacitance estimate over extraction by global-route length (um): "
          + " ".join(f"{low:.0f}+" for low in edges[:-1]))
    for name, c in (("fitted", values_c), ("platform", platform_c)):
        ratios = []
        for low, high in zip(edges, edges[1:]):
            chosen = (total >= low) & (total < high)
            ratios.append(f"{(length_c[chosen] @ c).sum() / capacitance[chosen].sum():.2f}")
        print(f"fit: {name:8s} " + " ".join(ratios))
    print("fit: layer  fitted ohm/um fF/um   routed ohm/um fF/um   platform ohm/um fF/um")
    for layer in METALS:
        mine = own.get(layer, (float("nan"), float("nan")))
        print(f"fit: {layer}     {res[layer]:8.1f} {cap[layer]:7.4f}   {mine[0]:8.1f} {mine[1]:7.4f}   "
              f"{platform[layer][0]:8.1f} {platform[layer][1]:7.4f}")

    # WIRES BEFORE ROUTING
    # Placement estimates take the layers in the shares that the global
    # routes give signal and clock nets.
    signal = numpy.zeros(len(METALS))
    clock = numpy.zeros(len(METALS))
    for row, name in zip(length_c, names):
        if routed[name]["use"] == "CLOCK":
            clock += row
        else:
            signal += row

    def average(lengths):
        return (lengths @ values_r) / lengths.sum(), (lengths @ values_c) / lengths.sum()

    signal_rc = average(signal)
    clock_rc = average(clock)

    ratio = {layer: length_c[:, index].sum() / max(routed_length[:, index].sum(), 1e-9)
             for index, layer in enumerate(METALS)}
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by make layer-rc from the routes of {arguments.run} and their slow-corner extraction\n")
        out.write("\n# METAL (kohm/um, fF/um)\n")
        for layer in METALS:
            if layer in kept:
                out.write(f"# Global routes never use {layer}, so the platform's values stay\n")
            elif cap[layer] < 0.85 * own[layer][1] and ratio[layer] > 1.15:
                out.write(f"# Global routes on {layer} run {100 * (ratio[layer] - 1):.0f}% longer than the detailed routes\n")
            elif res[layer] > 1.15 * own[layer][0]:
                out.write(f"# {layer} also takes up upper cuts that global routes leave out\n")
            out.write(f"set_layer_rc -layer {layer} -resistance {res[layer] / 1000:.5e} -capacitance {cap[layer]:.5e}\n")
        out.write("\n# WIRES BEFORE ROUTING\n")
        out.write(f"set_wire_rc -signal -resistance {signal_rc[0] / 1000:.5e} -capacitance {signal_rc[1]:.5e}\n")
        out.write(f"set_wire_rc -clock -resistance {clock_rc[0] / 1000:.5e} -capacitance {clock_rc[1]:.5e}\n")
        out.write("\n# CUTS (kohm)\n")
        for cut in CUTS + ["V8"]:
            if cut == "V8":
                out.write("# V8 joins the grid layers only\n")
            out.write(f"set_layer_rc -via {cut} -resistance {SIGNOFF_CUTS[cut] / 1000:.3e}\n")
    print(f"fit: wrote {arguments.output}")

    # CLOCK NETS
    # The trunks keep twice the spacing, and the global routes take them
    # lower than the detailed routes do, so every clock net is fitted apart.
    clocks = [name for name, net in routed.items() if net["use"] == "CLOCK"
              and name in extracted and all(name in units[probe] for probe in units)
              and extracted[name][0] > 0 and extracted[name][1] > 0]
    if not clocks:
        sys.exit("fit: no routed clock net has an extracted and an estimated value")
    clock_c = numpy.array([[units[layer][name][0] for layer in METALS] for name in clocks])
    clock_r = numpy.array([[units[layer][name][1] / 1000 for layer in METALS] for name in clocks])
    clock_cuts = numpy.array([[units[cut][name][1] / 1000 for cut in CUTS] for name in clocks])
    clock_via_ohms = clock_cuts @ numpy.array([SIGNOFF_CUTS[cut] for cut in CUTS])
    clock_capacitance = numpy.array([extracted[name][0] for name in clocks])
    clock_resistance = numpy.array([extracted[name][1] for name in clocks])
    clock_share = clock_c.sum(axis=0) / clock_c.sum()
    clock_fitted = [index for index, layer in enumerate(METALS) if clock_share[index] >= LEAST_SHARE]
    clock_cap = dict(cap)
    clock_res = dict(res)
    clock_weights = numpy.ones(len(clocks))
    values = least_squares(clock_c[:, clock_fitted], clock_capacitance, clock_weights)
    clock_cap.update({METALS[index]: value for index, value in zip(clock_fitted, values)})
    values = least_squares(clock_r[:, clock_fitted], clock_resistance - clock_via_ohms, clock_weights)
    clock_res.update({METALS[index]: value for index, value in zip(clock_fitted, values)})
    if any(clock_res[METALS[index]] <= 0 or clock_cap[METALS[index]] <= 0 for index in clock_fitted):
        sys.exit("fit: a fitted clock value is not positive")
    trunk = numpy.array([bool(routed[name]["rule"]) for name in clocks])
    for label, chosen in (("trunks", trunk), ("leaves", ~trunk)):
        for name, c, r in (("signal", values_c, values_r),
                           ("clock", numpy.array([clock_cap[layer] for layer in METALS]),
                            numpy.array([clock_res[layer] for layer in METALS]))):
            print(f"fit: clock {label}, {name} values, estimate over extraction: capacitance "
                  f"{(clock_c[chosen] @ c).sum() / clock_capacitance[chosen].sum():.3f}, resistance "
                  f"{(clock_r[chosen] @ r + clock_via_ohms[chosen]).sum() / clock_resistance[chosen].sum():.3f}")
    clock_values_r = numpy.array([clock_res[layer] for layer in METALS])
    clock_values_c = numpy.array([clock_cap[layer] for layer in METALS])
    clock_wire = ((clock_c.sum(axis=0) @ clock_values_r) / clock_c.sum(), (clock_c.sum(axis=0) @ clock_values_c) / clock_c.sum())
    with open(arguments.clock_output, "w") as out:
        out.write(f"# Generated by make layer-rc from the clock nets of {arguments.run} and their slow-corner extraction\n")
        out.write("\n# METAL (kohm/um, fF/um)\n")
        for layer in METALS:
            if layer not in [METALS[index] for index in clock_fitted]:
                out.write(f"# Global routes of clock nets never use {layer}, so the signal values stay\n")
            out.write(f"set_layer_rc -layer {layer} -resistance {clock_res[layer] / 1000:.5e} -capacitance {clock_cap[layer]:.5e}\n")
        out.write("\n# CLOCK WIRES BEFORE ROUTING\n")
        out.write("# The layer values above in the layer shares of the clock nets' global routes\n")
        out.write(f"set_wire_rc -clock -resistance {clock_wire[0] / 1000:.5e} -capacitance {clock_wire[1]:.5e}\n")
    print(f"fit: {len(clocks)} clock nets, wrote {arguments.clock_output}")


if __name__ == "__main__":
    main()
