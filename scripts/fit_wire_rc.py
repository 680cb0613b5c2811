#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_nets(path):
    with open(path) as table:
        return list(csv.DictReader(table))


def columns(nets, names):
    return numpy.array([[float(net[name]) for name in names] for net in nets])


def platform_values(path):
    layers = {}
    wires = {}
    with open(path) as script:
        for line in script:
            found = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if found:
                kind, name, resistance, capacitance = found.groups()
                layers[name] = (float(resistance), float(capacitance) if capacitance else None)
            found = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if found:
                wires[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return layers, wires


def least_squares(x, y):
    coefficients = numpy.linalg.lstsq(x, y, rcond=None)[0]
    residual = y - x @ coefficients
    determination = 1.0 - (residual ** 2).sum() / ((y - y.mean()) ** 2).sum()
    return coefficients, determination


def main():
    parser = argparse.ArgumentParser(description="fit the wire RC to an extraction")
    parser.add_argument("nets", help="net table of scripts/wire_rc_nets.tcl")
    parser.add_argument("platform", help="the platform's setRC.tcl")
    arguments = parser.parse_args()

    nets = read_nets(arguments.nets)
    platform_layers, platform_wires = platform_values(arguments.platform)
    signal = [net for net in nets if net["type"] == "signal"]
    clock = [net for net in nets if net["type"] == "clock"]
    if not signal or not clock:
        sys.exit("fit_wire_rc: the table needs signal and clock nets")

    # per layer, on the routed wires of the signal nets
    # Resistance takes a term for each via layer, since the extracted
    # resistance includes the vias, and the estimate adds them apart.
    routed = columns(signal, ["route_" + name for name in LAYERS])
    vias = columns(signal, ["route_" + name for name in VIAS])
    capacitance = columns(signal, ["extracted_cap"])[:, 0]
    resistance = columns(signal, ["extracted_res"])[:, 0]
    layer_cap, layer_cap_fit = least_squares(routed, capacitance)
    layer_res, layer_res_fit = least_squares(numpy.hstack([routed, vias]), resistance)
    clock_routed = columns(clock, ["route_" + name for name in LAYERS])
    clock_cap, clock_cap_fit = least_squares(clock_routed, columns(clock, ["extracted_cap"])[:, 0])

    print(f"{len(signal)} signal and {len(clock)} clock nets")
    print(f"per layer: capacitance R2 {layer_cap_fit:.4f}, resistance R2 {layer_res_fit:.6f}, clock capacitance R2 {clock_cap_fit:.4f}")
    print()
    print("layer  signal_um  clock_um  res_fit  res_platform  cap_fit  cap_clock  cap_platform")
    for i, name in enumerate(LAYERS):
        platform_res, platform_cap = platform_layers[name]
        print(f"{name:5}  {routed[:, i].sum():9.0f}  {clock_routed[:, i].sum():8.0f}  {layer_res[i] * 1e-3:.4e}"
              f"  {platform_res:.4e}    {layer_cap[i]:.4e}  {clock_cap[i]:.4e}  {platform_cap:.4e}")
    print()
    print("via    count    res_fit   res_platform")
    for i, name in enumerate(VIAS):
        print(f"{name:5}  {vias[:, i].sum():7.0f}  {layer_res[len(LAYERS) + i] * 1e-3:.4e}  {platform_layers[name][0]:.4e}")

    # placement estimates, on the lengths of their Steiner trees
    # Signal nets fold the routing detours and every via into the per-um
    # figures, since the estimate has no other term for them. Clock nets get a
    # term for each pin, which is left out of the setting: the leaf vias add
    # resistance only in series with one sink, and folded in they would double
    # the resistance of the trunk wires that set the tree's delay.
    wire_values = {}
    print()
    print("nets    direction  steiner_um  res_fit  cap_fit  res_platform  cap_platform  res_R2  cap_R2")
    for kind, group in (("signal", signal), ("clock", clock)):
        steiner = columns(group, ["steiner_h", "steiner_v"])
        if kind == "clock":
            steiner = numpy.hstack([steiner, columns(group, ["pins"])])
        group_cap, cap_fit = least_squares(steiner, columns(group, ["extracted_cap"])[:, 0])
        group_res, res_fit = least_squares(steiner, columns(group, ["extracted_res"])[:, 0])
        wire_values[kind] = (group_res[:2] * 1e-3, group_cap[:2])
        platform_res, platform_cap = platform_wires[kind]
        for i, direction in enumerate(("h", "v")):
            print(f"{kind:6}  {direction:9}  {steiner[:, i].sum():10.0f}  {group_res[i] * 1e-3:.4e}  {group_cap[i]:.4e}"
                  f"  {platform_res:.4e}    {platform_cap:.4e}    {res_fit:.3f}   {cap_fit:.3f}")
        if kind == "clock":
            print(f"clock   pin        {steiner[:, 2].sum():10.0f}  {group_res[2] * 1e-3:.4e}  {group_cap[2]:.4e}")

    print()
    print("# setup.tcl")
    for i, name in enumerate(LAYERS):
        print(f"set_layer_rc -layer {name} -resistance {layer_res[i] * 1e-3:.4e} -capacitance {layer_cap[i]:.4e}")
    for i, name in enumerate(VIAS):
        print(f"set_layer_rc -via {name} -resistance {layer_res[len(LAYERS) + i] * 1e-3:.4e}")
    for kind, (group_res, group_cap) in wire_values.items():
        print(f"set_wire_rc -{kind} -h_resistance {group_res[0]:.4e} -v_resistance {group_res[1]:.4e}"
              f" -h_capacitance {group_cap[0]:.4e} -v_capacitance {group_cap[1]:.4e}")


if __name__ == "__main__":
    main()
