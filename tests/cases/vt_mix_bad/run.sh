#!/bin/bash
# Vt-mix check on a bad input: it must fail on both the SLVT cap and the RVT floor
set -u
good=${1:-build/flow/results/asap7/mistley_tme/recovered/6_final.odb}
work=${VT_MIX_BAD_WORK:-build/vt_mix_bad}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $work

echo "vt_mix_bad: writing $work/6_final.odb from $good"
GOOD_ODB=$good BAD_ODB=$work/6_final.odb \
    openroad -no_init -no_splash -exit tests/cases/vt_mix_bad/to_slvt.tcl > $work/to_slvt.log 2>&1 || {
    echo "vt_mix_bad: FAIL (the bad database could not be written)"
    exit 1
}
grep '^to_slvt: ' $work/to_slvt.log

echo "vt_mix_bad: running the Vt-mix check"
VT_MIX_ODB=$work/6_final.odb openroad -no_init -no_splash -exit scripts/vt_mix.tcl > $work/check.log 2>&1
status=$?
grep '^vt_mix: FAIL' $work/check.log
if [ $status -ne 0 ] && grep -q '^vt_mix: FAIL  SLVT' $work/check.log && grep -q '^vt_mix: FAIL  RVT' $work/check.log; then
    echo "vt_mix_bad: PASS (the check failed as expected)"
    exit 0
fi
echo "vt_mix_bad: FAIL (the check did not reject the mix)"
exit 1
