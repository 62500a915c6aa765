#!/bin/sh
# ============================================================================
# four_state_fail.sh
# Four-state check must reject RTL with one reset removed
# ============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/hd_four_state/case
rm -rf "$work"
mkdir -p "$work" || exit 1
cp -r "$root/rtl" "$work/rtl" || exit 1

# The miss port's output valid loses its reset in the copy.
unit=$work/rtl/top/fsc_miss_port.sv
perl -0pi -e "s/(if \\(\\w*rst\\w*\\) begin\\n(?:(?!\\s*end\\b)[^\\n]*\\n)*?)\\s*miss_valid\\s*<=\\s*1'b0;\\n/\\1/ or exit 3" "$unit"
if [ $? -ne 0 ]; then
    echo "FAIL four_state_fail.sh: no reset of miss_valid found in $unit"
    exit 1
fi

"$root/scripts/four_state.sh" "$work/rtl" "$work" > "$work/check.log" 2>&1
result=$?
cat "$work/check.log"
if [ $result -eq 1 ] && grep -q "^ERROR miss_valid is unknown from cycle 265 of power-up" "$work/check.log" \
        && grep -q "^FOUR-STATE FAIL" "$work/check.log"; then
    echo "PASS four_state.sh rejects the slice without the miss_valid reset"
    exit 0
fi
echo "FAIL four_state.sh gave $result on the slice without the miss_valid reset, expected a miss_valid failure"
exit 1
