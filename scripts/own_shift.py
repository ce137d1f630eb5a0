#!/usr/bin/env python3
"""Scan shift simulation of both levels from their placed or routed databases."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from own_netlist import write_netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/shift/shift_bench.sv"
MACROS = ["512x64", "64x64", "256x64"]
PATTERN = 96


def fail(message):
    sys.exit(f"shift: {message}")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} failed (exit {result.returncode}), see {log}")
    return result.stdout + result.stderr


def chain_flops(report, level):
    """Flops on each chain, counted from the scan report's element lists."""
    header = re.compile(r"^(segment|chain) (\d+) (length|top elements) (\d+)$")
    element = re.compile(r"^  (\S+)( segment (\d+))?$")
    chains = {}
    current = None
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        if match := header.match(line):
            current = int(match[2])
            chains[current] = {"listed": int(match[4]), "elements": 0, "flops": 0, "partitions": 0}
        elif (match := element.match(line)) and current is not None:
            entry = chains[current]
            if match[2]:
                entry["partitions"] += 1
            else:
                entry["elements"] += 1
                if not match[1].startswith("scan_lockup"):
                    entry["flops"] += 1
        else:
            fail(f"{report}:{number}: unparsed line {line!r}")
    if sorted(chains) != list(range(16)):
        fail(f"{report}: chains {sorted(chains)} instead of 0 to 15")
    for index, entry in chains.items():
        if entry["elements"] != entry["listed"]:
            fail(f"{report}: chain {index} lists {entry['elements']} elements against {entry['listed']}")
        if entry["partitions"] not in ((0,) if level == "ceq_carrier" else (4,)):
            fail(f"{report}: chain {index} passes {entry['partitions']} partitions")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("carrier_db")
    parser.add_argument("carrier_chains")
    parser.add_argument("top_db")
    parser.add_argument("top_chains")
    parser.add_argument("--work", default="build/own/shift")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    liberty = Path(flow) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    macros = [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in MACROS]
    macros.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    inputs = [args.carrier_db, args.carrier_chains, args.top_db, args.top_chains]
    for path in [BENCH, liberty, cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", *macros, *map(Path, inputs)]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlists from the databases
    netlists = {}
    for level, database in (("ceq_carrier", args.carrier_db), ("lyrebird_ceq", args.top_db)):
        netlists[level] = work / f"{level}.v"
        try:
            renamed = write_netlist(database, netlists[level], args.timeout)
        except RuntimeError as error:
            fail(str(error))
        if renamed:
            print(f"note: {level}: {renamed} cells renamed because they share a net's name")

    # Cell models from the Liberty, with NBA flops so a gated clock can't race
    # its data. Yosys can't read the clock gates' state tables, so every cell
    # that it leaves out comes from the kit's Verilog.
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        work / "cells.log", args.timeout)
    known = set(re.findall(r"^module (\w+)\(", models.read_text(), re.M))
    kit = re.finditer(r"^module (\w+) .*?^endmodule", (cells / "sg13g2_stdcell.v").read_text(), re.S | re.M)
    missing = [match for match in kit if match[1] not in known]
    if "sg13g2_slgcp_1" not in [match[1] for match in missing]:
        fail("the kit's cell models or the Liberty are not as expected")
    with models.open("a") as file:
        file.write("\n`timescale 1ns / 1ps\n" + "\n".join(match[0] for match in missing) + "\n")

    # Expected lengths in clock cycles: flops only, since a lockup latch adds none
    segments = chain_flops(args.carrier_chains, "ceq_carrier")
    tops = chain_flops(args.top_chains, "lyrebird_ceq")
    expected = {
        "ceq_carrier": {k: segments[k]["flops"] for k in range(16)},
        "lyrebird_ceq": {k: tops[k]["flops"] + 4 * segments[k]["flops"] for k in range(16)},
    }

    failed = False
    for level, sources in (("ceq_carrier", [netlists["ceq_carrier"]]),
                           ("lyrebird_ceq", [netlists["lyrebird_ceq"], netlists["ceq_carrier"]])):
        cycles = max(expected[level].values()) + 2 * PATTERN
        image = work / f"{level}.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-DDUT={level}",
             *(["-DTOP_LEVEL"] if level == "lyrebird_ceq" else []), "-s", "shift_bench",
             f"-Pshift_bench.CYCLES={cycles}", "-o", str(image),
             str(BENCH), *map(str, sources), str(models), str(cells / "sg13g2_udp.v"), *map(str, macros)],
            work / f"{level}_compile.log", args.timeout)
        output = run(["vvp", "-n", str(image)], work / f"{level}_run.log", args.timeout)

        sent, seen = [], []
        done = False
        for line in output.splitlines():
            if match := re.match(r"^SHIFT (\d+) ([01xz]{16}) ([01xz]{16})$", line):
                if int(match[1]) != len(sent):
                    fail(f"{level}: cycle {match[1]} out of order")
                sent.append(match[2][::-1])
                seen.append(match[3][::-1])
            elif line == "SHIFT DONE" and len(sent) == cycles:
                done = True
            else:
                fail(f"{level}: unexpected line in the simulation output: {line!r}")
        if not done:
            fail(f"{level}: simulation ended early")

        # The length is the smallest lag at which the last PATTERN bits out match the bits in
        window = range(cycles - PATTERN, cycles)
        measured = {}
        for chain in range(16):
            measured[chain] = next((lag for lag in range(1, cycles - PATTERN)
                                    if all(seen[t][chain] == sent[t - lag][chain] for t in window)), -1)
        for chain in range(16):
            verdict = "ok" if measured[chain] == expected[level][chain] else "WRONG"
            failed |= verdict != "ok"
            print(f"{level} chain {chain:2d}: expected {expected[level][chain]:5d} measured {measured[chain]:5d} {verdict}")

    if failed:
        fail("some chain did not return its pattern after exactly its length")
    print("shift: every chain of both levels returns its pattern after exactly its length")


if __name__ == "__main__":
    main()
