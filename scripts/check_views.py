#!/usr/bin/env python3
"""Read back the rpe_top hand-off views and set the models' port arcs beside sign-off."""

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "rpe_top"
VIEWS = ["rpe_top.odb", "rpe_top.gds", "rpe_top_layers.txt", "rpe_top.lef", "rpe_top.v", "rpe_top_pg.v",
         "rpe_top_slow.lib", "rpe_top_fast.lib", "rpe_top_slow.spef", "rpe_top_fast.spef",
         "rpe_top_func.sdc", "rpe_top_shift.sdc", "rpe_top_clocks.sdc"]
CORNERS = {"slow": ("SS", 0.63), "fast": ("FF", 0.77)}
# Each mode's SDC is read back at one corner, over that corner's SPEF, with scan_en held at 0 in func and free in shift
MODES = {"func": ("slow", "0"), "shift": ("fast", None)}
METALS = [f"M{level}" for level in range(1, 10)]
SUPPLIES = ["VDD", "VSS"]
ARCS = [("m_axi_wready", "input"), ("pb_tvalid", "output"), ("s_axil_wvalid", "input")]
SESSION_TIMEOUT = 3600
POLL_SECONDS = 30


class Problems:
    def __init__(self):
        self.count = 0

    def fail(self, text):
        self.count += 1
        print(f"views: FAIL: {text}", flush=True)


def note(text):
    print(f"views: {text}", flush=True)


# GDS layer names
def merge_map(tech):
    text = Path(tech).read_text()
    found = {}
    for block in re.findall(r"<lefdef>.*?</lefdef>", text, re.S):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", block):
            found[(int(layer), int(datatype))] = name
    if not found:
        raise ValueError(f"{tech} has no LEF/DEF layer map")
    return found


def property_names(properties):
    found = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        if not match:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
        if not words:
            continue
        purpose = words[-1].lower() if len(words) > 1 else "drawing"
        base = "_".join(words[:-1]) if len(words) > 1 else words[0]
        found[(int(match[1]), int(match[2]))] = base if purpose == "drawing" else f"{base}.{purpose.upper()}"
    return found


def used_layers(layout):
    top = layout.top_cell()
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def write_layers(arguments):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    names = property_names(arguments.properties)
    names.update(merge_map(arguments.tech))
    print(f"# {DESIGN} GDS layers: name, layer, datatype")
    for layer, datatype in sorted(used_layers(layout)):
        print(f"{names.get((layer, datatype), 'unnamed'):<16} {layer:>4} {datatype:>4}")


def read_layers(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, layer, datatype = line.split()
        found[(int(layer), int(datatype))] = name
    return found


def check_gds(views, problems):
    import klayout.db
    layout = klayout.db.Layout()
    try:
        layout.read(str(views / "rpe_top.gds"))
    except RuntimeError as error:
        problems.fail(f"rpe_top.gds: does not load ({str(error).splitlines()[0]})")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        problems.fail(f"rpe_top.gds: top cells are {tops}, not [{DESIGN}]")
    used = used_layers(layout)
    try:
        listed = read_layers(views / "rpe_top_layers.txt")
    except (OSError, ValueError) as error:
        problems.fail(f"rpe_top_layers.txt: cannot be read ({error})")
        return
    if set(listed) != used:
        problems.fail(f"rpe_top_layers.txt: lists {len(listed)} layers, the GDS uses {len(used)}"
                      f" (only in the list: {sorted(set(listed) - used)}, only in the GDS: {sorted(used - set(listed))})")
    by_name = {name: pair for pair, name in listed.items()}
    empty = [metal for metal in METALS if by_name.get(metal) not in used]
    if empty:
        problems.fail(f"rpe_top.gds: no shapes on {', '.join(empty)}")
    unnamed = [f"{layer}/{datatype}" for (layer, datatype), name in sorted(listed.items()) if name == "unnamed"]
    note(f"rpe_top.gds loads, top cell {', '.join(tops)}, {len(used)} layers"
         + ("" if empty else ", shapes on M1 to M9")
         + (f", {' '.join(unnamed)} named by neither the merge map nor the kit" if unnamed else ""))


# Liberty
def groups(text, keyword, name=None):
    """Yield (argument, body) of every group KEYWORD(argument) { ... } at any depth."""
    argument = r"[^)]*" if name is None else rf"\s*\"?{re.escape(name)}\"?\s*"
    for match in re.finditer(rf"\b{keyword}\s*\(({argument})\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        if depth:
            raise ValueError(f"{keyword}({match[1]}) is not closed")
        yield match[1].strip().strip('"'), text[match.end():position - 1]


def numbers(body, name):
    match = re.search(rf"\b{name}\s*\(\s*\"([^\"]*)\"", body)
    if not match:
        return None
    return [float(value) for value in match[1].replace(",", " ").split()]


def liberty_arc(text, port, direction, load):
    """The port's worst setup (input) or clock-to-output delay at LOAD (output), in ps, and its clock."""
    pins = [body for _, body in groups(text, "pin", port)]
    if len(pins) != 1:
        raise ValueError(f"no pin {port}")
    wanted = {"input": ("setup_rising", ["rise_constraint", "fall_constraint"]),
              "output": ("rising_edge", ["cell_rise", "cell_fall"])}[direction]
    for _, timing in groups(pins[0], "timing"):
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        clock = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
        if not kind or kind[1] != wanted[0] or not clock:
            continue
        values = []
        for table in wanted[1]:
            bodies = [body for _, body in groups(timing, table)]
            if len(bodies) != 1:
                raise ValueError(f"{port} has no single {table}")
            row = numbers(bodies[0], "values")
            index = numbers(bodies[0], "index_1")
            if not row:
                raise ValueError(f"{port} {table} has no values")
            if index is None:
                values.append(max(row))
            elif len(index) == len(row):
                values.append(interpolate(index, row, load))
            else:
                raise ValueError(f"{port} {table} is not a table over load")
        return max(values), clock[1]
    raise ValueError(f"{port} has no {wanted[0]} arc")


def interpolate(index, row, at):
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            share = (at - index[low]) / (index[low + 1] - index[low])
            return row[low] + share * (row[low + 1] - row[low])
    return row[0]


def check_liberty(views, lef_pins, problems):
    texts = {}
    for corner, (_, voltage) in CORNERS.items():
        name = f"rpe_top_{corner}.lib"
        text = (views / name).read_text()
        if not re.search(rf"^library\s*\(\s*\"?rpe_top_{corner}\"?\s*\)", text, re.M):
            problems.fail(f"{name}: does not name library rpe_top_{corner}")
        if not re.search(rf"^\s*nom_voltage\s*:\s*{voltage}\s*;", text, re.M):
            problems.fail(f"{name}: is not at {voltage} V")
        pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text))
        supplies = set(re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text))
        if supplies != set(SUPPLIES):
            problems.fail(f"{name}: supply pins are {sorted(supplies)}, not {SUPPLIES}")
        if "clk" not in pins or "cfg_clk" not in pins:
            problems.fail(f"{name}: has no clk or cfg_clk pin")
        if lef_pins is not None and pins != lef_pins:
            problems.fail(f"{name}: {len(pins)} pins, rpe_top.lef has {len(lef_pins)} signal pins"
                          f" (first differences: {sorted(pins ^ lef_pins)[:4]})")
        texts[corner] = text
    return texts


def lef_signal_pins(views, problems):
    text = (views / "rpe_top.lef").read_text()
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M)) - set(SUPPLIES)
    if not pins:
        problems.fail("rpe_top.lef: has no signal pins")
        return None
    return pins


# SPEF, netlists and SDC as text
def check_spef(views, problems):
    for corner in CORNERS:
        name = f"rpe_top_{corner}.spef"
        header = ""
        nets = False
        with open(views / name, errors="replace") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets = True
                    break
                if len(header) < 4096:
                    header += line
        if not header.startswith("*SPEF") or f'*DESIGN "{DESIGN}"' not in header:
            problems.fail(f"{name}: has no SPEF header for {DESIGN}")
        if not nets:
            problems.fail(f"{name}: has no nets")


def check_netlists(views, problems):
    plain = (views / "rpe_top.v").read_text()
    supplies = sorted(set(re.findall(r"\b(VDD|VSS)\b", plain)))
    if supplies:
        problems.fail(f"rpe_top.v: has supply pins ({', '.join(supplies)}), which simulation must not see")
    if not re.search(r"^\s*SDF\w+\s", plain, re.M) or "scan_in" not in plain:
        problems.fail("rpe_top.v: has no scan flops or no scan_in port")
    powered = (views / "rpe_top_pg.v").read_text()
    for supply in SUPPLIES:
        if not re.search(rf"^\s*inout\s+{supply}\s*;", powered, re.M):
            problems.fail(f"rpe_top_pg.v: has no {supply} port")


def sdc_reference(text, clock):
    match = re.search(rf"-clock \[get_clocks \{{{clock}\}}\].*?-reference_pin \[get_pins \{{(\S+?)\}}\]", text)
    return match[1] if match else None


def check_sdc(views, problems):
    references = {}
    for mode, (_, scan_en) in MODES.items():
        name = f"rpe_top_{mode}.sdc"
        text = (views / name).read_text()
        for clock in ["clk", "cfg_clk"]:
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                problems.fail(f"{name}: does not create {clock}")
        if "set_driving_cell" not in text:
            problems.fail(f"{name}: has no driving cell, unlike the sign-off SDC")
        held = re.search(r"^set_case_analysis \S+ \[get_ports \{scan_en\}\]", text, re.M)
        if scan_en is None and held:
            problems.fail(f"{name}: holds scan_en constant, so nothing from it is timed")
        elif scan_en is not None and not re.search(rf"^set_case_analysis {scan_en} \[get_ports \{{scan_en\}}\]", text, re.M):
            problems.fail(f"{name}: does not hold scan_en at {scan_en}")
        references[mode] = {clock: sdc_reference(text, clock) for clock in ["clk", "cfg_clk"]}
    period = re.search(r"^create_clock -name clk -period ([\d.]+) ", (views / "rpe_top_func.sdc").read_text(), re.M)
    text = (views / "rpe_top_clocks.sdc").read_text()
    given = re.search(r"^create_clock -name clk -period ([\d.]+) \[get_ports clk\]", text, re.M)
    if not period or not given or float(given[1]) != float(period[1]) or \
            not re.search(r"^create_generated_clock -name cfg_clk -source \[get_ports clk\] -divide_by 2 "
                          r"\[get_ports cfg_clk\]", text, re.M):
        problems.fail("rpe_top_clocks.sdc: does not give clk as in rpe_top_func.sdc and cfg_clk as clk divided by two")
    return references


# OpenROAD sessions
PRELUDE = r"""
proc fail {text} { puts "views-check: FAIL: $text" }
proc note {text} { puts "views-check: $text" }
proc attempt {file script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$file: does not load ([lindex [split $message \n] 0])"
    return 0
  }
  return 1
}
"""

ABSTRACT = r"""
read_lef $tech_lef
set master NULL
if {[attempt rpe_top.lef {read_lef $views/rpe_top.lef}]} {
  set master [[ord::get_db] findMaster rpe_top]
  if {$master eq "NULL"} {
    fail "rpe_top.lef: has no macro rpe_top"
  }
}
if {$master ne "NULL"} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set width [$master getWidth]
  set height [$master getHeight]

  # Pins
  set signal_pins 0
  set off_edge {}
  set supply {}
  foreach mterm [$master getMTerms] {
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend layers [$layer getName]
        set left_right [expr {[$box xMin] == 0 || [$box xMax] == $width}]
        set top_bottom [expr {[$box yMin] == 0 || [$box yMax] == $height}]
        if {($left_right && [$layer getDirection] eq "HORIZONTAL")
            || ($top_bottom && [$layer getDirection] eq "VERTICAL")} {
          set on_edge 1
        }
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply [$mterm getName] [lsort -unique $layers]
    } else {
      incr signal_pins
      if {!$on_edge} {
        lappend off_edge [$mterm getName]
      }
    }
  }
  if {[llength $off_edge] > 0} {
    fail "rpe_top.lef: [llength $off_edge] signal pins are not on an edge across their layer's direction\
      ([join [lrange $off_edge 0 4] {, }])"
  }
  foreach name {VDD VSS} {
    if {![dict exists $supply $name]} {
      fail "rpe_top.lef: has no $name pin"
      continue
    }
    foreach layer {M8 M9} {
      if {$layer ni [dict get $supply $name]} {
        fail "rpe_top.lef: $name has no $layer pin shapes"
      }
    }
  }

  # Obstructions
  set levels {}
  set above {}
  foreach box [$master getObstructions] {
    set level [[$box getTechLayer] getRoutingLevel]
    dict set levels $level 1
    if {$level > $top_level} {
      lappend above [[$box getTechLayer] getName]
    }
  }
  if {[llength $above] > 0} {
    fail "rpe_top.lef: obstructions above $top_layer, on [join [lsort -unique $above] {, }]"
  }
  for {set level 1} {$level <= $top_level} {incr level} {
    if {![dict exists $levels $level]} {
      fail "rpe_top.lef: no obstruction on [[$tech findRoutingLayer $level] getName]"
    }
  }
  note "rpe_top.lef loads, [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, $signal_pins signal pins\
    on the edges, supply pins on [join [lsort -unique [concat {*}[dict values $supply]]] { }],\
    obstructions up to $top_layer"
}

# Timing models
foreach corner {slow fast} {
  if {[attempt rpe_top_$corner.lib {read_liberty $views/rpe_top_$corner.lib}]} {
    if {[llength [get_lib_cells -quiet rpe_top_$corner/rpe_top]] != 1} {
      fail "rpe_top_$corner.lib: has no cell rpe_top"
    } else {
      note "rpe_top_$corner.lib loads"
    }
  }
}
"""

DATABASE = r"""
if {[attempt rpe_top.odb {read_db $views/rpe_top.odb}]} {
  set block [ord::get_db_block]
  if {[$block getName] ne "rpe_top"} {
    fail "rpe_top.odb: block is [$block getName], not rpe_top"
  }
  note "rpe_top.odb loads, [llength [$block getInsts]] instances"
}
"""

NETLIST = r"""
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {[attempt $netlist {read_verilog $views/$netlist; link_design rpe_top}]} {
  set block [ord::get_db_block]
  set supplies {}
  foreach name {VDD VSS} {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend supplies $name
    }
  }
  if {$powered && [llength $supplies] != 2} {
    fail "$netlist: links without both supply ports"
  } elseif {!$powered && [llength $supplies] > 0} {
    fail "$netlist: links with supply ports [join $supplies {, }]"
  }
  set scan 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan
    }
  }
  note "$netlist links, [llength [$block getInsts]] instances, $scan scan flops,\
    [expr {[llength [$block getBTerms]] - [llength $supplies]}] signal ports"

  # A driver of a net without loads, such as an unused macro output or a clock tree's
  # dummy load, has no parasitics to annotate.
  if {$spef ne "" && [attempt $spef {read_spef $views/$spef}]} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated drivers partial]} {
      fail "$spef: report_parasitic_annotation cannot be read"
    } else {
      set loaded {}
      foreach name [split [string trim $drivers] \n] {
        set name [string trim $name]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          lappend loaded $name
          continue
        }
        set net [expr {[$pin is_top_level_port] ? [sta::find_net $name] : [$pin net]}]
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
          lappend loaded $name
        }
      }
      if {[llength $loaded] > 0 || $partial > 0} {
        fail "$spef: [llength $loaded] loaded drivers of $netlist have no parasitics and $partial have only\
          some ([join [lrange $loaded 0 4] {, }])"
      } else {
        note "$spef loads, every loaded driver of $netlist annotated ($unannotated drive nothing)"
      }
    }
  }

  if {[attempt $sdc {read_sdc $views/$sdc}]} {
    set periods {}
    foreach clock {clk cfg_clk} {
      if {[llength [get_clocks -quiet $clock]] != 1} {
        fail "$sdc: has no clock $clock"
      } else {
        sta::update_generated_clks
        lappend periods "$clock [format %g [get_property [get_clocks $clock] period]]"
      }
    }
    note "$sdc loads, [join $periods { and }] ps"
  }
}
"""


def tcl_word(value):
    return "{" + str(value) + "}"


def tcl_list(values):
    return "{" + " ".join(tcl_word(value) for value in values) + "}"


def run_session(name, body, settings, work):
    script = work / f"{name}.tcl"
    log = work / f"{name}.log"
    lines = [f"set {key} {value}" for key, value in settings.items()]
    script.write_text("\n".join(lines) + PRELUDE + body + f'\nputs "views-check: session {name} done"\n')
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    text = log.read_text(errors="replace")
    errors = dict(re.findall(r"^\[ERROR (\w+-\d+)\] (.*)$", text, re.M))
    messages = []
    for line in text.splitlines():
        if line.startswith("views-check: "):
            message = line[len("views-check: "):]
            code = re.search(r"\((\w+-\d+)\)$", message)
            if code and code[1] in errors:
                message = f"{message[:code.start()]}({code[1]} {errors[code[1]]})"
            messages.append(message)
    return name, status, messages, log


def run_sessions(views, kit, work, jobs, problems):
    common = {"views": tcl_word(views), "tech_lef": tcl_word(kit["TECH_LEF"][0]),
              "top_layer": tcl_word(kit["MAX_ROUTING_LAYER"][0]),
              "cell_lefs": tcl_list(kit["SC_LEF"] + kit["ADDITIONAL_LEFS"])}
    sessions = []
    for mode, (corner, _) in MODES.items():
        sessions.append((mode, NETLIST, {**common, "libs": tcl_list(kit[f"{corner.upper()}_LIB_FILES"]),
                                         "netlist": "rpe_top.v", "powered": 0, "spef": f"rpe_top_{corner}.spef",
                                         "sdc": f"rpe_top_{mode}.sdc"}))
    sessions.append(("supply", NETLIST, {**common, "libs": tcl_list(kit["SLOW_LIB_FILES"]),
                                         "netlist": "rpe_top_pg.v", "powered": 1, "spef": '""',
                                         "sdc": "rpe_top_clocks.sdc"}))
    sessions.append(("abstract", ABSTRACT, common))
    sessions.append(("database", DATABASE, common))
    with ThreadPoolExecutor(max(1, jobs)) as pool:
        results = list(pool.map(lambda session: run_session(*session, work), sessions))
    for name, status, messages, log in results:
        for message in messages:
            if message.startswith("FAIL: "):
                problems.fail(message[len("FAIL: "):])
            elif message != f"session {name} done":
                note(message)
        if status != 0 or f"session {name} done" not in messages:
            problems.fail(f"OpenROAD session {name} ended with status {status} (see {log})")


def read_kit(path):
    kit = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(":")
        if key.strip():
            kit[key.strip()] = value.split()
    for key in ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "MAX_ROUTING_LAYER"]:
        if not kit.get(key):
            raise ValueError(f"{path} gives no {key}")
    return kit


# Sign-off's port timing
def signoff_state(folder, database_time):
    """None when every corner's timing of this run is there, else what is missing."""
    for corner, _ in CORNERS.values():
        timing = folder / "timing" / "func" / corner
        table = timing / "sta.tsv"
        if not table.is_file() or not (timing / "setup.rpt").is_file():
            return f"{timing} has no sta.tsv or setup.rpt"
        with open(table, "rb") as handle:
            handle.seek(max(0, table.stat().st_size - 64))
            if handle.read().split(b"\n")[-2:] not in ([b"end", b""], [b"end"]):
                return f"{table} is not complete"
        if table.stat().st_mtime < database_time:
            return f"{table} is older than the routed database, so it is from another run"
    return None


def wait_for_signoff(folder, database, wait):
    started = time.time()
    database_time = database.stat().st_mtime
    while True:
        missing = signoff_state(folder, database_time)
        running = folder.is_dir() and not (folder / "report.json").exists()
        if missing is None or not running or time.time() - started >= wait:
            return missing
        note(f"waiting for sign-off, which is still running ({missing})")
        time.sleep(POLL_SECONDS)


def report_paths(text):
    """Every path of a full_clock_expanded report, by startpoint and endpoint, in ns."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        edges = re.findall(r"^\s+-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", block, re.M)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        required = re.search(r"(-?[\d.]+)\s+data required time", block)
        port = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+input external delay", block, re.M)
        if start and end and len(edges) >= 2 and arrival and required:
            paths.append({"start": start[1], "end": end[1], "launch": float(edges[0]), "capture": float(edges[1]),
                          "arrival": float(arrival[1]), "required": float(required[1]),
                          "budget": float(port[1]) if port else None, "port": float(port[2]) if port else None})
    return paths


def signoff_table(path):
    table = {"slack": [], "sdc": [], "reference": {}, "clock": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                table["slack"].append(fields)
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay", "set_load",
                                                      "set_clock_uncertainty"):
                table["sdc"].append(fields)
            elif fields[0] == "reference":
                table["reference"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "clock":
                table["clock"][fields[1]] = float(fields[2])
    return table


def signoff_arc(table, paths, port, direction):
    """Sign-off's internal figure for the port, its parts, and where it came from, in ns."""
    budget = None
    for fields in table["sdc"]:
        command = {"input": "set_input_delay", "output": "set_output_delay"}[direction]
        if fields[1] == command and "-max" in fields and fields[-1] == f"ports:{port}":
            budget = float(fields[2])
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
    if budget is None:
        raise ValueError(f"sta.tsv has no -max {direction} delay on {port}")
    uncertainty = [float(fields[3]) for fields in table["sdc"]
                   if fields[1] == "set_clock_uncertainty" and fields[2] == "-setup" and fields[4] == clock]
    if clock not in table["clock"] or not uncertainty or clock not in table["reference"]:
        raise ValueError(f"sta.tsv has no period, setup uncertainty or reference register for {clock}")
    period = table["clock"][clock]
    reference = table["reference"][clock][1]
    if direction == "input":
        path = next((path for path in paths if path["start"] == port and path["port"] is not None), None)
        if path:
            reference = path["port"] - path["budget"] - path["launch"]
            internal = path["arrival"] - path["port"] + path["capture"] - path["required"] - uncertainty[0]
            slack = path["required"] - path["arrival"]
            return internal, budget, reference, period, uncertainty[0], slack, clock, "setup.rpt path"
        slacks = [float(fields[4]) for fields in table["slack"] if fields[6] == port]
    else:
        slacks = [float(fields[4]) for fields in table["slack"] if fields[5] == port]
    if not slacks:
        raise ValueError(f"sta.tsv has no setup slack for {port}")
    slack = min(slacks)
    if direction == "input":
        internal = period - uncertainty[0] - reference - budget - slack
    else:
        internal = period - uncertainty[0] + reference - budget - slack
    return internal, budget, reference, period, uncertainty[0], slack, clock, "sta.tsv slack, mean reference latency"


def compare(libraries, folder, database, wait, references, problems):
    missing = wait_for_signoff(folder, database, wait)
    if missing:
        problems.fail(f"sign-off: cannot compare the port arcs, {missing}")
        return
    note(f"port arcs in ps against sign-off's func timing in {folder / 'timing' / 'func'}")
    note("  input:  slack = period - uncertainty - (reference + budget) - internal setup")
    note("  output: slack = period - uncertainty + reference - budget - internal delay")
    header = (f"{'corner':<6} {'port':<14} {'arc':<12} {'liberty':>8} {'sign-off':>9} {'diff':>7}"
              f" {'period':>7} {'uncert.':>7} {'budget':>7} {'refer.':>7} {'slack':>7}  source")
    note(header)
    for corner, (signoff_corner, _) in CORNERS.items():
        timing = folder / "timing" / "func" / signoff_corner
        try:
            table = signoff_table(timing / "sta.tsv")
            paths = report_paths((timing / "setup.rpt").read_text())
        except (OSError, ValueError, IndexError) as error:
            problems.fail(f"sign-off: {timing} cannot be read ({error})")
            continue
        for port, direction in ARCS:
            try:
                load = next(float(fields[3]) for fields in table["sdc"]
                            if fields[1] == "set_load" and fields[-1] == f"ports:{port}")
                model, model_clock = liberty_arc(libraries[corner], port, direction, load)
                internal, budget, reference, period, uncertainty, slack, clock, source = \
                    signoff_arc(table, paths, port, direction)
            except (StopIteration, ValueError, IndexError) as error:
                problems.fail(f"rpe_top_{corner}.lib against sign-off {signoff_corner}: cannot compare {port} ({error})")
                continue
            if model_clock != clock:
                problems.fail(f"rpe_top_{corner}.lib: {port} is related to {model_clock}, sign-off times it on {clock}")
                continue
            arc = "setup" if direction == "input" else f"delay {load:g} fF"
            note(f"{corner:<6} {port:<14} {arc:<12} {model:8.1f} {internal * 1000:9.1f} {model - internal * 1000:7.1f}"
                 f" {period * 1000:7.1f} {uncertainty * 1000:7.1f} {budget * 1000:7.1f} {reference * 1000:7.1f}"
                 f" {slack * 1000:7.1f}  {source}")

    # Reference registers of the flat SDC, which are written at the slow corner
    for mode, written in references.items():
        table = folder / "timing" / mode / CORNERS["slow"][0] / "sta.tsv"
        signoff_reference = None
        if table.is_file():
            with open(table) as handle:
                signoff_reference = next((line.split("\t")[2] for line in handle
                                          if line.startswith("reference\tclk\t")), None)
        if signoff_reference == written["clk"]:
            note(f"rpe_top_{mode}.sdc counts the clk budgets from {written['clk']}, as sign-off does")
        else:
            note(f"rpe_top_{mode}.sdc counts the clk budgets from {written['clk']}, sign-off from {signoff_reference}")


def check(arguments):
    views = Path(arguments.views).resolve()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = Problems()

    # Presence
    present = set()
    for name in VIEWS:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.fail(f"{name}: is missing or empty")
        else:
            present.add(name)

    # Text views
    libraries = {}
    references = {}
    try:
        lef_pins = lef_signal_pins(views, problems) if "rpe_top.lef" in present else None
        if {"rpe_top_slow.lib", "rpe_top_fast.lib"} <= present:
            libraries = check_liberty(views, lef_pins, problems)
        if {"rpe_top_slow.spef", "rpe_top_fast.spef"} <= present:
            check_spef(views, problems)
        if {"rpe_top.v", "rpe_top_pg.v"} <= present:
            check_netlists(views, problems)
        if {"rpe_top_func.sdc", "rpe_top_shift.sdc", "rpe_top_clocks.sdc"} <= present:
            references = check_sdc(views, problems)
        if {"rpe_top.gds", "rpe_top_layers.txt"} <= present:
            check_gds(views, problems)
    except (OSError, UnicodeDecodeError) as error:
        problems.fail(f"cannot read a view ({error})")

    # Loaded by OpenROAD
    try:
        kit = read_kit(arguments.kit)
    except (OSError, ValueError) as error:
        problems.fail(f"kit: {error}")
    else:
        run_sessions(views, kit, work, arguments.jobs, problems)

    # Models against sign-off
    if len(libraries) == len(CORNERS):
        compare(libraries, Path(arguments.signoff), Path(arguments.database), arguments.wait, references, problems)
    else:
        problems.fail("sign-off: the port arcs are not compared, a model is missing")

    if problems.count:
        note(f"FAIL, {problems.count} problems")
        return 1
    note("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layers = commands.add_parser("layers", help="list the layers that a GDS uses, with their names")
    layers.add_argument("gds")
    layers.add_argument("tech", help="KLayout technology of the flow's merge step")
    layers.add_argument("properties", help="the kit's KLayout layer properties")
    reading = commands.add_parser("check", help="read back every view")
    reading.add_argument("views")
    reading.add_argument("--kit", required=True, help="kit files, as the flow's print- targets give them")
    reading.add_argument("--database", required=True, help="the routed database that the views come from")
    reading.add_argument("--signoff", required=True, help="sign-off's output folder of the same run")
    reading.add_argument("--wait", type=float, default=0, help="seconds to wait for a running sign-off")
    reading.add_argument("--work", required=True)
    reading.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    if arguments.command == "layers":
        write_layers(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
