#!/usr/bin/env python3
"""Scan shift simulation of the gate-level rpe_top under Verilator."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DRIVER = ROOT / "tb" / "scan" / "scan_shift_main.cpp"
FAMILIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CLOCKS = ["clk", "cfg_clk"]
HELD_HIGH = ["scan_en", "scan_mode", "rst_n", "cfg_rst_n"]
SNAPSHOTS = 48
MARGIN = 256
MIN_WINDOW = 64
SHOWN = 3

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\)?)", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor"}

# Liberty gives the clock gates as a statetable, which read_liberty drops, so they get
# a latch model of our own (latch_posedge_precontrol, SE ored into the enable).
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class CannotRun(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def run_tool(command, log, timeout, what, environment=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
    except FileNotFoundError:
        raise CannotRun(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what}: no result after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{what} gave status {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


# Inputs

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CannotRun(f"{path}:{number}: cannot read '{text}'")
            name = re.sub(r"\\(.)", r"\1", fields[2])
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), name, fields[3]))
    if not chains:
        raise CannotRun(f"{path} lists no flops")
    for chain, entries in chains.items():
        entries.sort()
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise CannotRun(f"{path}: positions of chain {chain} do not run from 0 without gaps")
    return {chain: [(name, domain) for _, name, domain in entries] for chain, entries in chains.items()}


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise CannotRun(f"{path} holds {len(modules)} modules, a flat netlist has one")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[unescape(name)] = (direction, width, int(low) if high else 0)
    masters = {}
    connected = set()
    for master, name, empty in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        masters[unescape(name)] = master
        if not empty:
            connected.add(master)
    if not masters:
        raise CannotRun(f"{path} has no cell instances")
    return unescape(modules[0]), ports, masters, connected


def write_netlist(database, netlist, work):
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    netlist.unlink(missing_ok=True)
    run_tool(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts" / "scan_netlist.tcl")],
             work / "write_netlist.log", 600, "openroad write_verilog", environment)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise CannotRun(f"openroad wrote no netlist to {netlist}")


# Models

def liberty_files(liberty_dir):
    files = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_{family}_{threshold}_TT_*.lib*"))
            if not found:
                raise CannotRun(f"no {family} {threshold} TT Liberty in {liberty_dir}")
            files += found
    return files


def defined_modules(path):
    return {unescape(name) for name in MODULE.findall(Path(path).read_text(errors="replace"))}


def build_models(args, work, masters, connected):
    cells = work / "cells.v"
    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(args.liberty)]
    lines.append(f"write_verilog -noattr {cells}")
    script.write_text("\n".join(lines) + "\n")
    run_tool(["yosys", "-q", "-l", str(work / "cells.log"), str(script)],
             work / "cells.out", 600, "yosys read_liberty")

    macro_files = [Path(path) for path in args.macros]
    for path in macro_files:
        if not path.is_file():
            raise CannotRun(f"macro model {path} not found")
    known = defined_modules(cells)
    for path in macro_files:
        known |= defined_modules(path)

    # Clock gates, then cells with no pins in use such as tap and filler cells
    used = sorted(set(masters.values()))
    extra = []
    missing = []
    for master in used:
        if master in known:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master not in connected:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing)}")
    generated = work / "extra_cells.v"
    generated.write_text("".join(extra))
    return [cells, generated] + macro_files


def write_wrapper(path, top, ports, flop_names, chain_count):
    for name in CLOCKS + HELD_HIGH:
        if ports.get(name, ("", 0))[:2] != ("input", 1):
            raise CannotRun(f"{top} has no one-bit input {name}")
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name, ("", 0, 0)) != (direction, chain_count, 0):
            raise CannotRun(f"{top} has no {direction} {name}[{chain_count - 1}:0]")

    # Kept wider than 64 bits so that Verilator gives it an array type.
    width = max(96, (len(flop_names) + 31) // 32 * 32)
    lines = [
        "// Written by scripts/scan_shift.py",
        "module scan_shift_top (",
        "  input  logic clk,",
        "  input  logic cfg_clk,",
        f"  input  logic [{chain_count - 1}:0] scan_in,",
        f"  output logic [{chain_count - 1}:0] scan_out,",
        f"  output logic [{width - 1}:0] flops",
        ");",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, (direction, port_width, _) in sorted(ports.items()):
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            value = name
        elif name in HELD_HIGH:
            value = "1'b1"
        elif direction == "input":
            value = f"{port_width}'d0"
        else:
            value = ""
        connections.append(f"    .{reference(name)}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    for index, name in enumerate(flop_names):
        lines.append(f"  assign flops[{index}] = dut.{reference(name)}.QN;")
    if width > len(flop_names):
        lines.append(f"  assign flops[{width - 1}:{len(flop_names)}] = '0;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def build_simulator(args, work, sources, netlist, wrapper):
    objects = work / "obj"
    # The post-inline DFG pass takes a minute on the flat netlist, and the C++ is built
    # without optimization. The shift itself runs in about a second either way.
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.threads),
               "--top-module", "scan_shift_top", "--Mdir", str(objects), "-o", "scan_shift_sim",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg-post-inline",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(path) for path in sources] + [str(netlist), str(wrapper), str(DRIVER)]
    run_tool(command, work / "verilator.log", 3600, "verilator")
    binary = objects / "scan_shift_sim"
    if not binary.is_file():
        raise CannotRun(f"verilator built no {binary}")
    return binary


# Checks

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_length(stream, out):
    """Smallest delay at which scan_out repeats scan_in, and whether inverted."""
    cycles = len(stream)
    inverted = invert(stream)
    for delay in range(cycles - MIN_WINDOW + 1):
        if out[delay:] == stream[:cycles - delay]:
            return delay, False
        if out[delay:] == inverted[:cycles - delay]:
            return delay, True
    return None, False


def expected_word(stream, position):
    start = len(stream) - SNAPSHOTS - position
    word = stream[start:start + SNAPSHOTS]
    # The flop at position k has inverted the bit k + 1 times.
    return invert(word) if position % 2 == 0 else word


def draw_streams(seed, chain_count, cycles):
    # Each flop is read over the last SNAPSHOTS cycles and so shows a window of its
    # chain's stream. We draw until every position's window is unique, so that a flop out
    # of place can never match and we can name the position whose bits it holds.
    for attempt in range(100):
        rng = random.Random(seed + attempt)
        streams = ["".join(rng.choice("01") for _ in range(cycles)) for _ in range(chain_count)]
        words = {}
        for chain, stream in enumerate(streams):
            for position in range(cycles - SNAPSHOTS + 1):
                words.setdefault(expected_word(stream, position), []).append((chain, position))
        if all(len(places) == 1 for places in words.values()):
            return streams, {word: places[0] for word, places in words.items()}
    raise CannotRun("no pattern with a distinct word for every position")


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            raise CannotRun(f"{path} not found")
    if not DRIVER.is_file():
        raise CannotRun(f"{DRIVER} not found")
    if not args.macros:
        raise CannotRun("no macro models given")

    # Netlist
    started = time.monotonic()
    netlist = Path(args.netlist).resolve()
    if netlist.suffix == ".odb":
        database = netlist
        netlist = work / "netlist.v"
        write_netlist(database, netlist, work)
    top, ports, masters, connected = read_netlist(netlist)
    chains = read_chains(args.chains)
    chain_count = ports.get("scan_in", ("", 0))[1]
    if chain_count < 1 or chain_count > 32:
        raise CannotRun(f"{top} has {chain_count} scan inputs")
    print(f"scan_shift: {top}, {len(masters)} instances, {chain_count} chains in {args.chains}")

    # Chain file against the netlist
    failures = []
    listed = set()
    for chain in sorted(chains):
        if chain >= chain_count:
            failures.append(f"chain {chain} has no scan port")
            continue
        for name, _ in chains[chain]:
            if name in listed:
                failures.append(f"{name} appears twice in the chain file")
            listed.add(name)
            master = masters.get(name)
            if master is None:
                failures.append(f"chain {chain}: {name} is not in the netlist")
            elif not master.startswith("SDF"):
                failures.append(f"chain {chain}: {name} is a {master}, not a scan flop")
    for chain in range(chain_count):
        if not chains.get(chain):
            failures.append(f"chain {chain} has no flops in the chain file")
    unlisted = sorted(name for name, master in masters.items() if master.startswith("SDF") and name not in listed)
    if unlisted:
        failures.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return failures

    # Simulator
    sources = build_models(args, work, masters, connected)
    order = [(chain, position, name)
             for chain in range(chain_count)
             for position, (name, _) in enumerate(chains[chain])]
    wrapper = work / "scan_shift_top.sv"
    write_wrapper(wrapper, top, ports, [name for _, _, name in order], chain_count)
    binary = build_simulator(args, work, sources, netlist, wrapper)
    built = time.monotonic()
    print(f"scan_shift: netlist, models and simulator ready in {built - started:.0f} s")

    # Shift
    lengths = [len(chains[chain]) for chain in range(chain_count)]
    cycles = max(lengths) + SNAPSHOTS + MARGIN
    streams, owners = draw_streams(args.seed, chain_count, cycles)
    pattern = work / "pattern.txt"
    with open(pattern, "w") as handle:
        handle.write(f"{cycles} {chain_count}\n")
        for cycle in range(cycles):
            handle.write("".join(stream[cycle] for stream in streams) + "\n")
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    run_tool([str(binary), str(pattern), str(result), str(SNAPSHOTS), str(len(order)), str(args.seed)],
             work / "simulation.log", 1800, "simulation")

    outs, snapshots, ended = [], [], False
    for line in result.read_text().splitlines():
        kind, _, value = line.partition(" ")
        if kind == "out" and len(value) == chain_count:
            outs.append(value)
        elif kind == "flops" and len(value) == len(order):
            snapshots.append(value)
        elif kind == "end" and value == str(cycles):
            ended = True
        else:
            raise CannotRun(f"{result}: cannot read '{line[:60]}'")
    if not ended or len(outs) != cycles or len(snapshots) != SNAPSHOTS:
        raise CannotRun(f"{result} is incomplete: {len(outs)} cycles, {len(snapshots)} snapshots")
    print(f"scan_shift: {cycles} shift cycles simulated in {time.monotonic() - built:.0f} s")

    # Length, pattern and order, chain by chain
    words = ["".join(bits) for bits in zip(*snapshots)]
    index = 0
    for chain in range(chain_count):
        entries = chains[chain]
        stream = streams[chain]
        out = "".join(line[chain] for line in outs)
        length, inverted = find_length(stream, out)
        notes = []
        problems = []
        if length is None:
            differ = sum(a != b for a, b in zip(out[len(entries):], stream))
            notes.append(f"pattern never seen at scan_out[{chain}] ({differ} bits differ at length {len(entries)})")
            problems.append("pattern")
        else:
            notes.append(f"length {length}" + ("" if length == len(entries) else f" (chain file {len(entries)})"))
            notes.append("pattern inverted" if inverted else "pattern intact")
            if length != len(entries):
                problems.append("length")
            if inverted:
                problems.append("polarity")

        misplaced = []
        for position, (name, _) in enumerate(entries):
            word = words[index]
            index += 1
            if word == expected_word(stream, position):
                continue
            owner = owners.get(word)
            if owner is None:
                held = "holds bits of no position"
            else:
                held = f"holds the bits of chain {owner[0]} position {owner[1]}"
            misplaced.append(f"  position {position} {name}: {held}")
        if misplaced:
            notes.append(f"{len(misplaced)} flops out of place")
            problems.append("order")
        else:
            notes.append("order intact")

        verdict = "FAIL" if problems else "pass"
        print(f"chain {chain}  {len(entries)} flops  " + "  ".join(notes) + f"  {verdict}")
        for line in misplaced[:SHOWN]:
            print(line)
        if len(misplaced) > SHOWN:
            print(f"  and {len(misplaced) - SHOWN} more")
        if problems:
            failures.append(f"chain {chain}: {', '.join(problems)}")

    print(f"scan_shift: chains of {min(lengths)} to {max(lengths)} flops, "
          f"{100.0 * (max(lengths) - min(lengths)) / min(lengths):.2f}% apart")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("chains", help="scan_chains.txt of the scan stitch")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_sim" / "run"), help="work folder")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the ASAP7 NLDM Liberty files")
    parser.add_argument("--macros", nargs="*", default=sorted(str(path) for path in (ROOT / "model" / "macros").glob("*.v")),
                        help="macro models")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        failures = run(args)
    except CannotRun as error:
        print(f"scan_shift: {error}")
        print("scan_shift: FAIL")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("scan_shift: FAIL")
        return 2
    print(f"scan_shift: {time.monotonic() - started:.0f} s in all")
    print("scan_shift: FAIL" if failures else "scan_shift: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
