#!/bin/sh
# ============================================================================
# four_state.sh
# Four-state reset simulation of the slice RTL
# ============================================================================

# scripts/four_state.sh [RTL_FOLDER [WORK_FOLDER]]

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/hd_four_state}

fail() {
    echo "four_state.sh: $*"
    echo "FOUR-STATE FAIL"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for folder in "$rtl/common" "$rtl/bank" "$rtl/top"; do
    [ -d "$folder" ] || fail "$folder is missing"
done
mkdir -p "$work" || fail "cannot create $work"

# Compile
# Icarus has no concurrent assertions, so -gsupported-assertions drops the
# RTL's assert property lines here. The Verilator bench checks them.
models="$root/tb/models/kit_cells.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram_256x64.sv
        $root/tb/models/fakeregfile_64x64.sv"
iverilog -g2012 -gsupported-assertions -o "$work/sim.vvp" -s four_state_tb \
    $models "$rtl"/common/*.sv "$rtl"/bank/*.sv "$rtl"/top/*.sv "$root/tb/four_state_tb.sv" \
    > "$work/compile.log" 2>&1
result=$?
if [ $result -ne 0 ]; then
    grep -v "constant selects in always_" "$work/compile.log" | head -20
    fail "iverilog exited with $result, log $work/compile.log"
fi

# Run
timeout 600 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1
result=$?
grep -E "^(ERROR|NOTE)|first credit" "$work/run.log"
[ $result -eq 0 ] || fail "vvp exited with $result, log $work/run.log"
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
echo "$verdict"
case $verdict in
    "FOUR-STATE PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
