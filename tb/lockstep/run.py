#!/usr/bin/env python3
"""Lockstep random simulation of the rpe_top RTL against a gate-level netlist."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "lockstep" / "lockstep_tb.sv"
TOP_RTL = ROOT / "rtl" / "rpe_top.sv"
MACRO_MODELS = sorted((ROOT / "model" / "macros").glob("*.v"))
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
CLOCKS = ("clk", "cfg_clk")
UNCOMPARED = ("scan_out",)
HELD_LOW = ("scan_en", "scan_mode")
FIRST_EDGE_NS = 0.625
PERIOD_NS = 1.25
MORE_DIFFERENCES = 20

# Flop and latch outputs of the netlist change 50 ps after the clock edge, as in
# the reset simulation. Without delays, a flop behind a deeper clock buffer or a
# clock gate would otherwise take the value its neighbour had just loaded.
CLOCK_TO_Q = "0.05"

# The kit's clock gate holds a UDP that Verilator cannot read, so the RTL gets
# this latch model of the same function.
ICG_MODEL = """// Written by tb/lockstep/run.py: latch model of the kit's clock gate for Verilator
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Icarus cannot take one path form in the kit's specify blocks and, without
# -gspecify, leaves the blocks out. Any other compiler message stops the run.
KNOWN_COMPILE_MESSAGES = [
    re.compile(r"asap7sc7p5t_SEQ_RVT_TT_220101\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]

# Start values
# Both sides start with every register, latch and macro word at 0, and every
# output bit is compared, so an X or Z from the netlist is a difference. With
# unknown start values, gate-level X pessimism gives false differences where the
# RTL masks a register that has no reset. Verilator sets the RTL to 0. In Icarus,
# each flop and latch loads Q = 0 through its kit UDP in the first picoseconds,
# with the UDP's data and clock nets forced. This relies on synthesis keeping
# every register bit uninverted in its flop (D in, QN through an inverter).
FORCE_TIME = "0.001"


class CannotJudge(Exception):
    pass


RUNNING = []


# Ports

def rtl_ports():
    """[(name, direction, width)] of rpe_top in the order of the RTL port list."""
    text = TOP_RTL.read_text()
    header = re.search(r"\bmodule\s+rpe_top\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise CannotJudge(f"port list of rpe_top not found in {TOP_RTL}")
    ports = []
    for line in re.sub(r"//[^\n]*", "", header.group(1)).split(","):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*", line)
        if not match:
            raise CannotJudge(f"port declaration '{line.strip()}' of rpe_top not understood")
        direction, msb, name = match.groups()
        ports.append((name, direction, int(msb) + 1 if msb else 1))
    return ports


def netlist_ports(text):
    header = re.search(r"^module\s+rpe_top\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w*)\s", text, re.S | re.M)
    if not header:
        raise CannotJudge("port list of rpe_top not found in the netlist")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", header.group(2), re.M):
        direction, msb, name = match.groups()
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


def write_port_include(path, ports):
    inputs = [port for port in ports if port[1] == "input" and port[0] not in CLOCKS]
    outputs = [port for port in ports if port[1] == "output" and port[0] not in UNCOMPARED]
    lines = ["// Written by tb/lockstep/run.py from the port list of rpe_top", ""]
    for name, direction, width in ports:
        if name in CLOCKS:
            continue
        kind = "reg " if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"{kind} {vector}{name};")
    lines += [
        "",
        f"`define LOCKSTEP_INPUT_BITS {sum(port[2] for port in inputs)}",
        f"`define LOCKSTEP_INPUTS {{{', '.join(port[0] for port in inputs)}}}",
        f"`define LOCKSTEP_OUTPUTS {{{', '.join(port[0] for port in outputs)}}}",
        "",
    ]
    path.write_text("\n".join(lines))
    return inputs, outputs


# Kit models, as in the reset simulation

def read_kit(kit_dir):
    """Return {module: (kind, ports, directions, state element)} for every cell of the kit files."""
    cells = {}
    for name in KIT_FILES:
        path = kit_dir / name
        if not path.is_file():
            raise CannotJudge(f"kit model {path} is missing")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            module, _, port_text, body = match.groups()
            ports = [port.strip() for port in (port_text or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(directions) != set(ports):
                raise CannotJudge(f"ports of {module} in {path} not understood")
            state = None
            if name.startswith("asap7sc7p5t_SEQ") and not module.startswith("ICG"):
                kind = "sequential"
                udp = re.search(r"^\s*(altos_(?:dff|dff_sr_\d|latch))\s*\(([^;]*)\);", body, re.M)
                if not udp:
                    raise CannotJudge(f"state element of {module} in {path} not found")
                state = (udp.group(1), [arg.strip() for arg in udp.group(2).split(",")])
            else:
                kind = "plain"
            cells[module] = (kind, ports, directions, state)
    return cells


def cell_types(netlist_text):
    defined = set(re.findall(r"^\s*module\s+(\\\S+|\w+)", netlist_text, re.M))
    used = set()
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(", netlist_text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            used.add(match.group(1))
    return defined, used


def start_value(state):
    """Lines that load Q = 0 into a kit flop or latch through its UDP."""
    primitive, args = state
    output, _, clock, data = args[:4]
    value = "1'b1" if output.endswith("IQN") else "1'b0"
    held = [clock, data] + (args[4:6] if primitive.startswith("altos_dff_sr") else [])
    if primitive == "altos_latch":
        first, second = "1'b1", "1'b0"
    else:
        first, second = "1'b0", "1'b1"
    lines = ["  initial begin", f"    force model.{clock} = {first};", f"    force model.{data} = {value};"]
    lines += [f"    force model.{net} = 1'b0;" for net in held[2:]]
    lines += [f"    #{FORCE_TIME} force model.{clock} = {second};", f"    #{FORCE_TIME};"]
    lines += [f"    release model.{net};" for net in held]
    lines.append("  end")
    return lines


def write_aliases(path, needed, cells):
    lines = [
        "// Written by tb/lockstep/run.py: LVT and SLVT cell names on the kit's RVT models",
        "`timescale 1ns/1ps",
        "",
    ]
    for alias in sorted(needed):
        base = VT_NAME.match(alias).group(1) + "_ASAP7_75t_R"
        kind, ports, directions, state = cells[base]
        if not ports:
            lines += [f"module {alias};", "endmodule", ""]
            continue
        lines.append(f"module {alias} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = []
        for port in ports:
            if kind == "sequential" and directions[port] == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{CLOCK_TO_Q} {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        if kind == "sequential":
            lines += start_value(state)
        lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def write_macro_clear(path, text):
    """Module that clears every word and the read register of each macro instance."""
    depths = {}
    for model in MACRO_MODELS:
        source = model.read_text()
        match = re.search(r"\breg\s*\[\d+:0\]\s*mem\s*\[0:(\d+)\]", source)
        if not match or not re.search(r"\boutput\s+reg\s*\[\d+:0\]\s*rd_out\b", source):
            raise CannotJudge(f"memory or rd_out of {model} not found")
        depths[model.stem] = int(match.group(1)) + 1
    instances = re.findall(r"^\s*(" + "|".join(depths) + r")\s+(\\\S+|\w+)\s*\(", text, re.M)
    lines = ["// Written by tb/lockstep/run.py: macro words start at 0, as in the RTL run",
             "`timescale 1ns/1ps", "", "module lockstep_macro_clear;", "", "  initial begin"]
    for model, name in instances:
        reference = f"lockstep_tb.dut.{name} "
        lines.append(f"    for (int word = 0; word < {depths[model]}; word++) {reference}.mem[word] = '0;")
        lines.append(f"    {reference}.rd_out = '0;")
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    return len(instances)


def netlist_models(text, kit_dir, work):
    cells = read_kit(kit_dir)
    defined, used = cell_types(text)
    if "rpe_top" not in defined:
        raise CannotJudge("the netlist has no module rpe_top")
    macros = {path.stem for path in MACRO_MODELS}
    aliases = set()
    unknown = []
    for cell in sorted(used - defined - macros):
        match = VT_NAME.match(cell)
        base = match and match.group(1) + "_ASAP7_75t_R"
        if not match or base not in cells:
            unknown.append(cell)
        elif match.group(2) != "R":
            aliases.add(cell)
        elif cells[base][0] == "sequential":
            raise CannotJudge(f"{cell} is an RVT sequential cell, which gets no clock-to-Q delay here")
    if unknown:
        raise CannotJudge(f"no model for {', '.join(unknown)}")
    alias_file = work / "cell_aliases.v"
    write_aliases(alias_file, aliases, cells)
    clear_file = work / "macro_clear.v"
    macro_count = write_macro_clear(clear_file, text)
    return [alias_file, clear_file], len(used), macro_count


# Tools

def run_tool(command, log, timeout, name, cwd=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CannotJudge(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or ""))
        raise CannotJudge(f"{name} took longer than {timeout} s (see {log})")
    log.write_text(result.stdout)
    return result


def start_tool(command, log, cwd=None):
    try:
        handle = open(log, "w")
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                                   start_new_session=True)
        RUNNING.append(process)
        return process, handle
    except FileNotFoundError:
        raise CannotJudge(f"{command[0]} is not installed")


def stop(process):
    # Verilator's make and compiler run in the tool's own process group
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


def finish_tool(process, timeout, log, name):
    command, handle = process
    try:
        status = command.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(command)
        handle.close()
        raise CannotJudge(f"{name} took longer than {timeout} s (see {log})")
    handle.close()
    return status


def check_icarus_compile(status, log, image):
    messages = [line for line in log.read_text().splitlines() if line.strip()]
    unexpected = [line for line in messages if not any(pattern.search(line) for pattern in KNOWN_COMPILE_MESSAGES)]
    if status != 0 or unexpected or not image.is_file():
        for line in unexpected[:20]:
            print(line)
        raise CannotJudge(f"iverilog stopped with status {status} and {len(unexpected)} unexpected messages (see {log})")
    return len(messages)


def check_verilator_compile(status, log, binary):
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith("%Error")]
    warnings = [line for line in lines if line.startswith("%Warning")]
    if status != 0 or errors or not binary.is_file():
        for line in errors[:20]:
            print(line)
        raise CannotJudge(f"verilator stopped with status {status} and {len(errors)} errors (see {log})")
    return len(warnings)


# Simulator output
# Only the bench's own lines and the simulators' closing lines are expected.
SIMULATOR_LINES = [
    re.compile(r"^\S+: \$finish called at \d+"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: "),
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- Verilator: (\$finish at|cpu|end at|walltime) "),
]


def read_simulation(log, status, name, cycles):
    notes = []
    end = None
    unparsed = []
    for line in log.read_text().splitlines():
        if not line.strip() or any(pattern.search(line) for pattern in SIMULATOR_LINES):
            continue
        match = re.match(r"lockstep_tb: (\w+) (.*)$", line)
        if not match or match.group(1) not in ("note", "accesses", "end"):
            unparsed.append(line)
        elif match.group(1) == "end":
            end = match.group(2)
        else:
            notes.append(line)
    if unparsed:
        for line in unparsed[:20]:
            print(f"unparsed: {line}")
        raise CannotJudge(f"{len(unparsed)} lines of the {name} run not understood (see {log})")
    if status != 0:
        raise CannotJudge(f"the {name} run stopped with status {status} (see {log})")
    if end is None or not end.startswith(f"{cycles} cycles"):
        raise CannotJudge(f"the {name} run did not reach its end (see {log})")
    return notes


# Comparison

def read_lines(path, count, width, name):
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) != count or any(len(line) != width for line in lines):
        raise CannotJudge(f"{name} {path} does not hold {count} lines of {width} characters")
    return lines


def first_release(stimulus, inputs):
    """First cycle in which both resets are high after being low together."""
    positions = {}
    offset = 0
    total = sum(port[2] for port in inputs)
    for name, _, width in inputs:
        positions[name] = total - offset - width
        offset += width
    digits = (total + 3) // 4
    was_low = False
    for cycle, line in enumerate(stimulus):
        word = int(line, 16) if len(line) == digits else None
        if word is None:
            raise CannotJudge(f"stimulus line {cycle + 1} not understood")
        high = all((word >> positions[name]) & 1 for name in ("rst_n", "cfg_rst_n"))
        held = all((word >> positions[name]) & 1 == 0 for name in HELD_LOW)
        if not held:
            raise CannotJudge(f"scan_en or scan_mode is not 0 in stimulus cycle {cycle}")
        if not high and cycle == 0:
            was_low = True
        if high and was_low:
            return cycle
    raise CannotJudge("the stimulus never releases both resets")


def describe(bits):
    if len(bits) % 4 == 0 and re.fullmatch(r"[01]+", bits):
        return f"{len(bits)}'h{int(bits, 2):0{len(bits) // 4}x}"
    return f"{len(bits)}'b{bits}"


def compare(rtl_trace, gate_trace, outputs, start):
    fields = []
    offset = 0
    for name, _, width in outputs:
        fields.append((name, offset, offset + width))
        offset += width
    differences = []
    differing_cycles = 0
    differing_bits = 0
    for cycle in range(start, len(gate_trace)):
        gate = gate_trace[cycle]
        rtl = rtl_trace[cycle]
        if gate == rtl:
            continue
        differing_cycles += 1
        differing_bits += sum(1 for left, right in zip(rtl, gate) if left != right)
        for name, low, high in fields:
            if rtl[low:high] != gate[low:high] and len(differences) <= MORE_DIFFERENCES:
                differences.append((cycle, name, describe(rtl[low:high]), describe(gate[low:high])))
    compared = (len(gate_trace) - start) * offset
    return compared, differences, differing_cycles, differing_bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of rpe_top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--cycles", type=int, default=15000, help="clk cycles to simulate")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("--timeout", type=int, default=3600, help="limit in seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        # Inputs
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise CannotJudge(f"netlist {netlist} is missing")
        if args.cycles < 1000:
            raise CannotJudge("fewer than 1000 cycles leave no room for the reset pulses")
        for path in [BENCH, TOP_RTL] + MACRO_MODELS:
            if not path.is_file():
                raise CannotJudge(f"{path} is missing")
        design = json.loads((ROOT / "design.json").read_text())
        rtl_files = [ROOT / name for name in design["files"]]
        missing = [str(path) for path in rtl_files if not path.is_file()]
        if missing:
            raise CannotJudge(f"RTL files missing: {', '.join(missing)}")
        kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

        # Ports
        ports = rtl_ports()
        text = netlist.read_text()
        gate_ports = netlist_ports(text)
        expected = {name: (direction, width) for name, direction, width in ports}
        if gate_ports != expected:
            changed = sorted(set(gate_ports.items()) ^ set(expected.items()))
            raise CannotJudge(f"netlist ports differ from the RTL: {changed[:6]}")
        inputs, outputs = write_port_include(work / "lockstep_ports.svh", ports)
        output_bits = sum(port[2] for port in outputs)

        # Models
        model_files, cell_count, macro_count = netlist_models(text, kit_dir, work)
        del text
        icg_file = work / "icg_model.v"
        icg_file.write_text(ICG_MODEL)
        print(f"lockstep: {netlist}, {cell_count} cell types, {macro_count} macros, {len(inputs)} inputs "
              f"and {len(outputs)} outputs ({output_bits} bits) compared")

        # Compile both sides at once, one thread each
        rtl_objects = work / "rtl_obj"
        rtl_binary = rtl_objects / "lockstep_rtl"
        if rtl_binary.exists():
            rtl_binary.unlink()
        verilator_log = work / "verilator.log"
        verilator = start_tool(
            ["verilator", "--binary", "--timing", "-j", "1", "--top-module", "lockstep_tb",
             "--Mdir", str(rtl_objects), "-o", "lockstep_rtl", "+define+LOCKSTEP_GENERATOR", f"-I{work}",
             "--timescale", "1ns/1ps", "--x-assign", "0", "--x-initial", "0", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
            + [str(path) for path in rtl_files] + [str(path) for path in MACRO_MODELS]
            + [str(icg_file), str(BENCH)], verilator_log)

        gate_image = work / "lockstep_gate.vvp"
        if gate_image.exists():
            gate_image.unlink()
        iverilog_log = work / "iverilog.log"
        command = ["iverilog", "-g2012", "-s", "lockstep_tb", "-s", "lockstep_macro_clear", f"-I{work}",
                   "-o", str(gate_image), str(BENCH)] + [str(path) for path in model_files]
        command += [str(kit_dir / name) for name in KIT_FILES] + [str(path) for path in MACRO_MODELS]
        command.append(str(netlist))
        iverilog = start_tool(command, iverilog_log)

        status = finish_tool(iverilog, args.timeout, iverilog_log, "iverilog")
        known_messages = check_icarus_compile(status, iverilog_log, gate_image)
        status = finish_tool(verilator, args.timeout, verilator_log, "verilator")
        warnings = check_verilator_compile(status, verilator_log, rtl_binary)
        compiled = time.time()
        print(f"lockstep: compiled in {compiled - started:.0f} s ({known_messages} known kit messages from iverilog, "
              f"{warnings} Verilator warnings)")

        # RTL run, which draws the stimulus
        stimulus = work / "stimulus.txt"
        plusargs = [f"+cycles={args.cycles}", f"+stimulus={stimulus}"]
        log = work / "rtl.log"
        result = run_tool([str(rtl_binary), "+generate", f"+seed={args.seed}", f"+trace={work / 'rtl.trace'}"]
                          + plusargs, log, args.timeout, "RTL", cwd=work)
        for line in read_simulation(log, result.returncode, "RTL", args.cycles):
            print(line)

        # Netlist run on the same stimulus
        gate_log = work / "gate.log"
        result = run_tool(["vvp", "-n", str(gate_image), f"+trace={work / 'gate.trace'}"] + plusargs, gate_log,
                          args.timeout, "vvp", cwd=work)
        read_simulation(gate_log, result.returncode, "netlist", args.cycles)
        simulated = time.time()
        print(f"lockstep: simulated in {simulated - compiled:.0f} s")

        # Compare
        stimulus_lines = read_lines(stimulus, args.cycles, (sum(port[2] for port in inputs) + 3) // 4, "stimulus")
        start = first_release(stimulus_lines, inputs)
        rtl_trace = read_lines(work / "rtl.trace", args.cycles, output_bits, "trace")
        gate_trace = read_lines(work / "gate.trace", args.cycles, output_bits, "trace")
        compared, differences, differing_cycles, differing_bits = compare(rtl_trace, gate_trace, outputs, start)
    except CannotJudge as problem:
        for process in RUNNING:
            stop(process)
        print(f"lockstep: FAIL, {problem}")
        sys.exit(2)

    cycles = args.cycles - start
    print(f"lockstep: cycles {start} to {args.cycles - 1} compared, {time.time() - started:.0f} s in all")
    if differences:
        for index, (cycle, name, rtl, gate) in enumerate(differences[1:]):
            edge = FIRST_EDGE_NS + PERIOD_NS * (cycle + 1)
            print(f"lockstep: difference {index + 2} in cycle {cycle} (clk edge at {edge:.3f} ns), {name} "
                  f"RTL {rtl} netlist {gate}")
        cycle, name, rtl, gate = differences[0]
        edge = FIRST_EDGE_NS + PERIOD_NS * (cycle + 1)
        print(f"lockstep: FAIL, first difference in cycle {cycle} (clk edge at {edge:.3f} ns), {name} RTL {rtl} "
              f"netlist {gate}, {differing_bits} output bits differ in {differing_cycles} cycles")
        sys.exit(1)
    if compared == 0:
        print("lockstep: FAIL, no output bit was compared")
        sys.exit(2)
    print(f"lockstep: PASS, {cycles} cycles, {compared} output bits compared")


if __name__ == "__main__":
    main()
