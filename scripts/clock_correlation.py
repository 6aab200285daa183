#!/usr/bin/env python3
"""Clock-net slew at the typical corner three ways, from the net tables of scripts/clock_slew.tcl."""

import argparse
import re
import statistics
import sys

# Layer resistance in ohm per um, as the platform's setRC.tcl sets it
LAYER_OHM = {"M1": 70.4, "M2": 46.2, "M3": 36.3, "M4": 20.3, "M5": 19.3, "M6": 11.9, "M7": 12.5}


def fail(message):
    print(f"clock_correlation: error: {message}")
    sys.exit(2)


def read_nets(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["net", "driver", "master", "sinks", "worst_ps"]:
            fail(f"{path} is not a net table of clock_slew.tcl")
        nets = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            for key in header[3:]:
                if key != "worst_pin":
                    row[key] = float(row[key])
            nets[row["net"]] = row
    if not nets:
        fail(f"{path} lists no nets")
    return nets


def def_wires(path, names):
    """Routed length per layer and via count of each named net, in um."""
    wanted = {re.sub(r"([/\[\]])", r"\\\1", name): name for name in names}
    found = {}
    units = None
    current = None
    text = []
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = wanted.get(name)
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    found[current] = " ".join(text)
                    current = None
    if units is None:
        fail(f"{path} has no UNITS line")
    wires = {}
    for name in names:
        if name not in found:
            fail(f"net {name} is not in {path}")
        lengths = {}
        vias = 0
        body = found[name].split("+ ROUTED", 1)
        if len(body) < 2:
            fail(f"net {name} has no routing in {path}")
        for segment in re.split(r"\bNEW\b", body[1]):
            tokens = segment.replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if "RECT" in tokens:
                continue
            if re.search(r"\bVIA\w*", segment) and len(points) == 1:
                vias += 1
                continue
            x_last = y_last = None
            for x, y in points:
                x = float(x_last if x == "*" else x)
                y = float(y_last if y == "*" else y)
                if x_last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - x_last) + abs(y - y_last)) / units
                x_last, y_last = x, y
        wires[name] = (lengths, vias)
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="net table on placement parasitics")
    parser.add_argument("--global-route", required=True, help="net table on global routing parasitics")
    parser.add_argument("--routed", required=True, help="net table on the routed SPEF")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the wires of the worst nets")
    parser.add_argument("--limit", type=float, default=60.0)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    estimate = read_nets(args.estimate)
    global_route = read_nets(args.global_route)
    routed = read_nets(args.routed)
    common = [name for name in routed if name in estimate and name in global_route]
    if len(common) < 0.9 * len(routed):
        fail(f"only {len(common)} of {len(routed)} routed clock nets are in both other tables")
    print(f"clock nets: {len(routed)} routed, {len(estimate)} estimated, {len(global_route)} global routing, "
          f"{len(common)} in all three")

    # Ratios by the kind of the worst sink: a register or clock gate clock pin (leaf
    # nets, which sign-off judges) or a tree cell's input
    def kind(name):
        return "leaf" if routed[name]["worst_pin"].endswith("/CLK") else "tree"

    for label, table in (("placement", estimate), ("global routing", global_route)):
        for group in ("all", "leaf", "tree"):
            for floor in (0.0, 30.0, 40.0):
                names = [name for name in common if routed[name]["worst_ps"] >= floor
                         and table[name]["worst_ps"] > 0 and group in ("all", kind(name))]
                if not names:
                    continue
                ratios = [routed[name]["worst_ps"] / table[name]["worst_ps"] for name in names]
                differences = [routed[name]["worst_ps"] - table[name]["worst_ps"] for name in names]
                print(f"routed / {label}, {group} nets routed at {floor:.0f} ps or more: {len(names)} nets, "
                      f"ratio mean {statistics.mean(ratios):.3f}, sd {statistics.pstdev(ratios):.3f}, "
                      f"min {min(ratios):.3f}, max {max(ratios):.3f}; "
                      f"difference mean {statistics.mean(differences):+.1f} ps, max {max(differences):+.1f}")

    worst = sorted(common, key=lambda name: routed[name]["worst_ps"], reverse=True)[:args.show]
    print()
    print(f"{'routed':>7} {'grt':>7} {'place':>7} {'r/grt':>6} {'r/pl':>6} {'sinks':>5} {'box um':>11} "
          f"{'driver um':>9}  master  net")
    for name in worst:
        row = routed[name]
        box = f"{row['x_max'] - row['x_min']:.0f}x{row['y_max'] - row['y_min']:.0f}"
        x_center = (row["x_max"] + row["x_min"]) / 2
        y_center = (row["y_max"] + row["y_min"]) / 2
        offset = abs(row["driver_x"] - x_center) + abs(row["driver_y"] - y_center)
        print(f"{row['worst_ps']:7.1f} {global_route[name]['worst_ps']:7.1f} {estimate[name]['worst_ps']:7.1f} "
              f"{row['worst_ps'] / global_route[name]['worst_ps']:6.2f} {row['worst_ps'] / estimate[name]['worst_ps']:6.2f} "
              f"{int(row['sinks']):5d} {box:>11} {offset:9.1f}  {row['master'][:10]}  {name}")

    if args.def_file:
        over = [name for name in worst if routed[name]["worst_ps"] > args.limit] or worst[:1]
        print()
        for name, (lengths, vias) in def_wires(args.def_file, over).items():
            row = routed[name]
            half_perimeter = (max(row["x_max"], row["driver_x"]) - min(row["x_min"], row["driver_x"])
                              + max(row["y_max"], row["driver_y"]) - min(row["y_min"], row["driver_y"]))
            total = sum(lengths.values())
            ohms = sum(LAYER_OHM.get(layer, 0.0) * length for layer, length in lengths.items())
            layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
            print(f"{name}: routed {total:.1f} um against a half-perimeter of {half_perimeter:.1f} um "
                  f"({total / half_perimeter:.2f}), {vias} vias, wire {ohms:.0f} ohm; {layers}")
            print(f"  sinks x {row['x_min']:.1f} to {row['x_max']:.1f}, y {row['y_min']:.1f} to {row['y_max']:.1f}; "
                  f"driver {row['driver']} ({row['master']}) at {row['driver_x']:.1f}, {row['driver_y']:.1f}")


if __name__ == "__main__":
    main()
