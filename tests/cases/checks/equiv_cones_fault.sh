#!/bin/bash
# equiv_cones.py on bad inputs: a gate netlist with two listed registers' D nets swapped, a points
# list with a differing register, and a points list with no undecided register; each must fail
set -uo pipefail
gold=$1
gate=$2
registers=$3
kind=$4
work=$5
shift 5
mkdir -p "$work"
failed=0

# Swapped D nets
python3 - "$gate" "$registers" "$work/gate.v" "$work/register.txt" <<'EOF'
import re
import sys

gate, registers, output, named = sys.argv[1:]
names = []
for line in open(registers):
    words = line.split()
    if words[:2] == ["undecided", "registers"] and len(words) == 3:
        names.append(words[2])
if len(names) < 2:
    sys.exit(f"FAIL equiv_cones_fault: fewer than two registers in {registers}")
text = open(gate).read()
nets = []
for name in names[:2]:
    pattern = re.compile(r"(\\" + re.escape(name) + r"\$\S*\s+\([^;]*?\.D\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"FAIL equiv_cones_fault: no D pin of {name} in {gate}")
    nets.append((pattern, match.group(2)))
for (pattern, _), (_, other) in zip(nets, reversed(nets)):
    text = pattern.sub(lambda match: match.group(1) + other + match.group(3), text, count=1)
open(output, "w").write(text)
open(named, "w").write(names[0] + "\n")
EOF
[ -s "$work/register.txt" ] || exit 1
register=$(cat "$work/register.txt")
python3 scripts/equiv_cones.py --gold "$gold" --gate "$work/gate.v" --registers "$registers" --kind "$kind" \
    --work "$work/cones" --seconds 600 --libs "$@" > "$work/swap.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL equiv_cones_fault: the netlist with swapped D nets passed"
    failed=1
elif ! grep -qF "FAIL equiv-cones $register:" "$work/swap.log"; then
    echo "FAIL equiv_cones_fault: no failure for $register"
    failed=1
else
    echo "PASS equiv_cones_fault: the netlist with swapped D nets failed on $register"
fi

# Points lists
# The good netlist with a list that names a register sign-off found different, and with a
# list that names none
{ cat "$registers"; echo "differs registers u_hostif.u_host_regs.ctrl_q[0]"; } > "$work/differs.txt"
grep -v '^undecided registers ' "$registers" > "$work/none.txt"
for list in differs none; do
    python3 scripts/equiv_cones.py --gold "$gold" --gate "$gate" --registers "$work/$list.txt" --kind "$kind" \
        --work "$work/$list" --seconds 60 --libs "$@" > "$work/$list.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL equiv_cones_fault: the points list $list.txt passed"
        failed=1
    else
        echo "PASS equiv_cones_fault: the points list $list.txt failed: $(grep -m1 '^FAIL' "$work/$list.log")"
    fi
done

exit $failed
