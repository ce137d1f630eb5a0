#!/usr/bin/env python3
"""Utilization, clock insertion delay and skew of the partition and of the flat top."""
import argparse
import statistics
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_flat_timing import ROOT, SESSION, TIE_NODE, environment, run, write_netlists

LEVELS = ["ceq_carrier", "lyrebird_ceq"]
CORNERS = ["slow", "fast"]

# Skew targets of the physical design document, section "Clock structure"
FLOP_SKEW = 0.30
PORT_SPREAD = 0.30

# Standard cells without fill over the rows, less the rows' share under hard
# placement blockages. Rows are already cut round the macros and their halos.
UTILIZATION_TCL = """read_db {database}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    if {{[$master isBlock]}} continue
    set signals 0
    foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
    if {{!$signals}} continue
    set cells [expr {{$cells + double([$master getWidth]) * [$master getHeight]}}]
}}
set blocked {{}}
foreach blockage [$block getBlockages] {{
    if {{![$blockage isSoft]}} {{ lappend blocked [$blockage getBBox] }}
}}
set rows 0.0
foreach row [$block getRows] {{
    set box [$row getBBox]
    set spans {{}}
    foreach shape $blocked {{
        if {{[$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]}} continue
        set low [expr {{max([$shape xMin], [$box xMin])}}]
        set high [expr {{min([$shape xMax], [$box xMax])}}]
        if {{$high > $low}} {{ lappend spans [list $low $high] }}
    }}
    set free [$box dx]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {{
        lassign $span low high
        set low [expr {{max($low, $reach)}}]
        if {{$high > $low}} {{
            set free [expr {{$free - ($high - $low)}}]
            set reach $high
        }}
    }}
    set rows [expr {{$rows + double($free) * [$box dy]}}]
}}
puts "UTIL [$block getName] [expr {{$cells / $dbu / $dbu}}] [expr {{$rows / $dbu / $dbu}}]"
"""


def fail(message):
    sys.exit(f"clock: {message}")


def utilization(level, database, work, timeout):
    # Named by level: both final databases are called final.odb
    script = work / f"utilization_{level}.tcl"
    script.write_text(UTILIZATION_TCL.format(database=Path(database).resolve()))
    output = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                 script.with_suffix(".log"), timeout)
    lines = [line.split() for line in output.splitlines() if line.startswith("UTIL ")]
    if len(lines) != 1 or len(lines[0]) != 4:
        raise RuntimeError(f"no utilization from {database}, see {script.with_suffix('.log')}")
    name, cells, rows = lines[0][1], float(lines[0][2]), float(lines[0][3])
    if rows <= 0 or cells <= 0:
        raise RuntimeError(f"{database}: {cells} um2 of cells on {rows} um2 of rows")
    return name, cells, rows


def measure(level, corner, inputs, work, timeout):
    """Clock arrivals and port registers of one level at one corner, in mode func."""
    folder = work / f"{level}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    env = environment(level, "clock", "func", corner, inputs, folder)
    log = folder / "sta.log"
    output = run(["sta", "-no_splash", "-exit", str(SESSION)], log, timeout, env)

    arrivals, ports, unclocked, done = [], {}, [], False
    for line in output.splitlines():
        words = line.split()
        if TIE_NODE.match(line):
            continue
        if line.startswith(("Warning", "Error")):
            raise RuntimeError(f"{level} {corner}: {line}, see {log}")
        if line.startswith("CLOCK arrival ") and len(words) == 7:
            arrivals.append({"clock": words[2], "owner": words[3], "kind": words[4],
                             "time": float(words[5]), "pin": words[6]})
        elif line.startswith("CLOCK port ") and len(words) == 4:
            ports[words[3]] = words[2]
        elif line.startswith("CLOCK unclocked ") and len(words) == 3:
            unclocked.append(words[2])
        elif line.startswith("FLAT annotation ") and len(words) == 4:
            continue
        elif line == "FLAT done":
            done = True
        elif line.startswith(("CLOCK", "FLAT")):
            raise RuntimeError(f"{level} {corner}: unparsed line {line!r}, see {log}")
    if not done or not arrivals:
        raise RuntimeError(f"{level} {corner}: the session ended early, see {log}")
    return {"arrivals": arrivals, "ports": ports, "unclocked": unclocked}


def spread(times):
    return min(times), statistics.fmean(times), max(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_odb")
    parser.add_argument("top_spef", help="the top's SPEF, or 'none' while the top is not routed")
    parser.add_argument("carrier_odb")
    parser.add_argument("carrier_spef")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/clock")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per tool run")
    args = parser.parse_args()

    top_spef = None if args.top_spef == "none" else args.top_spef
    for path in (args.top_odb, args.carrier_odb, args.carrier_spef, top_spef, SESSION):
        if path is not None and not Path(path).is_file():
            fail(f"missing {path}")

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

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        used = {level: pool.submit(utilization, level, database, args.work, args.timeout)
                for level, database in (("ceq_carrier", args.carrier_odb), ("lyrebird_ceq", args.top_odb))}
        jobs = {(level, corner): pool.submit(measure, level, corner, inputs, args.work, args.timeout)
                for level in LEVELS for corner in CORNERS}
        try:
            used = {level: job.result() for level, job in used.items()}
            results = {key: job.result() for key, job in jobs.items()}
        except RuntimeError as error:
            fail(str(error))

    # Utilization
    print("Utilization: standard cells without fill over the free rows")
    print(f"{'level':13} {'cells um2':>11} {'rows um2':>11} {'utilization':>11}")
    for level in LEVELS:
        name, cells, rows = used[level]
        if name != level:
            fail(f"the database given for {level} holds {name}")
        print(f"{level:13} {cells:11.0f} {rows:11.0f} {100 * cells / rows:10.1f}%")

    # Arrivals
    failed = False
    checks = []
    print()
    print("Clock arrival at the clock pins in mode func (ns), midway between early and late")
    print(f"{'level':13} {'corner':6} {'clock':5} {'sinks':17} {'count':>6} {'min':>6} {'mean':>6} {'max':>6}"
          f" {'skew':>6}")
    for (level, corner), result in results.items():
        arrivals = result["arrivals"]
        for clock in sorted({entry["clock"] for entry in arrivals}):
            groups = {}
            for entry in arrivals:
                if entry["clock"] != clock:
                    continue
                if level == "ceq_carrier":
                    where = "partition"
                else:
                    where = "top" if entry["owner"] == "top" else "partitions"
                kind = {"flop": "flops", "latch": "latches", "macro": "macros"}[entry["kind"]]
                groups.setdefault(f"{where} {kind}", []).append(entry["time"])
                if entry["kind"] != "macro":
                    groups.setdefault("all registers", []).append(entry["time"])
            for name in sorted(groups, key=lambda text: (text == "all registers", text)):
                low, mean, high = spread(groups[name])
                skew = f"{high - low:6.3f}" if not name.endswith("macros") else f"{'':6}"
                print(f"{level:13} {corner:6} {clock:5} {name:17} {len(groups[name]):6d} {low:6.3f} {mean:6.3f}"
                      f" {high:6.3f} {skew}")

        # Macro clock pins against the registers' mean
        registers = [entry["time"] for entry in arrivals if entry["clock"] == "clk" and entry["kind"] != "macro"]
        mean = statistics.fmean(registers)
        macros = [entry["time"] for entry in arrivals if entry["clock"] == "clk" and entry["kind"] == "macro"]
        if macros:
            print(f"{level:13} {corner:6} clk   macros ahead of the registers' mean: "
                  f"{mean - max(macros):.3f} to {mean - min(macros):.3f} ns")
        if result["unclocked"]:
            print(f"note: {level} {corner}: {len(result['unclocked'])} register clock pins have no clock, "
                  f"such as {result['unclocked'][0]}")

        # Targets
        by_instance = {}
        for entry in arrivals:
            if entry["clock"] == "clk" and entry["kind"] != "macro":
                by_instance[entry["pin"].rsplit("/", 1)[0]] = entry["time"]
        ends = {instance: owner for instance, owner in result["ports"].items() if instance in by_instance}
        if not ends:
            fail(f"{level} {corner}: no port register found")
        if level == "ceq_carrier":
            flops = [entry["time"] for entry in arrivals if entry["clock"] == "clk" and entry["kind"] == "flop"]
            skew = max(flops) - min(flops)
            checks.append((f"clock_skew_partition_{corner}", f"{level} {corner}: skew among the flops", skew,
                           FLOP_SKEW))
            far = max(abs(by_instance[instance] - mean) for instance in ends)
            checks.append((f"clock_ports_partition_{corner}",
                           f"{level} {corner}: port registers from the mean ({len(ends)} registers)", far,
                           PORT_SPREAD))
        else:
            times = [by_instance[instance] for instance in ends]
            top = sum(1 for owner in ends.values() if owner == "top")
            checks.append((f"clock_ports_top_{corner}", f"{level} {corner}: top port flops ({top}) and partition "
                           f"port registers ({len(ends) - top}), max - min", max(times) - min(times), PORT_SPREAD))

    # Verdicts, tagged with the keys of signoff/pending. Without the top's SPEF
    # the top's figures get no verdict, so the check can't pass on them.
    print()
    print("Targets")
    for key, name, value, limit in checks:
        text = f"{name}: {value:.3f} ns (at most {limit:.2f})"
        if top_spef is None and key.startswith("clock_ports_top"):
            print(f"no verdict, no top SPEF: {text}")
            continue
        failed |= value > limit
        print(f"{'FAIL' if value > limit else 'PASS'} {key}: {text}")

    if top_spef is None:
        print("note: no top SPEF, so the top's clock nets carry pin loads alone")
        print("CLOCK INCOMPLETE: run without the top's parasitics")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
