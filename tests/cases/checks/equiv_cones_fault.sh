#!/bin/bash
# equiv_cones.py on a gate netlist whose first two listed registers have their D nets swapped
set -uo pipefail
gold=$1
gate=$2
registers=$3
work=$4
shift 4
mkdir -p "$work"

# Fault
python3 - "$gate" "$registers" "$work/gate.v" "$work/register.txt" <<'EOF'
import re
import sys

gate, registers, output, named = sys.argv[1:]
names = []
for line in open(registers):
    line = line.strip()
    if line.startswith("undecided registers "):
        line = line[len("undecided registers "):]
    if line and not line.startswith("only in") and " " not in line:
        names.append(line)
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

# Check
python3 scripts/equiv_cones.py --gold "$gold" --gate "$work/gate.v" --registers "$registers" \
    --work "$work/cones" --seconds 600 --libs "$@" > "$work/check.log" 2>&1
status=$?
grep '^FAIL' "$work/check.log" | head -n 3

# Verdict
if [ $status -eq 0 ]; then
    echo "FAIL equiv_cones_fault: the bad netlist passed"
    exit 1
fi
if ! grep -qF "FAIL equiv-cones $register:" "$work/check.log"; then
    echo "FAIL equiv_cones_fault: no failure for $register"
    exit 1
fi
echo "PASS equiv_cones_fault: the bad netlist failed on $register"
