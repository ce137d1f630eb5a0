#!/usr/bin/env python3
"""Static IR drop of the two levels added, at 1.25 times the peak workload, against 2% of the supply."""
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 2.0
MARGIN = 1.25
RAILS = ["VDD", "VSS"]
GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PINS = ("CLK", "GATE", "GATE_N", "A_CLK")
FREE = "free"


def fail(message):
    sys.exit(f"ir: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def share(limits):
    """The level's own share from its locked limits, in percent."""
    try:
        return float(tomllib.loads(Path(limits).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in {limits}: {error}")


def report(folder, database):
    """Status of sign-off's ir check and its power run, from a report made on this database."""
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    data = json.loads(path.read_text())
    ir = data.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({ir.get('status') if ir else 'absent'})")
    recorded = [digest for name, digest in data.get("inputs", {}).items()
                if (ROOT / name).is_file() and (ROOT / name).samefile(database)]
    if recorded != [sha256(database)]:
        fail(f"{path} was not run on {database} as it stands now")
    power = [item["text"] for item in data["checks"].get("power", {}).get("items", []) if item["name"] == "total"]
    return ir["status"], power[0] if power else "power run unknown"


def solver(folder, rail):
    """Supply, worst drop and the power per instance that the solver was given."""
    log = folder / f"ir/{rail}.log"
    script = folder / f"ir/{rail}.tcl"
    if not log.is_file() or not script.is_file():
        fail(f"no IR report {log}")
    text = log.read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V$", text, re.M)
    if not supply or not worst or "SCRIPT FINISHED" not in text:
        fail(f"{log}: no supply or worst drop")
    watts = re.search(r'^set ::so::watts \[list (.*)\]$', script.read_text(), re.M)
    if not watts:
        fail(f"{script}: no instance power")
    words = [word.replace("\\", "") for word in re.findall(r'"([^"]*)"', watts[1])]
    if len(words) % 2:
        fail(f"{script}: odd instance power list")
    power = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    return float(supply[1]), float(worst[1]), power


def drop_at(folder, rail, reference, prefix):
    """Worst drop at the supply pins of instances whose names start with prefix, or None."""
    path = folder / f"ir/{rail}.voltage.csv"
    if not path.is_file():
        fail(f"no {path}")
    worst = None
    with path.open() as file:
        header = file.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            fail(f"{path}: unexpected header {header}")
        for line in file:
            fields = line.rstrip("\n").split(",")
            if not fields[0].startswith(prefix):
                continue
            voltage = float(fields[-1])
            drop = abs(voltage - reference)
            worst = drop if worst is None else max(worst, drop)
    return worst


def directions(files):
    """Output pins of every cell in the Liberty files, by base name."""
    outputs = {}
    cell = pin = None
    for file in files:
        for line in Path(file).read_text().splitlines():
            if match := re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line):
                cell = match[1]
                outputs.setdefault(cell, set())
            elif match := re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)', line):
                pin = match[1]
            elif (match := re.match(r"\s*direction\s*:\s*\"?(\w+)", line)) and cell and pin:
                if match[1] == "output":
                    outputs[cell].add(pin)
    return outputs


def netlist(path):
    """Instances with their cell and nets per pin, and the netlist's assigns."""
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^ (\w+) (\\\S+|\S+)\s*\((.*?)\);$", text, re.M | re.S):
        if match[1] == "module":
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances[match[2].lstrip("\\")] = (match[1], pins)
    assigns = {target.strip(): source.strip() for target, source in
               re.findall(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+) ?;$", text, re.M)}
    if not instances:
        fail(f"no instances in {path}")
    return instances, assigns


def activity(path):
    """Toggle rate per instance pin from sign-off's activity file."""
    rates = {}
    for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', Path(path).read_text(), re.M):
        rates[match[1].replace("\\", "")] = float(match[2])
    if not rates:
        fail(f"no activity in {path}")
    return rates


def peak_scale(folder, outputs, fixed):
    """Peak factor of one level: every gated clock domain running as it does while open.

    Returns the factor, the power at the workload and each gate's open fraction.
    fixed maps instance names to a factor of their own (the partitions at the top).
    """
    instances, assigns = netlist(folder / "layout/final.v")
    rates = activity(folder / "activity/activity.tcl")

    # Duty of each clock gate, from its gated clock's toggles against its clock's
    duty = {}
    for name, (cell, pins) in instances.items():
        if cell == GATE_CELL:
            clock, gated = rates.get(f"{name}.CLK"), rates.get(f"{name}.GCLK")
            if clock is None or gated is None or clock <= 0:
                fail(f"no activity on clock gate {name}")
            duty[name] = gated / clock

    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no Liberty file")
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    driver[net] = name

    # Domains of a net: the gates whose clocks its driving logic runs on
    known = {}

    def clock_net(cell, pins):
        for pin in CLOCK_PINS:
            if pin in pins:
                return pins[pin][0]
        return None

    def inputs(name):
        cell, pins = instances[name]
        clock = clock_net(cell, pins)
        if clock:
            return [clock]
        return [net for pin, nets in pins.items() if pin not in outputs[cell] for net in nets]

    def sources(net):
        if net in assigns:
            return [assigns[net]]
        name = driver.get(net)
        if name is None:
            return []
        return inputs(name)

    # A net on a loop that is still being traced counts as free running
    def domains(net):
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            name = driver.get(current)
            if name is not None and instances[name][0] == GATE_CELL:
                known[current] = frozenset([name])
                stack.pop()
                continue
            feeding = sources(current)
            waiting = [one for one in feeding if one not in known and one not in pending]
            if waiting and current not in pending:
                pending.add(current)
                stack.extend(waiting)
                continue
            found = frozenset([FREE])
            for one in feeding:
                found |= known.get(one, frozenset([FREE]))
            known[current] = found
            pending.discard(current)
            stack.pop()
        return known[net]

    def scale(found):
        active = [duty[gate] for gate in found if gate != FREE and duty.get(gate, 0) > 0]
        return 1 / min(active) if active else 1.0

    total = scaled = 0.0
    _, _, power = solver(folder, "VDD")
    missing = sorted(set(fixed) - set(power))
    if missing:
        fail(f"{folder}: the solver was given no power for {', '.join(missing)}")
    for name, watts in power.items():
        if name in fixed:
            factor = fixed[name]
        elif name not in instances:
            fail(f"{name} has power but is not in {folder / 'layout/final.v'}")
        else:
            found = frozenset([FREE])
            for net in inputs(name):
                found |= domains(net)
            factor = scale(found)
        total += watts
        scaled += watts * factor
    if total <= 0:
        fail(f"{folder}: no power")
    return scaled / total, total, {gate: duty[gate] for gate in sorted(duty)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_odb")
    parser.add_argument("carrier_odb")
    parser.add_argument("--top-signoff", type=Path, default=ROOT / "build/signoff/lyrebird_ceq")
    parser.add_argument("--carrier-signoff", type=Path, default=ROOT / "build/signoff/ceq_carrier")
    args = parser.parse_args()

    for path in (args.top_odb, args.carrier_odb):
        if not Path(path).is_file():
            fail(f"missing {path}")
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib"
    cells = platform / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not cells.is_file():
        fail(f"missing {cells}")

    shares = {"ceq_carrier": share(ROOT / "signoff/ceq_carrier.limits.toml"),
              "lyrebird_ceq": share(ROOT / "signoff/lyrebird_ceq.limits.toml")}

    # Partition
    carrier = args.carrier_signoff
    carrier_status, carrier_run = report(carrier, args.carrier_odb)
    libraries = [cells, *sorted(carrier.glob("power/macro*.lib"))]
    carrier_factor, carrier_watts, carrier_duty = peak_scale(carrier, directions(libraries), {})

    # Top, with each partition at the partition's factor
    top = args.top_signoff
    top_status, top_run = report(top, args.top_odb)
    views = [cells, *sorted(top.glob("power/macro*.lib")), ROOT / "build/ceq_carrier/views/ceq_carrier_typ.lib"]
    partitions = {f"u_carrier{index}": carrier_factor for index in range(4)}
    top_factor, top_watts, top_duty = peak_scale(top, directions(views), partitions)

    print(f"partition: {carrier_run}, sign-off ir {carrier_status}")
    print(f"top: {top_run}, sign-off ir {top_status}")
    for name, duty in {**carrier_duty, **top_duty}.items():
        print(f"clock gate {name}: open {100 * duty:.1f}% of the workload")
    print(f"peak factor: partition {carrier_factor:.3f} ({1e3 * carrier_watts:.2f} mW at the workload), "
          f"die {top_factor:.3f} ({1e3 * top_watts:.2f} mW)")

    failed = False
    print()
    print(f"{'rail':4} {'partition':>10} {'top':>8} {'top at':>8} {'sum at':>8} {'sum at 1.25':>12} {'limit':>7}")
    print(f"{'':4} {'mV':>10} {'mV':>8} {'pins mV':>8} {'peak mV':>8} {'x peak %':>12} {'%':>7}")
    supply = solver(carrier, "VDD")[0]
    if supply <= 0:
        fail(f"supply of {supply} V in {carrier}")
    for rail in RAILS:
        reference, carrier_drop, _ = solver(carrier, rail)
        top_reference, top_drop, _ = solver(top, rail)
        if abs(top_reference - reference) > 1e-6:
            fail(f"{rail}: the levels were solved at {reference} V and {top_reference} V")
        at_pins = drop_at(top, rail, top_reference, "u_carrier")
        if at_pins is None:
            print(f"note: {rail}: the top's report has no partition pins, so its worst drop stands for them")
            at_pins = top_drop
        summed = max(top_factor * at_pins + carrier_factor * carrier_drop, top_factor * top_drop)
        percent = 100 * MARGIN * summed / supply
        bad = percent > LIMIT_PCT
        failed |= bad
        print(f"{rail:4} {1e3 * carrier_drop:10.2f} {1e3 * top_drop:8.2f} {1e3 * at_pins:8.2f} "
              f"{1e3 * summed:8.2f} {percent:12.3f} {LIMIT_PCT:7.1f}{'  FAIL' if bad else ''}")
        for level, drop in (("ceq_carrier", carrier_drop), ("lyrebird_ceq", top_drop)):
            print(f"     {level}: {100 * drop / supply:.3f}% at the workload, share {shares[level]}%")

    if failed:
        print("IR SUM FAIL")
        sys.exit(1)
    print("IR SUM PASS")


if __name__ == "__main__":
    main()
