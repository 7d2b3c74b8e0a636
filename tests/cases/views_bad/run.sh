#!/bin/bash
# Hand-off view check on bad inputs: each bad copy of the views must fail on its own item
set -u
views=${1:-build/views/base}
work=${2:-build/views_dev/views_bad}
mkdir -p $work

echo "views_bad: writing bad copies of $views under $work"
python3 tests/cases/views_bad/break.py $views $work || {
    echo "views_bad: FAIL (the bad views could not be written)"
    exit 1
}

failed=0
for case in "swapped_pins_slow_arc:lef_north_pins lib_budgets/slow" "slow_as_fast:lib_fast_corner" \
    "unparsed_line:read" "missing_spef:files"; do
    name=${case%%:*}
    echo "views_bad: checking $name"
    python3 scripts/check_views.py $work/$name > $work/$name.log 2>&1
    status=$?
    grep '^check_views: FAIL' $work/$name.log
    [ $status -ne 0 ] || { echo "views_bad: $name passed the check"; failed=1; }
    for item in ${case#*:}; do
        grep -q "^check_views: FAIL  $item:" $work/$name.log || { echo "views_bad: $name did not fail $item"; failed=1; }
    done
done

if [ $failed -eq 0 ]; then
    echo "views_bad: PASS (every bad copy failed as expected)"
    exit 0
fi
echo "views_bad: FAIL"
exit 1
