#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_classes.py : standard-cell area by cause, two layouts
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import statistics
import sys

from unit_cells import unit_of

SRAM = re.compile(r"^sky130_sram_")
DELAY = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")
SYNTHESIZED = re.compile(r"^_\d+_$|\.")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

PHYSICAL = [
    ("taps",  re.compile(r"__tapvpwrvgnd")),
    ("decap", re.compile(r"__decap_")),
    ("fill",  re.compile(r"__fill_")),
]

# Class, name pattern and master pattern, first match wins. The names are
# those that the layout program's repairs and the flow's own scripts give.
CLASSES = [
    ("antenna diodes",         None,                                  r"__diode_"),
    ("antenna repeaters",      r"^(antbuf|antload)\d+$",              None),
    ("clock tree",             r"^(clkbuf_|clknet|cts|clock_twin_|rx_capture_\w*clock\w*_buffer$)", None),
    ("cfg clock delays",       r"^cfg_clock_delay",                   None),
    ("rx lane delays",         r"^rx_lane_delay",                     None),
    ("scan lockups and gates", r"^scan_(lockup|out_gate)_\d+$",       None),
    ("port buffers",           r"^(input|output)\d+$",                None),
    ("hold, delay cells",      r"^hold\d+$",                          DELAY.pattern),
    ("hold, buffers",          r"^hold\d+$",                          None),
    ("setup, buffers",         r"^rebuffer\d+$",                      None),
    ("setup, rebuilt logic",   r"^remap\d+$",                         None),
    ("slew",                   r"^load_slew\d+$",                     None),
    ("capacitance",            r"^max_cap\d+$",                       None),
    ("fanout",                 r"^fanout\d+$",                        None),
    ("wire length",            r"^(wire|max_length)\d+$",             None),
    ("net splits",             r"^split\d+$",                         None),
    ("delay cells, other",     None,                                  DELAY.pattern),
]
CLASSES = [(label, name and re.compile(name), master and re.compile(master))
           for label, name, master in CLASSES]

TIES = "tie cells added"
LOGIC = "synthesized logic"
ORDER = [label for label, _, _ in CLASSES] + [TIES, LOGIC]

# Repair classes whose cells the net report follows back to a synthesized
# driver
TRACED = ["setup, buffers", "setup, rebuilt logic", "slew", "hold, delay cells", "hold, buffers"]


# ==============================================================================
# Readers
# ==============================================================================

def read_lef(path, sizes, outputs):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                # Whole nanometres, so that the sums below are exact
                sizes[macro] = round(float(words[1]) * 1000) * round(float(words[3]) * 1000)
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None


def read_components(path):
    components = {}
    places = {}
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            statement = ""
            if len(words) < 3 or words[0] != "-":
                sys.exit(f"area_classes: {path}: unparsed component: {' '.join(words)}")
            components[words[1]] = words[2]
            if place:
                places[words[1]] = (int(place.group(1)), int(place.group(2)))
    if declared is None:
        sys.exit(f"area_classes: {path} has no COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"area_classes: {path} declares {declared} components, read {len(components)}")
    return components, places


def read_nets(path):
    nets = {}
    declared = None
    pins = None
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"NETS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                pins = nets.setdefault(words[1], [])
                text = words[2] if len(words) > 2 else ""
            if pins is None:
                continue
            head, plus, _ = text.partition("+")
            pins.extend(PIN_PAIR.findall(head))
            if plus or head.rstrip().endswith(";"):
                pins = None
    if declared is None:
        sys.exit(f"area_classes: {path} has no NETS section")
    if len(nets) != declared:
        sys.exit(f"area_classes: {path} declares {declared} nets, read {len(nets)}")
    return nets


# ==============================================================================
# Classes
# ==============================================================================

def classify(name, master, start_logic):
    for label, pattern in PHYSICAL:
        if pattern.search(master):
            return label
    for label, name_pattern, master_pattern in CLASSES:
        if name_pattern and not name_pattern.search(name):
            continue
        if master_pattern and not master_pattern.search(master):
            continue
        return label
    if start_logic is None:
        return LOGIC if SYNTHESIZED.search(name) else None
    if name in start_logic:
        return LOGIC
    if master.endswith("__conb_1"):
        return TIES
    return None


def summarize(path, sizes, start_logic):
    components, places = read_components(path)
    counts = collections.Counter()
    areas = collections.Counter()
    unknown = collections.Counter()
    unmatched = collections.Counter()
    classes = {}
    macros = 0
    for name, master in components.items():
        if SRAM.search(master):
            macros += 1
            continue
        if master not in sizes:
            unknown[master] += 1
            continue
        label = classify(name, master, start_logic)
        if label is None:
            unmatched[re.sub(r"\d+", "#", name)] += 1
            continue
        classes[name] = label
        counts[label] += 1
        areas[label] += sizes[master]

    failed = False
    for master, count in unknown.most_common():
        print(f"area_classes: {path}: {count} instances of unknown master {master}")
        failed = True
    for pattern, count in unmatched.most_common(20):
        print(f"area_classes: {path}: {count} unclassified instances named {pattern}")
        failed = True
    if failed:
        print(f"area_classes: {path}: {sum(unknown.values())} unknown, "
              f"{sum(unmatched.values())} unclassified")
        sys.exit(1)

    # Totals taken apart from the classes, which must add up to them
    cells = [master for master in components.values() if not SRAM.search(master)]
    whole_count = len(cells)
    whole_area = sum(sizes[master] for master in cells)
    if sum(counts.values()) != whole_count or sum(areas.values()) != whole_area:
        sys.exit(f"area_classes: {path}: classes hold {sum(counts.values())} cells and "
                 f"{sum(areas.values())} nm2 against {whole_count} and {whole_area}")
    return components, places, classes, counts, areas, macros


# ==============================================================================
# Nets of the repair cells
# ==============================================================================

def net_report(path, components, places, classes, outputs):
    blind = sorted({master for master in components.values()
                    if SRAM.search(master) and master not in outputs})
    if blind:
        sys.exit(f"area_classes: no output pins known for {', '.join(blind)} (--macro-lef)")
    nets = read_nets(path)
    driver = {}
    input_net = {}
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                driver.setdefault(net, "port")
            elif pin in outputs.get(components.get(instance), ()):
                driver[net] = instance
                output_net[instance] = net
            else:
                input_net.setdefault(instance, net)

    # A repair cell belongs to the unit of the synthesized cell that its
    # first input comes from, through any number of other repair cells
    def origin(instance):
        for _ in range(1000):
            if classes.get(instance) == LOGIC or SRAM.search(components.get(instance, "")):
                return unit_of(instance.replace("\\", ""))
            net = input_net.get(instance)
            if net is None or net not in driver:
                return "untraced"
            instance = driver[net]
            if instance == "port":
                return "ports"
        return "untraced"

    def span(net):
        points = [places[instance] for instance, _ in nets[net] if instance in places]
        if not points:
            return 0.0
        xs, ys = zip(*points)
        return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000

    units = collections.defaultdict(collections.Counter)
    spans = collections.defaultdict(list)
    for instance, label in classes.items():
        if label not in TRACED:
            continue
        units[origin(instance)][label] += 1
        if instance in output_net:
            spans[label].append(span(output_net[instance]))

    print()
    print("repair cells by the unit that drives them")
    print(f"{'unit':26}" + "".join(f" {label:>21}" for label in TRACED))
    ranked = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ranked:
        print(f"{unit:26}" + "".join(f" {units[unit][label]:21d}" for label in TRACED))

    print()
    print("span of the net that each repair cell drives (um)")
    print(f"{'class':24} {'cells':>8} {'median':>8} {'90%':>8} {'>200':>8} {'>500':>8}")
    for label in TRACED:
        values = sorted(spans[label])
        if not values:
            continue
        print(f"{label:24} {len(values):8d} {statistics.median(values):8.0f} "
              f"{values[int(0.9 * (len(values) - 1))]:8.0f} "
              f"{sum(value > 200 for value in values):8d} {sum(value > 500 for value in values):8d}")


# ==============================================================================
# Report
# ==============================================================================

def mm2(area):
    return area / 1e12


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by cause, two layouts")
    parser.add_argument("start", help="DEF at the start of placement")
    parser.add_argument("final", help="DEF to compare with it")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="macro LEF, for the pins of the net report")
    parser.add_argument("--nets", action="store_true",
                        help="follow the repair cells of the final DEF through its nets")
    arguments = parser.parse_args()

    for path in [arguments.lef] + arguments.macro_lef:
        if not os.path.isfile(path):
            sys.exit(f"area_classes: no LEF at {path}")
    sizes = {}
    outputs = collections.defaultdict(set)
    read_lef(arguments.lef, sizes, outputs)
    if not sizes:
        sys.exit(f"area_classes: no cell sizes in {arguments.lef}")

    # Macro sizes stay out, since the macros are left out of every class
    for path in arguments.macro_lef:
        read_lef(path, {}, outputs)

    start_components, _, start_classes, start_counts, start_areas, start_macros = \
        summarize(arguments.start, sizes, None)
    start_logic = {name for name, label in start_classes.items() if label == LOGIC}
    components, places, classes, counts, areas, macros = \
        summarize(arguments.final, sizes, start_logic)

    # Sizing of the synthesized cells that both layouts hold
    kept = [name for name, label in classes.items() if label == LOGIC]
    kept_start = sum(sizes[start_components[name]] for name in kept)
    kept_final = sum(sizes[components[name]] for name in kept)
    resized = sum(1 for name in kept if start_components[name] != components[name])
    removed = [name for name in start_logic if name not in classes]
    removed_area = sum(sizes[start_components[name]] for name in removed)
    if kept_start + removed_area != start_areas[LOGIC] or kept_final != areas[LOGIC]:
        sys.exit("area_classes: synthesized cells kept and removed do not add up")

    start_total = sum(start_areas[label] for label in ORDER)
    final_total = sum(areas[label] for label in ORDER)
    growth_total = final_total - start_total

    # Classes
    print(f"start {arguments.start}, final {arguments.final}")
    print(f"{'class':24} {'start':>8} {'mm2':>8} {'final':>8} {'mm2':>8} {'growth':>8} {'share':>7}")
    for label in ORDER:
        if not start_counts[label] and not counts[label]:
            continue
        growth = areas[label] - start_areas[label]
        share = f"{100 * growth / growth_total:6.1f}%" if growth_total else ""
        print(f"{label:24} {start_counts[label]:8d} {mm2(start_areas[label]):8.4f} "
              f"{counts[label]:8d} {mm2(areas[label]):8.4f} {mm2(growth):+8.4f} {share:>7}")
    print(f"{'cells':24} {sum(start_counts[label] for label in ORDER):8d} {mm2(start_total):8.4f} "
          f"{sum(counts[label] for label in ORDER):8d} {mm2(final_total):8.4f} "
          f"{mm2(growth_total):+8.4f} {100 * growth_total / start_total:+6.1f}%")
    for label, _ in PHYSICAL:
        print(f"{label:24} {start_counts[label]:8d} {mm2(start_areas[label]):8.4f} "
              f"{counts[label]:8d} {mm2(areas[label]):8.4f}")
    print(f"{'SRAM macros, excluded':24} {start_macros:8d} {'':8} {macros:8d}")

    # Synthesized logic
    print()
    print(f"synthesized cells kept   {len(kept):8d}, {mm2(kept_start):.4f} mm2 at start, "
          f"{mm2(kept_final):.4f} mm2 final ({mm2(kept_final - kept_start):+.4f}, "
          f"{100 * (kept_final / kept_start - 1):+.1f}%), {resized} resized")
    print(f"synthesized cells gone   {len(removed):8d}, {mm2(removed_area):.4f} mm2 at start")

    if arguments.nets:
        net_report(arguments.final, components, places, classes, outputs)


if __name__ == "__main__":
    main()
