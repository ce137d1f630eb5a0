#!/usr/bin/env python3
"""Cells and area by unit of ceq_carrier and lyrebird_ceq, from a hierarchical Yosys synthesis."""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"ceq_carrier": ROOT / "designs/ceq_carrier.json", "lyrebird_ceq": ROOT / "design.json"}
BLACKBOXES = {"lyrebird_ceq": ["ceq_carrier"]}
MACRO_VIEWS = ROOT / "build/views"
# The platform's DONT_USE_CELLS
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]

# The flow's synthesis steps for this platform, with every module kept instead
# of flattened. The platform has no adder map, so there is no extract_fa.
SCRIPT = """\
read_liberty -overwrite -setattr liberty_cell -lib {libs}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} {files} {clock_gate} {blackboxes}
setattr -unset init
hierarchy -check -top {top}
{canonicalize}
opt_clean -purge

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -extra-map {platforms}/common/lcu_kogge_stone.v
synth -top {top} -run fine: -extra-map {platforms}/common/lcu_kogge_stone.v
chformal -remove
delete t:$print
opt -purge

techmap -map {platform}/cells_latch.v
dfflibmap -liberty {cells} {dont_use}
opt
setundef -zero
abc -script {scripts}/{abc_script} {abc_libs} {dont_use} -constr {work}/abc.constr -D {period}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o {work}/stat.txt stat -top {top} {abc_libs}
tee -q -o {work}/stat.json stat -json -top {top} {abc_libs}
"""


def fail(message):
    sys.exit(f"unit_area: {message}")


def synthesize(level, work):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/ihp-sg13g2"
    cells = platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    design = json.loads(LEVELS[level].read_text())
    macros = [MACRO_VIEWS / f"{name}_typ_1p20V_25C.lib" for name in design["macros"] if name.startswith("RM_")]
    files = [ROOT / name for name in design["files"]]
    for path in [cells, platform / "cells_clkgate.v", platform / "cells_latch.v", *macros, *files]:
        if not path.is_file():
            fail(f"missing {path}")

    config = (ROOT / design["flow"]["config"]).read_text()
    period = re.search(r"^export ABC_CLOCK_PERIOD_IN_PS\s*=\s*(\d+)\s*$", config, re.M)
    area_script = re.search(r"^export ABC_AREA\s*=\s*([01])\s*$", config, re.M)
    if not period or not area_script:
        fail(f"no ABC_CLOCK_PERIOD_IN_PS or ABC_AREA in {design['flow']['config']}")

    work.mkdir(parents=True, exist_ok=True)
    (work / "abc.constr").write_text("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
    libs = [cells, *macros]
    # As in the flow, every Liberty cell is a black box to the front end
    areas = liberty_areas(libs)
    blackboxes = [*sorted(areas), *BLACKBOXES.get(level, [])]
    canonicalize = ""
    if level == "lyrebird_ceq":
        # Same parameter removal as flow/lyrebird_ceq/synth_blackbox.tcl
        canonicalize = "setparam -unset LANES -unset lane t:ceq_carrier"
    script = SCRIPT.format(
        libs=" ".join(map(str, libs)), top=level, files=" ".join(map(str, files)),
        clock_gate=platform / "cells_clkgate.v",
        blackboxes=" ".join(f"--blackboxed-module {name}" for name in blackboxes),
        canonicalize=canonicalize, platforms=flow_home / "platforms", platform=platform,
        cells=cells, dont_use=" ".join(f"-dont_use {name}" for name in DONT_USE),
        scripts=flow_home / "scripts", abc_libs=" ".join(f"-liberty {path}" for path in libs),
        work=work, period=period[1],
        abc_script="abc_area.script" if area_script[1] == "1" else "abc_speed.script")
    (work / "unit_area.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(work / "unit_area.ys")],
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"yosys failed on {level} (exit {result.returncode}), see {work}/yosys.log")
    return json.loads((work / "stat.json").read_text()), areas


def liberty_areas(paths):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
    area = re.compile(r'^\s*area\s*:\s*([\d.eE+-]+)\s*;', re.M)
    for path in paths:
        text = path.read_text()
        starts = [match for match in cell.finditer(text)]
        for index, match in enumerate(starts):
            stop = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            found = area.search(text, match.end(), stop)
            if found:
                areas[match[1]] = float(found[1])
    if not areas:
        fail("no cell areas in the Liberty files")
    return areas


def units(level, stat, areas):
    """Own cells and area of every unit summed over its instances, macros apart."""
    modules = {name.lstrip("\\"): module for name, module in stat.get("modules", {}).items()}
    if level not in modules:
        fail(f"no module {level} in the statistics")
    blackboxes = BLACKBOXES.get(level, [])

    # Instances of every module below the top
    count = defaultdict(int)
    count[level] = 1
    pending = [level]
    while pending:
        name = pending.pop()
        for cell_type, number in modules[name].get("num_cells_by_type", {}).items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in modules:
                count[cell_type] += count[name] * number
                pending.append(cell_type)

    table = defaultdict(lambda: {"instances": 0, "cells": 0, "area": 0.0})
    for name, instances in count.items():
        unit = name.split("$", 1)[0]
        table[unit]["instances"] += instances
        for cell_type, number in modules[name].get("num_cells_by_type", {}).items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in modules:
                continue
            if cell_type in blackboxes:
                table[cell_type]["instances"] += instances * number
            elif cell_type in areas:
                row = table[cell_type] if cell_type.startswith("RM_") else table[unit]
                if cell_type.startswith("RM_"):
                    row["instances"] += instances * number
                row["cells"] += instances * number
                row["area"] += instances * number * areas[cell_type]
            else:
                fail(f"cell {cell_type} in {name} has no Liberty area")

    total = sum(row["area"] for row in table.values())
    reported = float(stat.get("design", {}).get("area", -1))
    if abs(total - reported) > 1e-4 * max(reported, 1):
        fail(f"{level}: units add up to {total:.1f} um2, yosys reports {reported:.1f} um2")
    return dict(table)


def flat_total(report):
    match = re.search(r"Chip area for module '\\\S+': ([\d.]+)", report.read_text())
    if not match:
        fail(f"no chip area in {report}")
    return float(match[1])


def write_table(level, table, flat_report):
    total = sum(row["area"] for row in table.values())
    lines = [f".. list-table:: {level}", "   :header-rows: 1", "",
             "   * - unit", "     - instances", "     - cells", "     - area (um²)", "     - share"]
    for unit, row in sorted(table.items(), key=lambda item: (-item[1]["area"], item[0])):
        if unit in BLACKBOXES.get(level, []):
            cells, area, share = "", "black box", ""
        else:
            cells, area, share = f"{row['cells']:,}", f"{row['area']:,.0f}", f"{100 * row['area'] / total:.1f}%"
        lines += [f"   * - ``{unit}``", f"     - {row['instances']}", f"     - {cells}", f"     - {area}",
                  f"     - {share}"]
    cells = sum(row["cells"] for row in table.values())
    lines += ["   * - total", "     -", f"     - {cells:,}", f"     - {total:,.0f}", "     - 100.0%"]
    summary = f"{level}: {cells} cells, {total:.1f} um2 hierarchical"
    if flat_report:
        flat = flat_total(flat_report)
        summary += f", {flat:.1f} um2 flat ({100 * (total - flat) / flat:+.2f}%)"
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", help=f"levels to synthesize, of {', '.join(LEVELS)} (default all)")
    parser.add_argument("--work", default="build/own/unit_area")
    parser.add_argument("--flat", action="append", default=[], metavar="LEVEL=REPORT",
                        help="flat synthesis statistics to compare with, for example ceq_carrier=build/ceq_carrier/reports/synth_stat.txt")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.levels = args.levels or list(LEVELS)
    for level in args.levels:
        if level not in LEVELS:
            fail(f"no level {level}")
    flat = {}
    for item in args.flat:
        level, _, report = item.partition("=")
        if level not in LEVELS or not Path(report).is_file():
            fail(f"bad flat report {item}")
        flat[level] = Path(report)

    work = Path(args.work)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        stats = dict(zip(args.levels, pool.map(lambda level: synthesize(level, work / level), args.levels)))
    for level, (stat, areas) in stats.items():
        text, summary = write_table(level, units(level, stat, areas), flat.get(level))
        (work / f"{level}.rst").write_text(text)
        print(summary)


if __name__ == "__main__":
    main()
