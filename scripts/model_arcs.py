#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_arcs.py : hand-off model arcs at the sign-off driver
# ------------------------------------------------------------------------------

import argparse
import bisect
import pathlib
import re
import sys

CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
CLOCKS = ("core_clk", "cfg_clk", "rx_fclk")
DRIVER = "sky130_fd_sc_hd__buf_4"
OUTPUT_LOAD = 0.020


class ModelError(Exception):
    pass


# ==============================================================================
# Liberty text
# ==============================================================================

def group(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ModelError(f"unclosed group at {start}")


def named_group(text, kind, name):
    match = re.search(rf'{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if not match:
        raise ModelError(f"no {kind} {name}")
    return group(text, match.start())


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE+]+", text)]


def subgroups(text, kind):
    found = []
    position = 0
    pattern = re.compile(rf"\b{kind}\s*\(\s*\)\s*\{{")
    while match := pattern.search(text, position):
        body = group(text, match.start())
        found.append(body)
        position = match.start() + len(body)
    return found


def templates(text):
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        variables = re.findall(r'variable_\d\s*:\s*"?(\w+)"?', match.group(2))
        indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', match.group(2))]
        found[match.group(1)] = (variables, indices)
    return found


# ==============================================================================
# Table lookup
# ==============================================================================

def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(arc, kind, known, point):
    match = re.search(rf'\b{kind}\s*\(\s*"?(\w+)"?\s*\)\s*\{{', arc)
    if not match:
        raise ModelError(f"no {kind} table")
    body = group(arc, match.start())
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
    if match.group(1) == "scalar":
        return rows[0][0]
    variables, indices = known[match.group(1)]
    local = re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)
    for number, values in local:
        indices[int(number) - 1] = numbers(values)
    for variable in variables:
        if variable not in point:
            raise ModelError(f"{kind}: no value for {variable}")
    if len(variables) == 1:
        return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[variables[0]])
    across = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
    return interpolate(indices[0], across, point[variables[0]])


# ==============================================================================
# Driver and model
# ==============================================================================

def driver_transition(kit, corner):
    text = (kit / f"sky130_fd_sc_hd__{CORNERS[corner]}.lib").read_text()
    known = templates(text)
    output = named_group(named_group(text, "cell", DRIVER), "pin", "X")
    arc = subgroups(output, "timing")[0]
    return lambda load, kind: table_value(arc, kind, known, {
        "input_net_transition": 0.0, "total_output_net_capacitance": load})


def pin_capacitance(model, pin):
    match = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", named_group(model, "pin", pin))
    if not match:
        raise ModelError(f"{pin}: no capacitance")
    return float(match.group(1))


def arcs_of(model, pin):
    found = []
    for arc in subgroups(named_group(model, "pin", pin), "timing"):
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        related = re.search(r'related_pin\s*:\s*"(\w+)"', arc)
        found.append((kind.group(1) if kind else "combinational", related.group(1) if related else "", arc))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path, help="folder of the models")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="folder of the cell Liberty files")
    parser.add_argument("--top", default="touba_demod")
    parser.add_argument("pins", nargs="*")
    arguments = parser.parse_args()

    for corner in CORNERS:
        model = (arguments.views / f"{arguments.top}_{corner}.lib").read_text()
        known = templates(model)
        drive = driver_transition(arguments.kit, corner)
        clock_edge = {}
        for clock in CLOCKS:
            clock_edge[clock] = drive(pin_capacitance(model, clock), "rise_transition")
        print(f"corner {corner}")

        # Clock tree arcs of the rising edge at the driver's transition
        for clock in CLOCKS:
            figures = {}
            for kind, _, arc in arcs_of(model, clock):
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    point = {"input_net_transition": clock_edge[clock]}
                    figures[kind] = table_value(arc, "cell_rise", known, point)
                elif kind == "minimum_period":
                    figures[kind] = table_value(arc, "rise_constraint", known, {})
            if "min_clock_tree_path" not in figures or "max_clock_tree_path" not in figures:
                raise ModelError(f"{clock}: no clock tree arcs")
            print(f"  {clock:10s} transition {clock_edge[clock]:.3f}  tree {figures['min_clock_tree_path']:.3f}"
                  f" to {figures['max_clock_tree_path']:.3f}  minimum period {figures.get('minimum_period', float('nan')):.3f}")

        # Port arcs: setup and hold at the driver's edges, clock to output
        # at the output load
        for pin in arguments.pins:
            figures = {}
            for kind, related, arc in arcs_of(model, pin):
                if kind in ("setup_rising", "hold_rising"):
                    for table, edge in (("rise_constraint", "rise_transition"), ("fall_constraint", "fall_transition")):
                        point = {"related_pin_transition": clock_edge[related],
                                 "constrained_pin_transition": drive(pin_capacitance(model, pin), edge)}
                        figures.setdefault(kind, []).append(table_value(arc, table, known, point))
                elif kind == "rising_edge":
                    for table in ("cell_rise", "cell_fall"):
                        point = {"input_net_transition": clock_edge[related],
                                 "total_output_net_capacitance": OUTPUT_LOAD}
                        figures.setdefault(kind, []).append(table_value(arc, table, known, point))
            if not figures:
                raise ModelError(f"{pin}: no setup, hold or clock-to-output arc")
            text = "  ".join(f"{kind} {min(values):.3f} to {max(values):.3f}" for kind, values in sorted(figures.items()))
            print(f"  {pin:18s} {text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ModelError, OSError, AttributeError, ValueError, IndexError, KeyError) as error:
        print(f"model_arcs: {error}", file=sys.stderr)
        sys.exit(1)
