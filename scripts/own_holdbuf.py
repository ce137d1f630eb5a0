"""Hold cells' share of the cell area at each level, failing above 10%.

A hold cell is every delay cell (sg13g2_dlygate*), whatever its name, and every
cell named by a hold stage whatever its master: hold<N> (the resizer's hold
repair), latch_hold<N> and eco_latch_hold_<N> (the latch stages) and
scan_out_<k>_delay (the scan_out stage). Clock, port and design-repair buffers
carry none of these names.

Run inside OpenROAD's Python:  openroad -exit -no_init -python scripts/own_holdbuf.py ODB [ODB ...]
"""

import re
import sys
from pathlib import Path

import odb

LIMIT = 0.10
LEVELS = {"ceq_carrier": "partition", "lyrebird_ceq": "top"}

DELAY_PREFIX = "sg13g2_dlygate"
HOLD_STAGES = {
    "hold repair": re.compile(r"hold\d+"),
    "latch stage": re.compile(r"latch_hold\d+|eco_latch_hold_\d+"),
    "scan_out stage": re.compile(r"scan_out_\d+_delay"),
}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def stage(inst):
    for name, pattern in HOLD_STAGES.items():
        if pattern.fullmatch(inst.getName()):
            return name
    if inst.getMaster().getName().startswith(DELAY_PREFIX):
        return "other delay cells"
    return None


def share(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    stages = {name: [0, 0.0] for name in [*HOLD_STAGES, "other delay cells"]}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        name = stage(inst)
        if name is not None:
            stages[name][0] += 1
            stages[name][1] += area
    if cell_area == 0:
        raise RuntimeError(f"{path} has no standard cells")
    return block.getName(), stages, cell_area


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: own_holdbuf.py ODB [ODB ...]")
    failed = False
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"holdbuf: missing {path}")
        try:
            name, stages, cell_area = share(path)
        except RuntimeError as error:
            sys.exit(f"holdbuf: {error}")
        if name not in LEVELS:
            sys.exit(f"holdbuf: {path} holds {name}, not a level of this design")

        # Cells by stage
        print(f"{name}: hold cells by stage")
        for stage_name, (count, area) in stages.items():
            print(f"  {stage_name:18} {count:6d} cells {area:9.0f} um2")
        count = sum(entry[0] for entry in stages.values())
        hold_area = sum(entry[1] for entry in stages.values())
        if count == 0:
            print(f"note: {name}: no hold cells in {path}; hold is repaired after the clock tree, "
                  "so a database from before it reads 0")

        # Verdict, tagged with the key of signoff/pending
        ratio = hold_area / cell_area
        failed |= ratio > LIMIT
        print(f"{'FAIL' if ratio > LIMIT else 'PASS'} hold_buffers_{LEVELS[name]}: {name} {count} hold cells, "
              f"{hold_area:.0f} um2 of {cell_area:.0f} um2 ({100 * ratio:.2f}%, at most {100 * LIMIT:.0f}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
