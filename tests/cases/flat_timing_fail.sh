#!/bin/sh
# ============================================================================
# flat_timing_fail.sh
# Flat timing must reject missing files, slow paths and late clocks
# ============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
work=$root/build/hd_checks/flat_cases
rm -rf "$work"
mkdir -p "$work" || exit 1
status=0

# expect NAME RESULT TEXT SLICE_SPEF BANK_SPEF [ABSENT [SLICE_NETLIST]]
# ABSENT is an extended pattern that the log must not hold.
expect() {
    FLAT_MODE=func FLAT_CORNER=SS \
    FLAT_SLICE_NETLIST=${7:-$cases/flat_timing_slice.v} FLAT_SLICE_SPEF=$4 \
    FLAT_BANK_NETLIST=$cases/flat_timing_bank.v FLAT_BANK_SPEF=$5 \
        timeout 600 sta -exit -threads 1 "$root/scripts/flat_timing.tcl" > "$work/$1.log" 2>&1
    result=$?
    if [ $result -eq "$2" ] && grep -q "$3" "$work/$1.log" \
            && { [ -z "$6" ] || ! grep -Eq "$6" "$work/$1.log"; }; then
        echo "PASS $1"
    else
        grep -E "^(MISS|flat_timing|FLAT|u_bank|input|top|other)" "$work/$1.log" | tail -12
        echo "FAIL $1: exit $result, expected $2 with '$3'${6:+ and without '$6'}"
        status=1
    fi
}

# edit NAME SOURCE PERL_EDIT writes $work/NAME and fails the case if nothing changed
edit() {
    perl -0pe "$3" "$2" > "$work/$1" && ! cmp -s "$work/$1" "$2" || {
        echo "FAIL $1: the edit did not apply"
        status=1
    }
}

slice_spef=$cases/flat_timing_slice.spef
bank_spef=$cases/flat_timing_bank.spef
# A miss in the tables of the paths between the top and the banks
bank_groups="^u_bank[0-7] +(to_|[-0-9]).*MISS"

# The small slice meets timing
expect good 0 "^FLAT TIMING PASS func SS" "$slice_spef" "$bank_spef"

# A missing bank SPEF
expect missing_spef 1 "^MISS $work/fsc_bank.spef is missing" "$slice_spef" "$work/fsc_bank.spef"

# Bank 3's lookup input behind 20 kohm misses setup
perl -0pe 's/(\*D_NET bank3_lane .*?\*RES\n1 \S+ \S+) 0\.02/$1 20000/s or die' "$slice_spef" \
    > "$work/slow_lane.spef" || { echo "FAIL slow_lane: the edit did not apply"; status=1; }
expect slow_lane 1 "^u_bank3 *to_bank *setup .*MISS" "$work/slow_lane.spef" "$bank_spef"

# Bank 3's clock pin behind 100 kohm arrives 155 ps after the top's registers
sed 's/^14 u_bank3:clk clk:1 0\.02$/14 u_bank3:clk clk:1 100/' "$slice_spef" > "$work/late_clock.spef"
if cmp -s "$work/late_clock.spef" "$slice_spef"; then
    echo "FAIL late_clock: the edit did not apply"
    status=1
fi
expect late_clock 1 "^u_bank3 *[0-9.]* *[0-9.]* *[0-9.]* *MISS" "$work/late_clock.spef" "$bank_spef"

# The miss chain from the station register to the miss port runs through
# the feedthroughs of all eight banks. Behind 300 kohm between banks 6 and 7
# it misses setup, and no bank register lies on it.
edit slow_feedthrough.spef "$slice_spef" 's/^2 u_bank7:miss_in miss_link7:1 \K0\.02$/300/m'
expect slow_feedthrough 1 "^MISS top to top setup fails" "$work/slow_feedthrough.spef" "$bank_spef" "$bank_groups"

# Bank 7's chain output behind 200 kohm to the scan_out[0] pin misses setup
edit slow_scan_out.spef "$slice_spef" 's/^2 scan_out\[0\] scan_out\[0\]:1 \K0\.02$/200/m'
expect slow_scan_out 1 "^MISS u_bank7 to output setup fails" "$work/slow_scan_out.spef" "$bank_spef" "$bank_groups"

# The chain register's clock pin behind 300 kohm in every bank captures
# scan_in[0] too late in bank 0 and misses hold.
edit late_chain_clock.spef "$bank_spef" 's/^4 r_chain:CLK clk:1 \K0\.02$/300/m'
expect late_chain_clock 1 "^MISS input to u_bank0 hold fails" "$slice_spef" "$work/late_chain_clock.spef" "$bank_groups"

# Without the station register the top has no paths of its own
edit no_station.v "$cases/flat_timing_slice.v" 's/ DFFHQNx1_ASAP7_75t_R r_station .*?\);\n//s'
edit no_station.spef "$slice_spef" 's/^.*r_station:.*\n//mg'
expect no_station 1 "^MISS top to top setup has no paths" "$work/no_station.spef" "$bank_spef" "$bank_groups" \
    "$work/no_station.v"

[ $status -eq 0 ] && echo "PASS flat_timing.tcl passes the small slice and rejects all seven faults"
exit $status
