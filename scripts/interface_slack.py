#!/usr/bin/env python3
# ==============================================================================
# interface_slack.py : port and crossing slack tables of the integration notes
#
# Reads the timing tables that a full sign-off run writes for each mode and
# corner (OUT/timing/MODE/CORNER/sta.tsv) and prints two reStructuredText
# tables:
#   - the worst setup and hold slack at the endpoints whose worst path starts
#     at an input of each interface, or ends at an output of it (func mode,
#     and shift mode for scan), at ss and ff;
#   - the worst setup and hold slack of the paths between cfg_clk and
#     core_clk registers in each direction (func mode), at ss and ff.
# A missing file, an unparsed line, an interface or crossing with no path, or
# a port that belongs to no interface stops it with an error.
# ==============================================================================

import argparse
import os
import sys

CORNERS = (("ss", "ss_100C_1v60"), ("ff", "ff_n40C_1v95"))

# Interface, direction, mode, port prefixes (the name before any index)
INTERFACES = (
    ("LLR stream", "in", "func", ("llr_ready",)),
    ("LLR stream", "out", "func", ("llr_data", "llr_tag", "llr_valid")),
    ("SNR report", "in", "func", ("snr_ready",)),
    ("SNR report", "out", "func", ("snr_data", "snr_tag", "snr_valid")),
    ("AXI4-Lite", "in", "func", ("s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata",
                                 "s_axi_wstrb", "s_axi_wvalid", "s_axi_bready",
                                 "s_axi_araddr", "s_axi_arvalid", "s_axi_rready")),
    ("AXI4-Lite", "out", "func", ("s_axi_awready", "s_axi_wready", "s_axi_bresp",
                                  "s_axi_bvalid", "s_axi_arready", "s_axi_rdata",
                                  "s_axi_rresp", "s_axi_rvalid")),
    ("Receive lanes", "in", "func", ("rx_i", "rx_q", "rx_start", "rx_tag", "rx_valid")),
    ("Scan, shift mode", "in", "shift", ("scan_in", "scan_en")),
    ("Scan, shift mode", "out", "shift", ("scan_out",)),
)

# Ports that take part in no interface budget of a mode: in func mode the
# resets (datapath only, no hold check) and scan_in, which reaches the scan
# data pins; in shift mode every port but the scan ports, whose functional
# budgets the func rows give.
FUNC_OTHER_PORTS = {"core_rst_n", "cfg_rst_n", "rx_rst_n", "scan_in"}

CROSSINGS = (("cfg_clk", "core_clk"), ("core_clk", "cfg_clk"))


class Unreadable(Exception):
    pass


def base(port):
    return port.split("[", 1)[0]


def read_table(path):
    """Slack rows and register clocks of one sta.tsv."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    slacks = []
    clock_of = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Unreadable(f"{path}:{number}: unparsed slack row: {line.strip()}")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack is not a number: {line.strip()}")
                slacks.append((fields[1], fields[2], fields[3] == "1", value, fields[5], fields[6]))
            elif fields[0] == "sink":
                if len(fields) != 4 or "/" not in fields[2]:
                    raise Unreadable(f"{path}:{number}: unparsed sink row: {line.strip()}")
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not slacks:
        raise Unreadable(f"{path}: no slack rows")
    if not clock_of:
        raise Unreadable(f"{path}: no sink rows")
    return slacks, clock_of


def port_slacks(slacks, mode):
    """Worst setup and hold slack by interface row, for one mode and corner."""
    owner = {}
    for name, direction, row_mode, prefixes in INTERFACES:
        if row_mode != mode:
            continue
        for prefix in prefixes:
            owner[(direction, prefix)] = (name, direction)
    worst = {}
    for check, kind, is_output, value, endpoint, startpoint in slacks:
        if kind in ("recovery", "removal"):
            continue
        if is_output:
            key = ("out", base(endpoint))
        elif "/" not in startpoint:
            key = ("in", base(startpoint))
        else:
            continue
        if key not in owner:
            if mode == "func" and key[1] in FUNC_OTHER_PORTS:
                continue
            if mode == "shift" and not key[1].startswith("scan_"):
                continue
            raise Unreadable(f"port {key[1]} ({key[0]}) of mode {mode} belongs to no interface")
        row = owner[key]
        slot = (row, check)
        if slot not in worst or value < worst[slot][0]:
            worst[slot] = (value, endpoint if is_output else startpoint)
    return worst


def crossing_slacks(slacks, clock_of):
    worst = {}
    for check, kind, is_output, value, endpoint, startpoint in slacks:
        if kind not in ("setup", "hold") or is_output or "/" not in startpoint:
            continue
        launch = clock_of.get(startpoint.rsplit("/", 1)[0])
        capture = clock_of.get(endpoint.rsplit("/", 1)[0])
        if (launch, capture) in CROSSINGS:
            slot = ((launch, capture), check)
            if slot not in worst or value < worst[slot]:
                worst[slot] = value
    return worst


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder of a full sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, printed in the header")
    args = parser.parse_args()

    tables = {}
    for mode in ("func", "shift"):
        for short, corner in CORNERS:
            tables[(mode, short)] = read_table(os.path.join(args.out, "timing", mode, corner, "sta.tsv"))

    rows = []
    least_hold = {}
    for name, direction, mode, _ in INTERFACES:
        row = [name, direction]
        for check in ("max", "min"):
            for short, _ in CORNERS:
                worst = port_slacks(tables[(mode, short)][0], mode)
                if ((name, direction), check) not in worst:
                    raise Unreadable(f"{name} {direction}: no {check} path in {mode} at {short}")
                value, port = worst[((name, direction), check)]
                row.append(f"{value:.3f}")
                if check == "min" and mode == "func":
                    if direction not in least_hold or value < least_hold[direction][0]:
                        least_hold[direction] = (value, port, short)
        rows.append(row)

    crossing_rows = []
    for launch, capture in CROSSINGS:
        for check, label in (("max", "setup"), ("min", "hold")):
            row = [f"{launch} to {capture}", label]
            for short, _ in CORNERS:
                slacks, clock_of = tables[("func", short)]
                worst = crossing_slacks(slacks, clock_of)
                if ((launch, capture), check) not in worst:
                    raise Unreadable(f"{launch} to {capture}: no {label} path at {short}")
                row.append(f"{worst[((launch, capture), check)]:.3f}")
            crossing_rows.append(row)

    print(f".. Generated by scripts/interface_slack.py from the timing tables of run {args.run}; do not edit.")
    print()
    print(rst_table(["Interface", "Direction", "Setup ss", "Setup ff", "Hold ss", "Hold ff"], rows))
    print()
    print(rst_table(["Path", "Check", "ss", "ff"], crossing_rows))
    print()
    for direction in ("in", "out"):
        value, port, short = least_hold[direction]
        print(f"Least func hold slack at an {'input' if direction == 'in' else 'output'}: "
              f"{value:.3f} ns ({port} at {short})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"interface_slack: {error}", file=sys.stderr)
        sys.exit(1)
