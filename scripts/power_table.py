#!/usr/bin/env python3
"""Power of a sign-off run by unit and kind, held to the run's own figures."""
import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib

UNITS = [
    "u_in",
    "u_rsmp",
    "u_cordic",
    "u_align.u_amp",
    "u_align.u_phase",
    "u_phase",
    "u_interp",
    "u_dsm",
    "u_cap",
    "u_regs",
    "u_clkrst",
]
TOP_CLOCK = "clock tree, top level"
SPARES = "spares"
TOP_OTHER = "other top-level cells"
ROWS = UNITS + [TOP_CLOCK, SPARES, TOP_OTHER]

KINDS = [
    ("sram_clock", "SRAM clock pins"),
    ("sram_other", "SRAM leakage, other pins"),
    ("sram_assumed", "assumed per macro"),
    ("clock_tree", "clock tree"),
    ("registers", "registers"),
    ("logic", "logic"),
]

AMPLITUDE_MACRO = "u_align.u_amp.u_memory.u_macro"
PHASE_MACRO = "u_align.u_phase.u_memory.u_macro"

TOLERANCE_MW = 0.01

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} line 1: the header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise Failure(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}: {line[:120]}")
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number}: a power that is not a number: {line[:120]}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path} line {number}: a power that is not finite: {line[:120]}")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-9):
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_report(path):
    with open(need(path)) as report_file:
        try:
            report = json.load(report_file)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    names = [
        "power_mw",
        "internal_power_mw",
        "switching_power_mw",
        "leakage_power_mw",
        "clock_power_mw",
        "sequential_power_mw",
        "combinational_power_mw",
        "macro_power_mw",
    ]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    if not report.get("name"):
        raise Failure(f"{path} names no level")
    return report


def read_groups(path):
    sequential = set()
    clock = set()
    finished = False
    with open(need(path)) as log:
        for number, line in enumerate(log, start=1):
            words = line.split()
            if finished:
                raise Failure(f"{path} line {number}: text after SCRIPT FINISHED")
            if len(words) == 3 and words[:2] == ["GROUP", "sequential"]:
                sequential.add(words[2])
            elif len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                clock.add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                pass
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            elif re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
                pass
            else:
                raise Failure(f"{path} line {number}: unparsed: {line.strip()[:120]}")
    if not finished:
        raise Failure(f"{path} does not end with SCRIPT FINISHED")
    both = sequential & clock
    if both:
        raise Failure(f"{path} puts {sorted(both)[0]} in the sequential and the clock group")
    return sequential, clock


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(need(path)) as script:
        lines = script.read().split("\n")
    for number, line in enumerate(lines, start=1):
        match = pattern.match(line)
        if match and not applied:
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise Failure(f"{path} line {number}: a rate that is not a number")
        elif line.startswith("foreach ") and "set_power_pin_activity" in line:
            applied = True
        elif not applied and line:
            raise Failure(f"{path} line {number}: unparsed: {line[:120]}")
        elif match:
            raise Failure(f"{path} line {number}: a rate after the code that applies the rates")
    # The rates are set by a loop at the end of the script, which must be there.
    if not applied:
        raise Failure(f"{path} has no loop that applies its rates")
    return activity


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}: unreadable at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def parse_group(tokens, index, path):
    """Statements up to the closing brace, as (name, arguments, body or value)."""
    statements = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            value = []
            index += 1
            while index < len(tokens) and tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            statements.append((name, None, " ".join(value)))
            index += 1
        elif index < len(tokens) and tokens[index] == "(":
            arguments = []
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_group(tokens, index + 1, path)
                statements.append((name, arguments, body))
                index += 1
            else:
                statements.append((name, arguments, None))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            found = tokens[index] if index < len(tokens) else "the end"
            raise Failure(f"{path}: unexpected '{found}' after {name}")
    return statements, index


def children(statements, kind):
    return [statement for statement in statements if statement[0] == kind and isinstance(statement[2], list)]


def attribute(statements, name):
    for key, arguments, value in statements:
        if key == name and arguments is None:
            return value
    return None


def read_macro_library(path):
    """Scalar input pins of each cell with internal power, as (clock, joules per edge)."""
    with open(need(path)) as library_file:
        tokens = tokenize(library_file.read(), path)
    statements, _ = parse_group(tokens, 0, path)
    libraries = children(statements, "library")
    if len(libraries) != 1:
        raise Failure(f"{path}: not one library group")
    library = libraries[0][2]
    voltage = re.fullmatch(r"(\d*\.?\d+)(m?)V", attribute(library, "voltage_unit") or "")
    capacitance = [arguments for key, arguments, value in library if key == "capacitive_load_unit"]
    if not voltage or not capacitance or len(capacitance[0]) != 2:
        raise Failure(f"{path}: no voltage_unit or capacitive_load_unit, so its energies have no unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[0][1].lower())
    if farads is None:
        raise Failure(f"{path}: capacitive_load_unit {capacitance[0][1]} is not ff or pf")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
    joules = float(capacitance[0][0]) * farads * volts * volts

    cells = {}
    for _, cell_arguments, cell in children(library, "cell"):
        pins = {}
        for _, pin_arguments, pin in children(cell, "pin"):
            if attribute(pin, "direction") != "input" or not children(pin, "internal_power"):
                continue
            where = f"{path}: {cell_arguments[0]}/{pin_arguments[0]}"
            values = []
            for _, _, power in children(pin, "internal_power"):
                for edge in ("rise_power", "fall_power"):
                    for _, _, table in children(power, edge):
                        values += [float(number) for key, arguments, _ in table if key == "values"
                                   for row in arguments for number in row.split(",") if number.strip()]
            # One energy per edge, whatever the slew, edge or state, so that
            # the rate alone gives the power.
            if not values:
                raise Failure(f"{where} has internal power without values")
            if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
                raise Failure(f"{where} has more than one energy per edge")
            pins[pin_arguments[0]] = (attribute(pin, "clock") == "true", values[0] * joules)
        if not any(is_clock for is_clock, _ in pins.values()):
            raise Failure(f"{path}: {cell_arguments[0]} has no clock pin with internal power")
        cells[cell_arguments[0]] = pins
    return cells


def read_macro_mw(config_path, root):
    macro_mw = {}
    seen = set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        with open(need(path), "rb") as config_file:
            try:
                config = tomllib.load(config_file)
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"{path}: {error}")
        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            visit(os.path.join(root, include))
        for master, value in config.get("power", {}).get("macro_mw", {}).items():
            macro_mw[master] = float(value)

    visit(config_path)
    return macro_mw


def row_of(name, kind):
    if "." in name:
        for unit in UNITS:
            if name.startswith(unit + "."):
                return unit
        raise Failure(f"{name} lies in no unit of the table")
    if name.startswith("spare_"):
        return SPARES
    if kind == "clock_tree":
        return TOP_CLOCK
    return TOP_OTHER


def other_family(name):
    if re.fullmatch(r"_\d+_", name):
        return "synthesis names"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|remap|load_slew)\d", name):
        return "repair buffers"
    if re.match(r"(input|output)\d", name):
        return "port buffers"
    if re.match(r"(FILLER|TAP|PHY|DECAP)", name):
        return "fill and tap cells"
    return "others"


def build(folder, config_path):
    power_dir = os.path.join(folder, "power")
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    report = read_report(os.path.join(folder, "report.json"))
    figures = report["figures"]
    sequential, clock = read_groups(os.path.join(power_dir, "clocks.log"))
    for name in sorted(sequential | clock):
        if name not in instances:
            raise Failure(f"clocks.log names {name}, which instances.tsv lacks")

    libraries = sorted(glob.glob(os.path.join(power_dir, "macro*.lib")))
    macro_cells = {}
    for library in libraries:
        macro_cells.update(read_macro_library(library))

    # A configuration lies in signoff/ of its project, and its includes are
    # relative to the project.
    if config_path is None:
        project = os.path.normpath(os.path.join(os.path.abspath(folder), "..", "..", ".."))
        config_path = os.path.join(project, "signoff", report["name"] + ".toml")
    macro_mw = read_macro_mw(config_path, os.path.dirname(os.path.dirname(os.path.abspath(config_path))))

    table = {row: dict.fromkeys([key for key, _ in KINDS], 0.0) for row in ROWS}
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    others = {}
    macros = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        if cell in macro_cells:
            row = row_of(name, "sram")
            table[row]["sram_other"] += switching + leakage
            table[row]["sram_assumed"] += macro_mw.get(cell, 0.0)
            macros.append((name, cell, internal))
            continue
        if name in sequential:
            kind = "registers"
        elif name in clock:
            kind = "clock_tree"
        else:
            kind = "logic"
        row = row_of(name, kind)
        table[row][kind] += total
        if row == TOP_OTHER:
            family = others.setdefault(other_family(name), [0, 0.0])
            family[0] += 1
            family[1] += total
    unread = sorted({cell for cell, *_ in instances.values() if cell in macro_mw and cell not in macro_cells})
    if unread:
        raise Failure(f"no power/macro*.lib holds the macro {', '.join(unread)}")
    unused = sorted(set(macro_mw) - {cell for _, cell, _ in macros})
    if unused:
        raise Failure(f"{config_path} assumes power for {', '.join(unused)}, which the layout does not hold")

    # Macro internal power from pin rates and Liberty energies. The power run
    # charges no internal energy to bus pins, so only scalar pins count here.
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    pin_lines = []
    clock_pins = {}
    other_pins = 0.0
    for name, cell, internal in sorted(macros):
        clock_pins[name] = 0.0
        for pin, (is_clock, energy) in sorted(macro_cells[cell].items()):
            key = f"{name}.{pin}"
            if key not in activity:
                raise Failure(f"activity.tcl gives no rate for the macro pin {key}")
            power = activity[key] * energy * 1e3
            if is_clock:
                clock_pins[name] += power
                pin_lines.append((name, cell, pin, activity[key], energy, power))
            else:
                other_pins += power
        row = row_of(name, "sram")
        table[row]["sram_clock"] += clock_pins[name]
        table[row]["sram_other"] += internal - clock_pins[name]

    total = sum(sum(row.values()) for row in table.values())
    sums = {key: sum(table[row][key] for row in ROWS) for key, _ in KINDS}
    sram = sums["sram_clock"] + sums["sram_other"] + sums["sram_assumed"]
    checks = [
        ("total", total, "power_mw", figures["power_mw"]),
        ("clock tree", sums["clock_tree"], "clock_power_mw", figures["clock_power_mw"]),
        ("registers", sums["registers"], "sequential_power_mw", figures["sequential_power_mw"]),
        ("logic", sums["logic"], "combinational_power_mw", figures["combinational_power_mw"]),
        ("SRAM, three kinds", sram, "macro_power_mw", figures["macro_power_mw"]),
        ("internal, every cell", parts["internal"], "internal_power_mw", figures["internal_power_mw"]),
        ("switching, every cell", parts["switching"], "switching_power_mw", figures["switching_power_mw"]),
        ("leakage, every cell", parts["leakage"], "leakage_power_mw", figures["leakage_power_mw"]),
        ("SRAM internal", sum(internal for _, _, internal in macros), "pins: rate x energy",
         sums["sram_clock"] + other_pins),
    ]
    return {
        "report": report,
        "config": config_path,
        "table": table,
        "sums": sums,
        "total": total,
        "checks": checks,
        "pins": pin_lines,
        "others": others,
        "macros": {name: (cell, internal, clock_pins[name]) for name, cell, internal in macros},
        "other_pins": other_pins,
        "macro_mw": macro_mw,
    }


def phase_from_memory(result):
    macros = result["macros"]
    for name in (AMPLITUDE_MACRO, PHASE_MACRO):
        if name not in macros:
            raise Failure(f"no macro {name} in instances.tsv")
    amplitude_cell, amplitude_internal, amplitude = macros[AMPLITUDE_MACRO]
    phase_cell, _, phase = macros[PHASE_MACRO]
    if amplitude_cell != phase_cell:
        raise Failure(f"the delay lines are of two masters, {amplitude_cell} and {phase_cell}")
    if amplitude_internal <= 0.0 or amplitude <= 0.0:
        raise Failure(f"{AMPLITUDE_MACRO} draws no power at its clock pins, so it gives no energy per access")
    return result["total"] - phase + amplitude * 3 / 4, phase, amplitude


def number(value):
    return f"{value:.3f}"


def table_rows(result, quote):
    table = result["table"]
    rows = [["unit"] + [label for _, label in KINDS] + ["total"]]
    for row in ROWS:
        values = [table[row][key] for key, _ in KINDS]
        label = f"``{row}``" if quote and row in UNITS else row
        rows.append([label] + [number(value) for value in values] + [number(sum(values))])
    rows.append(["total"] + [number(result["sums"][key]) for key, _ in KINDS] + [number(result["total"])])
    return rows


def text_table(result):
    rows = table_rows(result, quote=False)
    widths = [max(len(line[column]) for line in rows) for column in range(len(rows[0]))]
    lines = []
    for line in rows:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        lines.append("  ".join(cells))
    return lines


def rst_table(result):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in table_rows(result, quote=True):
        lines.append(f"   * - {line[0]}")
        lines.extend(f"     - {cell}" for cell in line[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Power of a sign-off run in mW by unit and kind, from its folder "
        "(power/instances.tsv, power/clocks.log, power/macro*.lib, activity/activity.tcl, "
        "report.json) and the configuration's power.macro_mw. Exits 1 unless the table "
        "adds up to the run's figures within 0.01 mW.")
    parser.add_argument("folder", help="sign-off folder, such as build/signoff/polar_tx_compact")
    parser.add_argument("--config", help="configuration with power.macro_mw (default: signoff/NAME.toml "
                        "of the project that holds the folder)")
    parser.add_argument("--rst", metavar="FILE", help="also write the table as an RST list-table")
    parser.add_argument("--phase-from-memory", action="store_true",
                        help="add the total with both delay lines served from memory: the phase line macro's "
                        "clock-pin power is replaced by 3/4 of the amplitude line macro's, because both lines "
                        "see the same valid samples, the amplitude line accesses each port once per three "
                        "samples and the phase line once per four, and both macros are of one master with "
                        "the same energy per pin toggle (for packed delay lines only, as in release 2.1)")
    parser.add_argument("--limit", type=float, metavar="MW",
                        help="fail if the run's total, or the total with both delay lines served from memory, "
                        "exceeds this many mW")
    arguments = parser.parse_args()

    try:
        result = build(arguments.folder, arguments.config)
        extra = phase_from_memory(result) if arguments.phase_from_memory else None
    except Failure as failure:
        print(f"power table: {failure}", file=sys.stderr)
        return 1

    report = result["report"]
    lines = [f"power of {report['name']} by unit and kind, mW ({arguments.folder})", ""]
    lines += text_table(result)

    lines += ["", "reconciliation (table, figure, difference in mW):"]
    failed = []
    for label, mine, figure_name, figure in result["checks"]:
        difference = mine - figure
        verdict = "ok" if abs(difference) <= TOLERANCE_MW else "MISMATCH"
        if verdict != "ok":
            failed.append(label)
        lines.append(f"  {label:22s} {mine:9.4f}  {figure_name:22s} {figure:9.4f}"
                     f"  {difference:+.4f}  {verdict}")

    lines += ["", "SRAM clock pins (transitions per second, energy per edge, power):"]
    for name, cell, pin, rate, energy, power in result["pins"]:
        lines.append(f"  {name}.{pin} ({cell})  {rate:.4g}/s  {energy * 1e12:.4g} pJ  {power:.4f} mW")

    assumed = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(result["macro_mw"].items()))
    lines += ["", f"assumed per macro ({result['config']}): {assumed}"]
    lines.append(f"{TOP_OTHER}: " + ", ".join(
        f"{family} {count} ({power:.3f} mW)" for family, (count, power) in sorted(result["others"].items())))

    if extra:
        second, phase, amplitude = extra
        lines += ["", f"total with both delay lines served from memory: {second:.3f} mW "
                  f"(phase line clock pins {phase:.4f} mW replaced by 3/4 "
                  f"of the amplitude line's {amplitude:.4f} mW)"]

    print("\n".join(lines))
    if failed:
        print(f"power table: does not add up to the run's figures: {', '.join(failed)}", file=sys.stderr)
        return 1

    if arguments.limit is not None:
        totals = [("the run's total", result["total"])]
        if extra:
            totals.append(("the total with both delay lines served from memory", extra[0]))
        over = [f"{label} {value:.3f} mW" for label, value in totals if value > arguments.limit]
        if over:
            print(f"power table: over {arguments.limit:g} mW: {', '.join(over)}", file=sys.stderr)
            return 1
        print(f"power table: {' and '.join(f'{value:.3f}' for _, value in totals)} mW, "
              f"within {arguments.limit:g} mW")

    if arguments.rst:
        with open(arguments.rst, "w") as rst_file:
            rst_file.write("\n".join(rst_table(result)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
