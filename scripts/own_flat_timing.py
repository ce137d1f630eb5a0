#!/usr/bin/env python3
"""Flat timing of the top with its four partitions, every mode at the slow and fast corners."""
import argparse
import os
import re
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/own_flat_timing.tcl"
MODES = ["func", "shift", "capture", "mbist", "jtag"]
MACROS = ["256x64", "512x64", "64x64"]

# The top's scan tie cells share their nets' names, so the SPEF reader takes
# the nets' nodes for pins of those cells. The nets are constant, so these
# warnings are counted and let through.
TIE_NODE = re.compile(r"^Warning 1652: .* pin scan_hold_\d+_SC[DE]:\d+ not found\.$")

# Standard cells and SRAMs have different fast corners in the kit
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Capacitance scale of each corner
# Sign-off reads our extraction at each corner with the SPEF's capacitance
# unit scaled (its parasitics folder holds copies with *C_UNIT 1.12 PF at
# slow_1p08V_125C and 0.88 PF at fast_1p32V_m40C), and so do the sessions
# here. Before this, they read the nominal SPEF at both corners.
CAP_SCALE = {"slow": "1.12", "fast": "0.88"}
UNIT_LINE = re.compile(r"^\*C_UNIT 1 PF$", re.MULTILINE)
_scaled = {}
_scaled_lock = threading.Lock()


def scaled_spef(source, corner, work):
    """A copy of a SPEF in the work folder with the corner's capacitance unit."""
    if source is None:
        return None
    with _scaled_lock:
        key = (str(source), corner)
        if key not in _scaled:
            text = Path(source).read_text()
            text, count = UNIT_LINE.subn(f"*C_UNIT {CAP_SCALE[corner]} PF", text)
            if count != 1:
                raise RuntimeError(f"{source}: {count} lines '*C_UNIT 1 PF', not one")
            # Both levels' SPEFs are called final.spef, so a copy is numbered
            target = Path(work) / f"scaled{len(_scaled)}_{Path(source).stem}_{corner}.spef"
            target.write_text(text)
            _scaled[key] = target
        return _scaled[key]


# Masters with no signal pin (fill) are left out of the netlists
NETLIST_TCL = """read_db {database}
set block [ord::get_db_block]
set physical {{}}
foreach master [lsort -unique [lmap inst [$block getInsts] {{$inst getMaster}}]] {{
    set signals 0
    foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
    if {{!$signals}} {{ lappend physical [$master getName] }}
}}
if {{[$block getName] ne "{top}"}} {{ error "the database holds [$block getName], not {top}" }}
write_verilog -remove_cells $physical {netlist}
"""


def fail(message):
    sys.exit(f"flat_timing: {message}")


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{command[0]} ran past {timeout} s, see {log}")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed (exit {result.returncode}), see {log}")
    return result.stdout + result.stderr


def write_netlist(database, top, netlist, timeout):
    netlist.unlink(missing_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(NETLIST_TCL.format(database=Path(database).resolve(), top=top, netlist=netlist))
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
        netlist.with_suffix(".log"), timeout)
    if not netlist.is_file():
        raise RuntimeError(f"openroad wrote no {netlist}")


def write_netlists(top_odb, carrier_odb, work, timeout):
    """Both levels' netlists, written side by side; returns their paths."""
    netlists = {"lyrebird_ceq": work / "lyrebird_ceq.v", "ceq_carrier": work / "ceq_carrier.v"}
    databases = {"lyrebird_ceq": top_odb, "ceq_carrier": carrier_odb}
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(write_netlist, databases[level], level, netlist, timeout)
                for level, netlist in netlists.items() if databases[level] is not None]
        for job in jobs:
            job.result()
    return netlists


def libraries(corner):
    cells, memories = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    files = [platform / f"sg13g2_stdcell_{cells}.lib"]
    files += [ROOT / f"build/views/RM_IHPSG13_1P_{macro}_c2_bm_bist_{memories}.lib" for macro in MACROS]
    for file in files:
        if not file.is_file():
            raise RuntimeError(f"missing Liberty {file}")
    return files


def environment(level, task, mode, corner, inputs, folder, paths=0):
    """Settings of one session of scripts/own_flat_timing.tcl."""
    env = dict(os.environ)
    env.update({
        "FLAT_LEVEL": level,
        "FLAT_TASK": task,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBS": " ".join(str(file) for file in libraries(corner)),
        "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
        "FLAT_CARRIER_NETLIST": str(inputs["carrier_netlist"]),
        "FLAT_TOP_SPEF": str(scaled_spef(inputs["top_spef"], corner, Path(folder).parent) or ""),
        "FLAT_CARRIER_SPEF": str(scaled_spef(inputs["carrier_spef"], corner, Path(folder).parent)),
        "FLAT_PATHS": str(paths),
        "FLAT_ROOT": str(ROOT),
        "FLAT_WORK": str(folder),
    })
    return env


def session(mode, corner, inputs, work, paths, timeout):
    """Runs one mode at one corner and returns its parsed figures."""
    folder = work / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    env = environment("lyrebird_ceq", "timing", mode, corner, inputs, folder, paths)
    log = folder / "sta.log"
    output = run(["sta", "-no_splash", "-exit", str(SESSION)], log, timeout, env)

    result = {"slack": {}, "paths": {"setup": [], "hold": []}, "done": False, "tie_nodes": 0,
              "drivers": [], "scan_in": []}
    for line in output.splitlines():
        if TIE_NODE.match(line):
            result["tie_nodes"] += 1
            continue
        if line.startswith(("Warning", "Error")):
            raise RuntimeError(f"{mode} {corner}: {line}, see {log}")
        if not line.startswith("FLAT "):
            continue
        words = line.split()
        if words[1:] == ["done"]:
            result["done"] = True
        elif words[1] == "annotation" and len(words) == 4:
            result["annotation"] = (int(words[2]), int(words[3]))
        elif words[1] == "slack" and len(words) == 5 and words[2] in ("setup", "hold"):
            result["slack"][words[2]] = (float(words[3]), float(words[4]))
        elif words[1] == "path" and len(words) == 6 and words[2] in ("setup", "hold"):
            result["paths"][words[2]].append((float(words[3]), words[4], words[5]))
        elif (words[1] == "driver" and len(words) == 6 and words[2] in ("unannotated", "partial")
              and words[3] in ("loaded", "loadless")):
            result["drivers"].append((words[2], words[3], words[4], words[5]))
        elif words[1] == "scan_in" and len(words) == 5:
            result["scan_in"].append((words[2], words[3], float(words[4])))
        else:
            raise RuntimeError(f"{mode} {corner}: unparsed line {line!r}, see {log}")
    if not result["done"] or len(result["slack"]) != 2 or "annotation" not in result:
        raise RuntimeError(f"{mode} {corner}: the session ended early, see {log}")
    if len(result["drivers"]) != sum(result["annotation"]):
        raise RuntimeError(f"{mode} {corner}: {len(result['drivers'])} unannotated drivers listed, "
                           f"{sum(result['annotation'])} counted, see {log}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_odb")
    parser.add_argument("top_spef", help="the top's SPEF, or 'none' while the top is not routed")
    parser.add_argument("carrier_odb")
    parser.add_argument("carrier_spef")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/flat_timing")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--paths", type=int, default=5, help="crossing paths listed per check")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()

    top_spef = None if args.top_spef == "none" else args.top_spef
    for path in (args.top_odb, args.carrier_odb, args.carrier_spef, top_spef):
        if path is not None and not Path(path).is_file():
            fail(f"missing {path}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    args.work = args.work.absolute()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        netlists = write_netlists(args.top_odb, args.carrier_odb, args.work, args.timeout)
    except RuntimeError as error:
        fail(str(error))
    inputs = {
        "top_netlist": netlists["lyrebird_ceq"],
        "carrier_netlist": netlists["ceq_carrier"],
        "top_spef": Path(top_spef).resolve() if top_spef else None,
        "carrier_spef": Path(args.carrier_spef).resolve(),
    }

    # One session per mode and corner
    runs = [(mode, corner) for corner in args.corners for mode in args.modes]
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {run_key: pool.submit(session, *run_key, inputs, args.work, args.paths, args.timeout)
                for run_key in runs}
        for run_key, job in jobs.items():
            try:
                results[run_key] = job.result()
            except RuntimeError as error:
                fail(str(error))

    # Summary
    reasons = []
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}"
          f" {'crossing setup':>15} {'crossing hold':>14}")
    for (mode, corner), result in results.items():
        setup, hold = result["slack"]["setup"], result["slack"]["hold"]
        worst = {check: (f"{paths[0][0]:.3f}" if paths else "none") for check, paths in result["paths"].items()}
        bad = setup[0] < 0 or hold[0] < 0
        if bad and "negative slack" not in reasons:
            reasons.append("negative slack")
        print(f"{mode:8} {corner:6} {setup[0]:10.3f} {setup[1]:11.3f} {hold[0]:9.3f} {hold[1]:10.3f}"
              f" {worst['setup']:>15} {worst['hold']:>14}{'  FAIL' if bad else ''}")

    print()
    print("Worst paths between levels (slack in ns, startpoint, endpoint)")
    for (mode, corner), result in results.items():
        for check, paths in result["paths"].items():
            for slack, start, end in paths:
                print(f"{mode} {corner} {check} {slack:.3f} {start} -> {end}")

    print()
    scan_in = [(mode, corner, *entry) for (mode, corner), result in results.items() for entry in result["scan_in"]]
    for mode, corner, instance, end, slack in scan_in:
        print(f"{mode} {corner} setup path through {instance} scan_in left at {end} ({slack:.3f})")
    if scan_in:
        reasons.append("setup paths through scan_in")
        print(f"{len(scan_in)} setup paths through the partitions' scan_in pins are left where scan_en is 0")

    # Parasitics, the same in every session
    first = next(iter(results.values()))
    unannotated, partial = first["annotation"]
    loaded = [driver for driver in first["drivers"] if driver[0] == "partial" or driver[1] == "loaded"]
    loadless = {}
    for kind, load, pin, master in first["drivers"]:
        if load == "loadless" and kind == "unannotated":
            level = pin.split("/")[0] if re.match(r"u_carrier\d/", pin) else "top"
            loadless.setdefault((level, master), []).append(pin)
    for kind, load, pin, master in loaded:
        print(f"parasitics: {pin} ({master}) is {'partly annotated' if kind == 'partial' else 'unannotated'}")
    print(f"parasitics: {len(loaded)} loaded drivers unannotated or partly annotated, "
          f"{unannotated + partial - len(loaded)} drivers without loads")
    for (level, master), pins in sorted(loadless.items()):
        print(f"  no load: {len(pins):4} {master:14} {level:10} {pins[0]}{' ...' if len(pins) > 1 else ''}")
    if loaded:
        reasons.append("drivers without parasitics")
    if first["tie_nodes"]:
        print(f"note: {first['tie_nodes']} SPEF nodes on scan tie nets were not found, because those nets share "
              "their cells' names")
    if top_spef is None:
        print("note: no top SPEF, so the top's nets carry pin loads alone and the result is not a sign-off figure")
    if reasons:
        print(f"FLAT TIMING FAIL: {', '.join(reasons)}")
        sys.exit(1)
    if top_spef is None:
        print("FLAT TIMING INCOMPLETE: run without the top's parasitics")
        sys.exit(1)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
