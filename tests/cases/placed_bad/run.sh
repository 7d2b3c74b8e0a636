#!/bin/bash
# Placed design gate on a bad input: it must fail on the moved cell, the loose supply and the unmatched constraint
set -u
placed=${1:-build/flow/results/asap7/mistley_tme/base/3_place.odb}
work=build/flow/placed_bad
mkdir -p $work

echo "placed_bad: writing $work/3_place.odb"
PLACED_ODB=$placed BAD_ODB=$work/3_place.odb \
    openroad -no_init -no_splash -exit tests/cases/placed_bad/break.tcl > $work/break.log 2>&1 || {
    echo "placed_bad: FAIL (the bad database could not be written)"
    exit 1
}

echo "placed_bad: running the gate"
make --no-print-directory check-placed -o "$PWD/build/flow/stamps/base/place.done" PLACED_ODB=$PWD/$work/3_place.odb \
    CHECK_PLACED_SDC=$PWD/tests/cases/placed_bad/bad.sdc GATE_REAL_SDC=$PWD/constraints/func.sdc > $work/check.log 2>&1
status=$?
grep '^check_placed: FAIL\|not found\.$\|^check-placed' $work/check.log
failed=0
for item in placement supply_pins_VDD; do
    grep -q "^check_placed: FAIL $item" $work/check.log || { echo "placed_bad: the gate did not reject $item"; failed=1; }
done
grep -q "win_row_parity\*' not found" $work/check.log || { echo "placed_bad: the gate did not report the unmatched port"; failed=1; }
if [ $status -ne 0 ] && [ $failed -eq 0 ]; then
    echo "placed_bad: PASS (the gate failed as expected)"
    exit 0
fi
echo "placed_bad: FAIL"
exit 1
