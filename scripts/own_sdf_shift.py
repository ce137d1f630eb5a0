#!/usr/bin/env python3
"""Scan shift of both levels on their routed netlists with routed delays from SDF, at the slow and fast corners."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import own_shift

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/shift/shift_bench.sv"
LEVELS = ["ceq_carrier", "lyrebird_ceq"]
MACROS = ["256x64", "512x64", "64x64"]
PATTERN = 32
PROBE_CYCLES = 16
PERIOD = 40.0

# Standard cells and SRAMs have different fast corners in the kit. The slow
# corner is simulated with the late (max) delays and the fast one with the
# early (min) delays of its SDF.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "max"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "min"),
}

TIES = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = "sg13g2_antennanp"

SESSION = """set corners {{slow fast}}
define_corners {{*}}$corners
{libraries}
read_db {database}
set block [ord::get_db_block]
if {{[$block getName] ne "{level}"}} {{ error "the database holds [$block getName], not {level}" }}
read_spef {spef}
with_output_to_variable annotation {{ report_parasitic_annotation }}
if {{![regexp {{Found (\\d+) unannotated drivers\\.\\s+Found (\\d+) partially unannotated drivers\\.}} $annotation -> unannotated partial]}} {{
    error "unread annotation report: $annotation"
}}
puts "SDF parasitics $unannotated $partial"

# Shift constraints, as sign-off reads them
cd {root}
read_sdc constraints/{level}.sdc
set_propagated_clock [all_clocks]
puts "SDF period [get_property [get_clocks clk] period]"

# Netlist without fill, and without antenna diodes, which drive nothing
set removed {{{antenna}}}
foreach master [lsort -unique [lmap inst [$block getInsts] {{$inst getMaster}}]] {{
    set signals 0
    foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
    if {{!$signals}} {{ lappend removed [$master getName] }}
}}
write_verilog -remove_cells $removed {netlist}
foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] getName] eq "{antenna}"}} {{ puts "SDF antenna [$inst getName]" }}
}}
foreach corner $corners {{
    write_sdf -corner $corner -no_timestamp {work}/{level}_$corner.sdf
}}
puts "SDF done"
"""

ANNOTATION = """`timescale 1ns / 1ps
module sdf_annotation;
    initial begin
{calls}
    end
endmodule
"""


class CheckError(Exception):
    pass


def fail(message):
    sys.exit(f"sdf_shift: {message}")


def run(command, log, timeout, env=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, {log} not written")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")
    return result.stdout + result.stderr, time.monotonic() - start


def libraries(level, corner, carrier_views):
    cells, memories, _ = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    files = [platform / f"sg13g2_stdcell_{cells}.lib"]
    files += [ROOT / f"build/views/RM_IHPSG13_1P_{macro}_c2_bm_bist_{memories}.lib" for macro in MACROS]
    if level == "lyrebird_ceq":
        files.append(carrier_views / f"ceq_carrier_{corner}.lib")
    return files


def write_views(level, database, spef, work, carrier_views, timeout):
    """Netlist and one SDF per corner from the routed database; returns the parasitics figures."""
    lines = []
    for corner in CORNERS:
        lines += [f"read_liberty -corner {corner} {file}" for file in libraries(level, corner, carrier_views)]
    script = work / f"{level}_views.tcl"
    script.write_text(SESSION.format(libraries="\n".join(lines), database=Path(database).resolve(), level=level,
                                     spef=Path(spef).resolve(), root=ROOT, antenna=ANTENNA,
                                     netlist=work / f"{level}_routed.v", work=work))
    env = dict(os.environ, MODE="shift")
    output, seconds = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                          work / f"{level}_views.log", timeout, env)
    match = re.search(r"^SDF parasitics (\d+) (\d+)$", output, re.M)
    if "SDF done" not in output.splitlines() or not match:
        raise CheckError(f"{level}: the openroad session ended early, see {work}/{level}_views.log")
    period = re.search(r"^SDF period ([\d.]+)$", output, re.M)
    if not period or float(period[1]) != PERIOD:
        raise CheckError(f"{level}: the shift constraints give clk a period of {period[1] if period else 'none'} ns, "
                         f"the bench runs at {PERIOD} ns")
    antennas = {line.split()[2].replace("\\", "") for line in output.splitlines() if line.startswith("SDF antenna ")}
    return {"unannotated": int(match[1]), "partial": int(match[2]), "seconds": seconds, "antennas": antennas}


# Names
# Icarus splits SDF instance and port names at every dot, escaped or not, so
# every escaped name of the netlists becomes a plain identifier, and the SDF
# is rewritten to match.
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
ESCAPED = re.compile(r"\\(\S+) ")
INSTANCE_LINE = re.compile(r"^ (\w+) (\\\S+ |[A-Za-z_]\w*) \(")
DECLARATION = re.compile(r"^ (?:wire|input|output|inout) (?:\[\d+:\d+\] )?(\\\S+ |[A-Za-z_]\w*);$")


def plain_netlist(source, target):
    """Writes the netlist with plain names; returns {module: ({instance: name}, {instance: master})}."""
    modules = {}
    output = []
    body = []

    def finish(name, lines):
        instances, nets, masters = [], set(), {}
        for line in lines:
            if match := INSTANCE_LINE.match(line):
                instance = match[2].rstrip()
                instance = instance[1:] if instance.startswith("\\") else instance
                instances.append(instance)
                masters[instance] = match[1]
            elif match := DECLARATION.match(line):
                net = match[1].rstrip()
                nets.add(net[1:] if net.startswith("\\") else net)
        taken = {name for name in nets | set(instances) if PLAIN.fullmatch(name)}
        net_names, instance_names = {}, {}

        def fresh(name, suffix=""):
            base = re.sub(r"[^A-Za-z0-9_]", "_", name) + suffix
            base = base if PLAIN.fullmatch(base) else f"n_{base}"
            candidate, count = base, 0
            while candidate in taken:
                count += 1
                candidate = f"{base}_{count}"
            taken.add(candidate)
            return candidate

        for net in sorted(nets):
            net_names[net] = net if PLAIN.fullmatch(net) else fresh(net)
        for instance in instances:
            if PLAIN.fullmatch(instance) and instance not in nets:
                instance_names[instance] = instance
            else:
                # The flow's scan tie cells share their net's name, which Verilog forbids
                instance_names[instance] = fresh(instance, "_cell" if instance in nets else "")

        def net_token(match):
            if match[1] not in net_names:
                raise CheckError(f"{source}: {match[1]} is used in {name} but not declared")
            return f"{net_names[match[1]]} "

        for line in lines:
            if match := INSTANCE_LINE.match(line):
                instance = match[2].rstrip()
                instance = instance[1:] if instance.startswith("\\") else instance
                rest = ESCAPED.sub(net_token, line[match.end() - 1:])
                output.append(f" {match[1]} {instance_names[instance]} {rest}")
            else:
                output.append(ESCAPED.sub(net_token, line))
        modules[name] = (instance_names, masters)

    current = None
    for line in Path(source).read_text().splitlines():
        if match := re.match(r"^module (\w+)", line):
            current = match[1]
            body = [line]
        elif current is not None:
            body.append(line)
            if line == "endmodule":
                finish(current, body)
                current = None
        else:
            output.append(line)
    if current is not None:
        raise CheckError(f"{source}: module {current} has no endmodule")
    Path(target).write_text("\n".join(output) + "\n")
    return modules


# SDF
CELL_START = re.compile(r"^ \(CELL$")
CELL_TYPE = re.compile(r'^  \(CELLTYPE "(\S+)"\)$')
CELL_INSTANCE = re.compile(r"^  \(INSTANCE ?(\S*)\)$")
VALUE = r"(\((?:-?[\d.]+::-?[\d.]+)?\))"
INTERCONNECT = re.compile(rf"^    \(INTERCONNECT (\S+) (\S+) {VALUE}(?: {VALUE})?\)$")
IOPATH = re.compile(rf"^(    |     )\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) {VALUE}(?: {VALUE})?\)(\)?)$")
COND = re.compile(r"^    \(COND (.+)$")
CHECK = re.compile(r"^    \((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD) .*\)$")
FRAME = {"  (DELAY", "   (ABSOLUTE", "   )", "  )", "  (TIMINGCHECK"}


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """An SDF pin as (instance path, pin), or (None, port) for a port of the design."""
    parts = re.split(r"(?<!\\)/", text)
    if len(parts) == 1:
        return None, unescape(text)
    return "/".join(unescape(part) for part in parts[:-1]), unescape(parts[-1])


def pair(value):
    """(min, max) of an SDF value, None for an empty one."""
    if value == "()":
        return None
    low, high = value[1:-1].split("::")
    return float(low), float(high)


def value_text(value):
    return "()" if value is None else f"({value[0]:.3f}::{value[1]:.3f})"


def add(value, delay):
    if value is None:
        return None
    return value[0] + delay[0], value[1] + delay[1]


def read_sdf(path):
    """Cells of an SDF as dicts with type, instance and entries, in file order."""
    cells, cell, pending = [], None, None
    header = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if cell is None:
            if CELL_START.match(line):
                cell = {"type": None, "instance": None, "entries": [], "checks": []}
            elif line == ")":
                continue
            elif not cells:
                header.append(line)
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
            continue
        if line == " )":
            cells.append(cell)
            cell = None
        elif match := CELL_TYPE.match(line):
            cell["type"] = match[1]
        elif match := CELL_INSTANCE.match(line):
            cell["instance"] = unescape(match[1])
        elif match := INTERCONNECT.match(line):
            # One value stands for both transitions
            rise = pair(match[3])
            cell["entries"].append(["net", match[1], match[2], rise, pair(match[4]) if match[4] else rise])
        elif match := COND.match(line):
            pending = match[1]
        elif match := IOPATH.match(line):
            condition = None
            if match[1] == "     ":
                if pending is None or match[6] != ")":
                    raise CheckError(f"{path}:{number}: IOPATH inside no COND")
                condition, pending = pending, None
            rise = pair(match[4])
            cell["entries"].append(["path", match[2], match[3], rise, pair(match[5]) if match[5] else rise, condition])
        elif CHECK.match(line):
            cell["checks"].append(line)
        elif line in FRAME:
            continue
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if cell is not None or not cells:
        raise CheckError(f"{path}: ends inside a cell or holds none")
    return header, cells


def split_sdf(source, folder, names, masters, antennas, figures, edits=()):
    """Splits a level's SDF into one SDF per cell under the netlist's plain names.

    Icarus finds every SDF name by a linear search of its scope, which takes
    hours on a flat netlist of 40,000 cells. Each cell is therefore annotated
    on its own, as the scope of its own $sdf_annotate, and a wire is given as
    the arc of the buffer that the cell models place on each input. A port's
    wire to the cell behind it is such an input wire too, and a wire to a
    port is added to the arcs of the cell that drives it. Returns the files
    and arcs by instance, the wires of each cell's inputs, the loads of each
    port of the level, and the wires that end on a partition's pins."""
    header, cells = read_sdf(source)
    if " (TIMESCALE 1ns)" not in header:
        raise CheckError(f"{source}: the SDF is not in ns, as the cells' SDFs are written")
    by_instance = {cell["instance"]: cell for cell in cells if cell["instance"]}

    # Bad-input cases set an arc's delay
    for instance, start, end, delay in edits:
        arcs = [entry for entry in by_instance.get(instance, {"entries": []})["entries"]
                if entry[0] == "path" and entry[1] == start and entry[2] == end]
        if not arcs:
            raise CheckError(f"{source}: no arc {start} to {end} of {instance} to edit")
        for arc in arcs:
            arc[3] = arc[4] = (delay, delay)
        figures["edits"] += len(arcs)

    # Icarus has no state-dependent delays, so each unconditional arc takes
    # the smallest and largest delay of its COND arcs as well
    for cell in cells:
        arcs = {}
        for entry in cell["entries"]:
            if entry[0] == "path":
                arcs.setdefault((entry[1], entry[2]), []).append(entry)
        for (start, end), group in arcs.items():
            plain_arcs = [entry for entry in group if entry[5] is None]
            if len(plain_arcs) == len(group):
                continue
            if len(plain_arcs) != 1:
                raise CheckError(f"{source}: {cell['instance']} has {len(plain_arcs)} unconditional arcs {start} to {end}")
            figures["conds"] += len(group) - 1
            for index in (3, 4):
                values = [entry[index] for entry in group if entry[index] is not None]
                if plain_arcs[0][index] is None or not values:
                    continue
                merged = min(value[0] for value in values), max(value[1] for value in values)
                figures["cond_spread"] = max(figures["cond_spread"], plain_arcs[0][index][0] - merged[0],
                                             merged[1] - plain_arcs[0][index][1])
                plain_arcs[0][index] = merged

    # Wires
    loads = {}
    for cell in cells:
        for entry in cell["entries"]:
            if entry[0] == "net":
                loads[entry[1]] = loads.get(entry[1], 0) + 1
    wires, ports, boundary = {}, {}, {}
    for cell in cells:
        if cell["type"] == "ceq_carrier" and cell["instance"]:
            figures["model_entries"] += len(cell["entries"]) + len(cell["checks"])
            continue
        figures["checks"] += len(cell["checks"])
        for entry in cell["entries"]:
            if entry[0] != "net":
                continue
            source_instance, source_pin = split_pin(entry[1])
            load_instance, load_pin = split_pin(entry[2])
            master = masters.get(load_instance, "")
            if load_instance in antennas:
                figures["antenna_wires"] += 1
            elif load_instance is None:
                if TIES.match(masters.get(source_instance, "")):
                    figures["tie_wires"] += 1
                    continue
                if loads[entry[1]] != 1:
                    raise CheckError(f"{source}: {entry[1]} drives the port {load_pin} and other loads")
                arcs = [arc for arc in by_instance[source_instance]["entries"] if arc[0] == "path" and arc[2] == source_pin]
                if not arcs:
                    raise CheckError(f"{source}: no arc of {source_instance} drives {source_pin}")
                for arc in arcs:
                    arc[3], arc[4] = add(arc[3], entry[3]), add(arc[4], entry[4])
                figures["port_wires"] += 1
            elif master == "ceq_carrier":
                boundary[load_instance, load_pin] = (entry[3], entry[4])
                figures["boundary_wires"] += 1
            elif master.startswith("RM_"):
                figures["memory_wires"] += 1
            elif load_instance not in names:
                raise CheckError(f"{source}: {load_instance} is not in the netlist")
            else:
                if load_pin in wires.setdefault(load_instance, {}):
                    raise CheckError(f"{source}: two wires end on {load_instance}/{load_pin}")
                wires[load_instance][load_pin] = (entry[3], entry[4])
                if source_instance is None:
                    ports.setdefault(source_pin, []).append((load_instance, load_pin))
                figures["nets"] += 1

    folder.mkdir(parents=True, exist_ok=True)
    files, kept = {}, {}
    for instance in sorted(set(by_instance) | set(wires)):
        cell = by_instance.get(instance)
        if cell is not None and cell["type"] == "ceq_carrier":
            continue
        if instance not in names:
            raise CheckError(f"{source}: {instance} is not in the netlist")
        arcs = [entry for entry in (cell["entries"] if cell else []) if entry[0] == "path" and entry[5] is None]
        if arcs and masters[instance].startswith("RM_"):
            figures["memory_arcs"] += len(arcs)
            continue
        path = folder / f"{names[instance]}.sdf"
        path.write_text(cell_sdf(masters[instance], arcs, wires.get(instance, {})))
        files[instance] = path
        kept[instance] = arcs
        figures["cells"] += 1 if arcs else 0
        figures["paths"] += len(arcs)
    return files, kept, wires, ports, boundary


def cell_sdf(master, arcs, wires, extra=None):
    """SDF of one cell, annotated in its own scope."""
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
    if arcs:
        lines += [f' (CELL (CELLTYPE "{master}_core") (INSTANCE core)', "  (DELAY (ABSOLUTE"]
        lines += [f"   (IOPATH {arc[1]} {arc[2]} {value_text(arc[3])} {value_text(arc[4])})" for arc in arcs]
        lines.append(" )))")
    for pin, (rise, fall) in sorted(wires.items()):
        if extra and pin in extra:
            rise, fall = add(rise, extra[pin][0]), add(fall, extra[pin][1])
        lines.append(f' (CELL (CELLTYPE "sdf_wire") (INSTANCE wire_{pin}) '
                     f"(DELAY (ABSOLUTE (IOPATH A X {value_text(rise)} {value_text(fall)}))))")
    lines.append(")")
    return "\n".join(lines) + "\n"


WIRE_MODEL = """
`timescale 1ns/1ps
module sdf_wire (X, A);
    output X;
    input A;
    buf (X, A);
    specify
        (A => X) = (0.0, 0.0);
    endspecify
endmodule
"""


def cell_models(kit, target):
    """The kit's cell models at 1 ps precision, with every path unconditional and a wire buffer on each input.

    At the kit's 10 ps precision Icarus rounds every SDF delay to 10 ps. The
    kit gives most arcs once per sensitizing state and once more as ifnone,
    which Icarus drops on edge-sensitive paths, so an arc whose states were
    all false would switch at zero delay. Since every path between two pins
    takes the same unconditional SDF delay, the conditions are removed. The
    kit's module becomes the core of one with the same ports, which passes
    every input through an sdf_wire named wire_PIN."""
    text = kit.read_text()
    text, scales = re.subn(r"^`timescale 1ns/10ps$", "`timescale 1ns/1ps", text, flags=re.M)
    removed = 0

    def unconditional(match):
        nonlocal removed
        body, count = re.subn(r"^\s*(?:if \(.*\)|ifnone)\s*\n", "", match[0], flags=re.M)
        removed += count
        return body

    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", unconditional, text, flags=re.M | re.S)
    if not scales or not removed:
        raise CheckError(f"{kit} has no 1ns/10ps timescale or no conditional paths")

    wrapped = []

    def wrap(match):
        name, ports, body = match[1], match[2], match[0]
        inputs = [pin.strip() for group in re.findall(r"^\s*input\s+([^;]+);", body, re.M) for pin in group.split(",")]
        outputs = [pin.strip() for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for pin in group.split(",")]
        if not inputs or not outputs or re.search(r"^\s*inout\b", body, re.M) or any(not PLAIN.fullmatch(pin) for pin in inputs + outputs):
            return body
        wrapped.append(name)
        lines = [body.replace(f"module {name} (", f"module {name}_core (", 1), "",
                 f"module {name} ({ports});", f"    output {', '.join(outputs)};", f"    input {', '.join(inputs)};",
                 f"    wire {', '.join(f'{pin}_wired' for pin in inputs)};"]
        lines += [f"    sdf_wire wire_{pin} (.X({pin}_wired), .A({pin}));" for pin in inputs]
        connections = [f".{pin}({pin})" for pin in outputs] + [f".{pin}({pin}_wired)" for pin in inputs]
        lines += [f"    {name}_core core ({', '.join(connections)});", "endmodule"]
        return "\n".join(lines)

    text = re.sub(r"^module (\w+) \(([^)]*)\);.*?^endmodule", wrap, text, flags=re.M | re.S)
    if len(wrapped) < 70:
        raise CheckError(f"only {len(wrapped)} of the kit's cell models could be wrapped")
    target.write_text("// Generated by scripts/own_sdf_shift.py from the kit's cell models\n" + text + WIRE_MODEL)
    return wrapped


def chains(path, level, segments=None):
    """Chains of a hand-off scan table, whose shift mode must be the bench's."""
    mode = re.search(r"^mode shift (\d) (\d) clk ([\d.]+)", Path(path).read_text(), re.M)
    if not mode or (mode[1], mode[2], float(mode[3])) != ("1", "1", PERIOD):
        raise CheckError(f"{path}: shift mode is not scan_en 1, test_mode 1 and clk at {PERIOD} ns, as the bench runs it")
    try:
        return own_shift.read_chains(path, level, segments)
    except SystemExit as error:
        raise CheckError(str(error).removeprefix("shift: "))


def probe_list(level, definitions, segments, names, carrier_names):
    """Every element's output and the count of flops up to it, chain by chain."""
    def plain(name, table):
        original = name.replace("\\", "")
        if original not in table:
            raise CheckError(f"{level}: {name} of the scan table is not in the netlist")
        return table[original]

    probes = []
    for chain in range(16):
        flops = 0
        for kind, name, out_pin, bits, index in definitions[chain]:
            if kind == "segment":
                for inner in segments[index]:
                    flops += inner[3]
                    probes.append((chain, flops, f"dut.{plain(name, names)}.{plain(inner[1], carrier_names)}.{inner[2]}"))
                continue
            flops += bits
            probes.append((chain, flops, f"dut.{plain(name, names)}.{out_pin}"))
    return probes


SDF_LINE = re.compile(r"^SDF (?:WARNING|ERROR): (\S+):(\d+): (.*)$")


def simulate(level, corner, sources, annotations, probes, expected, models, work, timeout):
    """Compiles and runs one level at one corner; returns its figures."""
    folder = work / f"{level}_{corner}"
    folder.mkdir(exist_ok=True)
    selection = CORNERS[corner][2]
    calls = "\n".join(f'        $sdf_annotate("{sdf}", shift_bench.{scope});' for sdf, scope in annotations)
    (folder / "annotation.v").write_text(ANNOTATION.format(calls=calls))
    with (folder / "probes.svh").open("w") as file:
        file.write(f"localparam int PROBE_COUNT = {len(probes)};\nwire [PROBE_COUNT-1:0] probe;\n")
        for number, (chain, flops, path) in enumerate(probes):
            file.write(f"assign probe[{number}] = {path};\n")
    cycles = max(expected.values()) + 2 * PATTERN
    image = folder / "shift.vvp"
    compiled, _ = run(
        ["iverilog", "-g2012", "-gspecify", f"-T{selection}", f"-DDUT={level}", "-DPROBES",
         f"-I{folder}", *(["-DTOP_LEVEL"] if level == "lyrebird_ceq" else []), "-s", "shift_bench", "-s", "sdf_annotation",
         f"-Pshift_bench.CYCLES={cycles}", f"-Pshift_bench.PROBE_CYCLES={PROBE_CYCLES}", "-o", str(image),
         str(BENCH), str(folder / "annotation.v"), *map(str, sources), *map(str, models)],
        folder / "compile.log", timeout)

    # Timing checks
    # Icarus has no timing checks. It keeps the kit's delayed data and clock
    # nets as plain copies, so nothing is checked against setup or hold.
    for line in compiled.splitlines():
        if line.strip() and not re.search(r": warning: Timing checks are not supported\.( Delayed reference and data "
                                          r"signals become copies of the original reference and data signals\.)?$", line):
            raise CheckError(f"{level} {corner}: iverilog says {line!r}, see {folder}/compile.log")

    output, run_seconds = run(["vvp", "-n", str(image), "-sdf-warn"], folder / "run.log", timeout)

    result = {"run_seconds": run_seconds, "problems": [], "cycles": cycles}
    sent, seen, held, done = [], [], {}, False
    for line in output.splitlines():
        if match := SDF_LINE.match(line):
            result["problems"].append(f"{Path(match[1]).name}:{match[2]}: {match[3]}")
        elif line.startswith(("VPI error", "\t", "SDF ", "Error")):
            result["problems"].append(line.strip())
        elif match := re.match(r"^SHIFT (\d+) ([01xz]{16}) ([01xz]{16})$", line):
            if int(match[1]) != len(sent):
                raise CheckError(f"{level} {corner}: cycle {match[1]} out of order")
            sent.append(match[2][::-1])
            seen.append(match[3][::-1])
        elif match := re.match(r"^PROBE (\d+) ([01xz]+)$", line):
            if len(match[2]) != len(probes):
                raise CheckError(f"{level} {corner}: {len(match[2])} probe bits against {len(probes)} elements")
            held[int(match[1])] = match[2][::-1]
        elif line == "SHIFT DONE" and len(sent) == cycles:
            done = True
        else:
            raise CheckError(f"{level} {corner}: unexpected line in the simulation output: {line!r}")
    if not done:
        raise CheckError(f"{level} {corner}: simulation ended early, see {folder}/run.log")
    if len(held) != PROBE_CYCLES:
        raise CheckError(f"{level} {corner}: {len(held)} probe samples against {PROBE_CYCLES}")

    # Length: the smallest lag at which the last PATTERN bits out match the bits in
    window = range(cycles - PATTERN, cycles)
    result["measured"] = {chain: next((lag for lag in range(1, cycles - PATTERN)
                                       if all(seen[t][chain] == sent[t - lag][chain] for t in window)), -1)
                          for chain in range(16)}

    # Order: in the low phase after edge t an element with n flops up to and
    # including it holds the bit that went in at edge t - n + 1
    result["misplaced"] = [f"chain {chain} {path} (bit {flops})" for number, (chain, flops, path) in enumerate(probes)
                           if any(bits[number] != sent[t - flops + 1][chain] for t, bits in held.items())]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("carrier_db")
    parser.add_argument("carrier_spef")
    parser.add_argument("carrier_chains")
    parser.add_argument("top_db")
    parser.add_argument("top_spef")
    parser.add_argument("top_chains")
    parser.add_argument("--carrier-views", type=Path, default=ROOT / "build/ceq_carrier/views",
                        help="the partition's timing views, which the top's session reads")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/sdf_shift")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--edit", type=Path, help="arc delays to set in the SDFs: level instance from to ns")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()

    try:
        figures = check(args)
    except CheckError as error:
        fail(str(error))
    sys.exit(0 if figures else 1)


def check(args):
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"no {tool} on the path")
    pdk, flow = os.environ.get("PDK_ROOT"), os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise CheckError("PDK_ROOT and FLOW_HOME must be set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    cells = kit / "sg13g2_stdcell/verilog"
    sram = kit / "sg13g2_sram/verilog"
    memories = [sram / f"RM_IHPSG13_1P_{macro}_c2_bm_bist.v" for macro in MACROS]
    memories.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    inputs = [args.carrier_db, args.carrier_spef, args.carrier_chains, args.top_db, args.top_spef, args.top_chains]
    views = [file for level in LEVELS for corner in CORNERS for file in libraries(level, corner, args.carrier_views)]
    for path in [BENCH, cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", *memories, *map(Path, inputs), *views,
                 *([args.edit] if args.edit else [])]:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    edits = {}
    if args.edit:
        for number, line in enumerate(args.edit.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"(ceq_carrier|lyrebird_ceq) (\S+) (\S+) (\S+) ([\d.]+)", line)
            if not match:
                raise CheckError(f"{args.edit}:{number}: unparsed line {line!r}")
            edits.setdefault(match[1], []).append((match[2].replace("\\", ""), match[3], match[4], float(match[5])))

    # Lengths and element order of the hand-off scan tables
    segments = chains(args.carrier_chains, "ceq_carrier")
    definitions = {"ceq_carrier": segments, "lyrebird_ceq": chains(args.top_chains, "lyrebird_ceq", segments)}
    expected = {level: {chain: sum(element[3] for element in definitions[level][chain]) for chain in range(16)}
                for level in LEVELS}

    # Netlists and SDFs from the routed databases
    databases = {"ceq_carrier": (args.carrier_db, args.carrier_spef), "lyrebird_ceq": (args.top_db, args.top_spef)}
    with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        jobs = {level: pool.submit(write_views, level, *databases[level], work, args.carrier_views, args.timeout)
                for level in LEVELS}
        parasitics = {level: job.result() for level, job in jobs.items()}

    modules = {}
    for level in LEVELS:
        found = plain_netlist(work / f"{level}_routed.v", work / f"{level}.v")
        if level not in found:
            raise CheckError(f"{work}/{level}_routed.v holds no module {level}")
        modules[level] = found[level]
    partitions = sorted(instance for instance, master in modules["lyrebird_ceq"][1].items() if master == "ceq_carrier")
    if len(partitions) != 4:
        raise CheckError(f"the top holds {len(partitions)} partition instances, not 4")

    figures, files = {}, {}
    for corner in CORNERS:
        for level in LEVELS:
            names, masters = modules[level]
            figures[level, corner] = dict.fromkeys(["cells", "paths", "nets", "conds", "checks", "port_wires",
                                                    "antenna_wires", "tie_wires", "model_entries", "memory_wires",
                                                    "memory_arcs", "boundary_wires", "unread_pins", "edits"], 0)
            figures[level, corner]["cond_spread"] = 0.0
            files[level, corner] = split_sdf(work / f"{level}_{corner}.sdf", work / f"{level}_{corner}_cells", names, masters,
                                             parasitics[level]["antennas"], figures[level, corner], edits.get(level, []))

    models = work / "sg13g2_stdcell_sdf.v"
    cell_models(cells / "sg13g2_stdcell.v", models)
    models = [models, cells / "sg13g2_udp.v", *memories]

    # The top's wire to a partition pin is added to the partition's own wire
    # from that port to each cell behind it, in a copy of those cells' SDFs
    # for each instance
    carrier_names, carrier_masters = modules["ceq_carrier"]
    runs = {}
    for level in args.levels:
        names = modules[level][0]
        probes = probe_list(level, definitions[level], segments, names, carrier_names)
        for corner in args.corners:
            carrier_files, carrier_arcs, carrier_wires, carrier_ports, _ = files["ceq_carrier", corner]
            if level == "ceq_carrier":
                sources = [work / "ceq_carrier.v"]
                annotations = [(path, f"dut.{carrier_names[instance]}") for instance, path in carrier_files.items()]
            else:
                sources = [work / "lyrebird_ceq.v", work / "ceq_carrier.v"]
                top_files, _, _, _, boundary = files["lyrebird_ceq", corner]
                annotations = [(path, f"dut.{names[instance]}") for instance, path in top_files.items()]
                for partition in partitions:
                    extra = {}
                    for (instance, pin), delay in boundary.items():
                        if instance != partition:
                            continue
                        # The partition reads no cfg_wdata bit above 15
                        if pin not in carrier_ports:
                            figures[level, corner]["unread_pins"] += 1
                            continue
                        for load, load_pin in carrier_ports[pin]:
                            extra.setdefault(load, {})[load_pin] = delay
                    copies = work / f"lyrebird_ceq_{corner}_cells" / names[partition]
                    copies.mkdir(exist_ok=True)
                    for instance, path in carrier_files.items():
                        if instance in extra:
                            path = copies / path.name
                            path.write_text(cell_sdf(carrier_masters[instance], carrier_arcs[instance],
                                                     carrier_wires[instance], extra[instance]))
                        annotations.append((path, f"dut.{names[partition]}.{carrier_names[instance]}"))
            runs[level, corner] = (sources, annotations, probes)

    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {key: pool.submit(simulate, *key, *runs[key], expected[key[0]], models, work, args.timeout)
                for key in runs}
        errors = []
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except CheckError as error:
                errors.append(str(error))
    for error in errors:
        print(f"sdf_shift: {error}")

    return report(args, parasitics, figures, results, expected, partitions, errors)


def report(args, parasitics, figures, results, expected, partitions, errors):
    failed = bool(errors)
    for level in LEVELS:
        print(f"{level}: {parasitics[level]['unannotated']} drivers without parasitics, "
              f"{parasitics[level]['partial']} partly annotated, netlist and SDFs in {parasitics[level]['seconds']:.0f} s")
    print()
    print(f"{'level':13} {'corner':6} {'cells':>6} {'arcs':>7} {'wires':>7} {'ports':>5} {'pins':>5} {'diode':>5} "
          f"{'tie':>3} {'SRAM':>5} {'COND':>6} {'spread':>6} {'checks':>7} {'missed':>6} {'sim s':>6}  result")
    for (level, corner), result in sorted(results.items(), key=lambda item: (LEVELS.index(item[0][0]), item[0][1])):
        own = figures[level, corner]
        carrier = figures["ceq_carrier", corner]
        copies = len(partitions) if level == "lyrebird_ceq" else 0
        total = {key: own[key] + copies * carrier[key] for key in own
                 if key not in ("cond_spread", "boundary_wires", "unread_pins")}
        spread = max(own["cond_spread"], carrier["cond_spread"] if copies else 0.0)
        wrong = [chain for chain in range(16) if result["measured"][chain] != expected[level][chain]]
        bad = bool(result["problems"] or wrong or result["misplaced"])
        failed |= bad
        print(f"{level:13} {corner:6} {total['cells']:6d} {total['paths']:7d} {total['nets']:7d} {total['port_wires']:5d} "
              f"{own['boundary_wires']:5d} {total['antenna_wires']:5d} {total['tie_wires']:3d} "
              f"{total['memory_wires'] + total['memory_arcs']:5d} {total['conds']:6d} {spread:6.3f} {total['checks']:7d} "
              f"{len(result['problems']):6d} {result['run_seconds']:6.0f}  {'FAIL' if bad else 'ok'}")
        if own["unread_pins"]:
            print(f"{level:13} {corner:6} {own['unread_pins']} of the {own['boundary_wires']} wires to the partitions' "
                  "pins end on pins that no cell inside reads")
        if total["edits"]:
            print(f"{level:13} {corner:6} {total['edits']} arcs set by {args.edit}")
    print()
    for (level, corner), result in results.items():
        for problem in result["problems"][:10]:
            print(f"{level} {corner} not annotated: {problem}")
        if len(result["problems"]) > 10:
            print(f"{level} {corner}: {len(result['problems']) - 10} more annotation messages")
        for chain in range(16):
            if result["measured"][chain] != expected[level][chain]:
                print(f"{level} {corner} chain {chain:2d}: expected {expected[level][chain]:5d} "
                      f"measured {result['measured'][chain]:5d} WRONG")
        for entry in result["misplaced"][:20]:
            print(f"{level} {corner} out of place: {entry}")
        if result["misplaced"]:
            print(f"{level} {corner}: {len(result['misplaced'])} elements hold bits other than their place implies")
        if not any(result["measured"][chain] != expected[level][chain] for chain in range(16)):
            print(f"{level} {corner}: all 16 chains return the pattern after exactly their length "
                  f"({min(expected[level].values())} to {max(expected[level].values())} bits), "
                  f"{result['cycles']} cycles at {PERIOD:.0f} ns")
    for level in LEVELS:
        for corner in CORNERS:
            if (level, corner) not in results:
                failed = True
                print(f"{level} {corner}: not run")
    print("note: Icarus has no timing checks, so setup, hold, width and recovery were not simulated, and the SRAMs' "
          "arcs and input wires were left out, as no SRAM output reaches a chain or a clock pin while scan_en is 1")
    if failed:
        print("SDF SHIFT FAIL")
        return None
    print("SDF SHIFT PASS")
    return True


if __name__ == "__main__":
    main()
