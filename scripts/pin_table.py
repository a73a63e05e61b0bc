#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : pin table of the layout from its DEF
# ==============================================================================

import argparse
import csv
import hashlib
import re
import sys

SIDES = ("north", "east", "south", "west")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def read_header_and_pins(def_path):
    units = None
    die = None
    declared = None
    statements = []
    current = []
    in_pins = False
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_pins:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if found:
                    units = int(found.group(1))
                if text.startswith("DIEAREA"):
                    points = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
                    if len(points) != 2:
                        raise Unreadable(f"line {number}: DIEAREA is not a rectangle: {text}")
                    (x0, y0), (x1, y1) = points
                    die = (int(x0), int(y0), int(x1), int(y1))
                found = re.match(r"PINS (\d+) ;", text)
                if found:
                    declared = int(found.group(1))
                    in_pins = True
                continue
            if text == "END PINS":
                break
            current.append((number, text))
            if text.endswith(";"):
                statements.append(current)
                current = []
        else:
            raise Unreadable("no END PINS" if in_pins else "no PINS section")
    if current:
        raise Unreadable(f"line {current[0][0]}: pin statement without its closing ';'")
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise Unreadable("no DIEAREA line")
    if len(statements) != declared:
        raise Unreadable(f"PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, statements


# ==============================================================================
# One pin statement
# ==============================================================================

def parse_pin(statement):
    first_line = statement[0][0]
    tokens = " ".join(text for _, text in statement).split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"line {first_line}: not a pin statement")
    pin = {"name": tokens[1], "ports": [], "line": first_line}
    position = 2
    end = len(tokens) - 1

    def take(count):
        nonlocal position
        if position + count > end:
            raise Unreadable(f"line {first_line}: {pin['name']} ends early")
        values = tokens[position:position + count]
        position += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise Unreadable(f"line {first_line}: {pin['name']}: expected a point, found {opening} {x} {y} {closing}")
        return int(x), int(y)

    while position < end:
        plus, keyword = take(2)
        if plus != "+":
            raise Unreadable(f"line {first_line}: {pin['name']}: unexpected '{plus}'")
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = take(1)[0]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            pin["ports"].append([])
        elif keyword == "LAYER":
            if not pin["ports"]:
                pin["ports"].append([])
            layer = take(1)[0]
            if tokens[position] != "(":
                raise Unreadable(f"line {first_line}: {pin['name']}: LAYER {layer} with an option this table "
                                 f"does not read ({tokens[position]})")
            low = point()
            high = point()
            pin["ports"][-1].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            pin["status"] = keyword
            pin["origin"] = point()
            pin["orient"] = take(1)[0]
            if pin["orient"] not in ORIENTS:
                raise Unreadable(f"line {first_line}: {pin['name']}: orientation {pin['orient']}")
        else:
            raise Unreadable(f"line {first_line}: {pin['name']}: '+ {keyword}' is not read by this table")
    for field in ("net", "direction", "origin"):
        if field not in pin:
            raise Unreadable(f"line {first_line}: {pin['name']} has no {field.upper()}")
    return pin


# Shapes are given about the pin's origin and turned with its orientation
def place(shape, origin, orient):
    layer, (x0, y0), (x1, y1) = shape
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def side_of(box, die, name):
    touched = []
    if box[0] == die[0]:
        touched.append("west")
    if box[2] == die[2]:
        touched.append("east")
    if box[1] == die[1]:
        touched.append("south")
    if box[3] == die[3]:
        touched.append("north")
    if len(touched) != 1:
        raise Unreadable(f"{name} touches {len(touched)} die edges ({', '.join(touched) or 'none'})")
    return touched[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ==============================================================================
# Table and summary
# ==============================================================================

def build(units, die, statements):
    signals = []
    supplies = []
    for statement in statements:
        pin = parse_pin(statement)
        shapes = [place(shape, pin["origin"], pin["orient"]) for port in pin["ports"] for shape in port]
        if not shapes:
            raise Unreadable(f"line {pin['line']}: {pin['name']} has no shape")
        if pin.get("use") in ("POWER", "GROUND"):
            supplies.append((pin, shapes))
            continue
        if len(shapes) != 1:
            raise Unreadable(f"line {pin['line']}: {pin['name']} has {len(shapes)} shapes, the table takes one")
        layer, box = shapes[0]
        side = side_of(box, die, pin["name"])
        microns = [value / units for value in box]
        signals.append({
            "pin": pin["name"],
            "direction": pin["direction"].lower(),
            "side": side,
            "layer": layer,
            "x_um": round((microns[0] + microns[2]) / 2, 3),
            "y_um": round((microns[1] + microns[3]) / 2, 3),
            "width_um": round(microns[2] - microns[0], 3),
            "height_um": round(microns[3] - microns[1], 3),
        })
    if not signals:
        raise Unreadable("the PINS section holds no signal pin")

    def along(row):
        return row["x_um"] if row["side"] in ("north", "south") else row["y_um"]

    signals.sort(key=lambda row: (SIDES.index(row["side"]), along(row), natural(row["pin"])))
    return signals, supplies


def summary(units, die, signals, supplies):
    lines = [f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um"]
    lines.append(f"{'side':<6} {'pins':>5} {'in':>4} {'out':>4}  {'layers':<10} {'from um':>10} {'to um':>10}")
    for side in SIDES:
        rows = [row for row in signals if row["side"] == side]
        if not rows:
            continue
        key = "x_um" if side in ("north", "south") else "y_um"
        inputs = sum(row["direction"] == "input" for row in rows)
        outputs = sum(row["direction"] == "output" for row in rows)
        layers = ",".join(sorted({row["layer"] for row in rows}))
        lines.append(f"{side:<6} {len(rows):>5} {inputs:>4} {outputs:>4}  {layers:<10} "
                     f"{min(row[key] for row in rows):>10.3f} {max(row[key] for row in rows):>10.3f}")
    for pin, shapes in supplies:
        layers = ",".join(sorted({layer for layer, _ in shapes}))
        boxes = [box for _, box in shapes]
        if any(box[2] - box[0] <= box[3] - box[1] for box in boxes):
            raise Unreadable(f"{pin['name']}: a supply shape is not a horizontal strap")
        centres = sorted((box[1] + box[3]) / 2 / units for box in boxes)
        widths = sorted({round((box[3] - box[1]) / units, 3) for box in boxes})
        lines.append(f"{pin['name']} ({pin['use'].lower()}): {len(shapes)} straps on {layers}, "
                     f"{'/'.join(map(str, widths))} um wide, x {min(box[0] for box in boxes) / units:.2f} to "
                     f"{max(box[2] for box in boxes) / units:.2f} um, centres y {centres[0]:.2f} to "
                     f"{centres[-1]:.2f} um")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of a layout, from the PINS section of its DEF")
    parser.add_argument("def_path")
    parser.add_argument("csv_path")
    parser.add_argument("--commit", required=True, help="commit whose sources made the layout")
    arguments = parser.parse_args()

    try:
        units, die, statements = read_header_and_pins(arguments.def_path)
        signals, supplies = build(units, die, statements)
    except (Unreadable, OSError) as problem:
        sys.exit(f"pin_table: {arguments.def_path}: {problem}")

    digest = hashlib.sha256()
    with open(arguments.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

    with open(arguments.csv_path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_table.py from {arguments.def_path}, the layout of commit "
                     f"{arguments.commit} (DEF sha256 {digest.hexdigest()[:16]}); do not edit.\n")
        writer = csv.DictWriter(handle, fieldnames=list(signals[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(signals)

    for line in summary(units, die, signals, supplies):
        print(line)
    print(f"pin_table: {len(signals)} signal pins and {len(supplies)} supply pins written to {arguments.csv_path}")


if __name__ == "__main__":
    main()
