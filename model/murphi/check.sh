#!/bin/sh
# Run one Murphi case: check.sh MODEL NAME pass|ERROR_TEXT [SED_SCRIPT]

set -u

model=$1
name=$2
expect=$3
edit=${4-}

out=${MURPHI_OUT:-build/murphi}/$name
limit=${MURPHI_TIME_LIMIT:-300}

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed (apt-get install -y rumur)"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# variant
if [ -n "$edit" ]; then
  sed "$edit" "$model" > "$out/$name.m" || fail "sed failed"
  cmp -s "$model" "$out/$name.m" && fail "the edit changed nothing"
else
  cp "$model" "$out/$name.m"
fi

# A failing case runs on one thread, so that its trace is the shortest one.
threads=2
[ "$expect" = pass ] || threads=1

rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" \
  > "$out/rumur.log" 2>&1 || fail "rumur failed, see $out/rumur.log"
cc -O2 -mcx16 -o "$out/verifier" "$out/$name.c" -lpthread \
  > "$out/cc.log" 2>&1 || fail "cc failed, see $out/cc.log"

start=$(date +%s)
timeout "$limit" "$out/verifier" > "$out/verifier.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

[ "$status" -eq 124 ] && fail "no result within $limit s"
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/verifier.log" | tail -n 1)
[ -n "$explored" ] || fail "the verifier printed no summary, see $out/verifier.log"
explored=$(echo "$explored" | sed 's/^[[:space:]]*//; s/ rules fired in .*/ rules fired/')

# first error reported
found=$(awk '
  /error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }
  /liveness property .* violated|deadlock/ { sub(/^[ \t]+/, ""); sub(/:$/, ""); print; exit }
' "$out/verifier.log")

if [ "$expect" = pass ]; then
  [ "$status" -eq 0 ] || fail "verifier exit status $status: $found"
  grep -q 'No error found' "$out/verifier.log" || fail "no 'No error found' line"
else
  [ "$status" -ne 0 ] || fail "expected \"$expect\", but no error was found"
  case "$found" in
    *"$expect"*) ;;
    *) fail "expected \"$expect\", found \"$found\"" ;;
  esac
  explored="$explored, \"$found\""
fi

echo "PASS $name: $explored, $seconds s"
