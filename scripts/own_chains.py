"""Scan chain count, balance, ends, port buffers and longest hop of a placed or routed database.

Run inside OpenROAD's Python:  openroad -exit -no_init -python scripts/own_chains.py ODB [PARTITION_ODB]
"""

import re
import sys
from pathlib import Path

import odb

CHAINS = 16
SPREAD = 1.05
HOP_LIMIT = 150.0

# A verdict's key is its target and the level, for example scan_hops_top
LEVELS = {"ceq_carrier": "partition", "lyrebird_ceq": "top"}


def load(path):
    if not Path(path).is_file():
        sys.exit(f"chains: missing {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        sys.exit(f"chains: {path} holds no design")
    return db.getChip().getBlock()


def centre(block, shape):
    box = shape.getBBox()
    dbu = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def next_element(block, net, start):
    """The chain element fed by a net, with the wire length from the driving pin, through buffers."""
    found = []
    pending = [(net, start, 0.0)]
    while pending:
        net, origin, length = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), length + distance(origin, centre(block, bterm))))
        for pin in net.getITerms():
            inst, name = pin.getInst(), pin.getMTerm().getName()
            master = inst.getMaster().getName()
            reach = length + distance(origin, centre(block, pin))
            if name == "SCD" or (name == "D" and master.startswith("sg13g2_dllrq")):
                found.append(("cell", inst, reach))
            elif inst.getMaster().isBlock() and name.startswith("scan_in"):
                found.append(("partition", (inst, name), reach))
            elif pin.isInputSignal() and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X")
                pending.append((output.getNet(), centre(block, output), reach))
    return found


def trace(block):
    """Each chain from its scan_in port to a scan_out port: flops, partition segments and hops."""
    chains = {}
    limit = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None) + 1000
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        index = int(match[1])
        flops, segments, hops = 0, [], []
        net, origin, previous = bterm.getNet(), centre(block, bterm), bterm.getName()
        end, last_flop, last_kind = None, None, None
        while end is None:
            if net is None:
                sys.exit(f"chains: chain {index} stops open after {previous}")
            found = next_element(block, net, origin)
            if len(found) != 1:
                sys.exit(f"chains: chain {index} has {len(found)} successors after {previous}")
            kind, element, length = found[0]
            if kind == "port":
                end = element
                hops.append((length, previous, element))
                continue
            if kind == "partition":
                inst, pin_name = element
                segments.append(inst.getName())
                last_kind = "partition"
                hops.append((length, previous, f"{inst.getName()}/{pin_name}"))
                output = inst.findITerm(pin_name.replace("scan_in", "scan_out"))
                previous = f"{inst.getName()}/{output.getMTerm().getName()}"
            else:
                if element.getMaster().getName().startswith("sg13g2_dllrq"):
                    last_kind = "latch"
                else:
                    flops += 1
                    last_flop, last_kind = element.getName(), "flop"
                hops.append((length, previous, element.getName()))
                output = element.findITerm("Q")
                previous = element.getName()
            net, origin = output.getNet(), centre(block, output)
            if flops > limit:
                sys.exit(f"chains: chain {index} loops")
        chains[index] = {"flops": flops, "segments": segments, "hops": hops, "end": end,
                         "last_flop": last_flop, "last_kind": last_kind}
    return chains


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: own_chains.py ODB [PARTITION_ODB]")
    block = load(sys.argv[1])
    level = LEVELS.get(block.getName())
    if level is None:
        sys.exit(f"chains: {sys.argv[1]} holds {block.getName()}, not a level of this design")
    if len(sys.argv) == 3 and level != "top":
        sys.exit(f"chains: a partition database was given beside {block.getName()}")
    chains = trace(block)
    if not chains:
        sys.exit(f"chains: {sys.argv[1]} has no chain from a scan_in port")
    segments = trace(load(sys.argv[2])) if len(sys.argv) == 3 else {}
    if any(chain["segments"] for chain in chains.values()) and not segments:
        sys.exit(f"chains: the chains of {block.getName()} pass partitions, and no partition database was given")
    figures, failures = {}, {}

    # Count and ends
    figures["scan_count"] = f"{len(chains)} chains"
    if sorted(chains) != list(range(CHAINS)):
        failures["scan_count"] = [f"chains from scan_in {sorted(chains)}, expected 0 to {CHAINS - 1}"]
    figures["scan_ends"] = "every chain ends at its own scan_out port"
    figures["scan_first_stage"] = "no chain ends on a synchronizer's first stage"
    for index, chain in sorted(chains.items()):
        if chain["end"] != f"scan_out[{index}]":
            failures.setdefault("scan_ends", []).append(f"chain {index} ends at {chain['end']}")
        if chain["segments"] and chain["last_kind"] != "flop":
            failures.setdefault("scan_ends", []).append(
                f"chain {index} ends on a {chain['last_kind']}, not on a top flop")
        if chain["last_flop"] and "first_stage" in chain["last_flop"]:
            failures.setdefault("scan_first_stage", []).append(
                f"chain {index} ends on a synchronizer's first stage, {chain['last_flop']}")

    # Balance, over whole chains with the partition segments they pass
    lengths = {}
    for index, chain in chains.items():
        inner = segments.get(index, {"flops": 0})["flops"] * len(chain["segments"])
        lengths[index] = chain["flops"] + inner
    shortest, longest = min(lengths.values()), max(lengths.values())
    figures["scan_balance"] = f"chain lengths {shortest} to {longest} flops"
    if longest > SPREAD * shortest:
        failures["scan_balance"] = [f"chain lengths {shortest} to {longest} flops, more than 5% apart"]

    # Hops at this level, and in the partition when given
    worst = max((hop for chain in chains.values() for hop in chain["hops"]), key=lambda hop: hop[0])
    spread = f"{100 * (longest / shortest - 1):.1f}%" if shortest else "unbounded"
    print(f"{block.getName()}: {len(chains)} chains of {shortest} to {longest} flops "
          f"(spread {spread}), longest hop {worst[0]:.0f} um from {worst[1]} to {worst[2]}")
    figures["scan_hops"] = f"longest hop {worst[0]:.0f} um"
    if worst[0] > HOP_LIMIT:
        failures["scan_hops"] = [f"longest hop {worst[0]:.0f} um against {HOP_LIMIT:.0f} um"]
    verdicts = [(f"{target}_{level}", figure, failures.get(target, [])) for target, figure in figures.items()]
    if segments:
        inner = max((hop for chain in segments.values() for hop in chain["hops"]), key=lambda hop: hop[0])
        print(f"partition: longest hop {inner[0]:.0f} um from {inner[1]} to {inner[2]}")
        over = [f"longest hop {inner[0]:.0f} um against {HOP_LIMIT:.0f} um"] if inner[0] > HOP_LIMIT else []
        verdicts.append(("scan_hops_partition", f"longest hop {inner[0]:.0f} um", over))
    for index in sorted(chains):
        over = sum(1 for hop in chains[index]["hops"] if hop[0] > HOP_LIMIT)
        print(f"  chain {index:2d}: {lengths[index]} flops, {over} hops over {HOP_LIMIT:.0f} um, "
              f"longest {max(hop[0] for hop in chains[index]['hops']):.0f} um")

    # Verdicts, tagged with the keys of signoff/pending
    for key, figure, misses in verdicts:
        if not misses:
            print(f"PASS {key}: {figure}")
        for miss in misses:
            print(f"FAIL {key}: {miss}")
    sys.exit(1 if any(misses for _, _, misses in verdicts) else 0)


if __name__ == "__main__":
    main()
