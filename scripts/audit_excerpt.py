#!/usr/bin/env python3
"""Run record excerpt in reStructuredText from a report of scripts/audit_cells.tcl."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

VTS = ("LVT", "RVT", "SLVT", "SRAM")
CLASS_NAMES = {
    "flops": "Flops",
    "latches": "Latches",
    "clock gates": "Clock gates",
    "clock tree buffers and inverters": "Clock tree buffers and inverters",
    "hold delay cells": "Hold delay cells",
    "repair and other buffers": "Repair and other buffers",
    "logic, inverters included": "Logic, inverters included",
    "ties": "Ties",
    "macros": "Macros",
    "taps and row ends": "Taps and row ends",
    "fill and decap": "Fill and decap",
}
PHYSICAL = ("taps and row ends", "fill and decap")


def fail(message):
    print(f"audit_excerpt: error: {message}", file=sys.stderr)
    sys.exit(1)


def parse_report(text):
    lines = text.splitlines()
    if not lines or not lines[0].startswith("Cell audit of "):
        fail("the report does not begin with 'Cell audit of'")
    report = {"input": lines[0][len("Cell audit of "):].strip(), "classes": {}, "rules": [],
              "failures": [], "vt": {}}
    section = None
    for line in lines[1:]:
        if line.startswith("Instances by class"):
            section = "classes"
            continue
        if line.startswith("Approved list"):
            section = "list"
            continue
        if line.startswith("Cells of synthesis by unit"):
            section = "units"
            continue
        if line.startswith("FAIL: "):
            report["failures"].append(line[len("FAIL: "):])
            continue
        if line in ("AUDIT PASS", "AUDIT FAIL"):
            report["verdict"] = line.split()[1]
            continue

        if section is None:
            match = re.fullmatch(r"(.+?)\s{2,}(\d+)(?:\s+(.*))?", line)
            if not match:
                fail(f"cannot read the line '{line}'")
            key, count = match.group(1), int(match.group(2))
            if key in VTS:
                report["vt"][key] = count
            elif key == "SLVT share":
                share = re.fullmatch(r"of (\d+), ([\d.]+)%, limit (\d+)%", match.group(3) or "")
                if not share:
                    fail(f"cannot read the line '{line}'")
                report["share"] = (count, int(share.group(1)), share.group(2), int(share.group(3)))
            else:
                report[key] = count
        elif section == "classes":
            match = re.fullmatch(r"  (.+?)\s{2,}(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)", line)
            if not match or match.group(1) not in CLASS_NAMES:
                fail(f"cannot read the class line '{line}'")
            columns = [None if value == "-" else int(value) for value in match.groups()[1:5]]
            report["classes"][match.group(1)] = (dict(zip(VTS, columns)), int(match.group(6)))
        elif section == "list":
            match = re.fullmatch(r"  (.+?)\s{2,}(\d+)", line)
            if not match:
                fail(f"cannot read the list line '{line}'")
            label, count = match.group(1), int(match.group(2))
            if label.startswith("removed for "):
                report["rules"].append((label[len("removed for "):], count))
            else:
                report["list " + label] = count

    for key in ("instances audited", "fill, decap and tap cells", "macros",
                "instances off the approved list", "share", "verdict",
                "list cells in the kit", "list removed", "list approved"):
        if key not in report:
            fail(f"the report has no '{key}'")
    if set(report["vt"]) != set(VTS) or set(report["classes"]) != set(CLASS_NAMES) \
            or not report["rules"]:
        fail("the report lacks Vt, class or list lines")
    return report


def check_sums(report):
    counted = [name for name in CLASS_NAMES if name not in PHYSICAL]
    total = sum(report["classes"][name][1] for name in counted)
    if total != report["instances audited"]:
        fail(f"classes add up to {total}, not {report['instances audited']} instances")
    physical = sum(report["classes"][name][1] for name in PHYSICAL)
    if physical != report["fill, decap and tap cells"]:
        fail(f"taps, fill and decap add up to {physical}, not {report['fill, decap and tap cells']}")
    for vt in VTS:
        column = sum(report["classes"][name][0][vt] or 0 for name in counted)
        if column != report["vt"][vt]:
            fail(f"the {vt} column adds up to {column}, not {report['vt'][vt]}")
    if report["share"][1] != report["instances audited"]:
        fail("the SLVT share is not taken of the audited instances")
    if report["list approved"] + report["list removed"] != report["list cells in the kit"]:
        fail("approved and removed cells do not add up to the kit")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return "" if value is None else f"{value:,}"


def write_excerpt(report, run, report_name):
    database = Path(report["input"]).name
    counted = report["instances audited"]
    slvt, _, share, limit = report["share"]
    off_list = report["instances off the approved list"]
    verdict = "passed" if report["verdict"] == "PASS" else "failed"

    title = f"Cell audit of run {run}"
    lines = [f".. Generated by scripts/audit_excerpt.py from {report_name}. Do not edit.", "",
             title, "=" * len(title), ""]

    paragraph = (f"The cell audit of ``{database}`` of run ``{run}`` {verdict}. It counts "
                 f"{counted:,} instances, macros included ({report['macros']:,}), and "
                 f"{report['fill, decap and tap cells']:,} fill, decap and tap cells left out. "
                 f"Of these, {slvt:,} are SLVT, {share}% against the limit of {limit}%, and ")
    if off_list == 0:
        paragraph += "none is off the approved list."
    else:
        paragraph += f"{off_list:,} {'is' if off_list == 1 else 'are'} off the approved list."
    slvt_elsewhere = [f"{CLASS_NAMES[name].lower()} ({vts['SLVT']:,})"
                      for name, (vts, _) in report["classes"].items()
                      if name != "logic, inverters included" and vts["SLVT"]]
    if slvt_elsewhere:
        listed = ", the ".join(slvt_elsewhere[:-1])
        listed = f"{listed} and the {slvt_elsewhere[-1]}" if listed else slvt_elsewhere[0]
        paragraph += f" Outside logic, SLVT cells are found among the {listed}."
    lines += textwrap.wrap(paragraph, 78) + [""]

    if report["failures"]:
        lines += ["The audit reports::", ""] + [f"    FAIL: {failure}" for failure in report["failures"]] + [""]

    rows = []
    for name, label in CLASS_NAMES.items():
        vts, total = report["classes"][name]
        if name in PHYSICAL:
            continue
        rows.append([label] + [number(vts[vt]) for vt in VTS] + [number(total)])
    rows.append(["Counted instances"] + [number(report["vt"][vt]) for vt in VTS] + [number(counted)])
    for name in PHYSICAL:
        rows.append([CLASS_NAMES[name], "", "", "", "", number(report["classes"][name][1])])
    lines += ["Instances by class and threshold voltage:", ""]
    lines += table(["Class", "LVT", "RVT", "SLVT", "SRAM", "Instances"], rows) + [""]

    lines += textwrap.wrap(f"The approved list keeps {report['list approved']:,} of the "
                           f"{report['list cells in the kit']:,} cells in the kit. A cell is removed "
                           f"by any of the rules below, and some by more than one.", 78) + [""]
    rows = [["Cells in the kit", number(report["list cells in the kit"])]]
    rows += [[f"Removed for {rule}", number(count)] for rule, count in report["rules"]]
    rows += [["Removed in all", number(report["list removed"])],
             ["Approved", number(report["list approved"])]]
    lines += table(["Cell list", "Cells"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        fail(f"cannot read {args.report}")
    report = parse_report(args.report.read_text())
    check_sums(report)
    out = args.out or Path("runs") / f"cell-audit-{args.run}.rst"
    out.write_text(write_excerpt(report, args.run, args.report.name))
    print(f"audit_excerpt: wrote {out} (audit {report['verdict']})")


if __name__ == "__main__":
    main()
