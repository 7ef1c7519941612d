#!/usr/bin/env python3
# =============================================================================
# check_model.py        Timing model arcs against the block's own timing
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# The model leaves out the port nets' wires, about 1 ps at 10 fF
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01


class Unread(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, index):
    """Reads statements up to the closing brace; returns (group body, next index)."""
    body = []
    while index < len(items):
        word = items[index]
        if word == "}":
            return body, index + 1
        if index + 1 < len(items) and items[index + 1] == ":":
            end = items.index(";", index)
            body.append(("attr", word, [v.strip('"') for v in items[index + 2:end]]))
            index = end + 1
            continue
        if index + 1 < len(items) and items[index + 1] == "(":
            end = items.index(")", index)
            args = [v.strip('"') for v in items[index + 2:end] if v != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                inner, index = parse_group(items, end + 2)
                body.append(("group", word, args, inner))
            else:
                body.append(("attr", word, args))
                index = end + 2 if end + 1 < len(items) and items[end + 1] == ";" else end + 1
            continue
        raise Unread(f"unexpected token {word!r} near statement {len(body)}")
    return body, index


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


def attribute(body, name):
    for item in body:
        if item[0] == "attr" and item[1] == name:
            return item[2]
    return None


def numbers(values):
    return [float(v) for v in ",".join(values).split(",") if v.strip()]


def unit_scale(text, base):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-z]+)\s*", text, flags=re.I)
    scales = {"ps": 1.0, "ns": 1e3, "ff": 1.0, "pf": 1e3}
    if not match or match.group(2).lower() not in scales:
        raise Unread(f"unknown {base} unit {text!r}")
    return float(match.group(1)) * scales[match.group(2).lower()]


def read_model(path, design):
    body, _ = parse_group(tokens(Path(path).read_text()), 0)
    libraries = groups(body, "library")
    if len(libraries) != 1:
        raise Unread(f"{path}: {len(libraries)} library groups")
    library = libraries[0][3]
    time_unit = attribute(library, "time_unit")
    load_unit = attribute(library, "capacitive_load_unit")
    if time_unit is None or load_unit is None:
        raise Unread(f"{path}: no time_unit or capacitive_load_unit")
    time_scale = unit_scale(time_unit[0], "time")
    load_scale = unit_scale("".join(load_unit), "capacitance")
    templates = {item[2][0]: item[3] for item in groups(library, "lu_table_template")}
    cells = [item for item in groups(library, "cell") if item[2] == [design]]
    if len(cells) != 1:
        raise Unread(f"{path}: no cell {design}")
    pins = {}
    for item in groups(cells[0][3], "pin"):
        pins[item[2][0]] = item[3]
    for bus in groups(cells[0][3], "bus"):
        for item in groups(bus[3], "pin"):
            pins[item[2][0]] = item[3]
    if not pins:
        raise Unread(f"{path}: cell {design} has no pins")
    return pins, templates, time_scale, load_scale


def table_value(table, templates, load_ff, time_scale, load_scale):
    name = table[2][0]
    values = numbers(attribute(table[3], "values") or [])
    if name == "scalar":
        if len(values) != 1:
            raise Unread("scalar table without one value")
        return values[0] * time_scale
    template = templates.get(name)
    if template is None or attribute(template, "variable_1") != ["total_output_net_capacitance"] \
            or attribute(template, "variable_2") is not None:
        raise Unread(f"table template {name} is not indexed by load alone")
    index = numbers(attribute(table[3], "index_1") or attribute(template, "index_1") or [])
    if len(index) != len(values) or len(index) < 2:
        raise Unread(f"table {name}: {len(index)} indices for {len(values)} values")
    load = load_ff / load_scale
    low = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    share = (load - index[low]) / (index[low + 1] - index[low])
    return (values[low] + share * (values[low + 1] - values[low])) * time_scale


def model_arc(pins, templates, scales, row):
    kind, port, clock, edge, data, load = row[:6]
    pin = pins.get(port)
    if pin is None:
        raise Unread(f"no pin {port} in the model")
    if kind == "output":
        timing_type = "rising_edge" if edge == "rise" else "falling_edge"
        table_name = f"cell_{data}"
    else:
        timing_type = "setup_rising" if edge == "rise" else "setup_falling"
        table_name = f"{data}_constraint"
    for timing in groups(pin, "timing"):
        if attribute(timing[3], "related_pin") != [clock]:
            continue
        if attribute(timing[3], "timing_type") != [timing_type]:
            continue
        tables = groups(timing[3], table_name)
        if len(tables) != 1:
            raise Unread(f"{port}: {timing_type} arc from {clock} has no {table_name}")
        return table_value(tables[0], templates, float(load), *scales)
    raise Unread(f"{port}: no {timing_type} arc from {clock}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--ports", required=True, help="port table of flow/views.tcl")
    parser.add_argument("--design", default="nikau_cle")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins, templates, time_scale, load_scale = read_model(args.model, args.design)
        lines = Path(args.ports).read_text().splitlines()
        header, rows = lines[0].split(), [line.split() for line in lines[1:] if line.strip()]
        if header[:1] != ["kind"] or any(len(row) != len(header) for row in rows):
            raise Unread(f"{args.ports}: unreadable port table")
        results = []
        for row in rows:
            model = model_arc(pins, templates, (time_scale, load_scale), row)
            results.append((row[0], row[1], row[2], model, float(row[6]), float(row[7])))
        for kind in ("output", "setup"):
            if not any(result[0] == kind for result in results):
                raise Unread(f"{args.ports}: no {kind} port")
    except (Unread, OSError, ValueError, IndexError) as error:
        print(f"FAIL model {args.corner}: {error}")
        return 1

    report = [f"Model {args.model} against the block's timing at {args.corner}, ps", "",
              f"{'kind':7} {'port':24} {'clock':10} {'model':>9} {'plain':>9} {'diff':>7} "
              f"{'derated':>9} {'diff':>7}"]
    misses = []
    for kind, port, clock, model, derated, plain in results:
        report.append(f"{kind:7} {port:24} {clock:10} {model:9.1f} {plain:9.1f} "
                      f"{model - plain:7.1f} {derated:9.1f} {model - derated:7.1f}")
        if abs(model - plain) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(plain)):
            misses.append(port)

    summary = []
    for kind, label in (("output", "clock to output"), ("setup", "setup")):
        chosen = [result for result in results if result[0] == kind]
        plain = max(chosen, key=lambda result: abs(result[3] - result[5]))
        derated = max(chosen, key=lambda result: abs(result[3] - result[4]))
        summary.append(f"{args.corner} {label}: {len(chosen)} ports, model within "
                       f"{abs(plain[3] - plain[5]):.1f} ps of the block without derates "
                       f"({plain[1]}), {derated[3] - derated[4]:+.1f} ps from the derated "
                       f"figure at most ({derated[1]})")
    report[1:1] = summary
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(summary))
    if misses:
        print(f"FAIL model {args.corner}: {len(misses)} arcs off by more than "
              f"{TOLERANCE_PS} ps and {TOLERANCE_SHARE:.0%}: {' '.join(misses[:8])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
