#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# route_check.py : routed layout against timing, limits and router checks
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

PENDING_PREFIX = "route-check-"
ITEMS = ("setup", "hold", "slew", "capacitance", "fanout", "antennas", "route-drc", "eco-drc", "unrouted",
         "supply")
NUMBER = re.compile(r"[-+]?\d[\d,]*(?:\.\d+)?")


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text(errors="replace").splitlines()


def unparsed(path, number, line):
    raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")


# ==============================================================================
# Reports
# ==============================================================================

def summary(path):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        match = re.fullmatch(r"\s*(\w+)\s+(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)\s*", line)
        if not match:
            unparsed(path, number, line)
        figures[match.group(1)] = float(match.group(2))
    for key in ("setup_wns_ns", "setup_tns_ns", "setup_failing", "hold_wns_ns"):
        if key not in figures:
            raise Unreadable(f"{path} has no {key}")
    return figures


# An empty report has no violators
def electrical(path):
    counts = {"slew": 0, "capacitance": 0, "fanout": 0}
    section = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        heading = re.fullmatch(r"max (slew|capacitance|fanout)", text)
        if heading:
            section = heading.group(1)
        elif not text or re.match(r"Pin\s+Limit\s", text) or re.fullmatch(r"-+", text):
            continue
        elif section and re.fullmatch(r"\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)", text):
            counts[section] += 1
        else:
            unparsed(path, number, line)
    return counts


# Markers are counted as the flow counts them, one for each violation type line
def router_markers(path):
    markers = 0
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("violation type"):
            markers += 1
        elif not text:
            continue
        elif markers and re.match(r"(srcs:|bbox\s*=|comment:)", text):
            continue
        else:
            unparsed(path, number, line)
    return markers


# The antenna report lists the nets with a violated pin, with every layer
# of each such pin, so a net counts when any of its lines is VIOLATED
def antenna_nets(path):
    nets = set()
    net = None
    known = r"(Pin:|Layer:|Partial area ratio:|Cumulative area ratio:|Required ratio:)"
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("Net:"):
            net = text.split(None, 1)[1] if " " in text else ""
        elif not text:
            continue
        elif net is not None and re.match(known, text):
            if text.endswith("(VIOLATED)"):
                nets.add(net)
        else:
            unparsed(path, number, line)
    return len(nets)


# Round of the ECO's last router check, from the stage's own round lines
def last_round(path):
    rounds = [int(match.group(1)) for match in re.finditer(r"^eco: round (\d+), setup ", "\n".join(read_lines(path)), re.M)]
    if not rounds:
        raise Unreadable(f"{path} has no 'eco: round' line")
    return rounds[-1]


# Supply pins of each cell and macro, by LEF USE
def supply_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            tokens = line.replace(";", " ").split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                macro = tokens[1]
                pins.setdefault(macro, set())
            elif tokens[0] == "PIN" and macro and len(tokens) > 1:
                pin = tokens[1]
            elif tokens[0] == "USE" and pin and len(tokens) > 1 and tokens[1] in ("POWER", "GROUND"):
                pins[macro].add(pin)
            elif tokens[0] == "END" and len(tokens) > 1:
                if tokens[1] == pin:
                    pin = None
                elif tokens[1] == macro:
                    macro = None
    return pins


# One pass over the DEF. A statement's connections stand ahead of its first
# '+', and its wiring behind '+ ROUTED'. A supply net's '( * PIN )' takes
# that pin of every component.
def read_def(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    layout = {"components": [], "wildcards": set(), "supplied": set(), "unrouted": [], "nets": 0}
    declared = {}
    section = None
    statement = None
    with open(path, errors="replace") as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if statement is None:
                if tokens[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(tokens) == 3:
                    section = tokens[0]
                    declared[section] = int(tokens[1])
                    continue
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                if tokens[0] != "-" or len(tokens) < 2:
                    raise Unreadable(f"{path}: unparsed {section} line '{line.strip()[:80]}'")
                statement = {"name": tokens[1], "pins": [], "options": False, "routed": False, "use": None}
                if section == "COMPONENTS":
                    layout["components"].append((tokens[1], tokens[2] if len(tokens) > 2 else ""))
                tokens = tokens[2:]
            if section != "COMPONENTS":
                for index, token in enumerate(tokens):
                    following = tokens[index + 1] if index + 1 < len(tokens) else ""
                    if token == "+":
                        statement["options"] = True
                        if following in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            statement["routed"] = True
                    elif token == "(" and not statement["options"]:
                        statement["pins"].append((following, tokens[index + 2] if index + 2 < len(tokens) else ""))
                    elif token == "USE" and statement["options"]:
                        statement["use"] = following
            if line.rstrip().endswith(";"):
                if section == "NETS":
                    layout["nets"] += 1
                    if len(statement["pins"]) >= 2 and not statement["routed"]:
                        layout["unrouted"].append(statement["name"])
                elif section == "SPECIALNETS" and statement["use"] in ("POWER", "GROUND"):
                    for component, pin in statement["pins"]:
                        if component == "*":
                            layout["wildcards"].add(pin)
                        else:
                            layout["supplied"].add((component, pin))
                statement = None
    for section, count in (("COMPONENTS", len(layout["components"])), ("NETS", layout["nets"])):
        if section not in declared:
            raise Unreadable(f"{path} has no {section} section")
        if declared[section] != count:
            raise Unreadable(f"{path} declares {declared[section]} {section.lower()} and holds {count}")
    return layout


# ==============================================================================
# Open items
# ==============================================================================

def pending_rows(path):
    rows = {}
    for line in read_lines(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, *reason = text.split(None, 1)
        if key.startswith(PENDING_PREFIX):
            rows[key[len(PENDING_PREFIX):]] = reason[0] if reason else ""
    return rows


def stated_figure(reason):
    match = NUMBER.search(reason)
    return float(match.group(0).replace(",", "")) if match else None


# ==============================================================================
# Check
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=pathlib.Path)
    parser.add_argument("--stage", default="7_eco")
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    flow = arguments.flow
    stage = arguments.stage
    reports = flow / "reports"
    errors = []
    items = []

    def add(name, figure, unit, met, context=""):
        items.append((name, figure, unit, met, context))

    def timing():
        figures = summary(reports / f"{stage}_summary.txt")
        add("setup", figures["setup_wns_ns"], "ns", figures["setup_wns_ns"] >= 0,
            f"TNS {figures['setup_tns_ns']:.3f} ns, {figures['setup_failing']:.0f} failing ends")
        add("hold", figures["hold_wns_ns"], "ns", figures["hold_wns_ns"] >= 0)

    def limits():
        counts = electrical(reports / f"{stage}_electrical.rpt")
        for name in ("slew", "capacitance", "fanout"):
            add(name, counts[name], "pins", counts[name] == 0)

    def antennas():
        nets = antenna_nets(reports / "eco_antennas.rpt")
        add("antennas", nets, "nets", nets == 0)

    def route_drc():
        markers = router_markers(reports / "route_drc.rpt")
        add("route-drc", markers, "markers", markers == 0, "route stage")

    def eco_drc():
        round_number = last_round(flow / f"{stage}.log")
        markers = router_markers(reports / f"eco_drc_{round_number}.rpt")
        add("eco-drc", markers, "markers", markers == 0, f"ECO round {round_number}")

    def wiring():
        layout = read_def(flow / f"{stage}.def")
        unrouted = layout["unrouted"]
        context = f"of {layout['nets']} nets" + (f", first {unrouted[0]}" if unrouted else "")
        add("unrouted", len(unrouted), "nets", not unrouted, context)

        masters = supply_pins(arguments.lef)
        unknown = sorted({master for _, master in layout["components"] if master not in masters})
        if unknown:
            raise Unreadable(f"no LEF gives the masters {' '.join(unknown[:5])}")
        floating = [f"{name}/{pin}" for name, master in layout["components"] for pin in sorted(masters[master])
                    if pin not in layout["wildcards"] and (name, pin) not in layout["supplied"]]
        context = f"of {len(layout['components'])} components" + (f", first {floating[0]}" if floating else "")
        add("supply", len(floating), "pins", not floating, context)

    def parasitics():
        for corner in ("slow", "fast"):
            spef = flow / f"{stage}_{corner}.spef"
            if not spef.is_file() or spef.stat().st_size == 0:
                raise Unreadable(f"{spef} is missing or empty")

    for reader in (timing, limits, antennas, route_drc, eco_drc, wiring, parasitics):
        try:
            reader()
        except (Unreadable, OSError, ValueError) as error:
            errors.append(str(error))

    try:
        rows = pending_rows(arguments.pending)
    except Unreadable as error:
        errors.append(str(error))
        rows = {}

    # A miss passes only under a row that states its figure, and no worse
    print(f"route-check {flow}/{stage}")
    failed = 0
    pending = 0
    for name, figure, unit, met, context in items:
        text = f"{figure:.3f}" if unit == "ns" else f"{figure:d}"
        reason = rows.pop(name, None)
        if met and reason is None:
            verdict = "pass"
        elif met:
            verdict = f"FAIL: nothing misses, so the row {PENDING_PREFIX}{name} must go"
        elif reason is None:
            verdict = "FAIL"
        else:
            stated = stated_figure(reason)
            if stated is None:
                verdict = f"FAIL: the row {PENDING_PREFIX}{name} states no figure"
            elif (figure < stated - 0.0005) if unit == "ns" else (figure > stated):
                verdict = f"FAIL: worse than the {stated:g} of {PENDING_PREFIX}{name}"
            else:
                verdict = f"pending: {reason}"
        if verdict.startswith("FAIL"):
            failed += 1
        elif verdict.startswith("pending"):
            pending += 1
        line = f"{name:12} {text:>9} {unit:8} {verdict}"
        print(line + (f"  ({context})" if context else ""))

    # Rows of items that could not be measured wait for the failure below
    for name in rows:
        if name not in ITEMS:
            print(f"FAIL the row {PENDING_PREFIX}{name} names no item of this check")
            failed += 1
    for error in errors:
        print(f"FAIL {error}")
        failed += 1

    if failed:
        print(f"ROUTE CHECK FAIL: {failed} failed, {pending} pending")
        return 1
    print(f"ROUTE CHECK PASS: {len(items)} items, {pending} pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
