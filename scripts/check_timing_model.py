#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py  Timing models against the block's port timing
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Each arc within 2 ps or 1% of the block's figure, as sign-off compares a
# rebuilt Liberty view with its committed copy
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01
CORNERS = ("SS", "TT", "FF")
KINDS = {"output": "clock_to_output", "setup": "setup", "clock": "forwarded_clock"}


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
    elif kind == "clock":
        timing_type, table_name = "combinational", f"cell_{data}"
    else:
        timing_type = "setup_rising" if edge == "rise" else "setup_falling"
        table_name = f"{data}_constraint"
    load = float(load)
    if kind in ("output", "clock"):
        # The tables are indexed by total_output_net_capacitance, which a
        # reader of the model forms from the external load and the pin's own
        # capacitance (the block's wire and pins behind the port): OpenSTA,
        # reading a model with a 10 fF load on an output whose capacitance
        # is 4.83 fF, looks the table up at 14.83 fF
        capacitance = attribute(pin, "capacitance")
        if capacitance is None or len(capacitance) != 1:
            raise Unread(f"{port}: output pin without one capacitance")
        load += float(capacitance[0]) * scales[1]
    for timing in groups(pin, "timing"):
        if attribute(timing[3], "related_pin") != [clock]:
            continue
        if attribute(timing[3], "timing_type") != [timing_type]:
            continue
        tables = groups(timing[3], table_name)
        if len(tables) != 1:
            raise Unread(f"{port}: {timing_type} arc from {clock} has no {table_name}")
        return table_value(tables[0], templates, load, *scales)
    raise Unread(f"{port}: no {timing_type} arc from {clock}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def compare(model_path, ports_path, design):
    """Returns the rows (kind, port, clock, model, derated, plain) of one corner."""
    pins, templates, time_scale, load_scale = read_model(model_path, design)
    lines = Path(ports_path).read_text().splitlines()
    if not lines:
        raise Unread(f"{ports_path} is empty")
    header, rows = lines[0].split(), [line.split() for line in lines[1:] if line.strip()]
    if header[:1] != ["kind"] or any(len(row) != len(header) for row in rows):
        raise Unread(f"{ports_path}: unreadable port table")
    results = []
    for row in rows:
        model = model_arc(pins, templates, (time_scale, load_scale), row)
        results.append((row[0], row[1], row[2], model, float(row[6]), float(row[7])))
    for kind in KINDS:
        if not any(result[0] == kind for result in results):
            raise Unread(f"{ports_path}: no {kind} port")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow", help="flow build folder of make views")
    parser.add_argument("--model", help="model in place of the built one (one corner only)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--design", default="nikau_cle")
    parser.add_argument("--out", default="build/checks/timing_model")
    args = parser.parse_args()
    if args.model and len(args.corners) != 1:
        parser.error("--model needs exactly one corner")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)
    failures = []
    for corner in args.corners:
        model_path = Path(args.model) if args.model else build / "views" / f"{args.design}_{corner}.lib"
        ports_path = build / "reports" / f"views_{corner.lower()}_ports.txt"
        try:
            results = compare(model_path, ports_path, args.design)
        except (Unread, OSError, ValueError, IndexError) as error:
            failures.append(f"at {corner}: {error}")
            continue

        report = [f"{model_path} against the block's timing at {corner}, ps", "",
                  f"{'kind':7} {'port':24} {'clock':10} {'model':>9} {'plain':>9} {'diff':>7} "
                  f"{'derated':>9} {'diff':>7}"]
        misses = []
        for kind, port, clock, model, derated, plain in results:
            miss = abs(model - plain) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(plain))
            report.append(f"{kind:7} {port:24} {clock:10} {model:9.1f} {plain:9.1f} "
                          f"{model - plain:7.1f} {derated:9.1f} {model - derated:7.1f}"
                          + ("  MISS" if miss else ""))
            if miss:
                misses.append(port)
        (out / f"{corner}.txt").write_text("\n".join(report) + "\n")

        for kind, label in KINDS.items():
            chosen = [result for result in results if result[0] == kind]
            worst = max(chosen, key=lambda result: abs(result[3] - result[5]))
            offset = round(worst[3] - worst[5], 1) + 0.0
            print(f"FIGURE timing_model_{label}_{corner.lower()}_ps {offset:.1f}")
            print(f"{corner} {label.replace('_', ' ')}: {len(chosen)} arcs, model against the "
                  f"block at most {offset:+.1f} ps ({worst[1]})")
        if misses:
            failures.append(f"at {corner}: {len(misses)} of {len(results)} arcs off by more than "
                            f"{TOLERANCE_PS} ps and {TOLERANCE_SHARE:.0%}: {' '.join(misses[:6])}")

    if failures:
        print(f"FAIL timing_model: {'; '.join(failures)}")
        return 1
    print(f"PASS timing_model: every sampled arc within {TOLERANCE_PS} ps or "
          f"{TOLERANCE_SHARE:.0%} at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
