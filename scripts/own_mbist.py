#!/usr/bin/env python3
"""MBIST through the TAP on the lyrebird_ceq netlists, a clean run and one with a faulty macro, driven by the TAP tables."""
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_netlist import write_netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/mbist/mbist_bench.sv"
REGISTERS = ROOT / "doc/tap_registers.csv"
FIELDS = ROOT / "doc/tap_fields.csv"
MACRO_TABLE = ROOT / "doc/mbist_macros.csv"
CYCLE_LIMIT = 20000
REGISTER_DELAY = "0.1"
FAULTY_LINE = re.compile(r"^MBIST FAULTY (\S+)$")
WORD_LINE = re.compile(r"^MBIST (IDCODE|RUN BIT|CYCLES) (-?\w+)$")

# Registers and fields that the bench drives and reads
BENCH_REGISTERS = ["IDCODE", "MBIST_CTRL", "MBIST_STATUS"]
BENCH_FIELDS = {"MBIST_CTRL": ["run"], "MBIST_STATUS": ["busy", "done", "fail", "fail_map", "first_fail"]}
IDENTIFIER = re.compile(r"^[A-Z][A-Z0-9_]*$")
FIELD_NAME = re.compile(r"^[a-z][a-z0-9_]*$")

# A stuck-at-1 on read data bit 0, switched on in the instance that the plusargs name
FAULT = """
reg fault = 1'b0;

initial begin : select_fault
    string path, scope, macro;
    bit scope_found, macro_found;
    path = $sformatf("%m");
    if ($value$plusargs("faulty_scope=%s", scope) && $value$plusargs("faulty_macro=%s", macro)) begin
        scope_found = 1'b0;
        macro_found = 1'b0;
        for (int i = 0; i + scope.len() <= path.len(); i++)
            if (path.substr(i, i + scope.len() - 1) == scope)
                scope_found = 1'b1;
        for (int i = 0; i + macro.len() <= path.len(); i++)
            if (path.substr(i, i + macro.len() - 1) == macro)
                macro_found = 1'b1;
        fault = scope_found && macro_found;
        if (fault)
            $display("MBIST FAULTY %m");
    end
end

assign A_DOUT = dr_r | {{(P_DATA_WIDTH - 1){1'b0}}, fault};
"""


def delay_registers(text):
    """Kit's cell models with a clock-to-output delay on every flop and latch."""
    register = re.compile(r"^module (sg13g2_\w+).*?^endmodule", re.M | re.S)
    output = re.compile(r"^(\s*buf) (\((?:Q|Q_N), int_fwire_IQN?\);)$", re.M)
    delayed = []

    def edit(match):
        if not re.search(r"\bihp_(?:dff|latch)", match[0]) or "GCLK" in match[0]:
            return match[0]
        body, count = output.subn(lambda line: f"{line[1]} #({REGISTER_DELAY}) {line[2]}", match[0])
        if count == 0:
            fail(f"no Q output buffer found in the kit's {match[1]}")
        delayed.append(match[1])
        return body

    text = register.sub(edit, text)
    missed = set(re.findall(r"^module (sg13g2_(?:s?df|dl[hl])\w*)", text, re.M)) - set(delayed)
    if missed:
        fail(f"flops or latches left without delay: {', '.join(sorted(missed))}")
    return text, delayed


def fail(message):
    sys.exit(f"mbist: {message}")


def read_table(path, columns):
    """Rows of a CSV table with exactly the given columns."""
    if not path.is_file():
        fail(f"missing table {path}")
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            fail(f"{path.name}: columns {header}, expected {columns}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(columns) or any(not value.strip() for value in row):
                fail(f"{path.name} line {line}: expected {len(columns)} filled columns, got {row}")
            rows.append(dict(zip(columns, (value.strip() for value in row)), line=line))
    if not rows:
        fail(f"{path.name}: no rows")
    return rows


def number(text, where):
    match = re.fullmatch(r"0b([01]+)|0x([0-9A-Fa-f]+)|(\d+)", text)
    if not match:
        fail(f"{where}: {text!r} is not a number")
    return int(text, 0)


def bit_range(text, where):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text)
    if not match:
        fail(f"{where}: bits {text!r} are neither N nor MSB:LSB")
    msb = int(match[1])
    lsb = int(match[2]) if match[2] is not None else msb
    if msb < lsb:
        fail(f"{where}: bits {text!r} run the wrong way")
    return msb, lsb


def load_map(registers_path, fields_path, macros_path):
    """Instructions, registers, fields and macros of the TAP tables, checked for consistency."""
    registers = {}
    codes = {}
    for row in read_table(registers_path, ["instruction", "code", "length", "capture", "reset", "function"]):
        where = f"{registers_path.name} line {row['line']}"
        name = row["instruction"]
        if not IDENTIFIER.match(name):
            fail(f"{where}: bad instruction name {name!r}")
        if name in registers:
            fail(f"{where}: instruction {name} listed twice")
        if not re.fullmatch(r"0b[01]+", row["code"]):
            fail(f"{where}: code {row['code']!r} is not binary (0b...)")
        if row["code"] in codes:
            fail(f"{where}: code {row['code']} of {name} is already {codes[row['code']]}'s")
        codes[row["code"]] = name
        length = number(row["length"], where)
        if not 1 <= length <= 64:
            fail(f"{where}: length {length} outside 1 to 64")
        register = {"code": row["code"][2:], "length": length, "fields": {}}
        for column in ("capture", "reset"):
            value = row[column]
            if re.match(r"^0[bx]|^\d", value):
                register[column] = number(value, where)
                if register[column] >> length:
                    fail(f"{where}: {column} {value} wider than {length} bits")
        registers[name] = register
    widths = {len(register["code"]) for register in registers.values()}
    if len(widths) != 1:
        fail(f"{registers_path.name}: codes of different widths {sorted(widths)}")
    ir_length = widths.pop()
    for name in BENCH_REGISTERS:
        if name not in registers:
            fail(f"{registers_path.name}: no instruction {name}")

    for row in read_table(fields_path, ["register", "field", "bits", "reset", "meaning"]):
        where = f"{fields_path.name} line {row['line']}"
        register = registers.get(row["register"])
        if register is None:
            fail(f"{where}: register {row['register']!r} is not in {registers_path.name}")
        name = row["field"]
        if not FIELD_NAME.match(name) or name in register["fields"]:
            fail(f"{where}: field name {name!r} bad or listed twice")
        msb, lsb = bit_range(row["bits"], where)
        if msb >= register["length"]:
            fail(f"{where}: field {name} [{row['bits']}] outside {row['register']}'s {register['length']} bits")
        reset = number(row["reset"], where)
        if reset >> (msb - lsb + 1):
            fail(f"{where}: reset {row['reset']} wider than field {name}")
        register["fields"][name] = {"msb": msb, "lsb": lsb, "reset": reset}

    # Every bit in exactly one field, and the field values add up to the register's
    for name, register in registers.items():
        owner = [None] * register["length"]
        value = 0
        for field, bits in register["fields"].items():
            for bit in range(bits["lsb"], bits["msb"] + 1):
                if owner[bit] is not None:
                    fail(f"{fields_path.name}: {name} bit {bit} in both {owner[bit]} and {field}")
                owner[bit] = field
            value |= bits["reset"] << bits["lsb"]
        if None in owner:
            fail(f"{fields_path.name}: {name} bit {owner.index(None)} is in no field")
        register["value"] = value
        for column in ("capture", "reset"):
            if column in register and register[column] != value:
                fail(f"{registers_path.name}: {name} {column} {register[column]:#x} but its fields give {value:#x}")
        for field in BENCH_FIELDS.get(name, []):
            if field not in register["fields"]:
                fail(f"{fields_path.name}: {name} has no field {field}")
    if registers["IDCODE"]["value"] & 1 != 1:
        fail(f"{fields_path.name}: IDCODE bit 0 must be 1")

    macros = []
    for row in read_table(macros_path, ["index", "partition", "instance", "macro"]):
        where = f"{macros_path.name} line {row['line']}"
        if number(row["index"], where) != len(macros):
            fail(f"{where}: index {row['index']}, expected {len(macros)}")
        if not re.fullmatch(r"RM_\w+", row["macro"]):
            fail(f"{where}: bad macro {row['macro']!r}")
        scope = "dut" if row["partition"] == "top" else row["partition"]
        macros.append((scope, row["instance"], row["macro"]))
    status = registers["MBIST_STATUS"]["fields"]
    fail_map = status["fail_map"]
    if fail_map["msb"] - fail_map["lsb"] + 1 != len(macros):
        fail(f"{fields_path.name}: fail_map is {fail_map['msb'] - fail_map['lsb'] + 1} bits for {len(macros)} macros")
    first = status["first_fail"]
    if first["reset"] < len(macros) or first["reset"] >> (first["msb"] - first["lsb"] + 1):
        fail(f"{fields_path.name}: first_fail reset {first['reset']} is a macro index or does not fit")
    return ir_length, registers, macros


def write_include(path, ir_length, registers):
    lines = ["// Generated by scripts/own_mbist.py from doc/tap_registers.csv and doc/tap_fields.csv",
             f"localparam int IR_LENGTH = {ir_length};"]
    for name, register in registers.items():
        lines.append(f"localparam logic [63:0] IR_{name} = 64'b{register['code']};")
        lines.append(f"localparam int LENGTH_{name} = {register['length']};")
        for field, bits in register["fields"].items():
            lines.append(f"localparam int {name}_{field.upper()}_LSB = {bits['lsb']};")
            lines.append(f"localparam int {name}_{field.upper()}_MSB = {bits['msb']};")
    path.write_text("\n".join(lines) + "\n")


def simulate(image, work, name, plusargs, timeout):
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, None, f"simulation ran past {timeout} s"
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    if result.returncode != 0:
        return name, None, f"vvp failed (exit {result.returncode})"
    return name, output, None


def field(bits, register):
    """Value of a field from the bench's bit string, None when it holds x or z."""
    text = bits.get(register)
    return None if text is None or re.search(r"[xz]", text) else int(text, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="netlists (.v) or databases (.odb) of lyrebird_ceq and ceq_carrier")
    parser.add_argument("--faulty", type=int, default=11, help="index of the macro made faulty in the second run")
    parser.add_argument("--work", default="build/own/mbist")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--registers", type=Path, default=REGISTERS)
    parser.add_argument("--fields", type=Path, default=FIELDS)
    parser.add_argument("--macros", type=Path, default=MACRO_TABLE)
    args = parser.parse_args()

    ir_length, registers, macros = load_map(args.registers, args.fields, args.macros)
    if not 0 <= args.faulty < len(macros):
        fail(f"no macro {args.faulty}")
    status_fields = registers["MBIST_STATUS"]["fields"]
    map_width = status_fields["fail_map"]["msb"] - status_fields["fail_map"]["lsb"] + 1
    first_width = status_fields["first_fail"]["msb"] - status_fields["first_fail"]["lsb"] + 1
    no_failure = status_fields["first_fail"]["reset"]
    status_line = re.compile(rf"^MBIST (RESET|STATUS|CLEARED) busy ([01xz]) done ([01xz]) fail ([01xz]) "
                             rf"map ([01xz]{{{map_width}}}) first ([01xz]{{{first_width}}})$")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    core = sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    models = [sram / f"{macro}.v" for macro in sorted({macro for _, _, macro in macros})]
    models += [cells / "sg13g2_udp.v"]
    for path in [BENCH, core, cells / "sg13g2_stdcell.v", *models, *map(Path, args.sources)]:
        if not path.is_file():
            fail(f"missing {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    write_include(work / "tap_map.svh", ir_length, registers)

    # Databases to netlists
    sources = []
    for source in map(Path, args.sources):
        if source.suffix == ".odb":
            netlist = work / f"{source.parent.name}_{source.stem}.v"
            try:
                write_netlist(source, netlist, args.timeout)
            except RuntimeError as error:
                fail(str(error))
            sources.append(netlist)
        else:
            sources.append(source)

    # Kit's SRAM core with the fault added
    text = core.read_text()
    anchor = re.compile(r"^assign A_DOUT\s*=\s*dr_r;$", re.M)
    if len(anchor.findall(text)) != 1:
        fail(f"no single 'assign A_DOUT = dr_r;' in {core}")
    faulty_core = work / "sram_core_with_fault.v"
    faulty_core.write_text("// Generated by scripts/own_mbist.py from the kit's SRAM core model\n"
                           + anchor.sub(lambda match: FAULT, text))

    # Cell models with delayed registers
    # Flops and latches switch 0.1 ns after their clock, while clock buffers,
    # clock gates and logic keep zero delay. At zero delay every clock buffer is
    # one more delta cycle, and in the routed top the retimer collar's flops sit
    # 27 cells down the tree against 20 for the MBIST controller's, so they took
    # commands launched at the same edge. Real hold is left to sign-off's timing.
    text, delayed = delay_registers((cells / "sg13g2_stdcell.v").read_text())
    if not delayed:
        fail(f"no flops or latches found in {cells / 'sg13g2_stdcell.v'}")
    delayed_cells = work / "sg13g2_stdcell_delayed_registers.v"
    delayed_cells.write_text("// Generated by scripts/own_mbist.py from the kit's cell models\n" + text)
    models.append(delayed_cells)

    image = work / "mbist.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(work), "-s", "mbist_bench", "-o", str(image),
                               str(BENCH), *map(str, sources), *map(str, models), str(faulty_core)],
                              capture_output=True, text=True, timeout=args.timeout)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"iverilog failed (exit {compiled.returncode}), see {work}/compile.log")

    scope, macro, _ = macros[args.faulty]
    runs = {"clean": [], "faulty": [f"+faulty_scope={scope}", f"+faulty_macro={macro}"]}
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda item: simulate(image, work, item[0], item[1], args.timeout), runs.items()))

    failures = []
    idcode = registers["IDCODE"]["value"]
    for name, output, error in results:
        if error:
            fail(f"{name} run: {error}")
        words, status, faulty = {}, {}, []
        for line in output.splitlines():
            if match := status_line.match(line):
                status[match[1]] = dict(zip(["busy", "done", "fail", "fail_map", "first_fail"], match.groups()[1:]))
            elif match := WORD_LINE.match(line):
                words[match[1]] = match[2]
            elif match := FAULTY_LINE.match(line):
                faulty.append(match[1])
            else:
                fail(f"{name} run: unexpected line {line!r}")
        for label in ("RESET", "STATUS", "CLEARED"):
            if label not in status:
                fail(f"{name} run: no {label} status line")
        for label in ("IDCODE", "RUN BIT", "CYCLES"):
            if label not in words:
                fail(f"{name} run: no {label} line")
        final = status["STATUS"]
        cycles = int(words["CYCLES"])
        print(f"{name}: IDCODE {words['IDCODE']}, busy {final['busy']} done {final['done']} fail {final['fail']} "
              f"map {final['fail_map']} first {final['first_fail']} after {cycles} cycles"
              f"{' in ' + faulty[0] if faulty else ''}")

        if field(words, "IDCODE") != idcode:
            failures.append(f"{name} run reads IDCODE {words['IDCODE']}, the table gives {idcode:#010x}")
        reset = {key: status_fields[key]["reset"] for key in status["RESET"]}
        if {key: field(status["RESET"], key) for key in reset} != reset:
            failures.append(f"{name} run: status before the run {status['RESET']} differs from the table's reset values")
        if final["done"] != "1" or final["busy"] != "0" or cycles > CYCLE_LIMIT:
            failures.append(f"{name} run not done within {CYCLE_LIMIT} cycles")
        if words["RUN BIT"] != "1":
            failures.append(f"{name} run: MBIST_CTRL captured run bit {words['RUN BIT']}, expected 1")
        if status["CLEARED"] != final:
            failures.append(f"{name} run: clearing the run bit changed the status to {status['CLEARED']}")

        fail_map = final["fail_map"][::-1]
        if name == "clean":
            if final["fail"] != "0" or fail_map != "0" * map_width or field(final, "first_fail") != no_failure:
                failures.append("clean run reports a failure")
        else:
            expected_map = "".join("1" if index == args.faulty else "0" for index in range(map_width))
            if len(faulty) != 1:
                failures.append(f"fault landed in {len(faulty)} macros, expected one")
            if final["fail"] != "1" or fail_map != expected_map or field(final, "first_fail") != args.faulty:
                failures.append(f"faulty run does not report macro {args.faulty} alone and first")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
