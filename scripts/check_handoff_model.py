#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_model.py : timing model's minimum periods against the clocks
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

CLOCK = re.compile(r"create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)")
PIN = re.compile(r'^\s*pin\("(\w+)"\)\s*\{', re.MULTILINE)
MINIMUM_PERIOD = re.compile(
    r'related_pin\s*:\s*"(\w+)";\s*timing_type\s*:\s*minimum_period;'
    r'\s*rise_constraint\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\);\s*\}'
    r'\s*fall_constraint\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\);')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    clocks = {name: float(period) for name, period in CLOCK.findall(arguments.sdc.read_text())}
    if not clocks:
        print(f"FAIL no create_clock in {arguments.sdc}")
        return 1

    text = arguments.lib.read_text()
    pins = set(PIN.findall(text))
    periods = {}
    for name, rise, fall in MINIMUM_PERIOD.findall(text):
        if name in periods:
            print(f"FAIL {name}: more than one minimum_period arc")
            return 1
        periods[name] = max(float(rise), float(fall))

    failures = []
    print(f"{'clock':10s} {'period':>9s} {'model':>9s}")
    for name, period in sorted(clocks.items()):
        if name not in pins:
            continue
        if name not in periods:
            failures.append(f"{name}: no minimum_period arc in the model")
            continue
        print(f"{name:10s} {period:9.3f} {periods[name]:9.3f}")
        if periods[name] > period:
            failures.append(f"{name}: minimum period {periods[name]:.3f} ns above the "
                            f"period of {period:.3f} ns")
    if not periods:
        failures.append("no clock pin of the constraints in the model")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
