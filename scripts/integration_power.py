#!/usr/bin/env python3
"""Integration figures of one rpe_top run, from the timing sessions, sign-off's output and the scan chains"""

import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "FF")
CLOCK_PORTS = ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_mode", "scan_en")
INTERFACES = ("cap", "pb", "m_axi", "nvme", "s_axil")


class Unreadable(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise Unreadable(f"{where}: '{text}' is not a whole number")
    return int(text)


def signed(value):
    return f"{value:+.1f}"


def instance_of(pin):
    """The instance of a pin, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"([-+]?[0-9.,]+( \(.*\))?)?", str(row[column])) for row in rows)
               for column in range(len(header))]
    lines = []
    for row in [header, *rows]:
        cells = [str(cell).rjust(width) if numeric[column] else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


# Session records

def read_records(path, corner):
    path = need(path)
    records = {"pin": [], "latch": [], "crossing": {}, "port": {}, "ports": {}, "wns": {}}
    ended = False
    for row, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        where = f"{path}:{row}"
        if kind in ("corner", "database", "sdc", "spef") and len(values) == 1:
            records[kind] = values[0]
        elif kind == "unannotated" and len(values) == 2:
            records["drivers"], records["unannotated"] = (integer(value, where) for value in values)
        elif kind == "wns" and len(values) == 2:
            records["wns"][values[0]] = number(values[1], where)
        elif kind == "crossing" and len(values) in (4, 6):
            records["crossing"][tuple(values[:3])] = values[3:]
        elif kind == "port" and len(values) in (4, 6):
            records["port"][tuple(values[:3])] = values[3:]
        elif kind == "ports" and len(values) == 3:
            records["ports"][values[0]] = (integer(values[1], where), integer(values[2], where))
        elif kind in ("die", "terms") and len(values) in (5, 1):
            records[kind] = [integer(value, where) for value in values]
        elif kind == "pin" and len(values) == 6:
            records["pin"].append((values[0], values[1], *[integer(value, where) for value in values[2:]]))
        elif kind == "latch" and len(values) == 2:
            records["latch"].append(tuple(values))
        elif kind == "end" and not values:
            ended = True
        else:
            raise Unreadable(f"{where}: cannot read '{line}'")
    if not ended:
        raise Unreadable(f"{path} ends before its last record, so the session did not finish")
    if "unannotated" not in records:
        raise Unreadable(f"{path} gives no count of drivers without parasitics")
    if records.get("corner") != corner:
        raise Unreadable(f"{path} holds the records of corner {records.get('corner')}, not {corner}")
    return records


def path_slack(records, key, corner):
    if key not in records:
        raise Unreadable(f"the {corner} session has no record for {' '.join(key)}")
    values = records[key]
    if values == ["none"]:
        raise Unreadable(f"the {corner} session found no constrained path for {' '.join(key)}")
    return number(values[0], f"{corner} {' '.join(key)}"), values[1], values[2]


# Pins

PIN_GROUPS = (
    ("pb_*", lambda name: name.startswith("pb_")),
    ("cap_*", lambda name: name.startswith("cap_")),
    ("m_axi_r*", lambda name: name.startswith("m_axi_r")),
    ("m_axi_w*", lambda name: name.startswith("m_axi_w")),
    ("m_axi_ar*, m_axi_aw*, m_axi_b*", lambda name: name.startswith(("m_axi_ar", "m_axi_aw", "m_axi_b"))),
    ("scan_in, scan_out", lambda name: re.fullmatch(r"scan_(in|out)\[\d+\]", name) is not None),
    (", ".join(CLOCK_PORTS), lambda name: name in CLOCK_PORTS),
    ("s_axil_*", lambda name: name.startswith("s_axil_")),
    ("nvme_*", lambda name: name.startswith("nvme_")),
)


def pins_section(slow):
    if "die" not in slow or "terms" not in slow or not slow["pin"]:
        raise Unreadable("the SS session wrote no die area or no pins")
    dbu, left, bottom, right, top = slow["die"]
    shapes = {}
    for name, layer, x0, y0, x1, y1 in slow["pin"]:
        shapes.setdefault(name, []).append((layer, x0, y0, x1, y1))

    pins = {}
    for name, boxes in shapes.items():
        layers = {box[0] for box in boxes}
        if len(layers) != 1:
            raise Unreadable(f"pin {name} has shapes on {', '.join(sorted(layers))}")
        x0 = min(box[1] for box in boxes)
        y0 = min(box[2] for box in boxes)
        x1 = max(box[3] for box in boxes)
        y1 = max(box[4] for box in boxes)
        touching = [edge for edge, touches in (("west", x0 <= left), ("east", x1 >= right),
                                               ("south", y0 <= bottom), ("north", y1 >= top)) if touches]
        if len(touching) != 1:
            raise Unreadable(f"pin {name} touches {len(touching)} edges of the die")
        edge = touching[0]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        pins[name] = (edge, layers.pop(), along / dbu, (x0 + x1) / 2 / dbu)

    rows = []
    placed = set()
    for label, matches in PIN_GROUPS:
        members = [name for name in pins if matches(name) and name not in placed]
        if not members:
            raise Unreadable(f"no pin of the group {label}")
        placed.update(members)
        edges = {pins[name][0] for name in members}
        layers = {pins[name][1] for name in members}
        if len(edges) != 1 or len(layers) != 1:
            raise Unreadable(f"the group {label} spans edges {sorted(edges)} and layers {sorted(layers)}")
        positions = [pins[name][2] for name in members]
        rows.append([label, edges.pop(), layers.pop(), len(members), f"{min(positions):.3f}", f"{max(positions):.3f}"])
    if len(pins) != slow["terms"][0]:
        raise Unreadable(f"{len(pins)} of the {slow['terms'][0]} signal ports have pin shapes")
    if left_over := sorted(set(pins) - placed):
        raise Unreadable(f"{len(left_over)} pins are in no group ({', '.join(left_over[:5])})")

    lines = ["Positions in um from the south-west corner, y on the west and east edges and x on the north",
             "and south edges, at the middle of each pin."]
    lines += table(["ports", "edge", "layer", "pins", "from", "to"], rows)
    lines.append(f"  {len(pins)} signal pins in all")
    lines.append(f"clk at x = {pins['clk'][3]:.3f} and cfg_clk at x = {pins['cfg_clk'][3]:.3f}")
    return lines


# Slack between the clocks

def clocks_section(sessions):
    slow, fast = sessions["SS"], sessions["FF"]
    rows = []
    worst_hold = {}
    for source, target in (("clk", "cfg_clk"), ("cfg_clk", "clk")):
        setup_ss = path_slack(slow["crossing"], (source, target, "setup"), "SS")
        hold_ss = path_slack(slow["crossing"], (source, target, "hold"), "SS")
        hold_ff = path_slack(fast["crossing"], (source, target, "hold"), "FF")
        worst_hold[source, target] = (hold_ss, hold_ff)
        rows.append([source, target, signed(setup_ss[0]), signed(hold_ss[0]), signed(hold_ff[0])])

    lines = ["Register to register, in ps."]
    lines += table(["from", "to", "setup at SS", "hold at SS", "hold at FF"], rows)
    lines.append("Worst hold paths:")
    for (source, target), paths in worst_hold.items():
        for corner, (_, start, end) in zip(CORNERS, paths):
            lines.append(f"  {source} to {target} at {corner}: {instance_of(start)} to {instance_of(end)}")
    late = worst_hold["clk", "cfg_clk"][1][0]
    early = worst_hold["cfg_clk", "clk"][1][0]
    lines.append(f"Skew window: cfg_clk may arrive at most {late:.1f} ps after clk and at most {early:.1f} ps"
                 " before it at the pins (hold at FF).")
    return lines


# Port slack

def ports_section(sessions):
    slow, fast = sessions["SS"], sessions["FF"]
    rows = []
    for interface in INTERFACES:
        if slow["ports"].get(interface) != fast["ports"].get(interface):
            raise Unreadable(f"the sessions count the {interface}_* ports differently")
        if interface not in slow["ports"]:
            raise Unreadable(f"the SS session has no {interface}_* ports")
        row = [f"{interface}_*"]
        for direction, check, records, corner in (("input", "setup", slow, "SS"), ("input", "hold", fast, "FF"),
                                                  ("output", "setup", slow, "SS"), ("output", "hold", fast, "FF")):
            slack, start, end = path_slack(records["port"], (interface, direction, check), corner)
            port = start if direction == "input" else end
            row.append(f"{signed(slack)} ({port})")
        rows.append(row)
    lines = ["Worst slack of each interface in ps, with the port of that path."]
    lines += table(["interface", "input setup at SS", "input hold at FF", "output setup at SS", "output hold at FF"], rows)
    return lines


# Agreement with sign-off

def report_slack(path):
    slacks = [number(match, str(path)) for match in
              re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", need(path).read_text(), re.M)]
    if not slacks:
        raise Unreadable(f"{path} holds no slack")
    return min(slacks) * 1000


def signoff_section(sessions, signoff):
    rows = []
    failed = []
    for corner in CORNERS:
        for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            if check not in sessions[corner]["wns"]:
                raise Unreadable(f"the {corner} session wrote no {check} WNS")
            ours = sessions[corner]["wns"][check]
            theirs = report_slack(signoff / "timing" / "func" / corner / report)
            # The reports give four decimals of ns.
            agrees = abs(ours - theirs) <= 0.06
            if not agrees:
                failed.append(f"{check} at {corner}")
            rows.append([f"{check} at {corner}", f"{ours:+.2f}", f"{theirs:+.1f}", "agrees" if agrees else "DIFFERS"])
    lines = ["Worst slack of each session against sign-off's own report of the corner",
             "(timing/func/<corner>/setup.rpt and hold.rpt), in ps."]
    lines += table(["check", "this session", "sign-off's report", ""], rows)
    for corner in CORNERS:
        records = sessions[corner]
        lines.append(f"{corner}: {records.get('database')}, {records.get('sdc')}, {records.get('spef')}, "
                     f"{records['drivers']} drivers without parasitics, {records['unannotated']} of them on nets of two or more pins")
    for corner in CORNERS:
        if sessions[corner]["unannotated"]:
            raise Unreadable(f"{sessions[corner]['unannotated']} loaded nets have no parasitics at {corner}", lines)
    if failed:
        raise Unreadable(f"the sessions do not reproduce sign-off's WNS ({', '.join(failed)})", lines)
    return lines


# Mean clock arrival

def arrival_section(signoff, figures):
    rows = []
    for corner in CORNERS:
        path = need(signoff / "timing" / "func" / corner / "sta.tsv")
        latencies = {}
        with path.open() as handle:
            for line in handle:
                if line.startswith("sink\t"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 4:
                        raise Unreadable(f"{path}: cannot read '{line.strip()}'")
                    latencies.setdefault(fields[1], []).append(number(fields[3], str(path)) * 1000)
        for clock in ("clk", "cfg_clk"):
            if clock not in latencies:
                raise Unreadable(f"{path} gives no register latency of {clock}")
            mean = statistics.fmean(latencies[clock])
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise Unreadable(f"report.json has no figure {key}")
            recorded = figures[key] * 1000
            if abs(recorded - mean) > 0.05:
                raise Unreadable(f"the mean of {clock} at {corner} is {mean:.2f} ps from sta.tsv but {recorded:.2f} in report.json")
            rows.append([clock, corner, len(latencies[clock]), f"{mean:.1f}", f"{recorded:.1f}"])
    lines = ["Computed as at_mean_arrival does, as the mean over the registers of each one's latency midway",
             "between early and late, from sign-off's own latencies (sink lines of timing/func/<corner>/sta.tsv),",
             "and read from sign-off's figure in report.json. In ps."]
    lines += table(["clock", "corner", "registers", "mean, sta.tsv", "report.json"], rows)
    return lines


# Power

INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def check_log(path, patterns):
    text = need(path).read_text()
    lines = text.splitlines()
    for row, line in enumerate(lines, 1):
        if not any(re.fullmatch(pattern, line) for pattern in patterns):
            raise Unreadable(f"{path}:{row}: cannot read '{line}'")
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise Unreadable(f"{path} does not end in SCRIPT FINISHED")
    return text


def read_instances(path):
    lines = need(path).read_text().splitlines()
    header = tuple(lines[0].split("\t"))
    if header != INSTANCE_COLUMNS:
        missing = [column for column in INSTANCE_COLUMNS if column not in header]
        raise Unreadable(f"{path} has the columns {', '.join(header)}"
                         + (f", without {', '.join(missing)}" if missing else f", not {', '.join(INSTANCE_COLUMNS)}"))
    rows = {}
    for row, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{row}"
        if len(fields) != len(INSTANCE_COLUMNS):
            raise Unreadable(f"{where}: {len(fields)} fields, not {len(INSTANCE_COLUMNS)}")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        # The timer prints single-precision sums.
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            raise Unreadable(f"{where}: the parts do not add up to total_w")
        if fields[0] in rows:
            raise Unreadable(f"{where}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal + switching, leakage)
    if not rows:
        raise Unreadable(f"{path} lists no instance")
    return rows


def power_section(power, limits, figures=None, instances=None):
    rows = read_instances(instances or power / "instances.tsv")
    clocks_log = check_log(power / "clocks.log", (r"\[WARNING STA-\d+\] .*", r"GROUP (clock|sequential) \S+",
                                                  r"CLOCK \S+ \S+ \d+", "SCRIPT FINISHED"))
    power_log = check_log(power / "power.log", (r"\[WARNING STA-\d+\] .*", r"PINS \d+", "SCRIPT FINISHED"))

    # Each instance takes the group of its last GROUP line, as in sign-off's sum.
    group_of = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", clocks_log, re.M))
    if not group_of:
        raise Unreadable(f"{power / 'clocks.log'} names no clock or sequential instance")
    if unknown := sorted(set(group_of) - set(rows)):
        raise Unreadable(f"{len(unknown)} instances of clocks.log are not in instances.tsv ({unknown[0]})")
    macro_libs = sorted(power.glob("macro*.lib"))
    macros = set()
    for path in macro_libs:
        macros.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", path.read_text(), re.M))
    if not macros:
        raise Unreadable(f"{power} holds no macro Liberty with a cell")

    sums = {group: [0.0, 0.0, 0] for group in ("clock", "sequential", "combinational", "macro")}
    macro_count = {}
    for name, (cell, dynamic, leakage) in rows.items():
        group = "macro" if cell in macros else group_of.get(name, "combinational")
        if group == "macro":
            macro_count[cell] = macro_count.get(cell, 0) + 1
        sums[group][0] += dynamic * 1e3
        sums[group][1] += leakage * 1e3
        sums[group][2] += 1

    specified = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw")
    if not isinstance(specified, dict):
        raise Unreadable(f"{limits} gives no power.macro_mw")
    if absent := sorted(set(macro_count) - set(specified)):
        raise Unreadable(f"{limits} gives no power.macro_mw for {', '.join(absent)}")
    added = sum(specified[cell] * count for cell, count in macro_count.items())

    def row(label, parts):
        dynamic = sum(sums[part][0] for part in parts)
        leakage = sum(sums[part][1] for part in parts)
        count = sum(sums[part][2] for part in parts)
        return [label, f"{count:,}", f"{dynamic:.2f}", f"{leakage:.3f}", f"{dynamic + leakage:.2f}"]

    cells = ("clock", "sequential", "combinational")
    total = sum(sum(values[:2]) for values in sums.values()) + added
    table_rows = [row("Clock tree", ["clock"]), row("Registers", ["sequential"]), row("Other logic", ["combinational"]),
                  row("Standard cells in all", cells), row("Macros, their Liberty views", ["macro"]),
                  ["Macros as specified (power.macro_mw)", f"{sum(macro_count.values()):,}", "", "", f"{added:.2f}"],
                  ["Total", f"{len(rows):,}", "", "", f"{total:.2f}"]]
    lines = [f"In mW, from {power / 'instances.tsv'} and the groups of clocks.log. The clock tree is every",
             "instance with a clock on an output, registers are the rest of the timer's registers, and macros are",
             f"the cells of the power check's own macro Liberty ({', '.join(sorted(macros))})."]
    lines += table(["part", "instances", "dynamic", "leakage", "total"], table_rows)
    lines.append("Specified macro power: " + ", ".join(f"{count} x {cell} at {specified[cell]:g} mW"
                                                      for cell, count in sorted(macro_count.items())))
    pins = re.search(r"^PINS (\d+)$", power_log, re.M)
    if not pins:
        raise Unreadable(f"{power / 'power.log'} gives no count of pins", lines)
    lines.append(f"Leakage of the whole block {sum(values[1] for values in sums.values()):.3f} mW, "
                 f"{pins[1]} pins annotated (power.log).")
    if figures is not None:
        for key in ("power_mw", "workload_energy_nj", "workload_ns"):
            if key not in figures:
                raise Unreadable(f"report.json has no figure {key}", lines)
        if abs(figures["power_mw"] - total) > 0.01:
            raise Unreadable(f"the total of {total:.2f} mW differs from sign-off's {figures['power_mw']:.2f} mW", lines)
        lines.append(f"Sign-off's own total (report.json) is {figures['power_mw']:.2f} mW.")
        lines.append(f"power.log gives no energy or simulated time. Sign-off's report.json gives "
                     f"{figures['workload_energy_nj']:,.0f} nJ over {figures['workload_ns']:,.0f} ns.")
    return lines


# Scan

def scan_section(path, slow):
    path = need(path)
    chains = {}
    for row, line in enumerate(path.read_text().splitlines(), 1):
        if row == 1 and line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+) (\d+) (\S+) (\S+)", line)
        if not match:
            raise Unreadable(f"{path}:{row}: cannot read '{line}'")
        chain, position = int(match[1]), int(match[2])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise Unreadable(f"{path}:{row}: chain {chain} skips to position {position}")
        flops.append((match[3].replace("\\", ""), match[4]))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Unreadable(f"{path} numbers its chains {sorted(chains)}")

    # A lockup latch stands wherever the domain changes along a chain.
    expected = {}
    rows = []
    for chain, flops in sorted(chains.items()):
        runs = []
        for index, (_, domain) in enumerate(flops):
            if runs and runs[-1][0] == domain:
                runs[-1][1] += 1
            else:
                if runs:
                    expected[f"scan_lockup_{chain}_{index}"] = (chain, index, runs[-1])
                runs.append([domain, 1])
        rows.append([chain, f"{len(flops):,}", ", then ".join(f"{count} {domain}" for domain, count in runs)])

    latches = {name: master for name, master in slow["latch"] if name.startswith("scan_lockup_")}
    if set(latches) != set(expected):
        raise Unreadable(f"the database has the lockup latches {sorted(latches)}, and the chain list asks for {sorted(expected)}")

    lines = [f"From {path}, lockup latches checked against the database."]
    lines += table(["chain", "flops", "domains in shift order"], rows)
    lengths = sorted({len(flops) for flops in chains.values()})
    lines.append(f"{len(chains)} chains of {' and '.join(f'{length:,}' for length in lengths)} flops, "
                 f"{sum(len(flops) for flops in chains.values()):,} flops in all")
    lines.append(f"{len(latches)} lockup latches:")
    for name, (chain, index, (domain, count)) in sorted(expected.items()):
        lines.append(f"  {name} ({latches[name]}) in chain {chain} after its first {count} {domain} flops")
    return lines


# Report

def run_sections(sections, out):
    failed = 0
    for title, build in sections:
        out.append(f"== {title} ==")
        try:
            out.extend(build())
        except Unreadable as error:
            message, *partial = error.args
            if partial:
                out.extend(partial[0])
            out.append(f"FAIL: {title}: {message}")
            print(f"integration figures: FAIL: {title}: {message}", file=sys.stderr)
            failed += 1
        out.append("")
    return failed


def report(args):
    signoff = Path(args.signoff)
    sessions = {}
    errors = {}
    for corner, path in zip(CORNERS, (args.slow, args.fast)):
        try:
            sessions[corner] = read_records(path, corner)
        except Unreadable as error:
            errors[corner] = error.args[0]
    figures = {}

    def timing(build):
        def checked():
            if errors:
                raise Unreadable("; ".join(errors.values()))
            return build()
        return checked

    def read_figures():
        path = need(signoff / "report.json")
        try:
            figures.update(json.loads(path.read_text())["figures"])
        except (ValueError, KeyError) as error:
            raise Unreadable(f"{path} holds no figures ({error})") from None
        return figures

    def with_figures(build):
        def checked():
            return build(read_figures())
        return checked

    sections = [
        ("Pins", timing(lambda: pins_section(sessions["SS"]))),
        ("Slack between the clocks", timing(lambda: clocks_section(sessions))),
        ("Port slack", timing(lambda: ports_section(sessions))),
        ("Timing against sign-off", timing(lambda: signoff_section(sessions, signoff))),
        ("Mean clock arrival", with_figures(lambda figures: arrival_section(signoff, figures))),
        ("Power at TT", with_figures(lambda figures: power_section(signoff / "power", Path(args.limits), figures))),
        ("Scan", timing(lambda: scan_section(Path(args.chains), sessions["SS"]))),
    ]
    lines = ["Integration figures of rpe_top", f"sign-off output {signoff}", ""]
    failed = run_sections(sections, lines)
    Path(args.out).write_text("\n".join(lines))
    verdict = f"FAIL in {failed} of {len(sections)} sections" if failed else "PASS"
    print(f"integration figures: {verdict} ({args.out})")
    return 1 if failed else 0


def power(args):
    lines = []
    failed = run_sections([("Power at TT", lambda: power_section(Path(args.power), Path(args.limits),
                                                                 instances=args.instances and Path(args.instances)))], lines)
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    whole = commands.add_parser("report", help="every section, into one file")
    whole.add_argument("--slow", required=True, help="records of the SS session")
    whole.add_argument("--fast", required=True, help="records of the FF session")
    whole.add_argument("--signoff", required=True, help="sign-off's output folder of the block")
    whole.add_argument("--chains", required=True, help="the flow's scan_chains.txt")
    whole.add_argument("--limits", required=True, help="the limits file with power.macro_mw")
    whole.add_argument("--out", required=True)
    whole.set_defaults(run=report)
    alone = commands.add_parser("power", help="the power section alone, from a power check's folder")
    alone.add_argument("--power", required=True, help="sign-off's power folder")
    alone.add_argument("--limits", required=True)
    alone.add_argument("--instances", help="an instances.tsv in place of the folder's own")
    alone.set_defaults(run=power)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
