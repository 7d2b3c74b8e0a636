#!/bin/bash
# Floorplan check on a bad input: it must fail on the north pin order
set -u
placed=${1:-build/flow/results/asap7/mistley_tme/base/3_place.odb}
work=build/flow/floorplan_bad
mkdir -p $work

echo "floorplan_bad: writing $work/3_place.odb"
PLACED_ODB=$placed BAD_ODB=$work/3_place.odb \
    openroad -no_init -no_splash -exit tests/cases/floorplan_bad/move_pin.tcl > $work/move_pin.log 2>&1 || {
    echo "floorplan_bad: FAIL (the bad database could not be written)"
    exit 1
}

echo "floorplan_bad: running the floorplan check"
PLACED_ODB=$work/3_place.odb FLOORPLAN_ODB=$(dirname $placed)/2_floorplan.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $work/check.log 2>&1
status=$?
grep '^check_floorplan: FAIL' $work/check.log
if [ $status -ne 0 ] && grep -q '^check_floorplan: FAIL  north_pins' $work/check.log; then
    echo "floorplan_bad: PASS (the check failed as expected)"
    exit 0
fi
echo "floorplan_bad: FAIL (the check did not reject the moved pin)"
exit 1
