"""Verilog netlist of a database, written by openroad and made readable by simulators."""
import re
import subprocess
from pathlib import Path


def write_netlist(database, netlist, timeout):
    """Write a database's netlist; returns the number of cells renamed."""
    netlist = Path(netlist)
    script = netlist.with_suffix(".tcl")
    log = netlist.with_suffix(".log")
    script.write_text(f"read_db {Path(database).resolve()}\nwrite_verilog {netlist.resolve()}\n")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad ran past {timeout} s writing {netlist}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"openroad failed (exit {result.returncode}) writing {netlist}, see {log}")

    # The flow's scan tie cells share their net's name, which Verilog
    # forbids in one scope. Rename the cells so a simulator reads the file.
    text = netlist.read_text()
    nets = set(re.findall(r"^ wire (?:\[\d+:\d+\] )?(\S+);$", text, re.M))
    cell = re.compile(r"^( \w+ )(\S+) \(", re.M)
    clashes = sum(1 for match in cell.finditer(text) if match[2] in nets)
    if clashes:
        text = cell.sub(lambda m: f"{m[1]}{m[2]}_cell (" if m[2] in nets else m[0], text)
        netlist.write_text(text)
    return clashes
