"""Hold buffers' share of the cell area, failing above 10%.

Run inside OpenROAD's Python:  openroad -exit -no_init -python scripts/own_holdbuf.py ODB [ODB ...]
"""

import sys
from pathlib import Path

import odb

LIMIT = 0.10

# The resizer names every buffer that hold repair inserts hold<N>
HOLD_PREFIX = "hold"
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def share(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cell_area = hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if inst.getName().startswith(HOLD_PREFIX) and master.getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            hold_area += area
            hold_count += 1
    if cell_area == 0:
        raise RuntimeError(f"{path} has no standard cells")
    return block.getName(), hold_count, hold_area, cell_area


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: own_holdbuf.py ODB [ODB ...]")
    failed = False
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"holdbuf: missing {path}")
        name, count, hold_area, cell_area = share(path)
        ratio = hold_area / cell_area
        verdict = "FAIL" if ratio > LIMIT else "ok"
        failed |= ratio > LIMIT
        print(f"{name}: {count} hold buffers, {hold_area:.0f} um2 of {cell_area:.0f} um2 ({100 * ratio:.2f}%) {verdict}")
        if count == 0:
            print(f"note: {name}: no hold buffers in {path}; hold is repaired after the clock tree, "
                  "so a database from before it reads 0")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
