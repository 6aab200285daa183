#!/usr/bin/env python3
"""Build the top-level testbench at another STREAMS value and run some of its runs."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PERIOD_NS = 1.25

# The kit's clock gate holds a UDP that Verilator cannot read
ICG_MODEL = """module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Sign-off forbids parameter overrides in the bench, so the override goes into a
# copy of the bench top in the work folder
DUT_LINE = re.compile(r"^(\s*)rpe_top dut \($", re.M)

# The bench's processes come out as one C++ file of about 10 MB, which takes half
# an hour to compile at -O1. Files of that size are moved to the unoptimized list.
LARGE_SOURCE_BYTES = 4_000_000


def fail(message):
    print(f"bench-streams: FAIL, {message}")
    sys.exit(1)


def build(work, streams, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    top_name = f"tb/{bench['top']}.sv"
    top = ROOT / top_name
    text, count = DUT_LINE.subn(rf"\1rpe_top #(.STREAMS({streams})) dut (", top.read_text())
    if count != 1:
        fail(f"{count} instances of rpe_top named dut in {top_name}, expected 1")
    work.mkdir(parents=True, exist_ok=True)
    (work / top.name).write_text(text)
    (work / "icg_model.v").write_text(ICG_MODEL)

    files = [str(ROOT / name) for name in design["files"]]
    for name in bench["files"]:
        files.append(str(work / top.name) if name == top_name else str(ROOT / name))
    models = sorted(str(path) for path in (ROOT / "model" / "macros").glob("*.v"))
    command = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
        "--Mdir", str(work / "obj"), "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
        *models, str(work / "icg_model.v"), *files,
    ]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator stopped, see {work / 'build.log'}")
        unoptimize_large_sources(work / "obj")
        make = ["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the C++ build stopped, see {work / 'build.log'}")


def unoptimize_large_sources(obj):
    classes = obj / "Vbench_classes.mk"
    text = classes.read_text()
    fast = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", text, re.M)
    if not fast:
        fail(f"no list of fast classes in {classes}")
    names = fast.group(1).split()[::2]
    large = [name for name in names if (obj / f"{name}.cpp").stat().st_size > LARGE_SOURCE_BYTES]
    kept = "".join(f"  {name} \\\n" for name in names if name not in large)
    moved = "".join(f"VM_CLASSES_SLOW += {name}\n" for name in large)
    classes.write_text(text[:fast.start(1)] + kept + text[fast.end(1):] + moved)


def run(work, streams, test, seconds):
    log_path = work / f"{test}.log"
    command = [str(work / "obj" / "bench"), f"+streams={streams}", f"+test={test}", f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log_path.write_text("")
        print(f"test={test}: FAIL, no end within {seconds} s")
        return False
    log_path.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith(("FIGURE", "BENCH FAIL")) or re.match(r"\d+ streams: lowest level", line):
            print(f"test={test}: {line}")
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    print(f"test={test}: {'PASS' if passed else 'FAIL'} (log {log_path})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--streams", type=int, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each run")
    parser.add_argument("tests", nargs="+")
    args = parser.parse_args()

    build(args.work.resolve(), args.streams, args.jobs)
    results = [run(args.work.resolve(), args.streams, test, args.seconds) for test in args.tests]
    if not all(results):
        print(f"bench-streams: FAIL at STREAMS = {args.streams}")
        sys.exit(1)
    print(f"bench-streams: PASS at STREAMS = {args.streams}")


if __name__ == "__main__":
    main()
