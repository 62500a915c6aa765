#!/bin/sh
# ============================================================================
# scan_sim_fail.sh
# Scan shift simulation must reject broken chains
# ============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
work=$root/build/hd_checks/scan_cases
rm -rf "$work"
mkdir -p "$work" || exit 1
status=0

# expect NAME RESULT TEXT LEVEL NETLIST [BANK_NETLIST]
expect() {
    name=$1
    wanted=$2
    text=$3
    level=$4
    netlist=$5
    bank=${6:+--bank-netlist $6}
    python3 "$root/scripts/scan_sim.py" --level "$level" --netlist "$netlist" $bank \
        --work "$work/$name" > "$work/$name.log" 2>&1
    result=$?
    if [ $result -eq "$wanted" ] && grep -q "$text" "$work/$name.log"; then
        echo "PASS $name"
    else
        tail -5 "$work/$name.log"
        echo "FAIL $name: exit $result, expected $wanted with '$text'"
        status=1
    fi
}

# spoil NAME SOURCE PERL: a copy of SOURCE with one edit, which must apply
spoil() {
    perl -0pe "$3 or die" "$2" > "$work/$1.v" || { echo "FAIL $1: the edit did not apply"; status=1; }
}

# Good netlists pass
expect bank_good 0 "SCAN SHIFT PASS bank" bank "$cases/scan_sim_bank.v"
expect slice_good 0 "SCAN SHIFT PASS slice: 10 chains" slice "$cases/scan_sim_slice.v" "$cases/scan_sim_bank.v"

# One flop without scan enable takes D, which here is its SI without the
# inverter, so the pattern comes out with the wrong polarity
spoil no_enable "$cases/scan_sim_bank.v" 's/(r1 \(.CLK\(gated_clk\),\s+.D\(q0\),\s+.SE\()scan_en/${1}1'"'"'b0/'
expect no_enable 1 "FAIL scan_in: 4 flops (inverted expected), pattern emerged after 4 shifts true" bank "$work/no_enable.v"

# The clock gate without its test enable stops half the chain
spoil closed_gate "$cases/scan_sim_bank.v" 's/(\.SE\()test_mode(\),\s+.GCLK)/${1}1'"'"'b0$2/'
expect closed_gate 1 "FAIL scan_in" bank "$work/closed_gate.v"

# A cut link
spoil cut_link "$cases/scan_sim_bank.v" 's/\.SI\(q1\)/.SI(1'"'"'b0)/'
expect cut_link 1 "chain scan_in ends after r1 (2 flops)" bank "$work/cut_link.v"

# A second driver on the chain output
spoil second_driver "$cases/scan_sim_bank.v" 's/( TAPCELL)/ BUFx2_ASAP7_75t_L u_stray (.A(rst),\n    .Y(scan_out));\n$1/'
expect second_driver 1 "net scan_out has 2 drivers" bank "$work/second_driver.v"

# A top chain that is not stitched yet
spoil no_top_chain "$cases/scan_sim_slice.v" 's/(u_scan_out9 \(.A\()top9_q2/${1}rst_n/'
expect no_top_chain 1 "chains not found" slice "$work/no_top_chain.v" "$cases/scan_sim_bank.v"

[ $status -eq 0 ] && echo "PASS scan_sim.py passes both good netlists and rejects the five faults"
exit $status
