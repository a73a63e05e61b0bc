#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh : eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: equiv.sh NETLIST WORK_DIR" >&2
  exit 2
fi
netlist=$1
for name in TOP NUM_LANES RTL_FILE_LIST STAGES EQUIV_LIBS EQUIV_CLOCKS THREADS EQUIV_BUDGET; do
  if [ -z "${!name:-}" ]; then
    echo "equiv: $name is not set" >&2
    exit 2
  fi
done
for input in "$netlist" "$RTL_FILE_LIST" $EQUIV_LIBS; do
  [ -f "$input" ] || { echo "equiv: $input does not exist" >&2; exit 2; }
done
[ -d "$STAGES" ] || { echo "equiv: no stage folder $STAGES" >&2; exit 2; }

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below
mkdir -p "$2"
work=$(realpath "$2")
template=$(realpath "$(dirname "$0")/equiv_job.yaml.in")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ==============================================================================
# Reference without the scan outputs
# ==============================================================================

lib_flags=()
for lib in $EQUIV_LIBS; do
  lib_flags+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$TOP" -G "NUM_LANES=$NUM_LANES" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$RTL_FILE_LIST" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# An x in the reference (a read past the end of an array) may take any value
# in the netlist, which only dont_care accepts
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
else
  golden_x=free
fi

# ==============================================================================
# Netlist copy without the scan outputs
# ==============================================================================

python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\(([^;]*?)\);", text)
ports = [port.strip() for port in header.group(1).split(",")]
declaration = re.search(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", text, re.M)
if "scan_out" not in ports or declaration is None:
    sys.exit("equiv: no scan_out output in " + sys.argv[1])
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)

# Copies of a clock gate (NAME_trunk_N) go back into the gate NAME, whose
# output then clocks their flops. The proof can't pair a copy with the RTL,
# so each copy must first be seen to take the gate's enable, test enable
# and clock from the same nets as the gate, through buffers and inverters
# of the same parity.
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
cells = {}
drivers = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = dict(pin.findall(body))
    cells[name] = (master, pins, match.start(), match.end())
    kind = re.match(r"sky130_fd_sc_hd__(bufinv|bufbuf|clkinvlp|clkinv|inv|clkbuf|buf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$", master)
    if kind and "A" in pins:
        output = pins.get("Y") or pins.get("X")
        if output:
            drivers[output] = (pins["A"], kind.group(1) in ("bufinv", "clkinvlp", "clkinv", "inv"))

def root(net):
    inverted = False
    while net in drivers:
        net, flip = drivers[net]
        inverted ^= flip
    return net, inverted

removed = []
for name, (master, pins, start, end) in cells.items():
    found = re.match(r"(.*)_trunk_\d+$", name)
    if not found or not master.startswith("sky130_fd_sc_hd__sdlclkp_"):
        continue
    original = found.group(1)
    if original not in cells or not cells[original][0].startswith("sky130_fd_sc_hd__sdlclkp_"):
        sys.exit("equiv: " + name + " is a copy of no clock gate")
    for pin_name in ("GATE", "SCE", "CLK"):
        if root(pins[pin_name]) != root(cells[original][1][pin_name]):
            sys.exit("equiv: " + name + " takes " + pin_name + " from another net than " + original)
    removed.append((start, end, pins["GCLK"], cells[original][1]["GCLK"]))
for start, end, copy_net, gate_net in sorted(removed, reverse=True):
    text = text[:start] + text[end:]
moved = {copy_net: gate_net for start, end, copy_net, gate_net in removed}
text = re.sub(r"\(\s*(\\\S+|[\w\[\]]+)\s*\)",
              lambda match: "(" + moved[match.group(1)] + " )" if match.group(1) in moved else match.group(0), text)
print("equiv: %d clock gate copies taken back into their gates" % len(removed))
open(sys.argv[2], "w").write(text)
PYTHON

# Stage folder from synthesis, linked file by file so nothing is copied
cp -al "$(realpath "$STAGES")" "$work/in/stages"

# ==============================================================================
# Job
# ==============================================================================

liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$template" > "$work/job.yaml"

# Only 0 is a proof: 1 is a difference and 2 no answer
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
  0) echo "equiv: the netlist equals the RTL" ;;
  1) echo "equiv: the netlist differs from the RTL (exit 1)" ;;
  2) echo "equiv: no answer within the budget (exit 2)" ;;
  *) echo "equiv: the check could not run (exit $status)" ;;
esac
exit $status
