#!/usr/bin/env python3
"""Flops whose clock runs while their output stays still, from sign-off's power run."""

import argparse
import collections
import re
import sys

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_HZ = 800e6


def fail(message):
    print(f"idle_flops: error: {message}")
    sys.exit(2)


def read_activity(path):
    toggles = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read {line[:80]}")
            name = match.group(1).replace("\\", "")
            if name.endswith(".QN"):
                toggles[name[:-3]] = float(match.group(2))
    if not toggles:
        fail(f"{path}: no flop outputs")
    return toggles


def group_name(instance):
    # Bit and stream indices folded, so that one register is one row
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--rate", type=float, default=0.001, help="output toggles per clock cycle at most")
    parser.add_argument("--clocked", type=float, default=0.5, help="internal power in uW at least")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    toggles = read_activity(args.activity)
    flops = 0
    internal = 0.0
    idle = collections.Counter()
    idle_power = collections.Counter()
    with open(args.instances) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{args.instances}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                fail(f"{args.instances}:{number}: short line")
            instance, cell = fields[0], fields[1]
            if not cell.startswith(("SDFH", "DFF")):
                continue
            key = instance.replace("/", ".")
            if key not in toggles:
                fail(f"{args.instances}:{number}: no activity for {instance}")
            power = float(fields[2])
            flops += 1
            internal += power
            if power * 1e6 >= args.clocked and toggles[key] / CLOCK_HZ <= args.rate:
                idle[group_name(instance)] += 1
                idle_power[group_name(instance)] += power

    count = sum(idle.values())
    print(f"flops {flops}, internal power {internal * 1e3:.3f} mW")
    print(f"clocked flops (at least {args.clocked} uW) whose output toggles in at most {args.rate:g} of the cycles: "
          f"{count}, {sum(idle_power.values()) * 1e3:.3f} mW")
    for name, number in idle.most_common(args.rows):
        print(f"  {name:<56} {number:6d} {idle_power[name] * 1e3:7.3f} mW")


if __name__ == "__main__":
    main()
