#!/usr/bin/env python3
"""Sign-off power and area of rpe_top by instance class, as an RST list-table."""

import argparse
import math
import sys
import tomllib

CLASSES = [
    "clock buffer",
    "dummy load",
    "clock gate",
    "flop",
    "latch",
    "hold cell",
    "repair buffer",
    "macro",
    "physical",
    "logic",
]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_HEADER = ["instance", "cell", "class", "area_um2"]


class TableError(Exception):
    pass


def plain(name):
    # Sign-off writes names with the backslashes stripped, so both sides are
    # compared that way.
    return name.replace("\\", "")


def read_table(path, header, convert):
    rows = {}
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with stream:
        first = stream.readline().rstrip("\n").split("\t")
        if first != header:
            raise TableError(f"{path}: header is {first}, expected {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            name = plain(fields[0])
            try:
                value = convert(fields)
            except ValueError as error:
                raise TableError(f"{path}:{number}: {error}")
            if name in rows:
                raise TableError(f"{path}:{number}: {name} appears twice")
            rows[name] = (fields[1], value)
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def power_values(fields):
    # Internal power can come out a little below zero (Liberty tables of a
    # cell that is hardly switched), so only non-numbers are refused.
    values = [float(field) for field in fields[2:6]]
    if not all(math.isfinite(value) for value in values):
        raise ValueError(f"power {fields[2:6]} is not a set of finite numbers")
    return values


def class_values(fields):
    if fields[2] not in CLASSES:
        raise ValueError(f"unknown class '{fields[2]}'")
    area = float(fields[3])
    if area < 0.0:
        raise ValueError(f"negative area {fields[3]}")
    return fields[2], area


def compare(power, classes, power_path, class_path):
    problems = []
    for left, right, left_path, right_path in (
        (power, classes, power_path, class_path),
        (classes, power, class_path, power_path),
    ):
        missing = sorted(set(left) - set(right))
        if missing:
            shown = ", ".join(missing[:5])
            problems.append(f"{len(missing)} instances of {left_path} are missing from {right_path} ({shown})")
    cells = sorted(name for name in set(power) & set(classes) if power[name][0] != classes[name][0])
    if cells:
        name = cells[0]
        problems.append(f"{len(cells)} instances have another cell in each file "
                        f"({name}: {power[name][0]} against {classes[name][0]})")
    if problems:
        raise TableError("; ".join(problems))


def sums(power, classes):
    table = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    for name, (_, (class_name, area)) in classes.items():
        row = table[class_name]
        row[0] += 1
        row[1] += area
        for index, value in enumerate(power[name][1]):
            row[2 + index] += value * 1e3
    return table


def macro_figures(path, classes):
    # Sign-off adds power.macro_mw of the limits to each macro's own total,
    # because the fakeram views state next to no power of their own.
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise TableError(f"{path}: {error}")
    figures = limits.get("power", {}).get("macro_mw")
    if not isinstance(figures, dict) or not figures:
        raise TableError(f"{path}: no power.macro_mw table")
    count, total = 0, 0.0
    for master, milliwatts in figures.items():
        copies = [name for name, (cell, (class_name, _)) in classes.items() if cell == master and class_name == "macro"]
        if not copies or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise TableError(f"{path}: power.macro_mw names {master}, which must be a macro of the table with a power above zero")
        count += len(copies)
        total += len(copies) * milliwatts
    return count, total


def add(rows):
    total = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for row in rows:
        total = [a + b for a, b in zip(total, row)]
    return total


def list_table(table, title, figures):
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "   :widths: 24 12 14 12 12 12 12",
        "",
        "   * - Class",
        "     - Instances",
        "     - Area (um2)",
        "     - Internal (mW)",
        "     - Switching (mW)",
        "     - Leakage (mW)",
        "     - Total (mW)",
    ]

    def row(label, values):
        count, area, internal, switching, leakage, total = values
        lines.extend([
            f"   * - {label}",
            f"     - {count:,}",
            f"     - {area:,.1f}",
            f"     - {internal:.3f}",
            f"     - {switching:.3f}",
            f"     - {leakage:.3f}",
            f"     - {total:.3f}",
        ])

    for name in CLASSES:
        row(name, table[name])
    row("standard cells", add(table[name] for name in CLASSES if name != "macro"))
    total = add(table.values())
    if figures is not None:
        count, milliwatts = figures
        lines.extend([
            "   * - macro figure (power.macro_mw)",
            f"     - {count:,}",
            "     -",
            "     -",
            "     -",
            "     -",
            f"     - {milliwatts:.3f}",
        ])
        total[5] += milliwatts
    row("total", total)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="sign-off instances.tsv")
    parser.add_argument("classes", help="class table of scripts/cell_classes.tcl")
    parser.add_argument("--limits", help="sign-off limits, whose power.macro_mw is added to the macros")
    parser.add_argument("--title", default="Area and power by class")
    arguments = parser.parse_args()
    try:
        power = read_table(arguments.power, POWER_HEADER, power_values)
        classes = read_table(arguments.classes, CLASS_HEADER, class_values)
        compare(power, classes, arguments.power, arguments.classes)
        figures = macro_figures(arguments.limits, classes) if arguments.limits else None
    except TableError as error:
        print(f"power_classes: error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(list_table(sums(power, classes), arguments.title, figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
