#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
ROW = re.compile(r'^"([^"]*)"$')
OUTPUT_TYPES = ("rising_edge", "falling_edge")
TABLES = {
    "cell_rise": ("delay", "rise"),
    "cell_fall": ("delay", "fall"),
    "rise_transition": ("transition", "rise"),
    "fall_transition": ("transition", "fall"),
}


def fail(message):
    sys.exit(f"correct output arcs: {message}")


def numbers(text, where):
    match = ROW.match(text.strip())
    if not match:
        fail(f"{where}: not a single row of numbers: {text.strip()}")
    try:
        return [float(field) for field in match.group(1).split(",")]
    except ValueError:
        fail(f"{where}: not a single row of numbers: {text.strip()}")


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        fail(f"table of {len(values)} values over {len(index)} loads")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (load - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


# LIBERTY
# Read as write_timing_model writes it, one statement a line. Any other line
# stops the correction.

def read_liberty(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    templates = {}
    pins = {}
    stack = []
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            group, name = match.groups()
            stack.append({"group": group, "name": name, "attributes": {}, "line": number})
            if group == "pin":
                pins[name] = {"direction": None, "capacitance": None, "arcs": []}
            continue
        if CLOSE.match(line):
            if not stack:
                fail(f"{where}: closes no group")
            closed = stack.pop()
            parent = stack[-1]["group"] if stack else None
            if closed["group"] == "lu_table_template":
                templates[closed["name"]] = closed["attributes"]
            elif closed["group"] in TABLES and parent == "timing":
                stack[-1].setdefault("tables", {})[TABLES[closed["group"]]] = closed
            elif closed["group"] == "timing":
                if parent != "pin":
                    fail(f"{where}: timing group outside a pin")
                pins[stack[-1]["name"]]["arcs"].append(closed)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if not match:
            fail(f"{where}: unparsed line: {line.strip()}")
        attribute, value = match.groups()
        if not stack:
            fail(f"{where}: attribute outside the library")
        current = stack[-1]
        if attribute in current["attributes"]:
            fail(f"{where}: {attribute} given twice in {current['group']}")
        current["attributes"][attribute] = (value.strip(), number)
        if current["group"] == "pin" and attribute in ("direction", "capacitance"):
            pins[current["name"]][attribute] = value.strip()
    if stack:
        fail(f"{path}: ends inside {stack[-1]['group']}")
    return lines, templates, pins


def output_tables(path, lines, templates, pins):
    tables = {}
    for pin, properties in pins.items():
        if properties["direction"] != "output":
            continue
        try:
            capacitance = float(properties["capacitance"])
        except (TypeError, ValueError):
            fail(f"{path}: output {pin} has no capacitance")
        for arc in properties["arcs"]:
            attributes = arc["attributes"]
            kind = attributes.get("timing_type", ("", 0))[0]
            if kind not in OUTPUT_TYPES:
                continue
            if "related_pin" not in attributes:
                fail(f"{path}:{arc['line']}: {pin} {kind} without related_pin")
            related = attributes["related_pin"][0]
            for name, (quantity, rf) in TABLES.items():
                table = arc.get("tables", {}).get((quantity, rf))
                if table is None:
                    fail(f"{path}:{arc['line']}: {pin} {related} {kind} has no {name}")
                where = f"{path}:{table['line']}"
                entries = table["attributes"]
                template = templates.get(table["name"])
                if template is None:
                    fail(f"{where}: unknown template {table['name']}")
                if template.get("variable_1", ("", 0))[0] != "total_output_net_capacitance" or "variable_2" in template:
                    fail(f"{where}: template {table['name']} is not a table over the output load")
                if "index_2" in entries or "values" not in entries:
                    fail(f"{where}: {name} is not a table over the output load")
                index_text = entries.get("index_1", template.get("index_1"))
                if index_text is None:
                    fail(f"{where}: {name} has no index_1")
                index = numbers(index_text[0], where)
                text, row = entries["values"]
                values = numbers(text, f"{path}:{row}")
                key = (quantity, pin, related, kind, rf)
                if key in tables:
                    fail(f"{where}: second {name} for {pin} {related} {kind}")
                tables[key] = {"index": index, "values": values, "line": row, "capacitance": capacitance}
    if not tables:
        fail(f"{path}: no clock-to-output table")
    return tables


# BLOCK ARCS
# The file that check_views_block.tcl writes. Only the nominal late arrivals
# and transitions at the outputs are used.

def read_block(path):
    arcs = {}
    slews = {}
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle.read().rstrip().split("\n"), 1):
            fields = line.split()
            if fields[:1] == ["clock"] and len(fields) == 4:
                continue
            if fields[:1] == ["end"] and len(fields) == 2 and fields[1].isdigit():
                if int(fields[1]) != count:
                    fail(f"{path} has {count} of its {fields[1]} values")
                return arcs, slews
            if fields[:1] == ["slew"] and len(fields) == 4 and fields[2] in ("rise", "fall"):
                try:
                    slews[(fields[1], fields[2])] = float(fields[3])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line}")
                count += 1
                continue
            if len(fields) != 6 or fields[0] not in ("nominal", "derated") or fields[4] not in ("rise", "fall"):
                fail(f"{path}:{number}: unparsed line: {line}")
            kind, port, related, timing_type, rf, value = fields
            try:
                value = float(value)
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
            count += 1
            if kind == "nominal" and timing_type in OUTPUT_TYPES:
                arcs[(port, related, timing_type, rf)] = value
    fail(f"{path} has no end line")


def port_load(path):
    loads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if not re.search(r"\bset_load\b", code):
                continue
            match = re.match(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", code)
            if not match:
                fail(f"{path}:{number}: set_load on other than all outputs: {line.strip()}")
            loads.append(float(match.group(1)))
    if len(loads) != 1:
        fail(f"{path}: {len(loads)} output loads, expected one")
    return loads[0]


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--block-arcs", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

for stale in (arguments.output, arguments.report):
    if os.path.exists(stale):
        os.remove(stale)
for path in (arguments.liberty, arguments.block_arcs, arguments.sdc):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

lines, templates, pins = read_liberty(arguments.liberty)
tables = output_tables(arguments.liberty, lines, templates, pins)
block, slews = read_block(arguments.block_arcs)
load = port_load(arguments.sdc)

delays = {key[1:] for key in tables if key[0] == "delay"}
for key in sorted(set(block) - delays):
    fail(f"the block has {' '.join(key)} and the model has no table for it")

# SHIFT
# The tables run over the total net capacitance, which includes the output
# pin's own capacitance, so the parent reads them at the port load plus that
# capacitance. Each table is shifted so that it reads the block's arrival or
# transition there. The transitions miss as well, because the wire from the
# driver also slows the edge at the pin.

report = [f"load {load:g} fF on every output, tables read at the load plus the pin capacitance"]
shifts = {"delay": [], "transition": []}
for key in sorted(tables):
    quantity, pin, related, kind, rf = key
    if quantity == "delay":
        if key[1:] not in block:
            fail(f"no block arrival for {pin} {related} {kind} {rf}")
        target = block[key[1:]]
    else:
        if (pin, rf) not in slews:
            fail(f"no block transition for {pin} {rf}")
        target = slews[(pin, rf)]
    table = tables[key]
    model = interpolate(table["index"], table["values"], load + table["capacitance"])
    shift = target - model
    shifted = [value + shift for value in table["values"]]
    if min(shifted) <= 0:
        fail(f"{pin} {related} {kind} {quantity} {rf} shifted by {shift:.3f} ps leaves a value at or below 0")
    old = lines[table["line"] - 1]
    values = ",".join(f"{value:.5f}" for value in shifted)
    lines[table["line"] - 1] = old[:len(old) - len(old.lstrip())] + f'values("{values}");'
    report.append(f"{quantity} {pin} {related} {kind} {rf} block {target:.3f} model {model:.3f} shift {shift:.3f}")
    shifts[quantity].append((shift, key[1:]))

parts = [f"{len(shifts['delay'])} delay and {len(shifts['transition'])} transition tables shifted"]
for quantity, entries in shifts.items():
    shift, key = max(entries, key=lambda entry: abs(entry[0]))
    low = min(entry[0] for entry in entries)
    parts.append(f"{quantity} shifts {low:.3f} to {shift:.3f} ps, largest on {' '.join(key)}")
summary = ", ".join(parts)
report.append(summary)

temporary = arguments.output + ".partial"
with open(temporary, "w") as handle:
    handle.write("\n".join(lines))
os.replace(temporary, arguments.output)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print(f"correct output arcs: {os.path.basename(arguments.output)}: {summary}")
