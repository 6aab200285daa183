#!/usr/bin/env python3
"""Approved cell list for rpe_top, written from the installed ASAP7 Liberty files."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")


def fail(message):
    print(f"cell_list: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def parse_library(path):
    """Return {cell: {"inputs": n, "sequential": bool, "functions": [...]}} for one file."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        group = re.match(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{", stripped)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            if kind == "cell" and len(stack) == 1:
                cell = name
                if cell in cells:
                    fail(f"{path.name}:{number}: cell {cell} defined twice")
                cells[cell] = {"inputs": 0, "sequential": False, "functions": []}
            elif cell and kind in SEQUENTIAL_GROUPS and len(stack) == 2:
                cells[cell]["sequential"] = True
            stack.append({"kind": kind, "direction": None})
        elif cell and stack:
            top = stack[-1]
            if len(stack) == 2 and re.match(r"clock_gating_integrated_cell\s*:", stripped):
                cells[cell]["sequential"] = True
            direction = re.match(r"direction\s*:\s*(\w+)", stripped)
            if direction and top["kind"] in ("pin", "bus", "bundle"):
                top["direction"] = direction.group(1)
            function = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if function and top["kind"] == "pin":
                cells[cell]["functions"].append(function.group(1))
        closing = stripped.count("}") - (stripped.count("{") - (1 if group else 0))
        for _ in range(closing):
            if not stack:
                fail(f"{path.name}:{number}: unbalanced braces")
            top = stack.pop()
            if cell and top["kind"] == "pin":
                direction = top["direction"]
                if direction is None and stack and stack[-1]["kind"] in ("bus", "bundle"):
                    direction = stack[-1]["direction"]
                if direction == "input":
                    cells[cell]["inputs"] += 1
            if len(stack) < 2:
                cell = None
    if stack:
        fail(f"{path.name}: unbalanced braces at end of file")
    if not cells:
        fail(f"{path.name}: no cells found")
    return cells


def cell_vt(name):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", name)
    if not match:
        fail(f"cannot tell the threshold voltage of {name}")
    return VT_SUFFIX[match.group(1)]


def base_name(name):
    return re.sub(r"x\d*p?\d*[A-Za-z]*_ASAP7_75t_\w+$", "", name)


def is_and_or_invert(name):
    base = base_name(name)
    return bool(re.fullmatch(r"(AOI|OAI)\d+", base) or re.fullmatch(r"([AO]\d+)+I", base))


def evaluate(function, value):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b(?!not\b|and\b|or\b)[A-Za-z]\w*\b", str(value), expression)
    return bool(eval(expression, {"__builtins__": {}}))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(flow_home) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--out", type=Path, default=Path("build/celllist"))
    args = parser.parse_args()

    files = sorted(args.lib_dir.glob("asap7sc7p5t_*.lib*"))
    if not files:
        fail(f"no standard cell Liberty files in {args.lib_dir}")

    # Cells of every corner and Vt
    cells = {}
    for path in files:
        file_vt = re.search(r"_(LVT|RVT|SLVT|SRAM)_", path.name)
        if not file_vt:
            fail(f"cannot tell the threshold voltage of {path.name}")
        for name, data in parse_library(path).items():
            if cell_vt(name) != file_vt.group(1):
                fail(f"{name} in {path.name} has another threshold voltage")
            if name in cells and (cells[name]["inputs"], cells[name]["sequential"]) != \
                    (data["inputs"], data["sequential"]):
                fail(f"{name} differs between corners ({path.name})")
            cells.setdefault(name, data)
    vts = {cell_vt(name) for name in cells}
    if vts != set(VT_SUFFIX.values()):
        fail(f"threshold voltages found: {sorted(vts)}")

    # Removal rules
    removed = {}
    for name, data in sorted(cells.items()):
        reasons = []
        if re.search(r"xp33(?![0-9])", name):
            reasons.append("xp33 drive")
        if is_and_or_invert(name) and data["inputs"] >= 6:
            for function in data["functions"]:
                if not (evaluate(function, 0) and not evaluate(function, 1)):
                    fail(f"{name} is named as an inverting cell but its function is {function}")
            reasons.append(f"AOI/OAI with {data['inputs']} inputs")
        if cell_vt(name) == "SLVT" and data["sequential"]:
            reasons.append("SLVT sequential")
        if reasons:
            removed[name] = reasons

    counts = {}
    for reasons in removed.values():
        for reason in reasons:
            key = "AOI/OAI with 6 or more inputs" if reason.startswith("AOI/OAI") else reason
            counts[key] = counts.get(key, 0) + 1
    for key in ("xp33 drive", "AOI/OAI with 6 or more inputs", "SLVT sequential"):
        if not counts.get(key):
            fail(f"no cell removed for {key}: the Liberty files are not the expected kit")

    # Lists
    args.out.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by scripts/cell_list.py from {args.lib_dir}; do not edit\n"
    approved = [name for name in sorted(cells) if name not in removed]
    (args.out / "approved.txt").write_text(header + "".join(f"{name}\n" for name in approved))
    (args.out / "dont_use.txt").write_text(header + "".join(f"{name}\n" for name in sorted(removed)))
    (args.out / "removed.txt").write_text(
        header + "".join(f"{name} {'; '.join(removed[name])}\n" for name in sorted(removed)))

    print(f"cell_list: {len(cells)} cells in {len(files)} files, "
          f"{len(approved)} approved, {len(removed)} removed")
    for key, count in counts.items():
        print(f"cell_list:   {key}: {count}")


if __name__ == "__main__":
    main()
