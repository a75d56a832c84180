#!/bin/bash
# Realized skew schedule at SS and FF, from the clock check on the routed block
set -uo pipefail

fail() {
    echo "FAIL views skew schedule: $1"
    exit 1
}

for name in VIEWS_ODB VIEWS_RC_SCRIPT VIEWS_LIBS_SS VIEWS_LIBS_FF VIEWS_SPEF_SS VIEWS_SPEF_FF SKEW_DIR SKEW_TABLE; do
    [ -n "${!name:-}" ] || fail "$name is not given"
done
schedule=${SKEW_SCHEDULE:-flow/skew_schedule.txt}
mkdir -p "$SKEW_DIR"

# One session a corner. check_clocks exits 1 when a figure is over its limit,
# which still gives a whole table; any other failure leaves none.
for corner in SS FF; do
    role=$([ $corner = SS ] && echo slow || echo fast)
    libs=VIEWS_LIBS_$corner
    spef=VIEWS_SPEF_$corner
    log=$SKEW_DIR/clocks_$corner.log
    rm -f "$SKEW_DIR/clocks_$corner.csv"
    CHECK_ODB=$VIEWS_ODB CHECK_SDC=constraints/func.sdc SKEW_SCHEDULE=$schedule \
        CHECK_RC_SCRIPT=$VIEWS_RC_SCRIPT CHECK_CORNER=$corner CHECK_CORNER_ROLE=$role \
        CHECK_LIBS="${!libs}" CHECK_SPEF=${!spef} CHECK_TABLE=$SKEW_DIR/clocks_$corner.csv \
        openroad -no_splash -exit -threads "${VIEWS_THREADS:-2}" scripts/check_clocks.tcl > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && ! tail -n 1 "$log" | grep -q "^FAIL check_clocks $corner: [0-9]* items over their limits$"; then
        tail -n 3 "$log"
        fail "the clock check did not finish at $corner (see $log)"
    fi
    grep -E "^(PASS|FAIL) " "$log" | sed "s/^/  /"
done

tclsh scripts/clock_offsets.tcl "$SKEW_DIR/offsets.csv" SS="$SKEW_DIR/clocks_SS.csv" FF="$SKEW_DIR/clocks_FF.csv" \
    || fail "the offset tables could not be joined"
tclsh scripts/views/skew_table.tcl "$SKEW_DIR/offsets.csv" "$SKEW_DIR/clocks_SS.log" "$SKEW_DIR/clocks_FF.log" \
    "$schedule" "$VIEWS_ODB" > "$SKEW_TABLE" || { cat "$SKEW_TABLE"; rm -f "$SKEW_TABLE"; fail "no table"; }
echo "skew schedule: $SKEW_TABLE"
