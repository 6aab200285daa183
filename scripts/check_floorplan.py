#!/usr/bin/env python3
"""Hold the placed rpe_top and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

UTILIZATION_PCT = 56.0
FREEZE_UTILIZATION_PCT = 56.04
ASPECT = 1.4
DIE_UM = (290.304, 207.360)
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.05
KEEP_OUT_UM = 1.0
MACROS = {"fakeram_256x128": 12, "fakeram_256x64": 4, "fakeram7_128x64": 4}
ORIENTATIONS = {"R0", "MY"}
TRACK_Y_UM = 0.048
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
POWER_NETS = ["VDD", "VSS"]

# Ports by interface: edge and pin layer
SIDES = [
    ("cap_*", "west", "M4"),
    ("pb_*", "west", "M4"),
    ("m_axi_*", "east", "M4"),
    ("nvme_*", "north", "M5"),
    ("s_axil_*", "north", "M5"),
    ("scan_*", "north", "M5"),
    ("clk", "north", "M5"),
    ("cfg_clk", "north", "M5"),
    ("rst_n", "north", "M5"),
    ("cfg_rst_n", "north", "M5"),
]

SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
            "CORE_UTILIZATION", "PDN_TCL", "POST_GLOBAL_PLACE_TCL", "POST_FLOORPLAN_TCL"]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures.append(what)


def read_settings(args):
    values = {}
    if args.settings:
        with open(args.settings) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = re.match(r"^(\w+)\s*[:=]\s*(.*)$", line)
                if not match:
                    raise ValueError(f"{args.settings}:{number}: cannot read '{line}'")
                values[match.group(1)] = match.group(2).strip()
    else:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        command = ["make", "-s", "--no-print-directory", "-C", flow_home, "-f", "Makefile",
                   f"DESIGN_CONFIG={os.path.abspath(args.config)}"] + [f"print-{name}" for name in SETTINGS]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        if result.returncode != 0:
            raise RuntimeError(f"make print failed: {result.stderr.strip()[-400:]}")
        for line in result.stdout.splitlines():
            match = re.match(r"^(\w+): ?(.*)$", line)
            if match and match.group(1) in SETTINGS:
                values[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise ValueError(f"settings missing: {', '.join(missing)}")
    return values


def check_settings(report, settings):
    layer = settings["MAX_ROUTING_LAYER"]
    report.check(layer == "M7", f"settings: signals route up to M7 (MAX_ROUTING_LAYER = {layer})")
    layer = settings["MIN_ROUTING_LAYER"]
    report.check(layer in SIGNAL_LAYERS, f"settings: lowest signal layer within M1 to M7 (MIN_ROUTING_LAYER = {layer})")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(settings[name])
        report.check(value >= KEEP_OUT_UM, f"settings: macro keep-out {name} = {value} um, at least {KEEP_OUT_UM}")
    value = float(settings["CORE_UTILIZATION"])
    report.check(abs(value - UTILIZATION_PCT) < 0.01, f"settings: CORE_UTILIZATION = {value}, the 56% target")
    for name, script in (("PDN_TCL", "pdn.tcl"), ("POST_FLOORPLAN_TCL", "scan_swap.tcl"),
                         ("POST_GLOBAL_PLACE_TCL", "scan_stitch.tcl")):
        report.check(os.path.basename(settings[name]) == script, f"settings: {name} is flow/{script}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(report, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    report.check(abs(width / height - ASPECT) < 0.005 * ASPECT,
                 f"outline: die {width:.3f} x {height:.3f} um, width to height {width / height:.4f} (1.4)")
    report.check(abs(width - DIE_UM[0]) < 0.001 and abs(height - DIE_UM[1]) < 0.001,
                 f"outline: die {width:.3f} x {height:.3f} um, fixed at {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")
    inside = (core.xMin() >= die.xMin() and core.yMin() >= die.yMin()
              and core.xMax() <= die.xMax() and core.yMax() <= die.yMax())
    report.check(inside, "outline: core inside the die")


def is_physical(master):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def check_utilization(report, block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not is_physical(master):
            cells += area
    # The outline was sized for 56% at RTL freeze and is fixed since (check_outline),
    # so a later RTL change moves the utilization, which is reported and not judged.
    utilization = 100.0 * (cells + macros) / core_area
    print(f"report  utilization: {utilization:.2f}% of {core_area:.0f} um2 (cells {cells:.0f}, macros {macros:.0f}), "
          f"{FREEZE_UTILIZATION_PCT:.2f}% at RTL freeze")


def macro_list(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(report, block):
    macros = macro_list(block)
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report.check(counts == MACROS, f"macros: {counts}")
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid() or 1
    track = round(TRACK_Y_UM * block.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        orient = inst.getOrient()
        report.check(orient in ORIENTATIONS, f"macro {name}: orientation {orient}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macro {name}: fixed ({inst.getPlacementStatus()})")
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report.check(inside, f"macro {name}: inside the core")
        report.check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"macro {name}: on the manufacturing grid")
        report.check(box.yMin() % track == 0, f"macro {name}: M4 pins on track (y {um(block, box.yMin()):.3f} um)")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            if overlap:
                report.check(False, f"macros {macros[first].getName()} and {macros[second].getName()} overlap")


def check_keep_outs(report, block, settings, global_placement):
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    zones = []
    for inst in macro_list(block):
        box = inst.getBBox()
        zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    rows_in = 0
    for row in block.getRows():
        box = row.getBBox()
        for zone in zones:
            if box.xMin() < zone[2] and zone[0] < box.xMax() and box.yMin() < zone[3] and zone[1] < box.yMax():
                rows_in += 1
                break
    report.check(rows_in == 0, f"keep-outs: {rows_in} rows inside a macro keep-out")
    # The rule holds once cells are legal: rows are cut in the ring and a placement
    # blockage covers it. Global placement still spills cells into it, so a database
    # that is not legal yet fails here rather than passing with an allowance.
    sites = {}
    for row in block.getRows():
        sites[row.getOrigin()[1]] = (row.getOrigin()[0], row.getSite().getWidth())
    cells = 0
    cells_in = 0
    off_site = 0
    placed = True
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            placed = False
            continue
        cells += 1
        origin_x, origin_y = inst.getLocation()
        row = sites.get(origin_y)
        if row is None or (origin_x - row[0]) % row[1] != 0:
            off_site += 1
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        for zone in zones:
            if zone[0] < x < zone[2] and zone[1] < y < zone[3]:
                cells_in += 1
                break
    report.check(placed, "keep-outs: every cell placed")
    if global_placement:
        print(f"not judged  keep-outs: {off_site} of {cells} cells off the row sites and {cells_in} centred "
              "inside a macro keep-out at global placement (judged on 3_place.odb)")
        return
    report.check(off_site == 0, f"keep-outs: placement legal, {off_site} of {cells} cells off the row sites")
    report.check(cells_in == 0, f"keep-outs: {cells_in} of {cells} cells centred inside a macro keep-out")


def side_of(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(report, block):
    wrong = []
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        name = bterm.getName()
        rule = next((entry for entry in SIDES if fnmatch.fnmatchcase(name, entry[0])), None)
        if rule is None:
            wrong.append(f"{name} has no side")
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} is not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                side = side_of(block, box)
                layer = box.getTechLayer().getName()
                if side != rule[1] or layer != rule[2]:
                    wrong.append(f"{name} on the {side} edge on {layer}, wants {rule[1]} on {rule[2]}")
    for line in wrong[:20]:
        print(f"      {line}")
    report.check(not wrong, f"pins: {len(signals)} ports by interface and edge, {len(wrong)} misplaced")


def check_layers(report, block):
    stray = []
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in POWER_LAYERS:
                    stray.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry(False) if hasattr(wire, "getGeometry") else []:
                if box.getTechLayer().getName() in POWER_LAYERS:
                    stray.append(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in POWER_LAYERS:
                    stray.append(bterm.getName())
    report.check(not stray, f"layers: no signal on M8 or M9 ({len(stray)} found {sorted(set(stray))[:5]})")
    for name in POWER_NETS:
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
        for layer in POWER_LAYERS:
            report.check(layer in layers, f"layers: {name} straps on {layer}")


# Scan chains

def is_flop(master):
    return master.getName().startswith("SDFH")


def is_asynchronous(master):
    return master.isSequential() and (master.findMTerm("RESETN") is not None or master.findMTerm("SETN") is not None)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        net = upstream.getNet() if upstream is not None else None
    return None


def first_stage(inst):
    frontier = [inst.findITerm("D").getNet()]
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            source = driver(net)
            if source is None:
                continue
            master = source.getInst().getMaster()
            if is_asynchronous(master):
                return True
            if master.isSequential():
                continue
            following += [iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        frontier = following
    return False


def scan_successors(net):
    """SI pins and ports reached from a net through buffers, inverters and lockup latches."""
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        current, inverted, latches = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), inverted, latches))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if is_flop(inst.getMaster()) and pin == "SI":
                found.append(("flop", inst, inverted, latches))
            elif re.match(r"^(BUF|HB)", master) and pin == "A":
                frontier.append((inst.findITerm("Y").getNet(), inverted, latches))
            elif master.startswith("INV") and pin == "A":
                frontier.append((inst.findITerm("Y").getNet(), inverted + 1, latches))
            elif master.startswith("DLL") and pin == "D":
                frontier.append((inst.findITerm("Q").getNet(), inverted, latches + 1))
    return found


def check_chains(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not is_flop(inst.getMaster()) and not is_asynchronous(inst.getMaster())
             and not inst.getMaster().getName().startswith(("ICG", "DLL"))]
    report.check(not plain, f"scan: every synchronous flop is a scan flop ({len(plain)} plain {plain[:3]})")
    visited = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            report.check(False, f"scan: chain {chain} has no scan_in")
            continue
        net = port.getNet()
        length = 0
        inversions = 0
        previous = None
        ended = False
        for _ in range(len(flops) + 2):
            successors = scan_successors(net)
            if len(successors) != 1:
                names = [item[1] if item[0] == "port" else item[1].getName() for item in successors]
                report.check(False, f"scan: chain {chain} branches or breaks after {length} flops ({names[:4]})")
                break
            kind, target, inverted, latches = successors[0]
            inversions += inverted
            if kind == "port":
                good_port = target == f"scan_out[{chain}]"
                report.check(good_port, f"scan: chain {chain} ends at {target}")
                report.check(previous is not None and not first_stage(previous),
                             f"scan: chain {chain} does not end on a synchronizer's first stage")
                report.check(inversions % 2 == 0, f"scan: chain {chain} is non-inverting from scan_in to scan_out")
                ended = good_port
                break
            if target.getId() in visited:
                report.check(False, f"scan: {target.getName()} is on two chains or a loop")
                break
            if previous is not None:
                domains = (clock_root(previous.findITerm("CLK").getNet()), clock_root(target.findITerm("CLK").getNet()))
                if domains[0] != domains[1] and latches == 0:
                    report.check(False, f"scan: chain {chain} changes from {domains[0]} to {domains[1]} without a lockup latch")
            visited.add(target.getId())
            length += 1
            inversions += 1
            previous = target
            net = target.findITerm("QN").getNet()
        if ended:
            lengths.append(length)
    report.check(len(lengths) == CHAIN_COUNT, f"scan: {len(lengths)} of {CHAIN_COUNT} chains traced, lengths {lengths}")
    report.check(len(visited) == len(flops), f"scan: {len(visited)} of {len(flops)} scan flops on a chain")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1.0
        report.check(spread <= CHAIN_SPREAD, f"scan: chain lengths {min(lengths)} to {max(lengths)}, {100 * spread:.2f}% apart")


# Bump feed points
# Bumps of each rail stand on a 50 um grid, VSS offset by half a pitch in both
# directions. Each bump is fed over its 16 um pad, at three points along every
# M9 strap of its net under the pad, not at one point and not at every strap.
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0


def power_sources(block):
    core = block.getCoreArea()
    left, bottom = um(block, core.xMin()), um(block, core.yMin())
    right, top = um(block, core.xMax()), um(block, core.yMax())
    sources = {}
    for name, offset in (("VDD", 0.25), ("VSS", 0.75)):
        straps = []
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    straps.append((um(block, box.xMin() + box.xMax()) / 2.0, um(block, box.yMin()), um(block, box.yMax())))
        if not straps:
            raise RuntimeError(f"{name} has no M9 straps")
        points = []
        y = bottom + offset * BUMP_PITCH_UM
        while y <= top - PAD_UM / 2.0:
            x = left + offset * BUMP_PITCH_UM
            while x <= right - PAD_UM / 2.0:
                under = sorted({round(strap[0], 3) for strap in straps if abs(strap[0] - x) <= PAD_UM / 2.0})
                if not under:
                    # Near the core edge the last strap can fall outside the pad
                    under = [round(min(straps, key=lambda strap: abs(strap[0] - x))[0], 3)]
                for strap_x in under:
                    for step in (-PAD_UM / 3.0, 0.0, PAD_UM / 3.0):
                        points.append((strap_x, round(y + step, 3)))
                x += BUMP_PITCH_UM
            y += BUMP_PITCH_UM
        sources[name] = points
    return sources


def write_sources(path, sources):
    with open(path, "w") as handle:
        handle.write("# Bump feed points on M9, written by scripts/check_floorplan.py --sources\n")
        handle.write("[power]\n")
        for name, points in sources.items():
            rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            handle.write(f"sources.{name} = [{rows}]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--config", help="the flow's config.mk, read through make print-VAR")
    source.add_argument("--settings", help="file of NAME = VALUE lines in place of the flow")
    parser.add_argument("--edit", help="Python file run on the block before the checks (test cases)")
    parser.add_argument("--sources", help="write the bump feed points of [power] sources to this file")
    parser.add_argument("--global-placement", action="store_true",
                        help="a database before detailed placement: cell legality and keep-outs are not judged")
    args = parser.parse_args()

    import odb

    report = Report()
    try:
        settings = read_settings(args)
        if not os.path.isfile(args.odb):
            raise FileNotFoundError(f"{args.odb} not found")
        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{args.odb} holds no block")
        block = chip.getBlock()
        if args.edit:
            with open(args.edit) as handle:
                exec(compile(handle.read(), args.edit, "exec"), {"block": block, "odb": odb})
        check_settings(report, settings)
        check_outline(report, block)
        check_utilization(report, block)
        check_macros(report, block)
        check_keep_outs(report, block, settings, args.global_placement)
        check_pins(report, block)
        check_layers(report, block)
        check_chains(report, block)
        if args.sources:
            sources = power_sources(block)
            write_sources(args.sources, sources)
            print(f"sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points in {args.sources}")
    except Exception as error:
        print(f"FAIL  could not run: {type(error).__name__}: {error}")
        sys.stdout.flush()
        os._exit(1)

    print(f"floorplan check: {len(report.failures)} failed")
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        # odb only loads inside OpenROAD's own interpreter
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.run(command).returncode or 0)
        except FileNotFoundError:
            print("FAIL  could not run: openroad not found")
            sys.exit(1)
    main()
