#!/usr/bin/env python3
"""Write the register header and the documents' register tables from regs/registers.toml,
or check them and the RTL package against it."""

import argparse
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "regs/registers.toml"
HEADER = ROOT / "sw/include/jolof_regs.h"
INTERFACE = ROOT / "doc/interface.rst"
SPECIFICATION = ROOT / "doc/specification.rst"
PACKAGE = ROOT / "rtl/common/dedup_pkg.sv"

GENERATOR = "scripts/regmap.py from regs/registers.toml"

# package constants that the table must give, by name
KNOWN = [r"REG_\w+", r"LANE_REG_\w+", r"CNT_\w+", r"\w+_EVENTS", r"\w+_COUNTER_BASE",
         r"NUM_COUNTERS", r"ST_\w+", r"QSPI_CMD_\w+", r"QSPI_DUMMY", r"ID_VALUE", r"\w+_DEF",
         r"WINDOW_(MIN|MAX)", r"MAX_FRAME_(MIN|MAX)", r"MASK_\w+", r"LINK_\w+",
         r"NUM_TAPS", r"NUM_PORTS"]
KNOWN_NAME = re.compile("|".join(f"(?:{pattern})" for pattern in KNOWN))


class TableError(Exception):
    pass


# table

def load(path):
    try:
        data = tomllib.loads(path.read_text(encoding="utf-8"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"{path}: {error}")
    validate(data)
    return data


def field_width(field):
    high, low = field["bits"]
    return high - low + 1


def field_mask(field):
    high, low = field["bits"]
    return ((1 << (high - low + 1)) - 1) << low


def field_sets(data):
    return {group["set"]: group["field"] for group in data["fields"]}


def validate(data):
    errors = []

    # names and addresses
    registers = data["register"]
    sets = field_sets(data)
    names = [register["name"] for register in registers]
    for name in sorted({name for name in names if names.count(name) > 1}):
        errors.append(f"register {name} given twice")
    places = {}
    for register in registers:
        block = register.get("block")
        if block is None:
            place = ("", register["address"])
            if "constant" not in register:
                errors.append(f"register {register['name']}: no constant")
        else:
            if block not in data["block"]:
                errors.append(f"register {register['name']}: no block {block}")
                continue
            if not 0 <= register["offset"] < data["block"][block]["stride"]:
                errors.append(f"register {register['name']}: offset outside its block's stride")
            place = (block, register["offset"])
        if place in places:
            errors.append(f"registers {places[place]} and {register['name']} share an address")
        places[place] = register["name"]
        if register["access"] not in ("RO", "RW", "WO", "RW1C"):
            errors.append(f"register {register['name']}: access {register['access']}")
        if register["fields"] not in sets:
            errors.append(f"register {register['name']}: no field set {register['fields']}")

    # fields lie inside 32 bits and do not overlap
    for name, fields in sets.items():
        used = 0
        for field in fields:
            high, low = field["bits"]
            if not 0 <= low <= high <= 31:
                errors.append(f"field {name}.{field['name']}: bits {high}:{low}")
                continue
            if used & field_mask(field):
                errors.append(f"field {name}.{field['name']} overlaps another field")
            used |= field_mask(field)

    # reset values and ranges fit the fields
    for register in registers:
        fields = sets.get(register["fields"], [])
        used = 0
        for field in fields:
            used |= field_mask(field)
        if register.get("reset", 0) & ~used:
            errors.append(f"register {register['name']}: reset value outside its fields")
        if "range" in register:
            low, high = register["range"]
            if len(fields) != 1 or not 0 <= low <= high < (1 << field_width(fields[0])):
                errors.append(f"register {register['name']}: range does not fit one field")

    # status codes distinct
    codes = [status["code"] for status in data["status"]]
    if len(set(codes)) != len(codes):
        errors.append("two status codes share a value")

    # counter causes run from 0 in each group, and indices do not collide
    groups = {group["name"]: group for group in data["counter_group"]}
    indices = {}
    for name, group in groups.items():
        causes = sorted(counter["cause"] for counter in data["counter"] if counter["group"] == name)
        if causes != list(range(len(causes))):
            errors.append(f"counter group {name}: causes {causes} are not 0 to {len(causes) - 1}")
        if group["count"] > 1 and len(causes) > group["stride"]:
            errors.append(f"counter group {name}: more causes than its stride")
        for instance in range(group["count"]):
            for cause in causes:
                index = group["base"] + group["stride"] * instance + cause
                if index in indices:
                    errors.append(f"counter index {index} is in groups {indices[index]} and {name}")
                if index >= data["block"]["counter"]["count"]:
                    errors.append(f"counter index {index} of group {name} is beyond the counters")
                indices[index] = name
    for counter in data["counter"]:
        if counter["group"] not in groups:
            errors.append(f"counter {counter['name']}: no group {counter['group']}")

    if errors:
        raise TableError("\n".join(errors))


def expected_constants(data):
    """Every package constant that the table names, with the value it gives."""
    constants = {}

    def put(name, value):
        if name in constants and constants[name] != value:
            raise TableError(f"constant {name} given as {constants[name]} and {value}")
        constants[name] = value

    device = data["device"]
    put(device["id_constant"], device["id_value"])
    put(device["taps_constant"], device["taps"])
    put(device["ports_constant"], device["ports"])
    qspi = data["qspi"]
    put(qspi["read_constant"], qspi["read"])
    put(qspi["write_constant"], qspi["write"])
    put(qspi["dummy_constant"], qspi["dummy_clocks"])
    for status in data["status"]:
        put(status["name"], status["code"])
    for block in data["block"].values():
        put(block["base_constant"], block["base"])
        if "count_constant" in block:
            put(block["count_constant"], block["count"])
    for register in data["register"]:
        if "constant" in register:
            put(register["constant"], register["offset"] if "block" in register else register["address"])
        if "reset_constant" in register:
            put(register["reset_constant"], register["reset"])
        if "range_constants" in register:
            for name, value in zip(register["range_constants"], register["range"]):
                put(name, value)
    for group in data["fields"]:
        if "count_constant" in group:
            put(group["count_constant"], len(group["field"]))
        for field in group["field"]:
            if "constant" in field:
                put(field["constant"], field["bits"][1])
    for source in data["link_source"]:
        put(source["constant"], source["code"])
    for group in data["counter_group"]:
        if "base_constant" in group:
            put(group["base_constant"], group["base"])
        put(group["events_constant"],
            sum(1 for counter in data["counter"] if counter["group"] == group["name"]))
    for counter in data["counter"]:
        put(counter["name"], counter["cause"])
    return constants


# rtl package

LITERAL = re.compile(r"(\d+)'([hdbHDB])([0-9a-fA-F_]+)")


def parse_type(text):
    text = text.strip()
    if text == "int":
        return 32
    match = re.fullmatch(r"logic(?:\s*\[\s*(\d+)\s*:\s*0\s*\])?", text)
    if match is None:
        return None
    return int(match.group(1)) + 1 if match.group(1) else 1


def evaluate(text, known):
    """Value and width of a constant expression: literals, names and concatenations."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        value, width = 0, 0
        for part in text[1:-1].split(","):
            part_value, part_width = evaluate(part, known)
            if part_width is None:
                raise ValueError(f"unsized part {part.strip()} in a concatenation")
            value = (value << part_width) | part_value
            width += part_width
        return value, width
    match = LITERAL.fullmatch(text)
    if match:
        size, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
        value = int(digits, {"h": 16, "d": 10, "b": 2}[base])
        if value >= 1 << size:
            raise ValueError(f"{text} does not fit {size} bits")
        return value, size
    if re.fullmatch(r"\d+", text):
        return int(text), None
    if text in known:
        return known[text]
    raise ValueError(f"cannot evaluate {text}")


def read_package(path):
    """Known constants of the package with their values, and the lines it could not parse."""
    try:
        source = path.read_text(encoding="utf-8")
    except OSError as error:
        raise TableError(f"{path}: {error}")
    source = re.sub(r"//[^\n]*", "", source)
    values, widths, problems = {}, {}, []
    for statement in re.findall(r"\blocalparam\b[^;]*;", source):
        statement = " ".join(statement.split())
        match = re.fullmatch(r"localparam\s+(.+?)\s+(\w+)\s*=\s*(.+?)\s*;", statement)
        if match is None:
            problems.append(f"unparsed: {statement}")
            continue
        type_text, name, value_text = match.groups()
        if not KNOWN_NAME.fullmatch(name):
            continue
        width = parse_type(type_text)
        if width is None:
            problems.append(f"{name}: unparsed type {type_text}")
            continue
        try:
            value, _ = evaluate(value_text, {key: (values[key], widths[key]) for key in values})
        except ValueError as error:
            problems.append(f"{name}: {error}")
            continue
        if value >= 1 << width:
            problems.append(f"{name}: {value} does not fit {width} bits")
            continue
        if name in values:
            problems.append(f"{name}: defined twice")
        values[name], widths[name] = value, width
    return values, problems


def check_package(data, path):
    expected = expected_constants(data)
    found, problems = read_package(path)
    for name in sorted(expected):
        if name not in found:
            if not any(problem.startswith(f"{name}:") for problem in problems):
                problems.append(f"{name}: in the table, not in the package")
        elif found[name] != expected[name]:
            problems.append(f"{name}: package {found[name]:#x}, table {expected[name]:#x}")
    for name in sorted(found):
        if name not in expected:
            problems.append(f"{name}: in the package, not in the table")
    return len(expected), problems


# c header

def c_number(value, hexadecimal=True, digits=1):
    return f"0x{value:0{digits}X}u" if hexadecimal else f"{value}u"


def c_header(data):
    lines = [f"/* generated by {GENERATOR}, do not edit */",
             "#ifndef JOLOF_REGS_H",
             "#define JOLOF_REGS_H",
             ""]

    def define(name, value):
        lines.append(f"#define JD_{name:<32} {value}")

    def group(label):
        if lines[-1] != "":
            lines.append("")
        lines.append(f"/* {label} */")

    device = data["device"]
    group("identification and sizes")
    define(device["id_constant"], c_number(device["id_value"], digits=8))
    define(device["taps_constant"], c_number(device["taps"], False))
    define(device["ports_constant"], c_number(device["ports"], False))

    qspi = data["qspi"]
    group("qspi commands, dummy clocks")
    define(qspi["read_constant"], c_number(qspi["read"], digits=2))
    define(qspi["write_constant"], c_number(qspi["write"], digits=2))
    define(qspi["dummy_constant"], c_number(qspi["dummy_clocks"], False))

    group("status codes")
    for status in data["status"]:
        define(status["name"], c_number(status["code"], digits=2))

    group("registers")
    for register in data["register"]:
        if "block" not in register:
            define(register["constant"], c_number(register["address"], digits=4))

    for name, block in data["block"].items():
        group(f"{name} block, address = base + stride x {block['index']} + offset")
        define(block["base_constant"], c_number(block["base"], digits=4))
        define(f"{name.upper()}_STRIDE", c_number(block["stride"], False))
        define(f"{name.upper()}_COUNT", c_number(block["count"], False))
        if "count_constant" in block:
            define(block["count_constant"], c_number(block["count"], False))
        for register in data["register"]:
            if register.get("block") == name:
                define(register.get("constant", f"{register['name']}_OFFSET"),
                       c_number(register["offset"], False))
    define("LANE_ADDRESS(lane, offset)", "(JD_REG_LANE_BASE + JD_LANE_STRIDE * (lane) + (offset))")
    define("COUNTER_ADDRESS(index, offset)",
           "(JD_REG_COUNTER_BASE + JD_COUNTER_STRIDE * (index) + (offset))")

    group("reset values and ranges")
    sets = field_sets(data)
    for register in data["register"]:
        if register["access"] == "RO" or register.get("reset_constant") == device["id_constant"]:
            continue
        name = register.get("reset_constant", f"{register['name']}_RESET")
        define(name, reset_text(register, sets[register["fields"]]) + "u")
        for name, value in zip(register.get("range_constants", []), register.get("range", [])):
            define(name, c_number(value, False))

    group("fields")
    for set_name, fields in field_sets(data).items():
        for field in fields:
            define(f"{set_name}_{field['name']}_SHIFT", c_number(field["bits"][1], False))
            define(f"{set_name}_{field['name']}_MASK", c_number(field_mask(field), digits=8))

    group("mask bits")
    for group_data in data["fields"]:
        for field in group_data["field"]:
            if "constant" in field:
                define(field["constant"], c_number(field["bits"][1], False))
        if "count_constant" in group_data:
            define(group_data["count_constant"], c_number(len(group_data["field"]), False))

    group("link sources")
    for source in data["link_source"]:
        define(source["constant"], c_number(source["code"], False))

    group("counters, index = base + stride x instance + cause")
    for counter_group in data["counter_group"]:
        causes = sum(1 for counter in data["counter"] if counter["group"] == counter_group["name"])
        prefix = counter_group["name"].upper()
        define(counter_group.get("base_constant", f"{prefix}_COUNTER_BASE"),
               c_number(counter_group["base"], False))
        define(f"{prefix}_COUNTER_STRIDE", c_number(counter_group["stride"], False))
        define(counter_group["events_constant"], c_number(causes, False))
    for counter in data["counter"]:
        define(counter["name"], c_number(counter["cause"], False))

    lines += ["", "#endif", ""]
    return "\n".join(lines)


# documents

def cell(text, first=True):
    """One list-table cell, wrapped to the documents' line length."""
    lead = "   * - " if first else "     - "
    if text == "":
        return [lead.rstrip()]
    return textwrap.wrap(text, width=89, initial_indent=lead, subsequent_indent="       ",
                         break_on_hyphens=False, break_long_words=False)


def list_table(title, widths, header, rows):
    lines = [f".. list-table::{' ' + title if title else ''}",
             "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}",
             ""]
    for row in [header] + rows:
        for column, text in enumerate(row):
            lines += cell(text, column == 0)
    return lines


def bits_text(field):
    high, low = field["bits"]
    return f"[{high}]" if high == low else f"[{high}:{low}]"


def field_meaning(field, register):
    value = (register.get("reset", 0) & field_mask(field)) >> field["bits"][1]
    digits = (field_width(field) + 3) // 4
    text = field["meaning"].replace("{reset_hex}", f"0x{value:0{digits}X}")
    text = text.replace("{reset}", str(value))
    if "range" in register:
        low, high = register["range"]
        text += f", {low:,} to {high:,}"
    return text


def address_text(data, register):
    if "block" not in register:
        return f"0x{register['address']:04X}"
    block = data["block"][register["block"]]
    text = f"0x{block['base']:04X} + {block['stride']} {block['index']}"
    return text + (f" + {register['offset']}" if register["offset"] else "")


def reset_text(register, fields):
    if "reset" not in register:
        return ""
    value = register["reset"]
    if value == 0 or "range" in register:
        return str(value)
    top = max(field["bits"][0] for field in fields)
    return f"0x{value:0{top // 4 + 1}X}"


def sections(data):
    sets = field_sets(data)
    result = {}

    rows = []
    for register in data["register"]:
        fields = sets[register["fields"]]
        contents = register.get("summary") or ", ".join(
            f"{bits_text(field)} {field_meaning(field, register)}"
            for field in fields)
        rows.append([address_text(data, register), register["name"], register["access"],
                     reset_text(register, fields), contents])
    result["register map"] = list_table("", [16, 16, 8, 13, 47],
                                        ["Address", "Name", "Access", "Reset", "Contents"], rows)

    for group in data["fields"]:
        if "table" in group:
            rows = [[bits_text(field), field["meaning"]]
                    for field in group["field"]]
            result[group["table"]] = list_table(group["table"], [14, 86], ["Bits", "Contents"], rows)
        if "spec_table" in group:
            rows = [[str(field["bits"][1]), field["constant"], field["meaning"]]
                    for field in group["field"]]
            result[group["spec_table"]] = list_table(
                group["spec_table"], [8, 14, 78], ["Bit", "Name", "Effect on the hashed stream"], rows)

    rows = [[f"0x{status['code']:02X}", status["name"], status["meaning"]] for status in data["status"]]
    result["status codes"] = list_table("Status codes", [10, 16, 74], ["Code", "Name", "Meaning"], rows)

    for group in data["counter_group"]:
        rows = [[str(counter["cause"]), counter["name"], counter["counted"]]
                for counter in sorted(data["counter"], key=lambda counter: counter["cause"])
                if counter["group"] == group["name"]]
        result[f"{group['name']} counters"] = list_table(group["title"], [6, 22, 72],
                                                         ["c", "Name", "Counted when"], rows)
    return result


def begin_marker(name):
    return f".. begin {name}, generated by {GENERATOR}"


def end_marker(name):
    return f".. end {name}"


def fill(text, tables, path):
    """The document with every generated section replaced, and the names it holds."""
    lines = text.split("\n")
    out, used, index = [], [], 0
    while index < len(lines):
        line = lines[index]
        match = re.fullmatch(r"\.\. begin (.+), generated by .*", line)
        if match is None:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        if name not in tables:
            raise TableError(f"{path}: generated section {name!r} is not in the table")
        try:
            end = lines.index(end_marker(name), index)
        except ValueError:
            raise TableError(f"{path}: generated section {name!r} has no end")
        out += [begin_marker(name), ""] + tables[name] + ["", end_marker(name)]
        used.append(name)
        index = end + 1
    return "\n".join(out), used


def outputs(data, header_path):
    tables = sections(data)
    result = {header_path: c_header(data)}
    used = []
    for path in (INTERFACE, SPECIFICATION):
        try:
            text = path.read_text(encoding="utf-8")
        except OSError as error:
            raise TableError(f"{path}: {error}")
        result[path], names = fill(text, tables, path)
        used += names
    for name in tables:
        if used.count(name) != 1:
            raise TableError(f"generated section {name!r} appears {used.count(name)} times in the documents")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if an output differs from the table or the package disagrees with it")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--header", type=Path, default=HEADER)
    parser.add_argument("--package", type=Path, default=PACKAGE)
    args = parser.parse_args()

    try:
        data = load(args.table)
        files = outputs(data, args.header)
        if not args.check:
            for path, text in files.items():
                path.parent.mkdir(parents=True, exist_ok=True)
                if not path.exists() or path.read_text(encoding="utf-8") != text:
                    path.write_text(text, encoding="utf-8")
                    print(f"regmap: wrote {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
            return 0

        failures = []
        for path, text in files.items():
            if not path.is_file() or path.read_text(encoding="utf-8") != text:
                failures.append(f"{path}: differs from the table, run scripts/regmap.py")
        count, problems = check_package(data, args.package)
        failures += [f"{args.package}: {problem}" for problem in problems]
    except TableError as error:
        print(f"regmap: {error}")
        return 1
    for failure in failures:
        print(f"regmap: {failure}")
    passed = len(files) + count
    print(f"regmap: {len(files)} outputs and {count} package constants checked: "
          f"{passed - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # a crash must not look like a rejection to check_fails.py
        print(f"regmap: internal error: {error!r}")
        sys.exit(3)
