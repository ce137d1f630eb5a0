#!/usr/bin/env python3
"""Reset X-check of lyrebird_ceq in Icarus, on the RTL or on netlists."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xcheck/xcheck_bench.sv"
MACROS = ["512x64", "64x64", "256x64"]

# Icarus limitations on the kit's cell models and on always_comb, harmless here
KNOWN_COMPILE = re.compile(r"sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)"
                           r"|warning: System task \(\$error\) cannot be synthesized")
RESULT = re.compile(r"^XCHECK (PASS cycles \d+|FAIL unknown \d+ cycles \d+)$")
UNKNOWN = re.compile(r"^XCHECK UNKNOWN cycle \d+ \w+ [01xz]+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="RTL or netlist files of lyrebird_ceq and ceq_carrier")
    parser.add_argument("--work", default="build/own/xcheck")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("xcheck: PDK_ROOT is not set")
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in MACROS]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for path in [BENCH, *map(Path, args.sources), *models]:
        if not path.is_file():
            sys.exit(f"xcheck: missing {path}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_bench", "-o", str(image),
                       str(BENCH), *args.sources, *map(str, models)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    for line in (compiled.stdout + compiled.stderr).splitlines():
        if not KNOWN_COMPILE.search(line):
            print(line)
    if compiled.returncode != 0:
        sys.exit(f"xcheck: iverilog failed (exit {compiled.returncode}), see {work}/compile.log")

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"xcheck: simulation ran past {args.timeout} s")
    output = run.stdout + run.stderr
    (work / "run.log").write_text(output)

    # Every line must be one of the bench's own
    verdict = None
    for line in output.splitlines():
        print(line)
        if UNKNOWN.match(line):
            continue
        if RESULT.match(line) and verdict is None:
            verdict = line
            continue
        sys.exit(f"xcheck: unexpected line in the simulation output: {line!r}")
    if run.returncode != 0 or verdict is None:
        sys.exit(f"xcheck: simulation ended without a verdict (exit {run.returncode})")
    if not verdict.startswith("XCHECK PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
