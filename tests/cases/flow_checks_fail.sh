#!/bin/sh
# ============================================================================
# flow_checks_fail.sh
# Floorplan and cell-mix checks must reject a spoiled bank
# ============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
placed=$root/build/bank/3_place.odb
work=$root/build/flow/tests
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "flow_checks_fail.sh: $placed is missing, run the bank through placement first"
    exit 1
fi

cd "$root" || exit 1
SPOIL_IN="$placed" SPOIL_OUT="$work/spoiled.odb" openroad -exit -no_init tests/cases/flow_spoil_bank.tcl \
    > "$work/spoil.log" 2>&1 || { tail "$work/spoil.log"; exit 1; }

status=0
CHECK_DB="$work/spoiled.odb" CHECK_LEVEL=bank openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check_floorplan.log" 2>&1
result=$?
grep MISS "$work/check_floorplan.log"
if [ $result -ne 1 ]; then
    echo "FAIL check_floorplan.tcl gave $result on the spoiled bank, expected 1"
    status=1
fi
for fault in "is R0, planned MY" "pin hd_w\[0\] is on the south edge" \
        "u_pending_key has 63 bypass select copy flops, planned 64"; do
    if ! grep -q "$fault" "$work/check_floorplan.log"; then
        echo "FAIL check_floorplan.tcl missed: $fault"
        status=1
    fi
done

CHECK_DB="$work/spoiled.odb" openroad -exit -no_init scripts/flow_cell_mix.tcl > "$work/cell_mix.log" 2>&1
result=$?
grep MISS "$work/cell_mix.log"
if [ $result -ne 1 ] || ! grep -q "MISS SLVT share" "$work/cell_mix.log"; then
    echo "FAIL flow_cell_mix.tcl gave $result on the spoiled bank, expected an SLVT miss"
    status=1
fi

[ $status -eq 0 ] && echo "PASS both checks reject the spoiled bank"
exit $status
