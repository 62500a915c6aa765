# ============================================================================
# fsc_bank.sdc
# Bank partition constraints, functional and scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets (ps, fF)
# ----------------------------------------------------------------------------

set clock_period_ps          840
set shift_period_ps          10000
set setup_uncertainty_ps     25
set hold_uncertainty_ps      8

set registered_input_ps      500
set ready_input_ps           350
set tapped_input_ps          430
set tapped_crossing_ps       250
set registered_output_ps     500
set feedthrough_input_ps     345
set feedthrough_output_ps    345
set scan_port_pct            30
set shift_port_pct           30

set port_driver              BUFx4_ASAP7_75t_R
set port_load_ff             5

set cell_net_derate          0.05
set sram_derate              0.10

# A tapped feedthrough port is read by a register and passed on in one wire.
# The slice drives each tapped bus from two registers a row, each of which
# reaches its last tap across one bank (bus plan, section 5.3). The input is
# budgeted for the second tap of a pair, and the output leaves one crossing
# of 225 ps after it and the uncertainty. The first tap sees its input about
# 150 ps after the clock, not 430, so a crossing of 225 ps reaches the
# second tap by about 390 ps, within its input budget.
set tapped_output_ps         [expr {$clock_period_ps - $tapped_input_ps - $tapped_crossing_ps}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "fsc_bank.sdc: unknown SIGNOFF_MODE $mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set period $clock_period_ps
} else {
    set period $shift_period_ps
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty_ps [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty_ps  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open.
    # test_mode feeds only the clock gates' SE pins and is left free: held
    # at 1 by case analysis, it stops every rising edge at the gates in
    # OpenSTA and leaves the registers behind them unclocked. Left free, clk
    # passes the gates as in func mode and the gates' SE and enable checks
    # are timed at the shift period.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode: scan_en and test_mode are tied low by the tester, so
    # no scan mux or clock-gate override is timed at 840 ps. The shift
    # paths are timed in shift mode.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view is written with the clock port undriven. write_timing_model
# adds the driving cell into every arc of the clock pin (25 ps), which the
# slice would read on top of its own clock tree.
if {[info exists ::env(BANK_TIMING_VIEW)] && $::env(BANK_TIMING_VIEW)} {
    set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load $port_load_ff [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early [expr {1.0 - $cell_net_derate}]
set_timing_derate -late  [expr {1.0 + $cell_net_derate}]

# The SRAM views are typical only, so they carry twice the standard derate.
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay [expr {1.0 - $sram_derate}] $sram_cells
set_timing_derate -late  -cell_delay [expr {1.0 + $sram_derate}] $sram_cells

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set registered_inputs [get_ports {
    rst bank_id[*]
    lk0_valid lk0_bank[*] lk0_set[*] lk0_key[*]
    lk1_valid lk1_bank[*] lk1_set[*] lk1_key[*]
    ed_e[0] rc_w[0] rc_w[1]
}]
# The ready inputs come from the merge station in the channel west of the
# bank and reach the record registers through the bank's grant logic, so
# they get a group of their own (bus plan, section 5.3).
set ready_inputs [get_ports {om_ready oe_ready}]
set tapped_inputs [get_ports {pl_w[*] cf_w[*] fb_e_valid fb_e_data[*]}]
set tapped_outputs [get_ports {pl_e[*] cf_e[*] fb_w_valid fb_w_data[*]}]
set feedthrough_inputs [get_ports {
    hd_w[*] mc_w_valid mc_w_data[*] mc_e_ready ec_w_valid ec_w_data[*] ec_e_ready
    ed_e[1] ed_e[2] ed_e[3] fc_w[*] rl_e[*]
    rc_w[2] rc_w[3] rc_w[4] rc_w[5] rc_w[6] rc_w[7]
}]
set feedthrough_outputs [get_ports {
    hd_e[*] mc_e_valid mc_e_data[*] mc_w_ready ec_e_valid ec_e_data[*] ec_w_ready
    ed_w[*] fc_e[1] fc_e[2] fc_e[3] rc_e[*]
}]
for {set bit 100} {$bit < 400} {incr bit} {
    lappend passed_links rl_w\[$bit\]
}
set feedthrough_outputs [concat $feedthrough_outputs [get_ports $passed_links]]
set registered_outputs [get_ports {om_valid om_data[*] oe_valid oe_data[*] fc_e[0]}]
for {set bit 0} {$bit < 100} {incr bit} {
    lappend own_link rl_w\[$bit\]
}
set registered_outputs [concat $registered_outputs [get_ports $own_link]]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
    set scan_ps [expr {$clock_period_ps * $scan_port_pct / 100.0}]
    set_input_delay  {*}$outside -max $registered_input_ps   $registered_inputs
    set_input_delay  {*}$outside -max $ready_input_ps        $ready_inputs
    set_input_delay  {*}$outside -max $tapped_input_ps       $tapped_inputs
    set_input_delay  {*}$outside -max $feedthrough_input_ps  $feedthrough_inputs
    set_input_delay  {*}$outside -max $scan_ps               $scan_inputs
    set_output_delay {*}$outside -max $registered_output_ps  $registered_outputs
    set_output_delay {*}$outside -max $tapped_output_ps      $tapped_outputs
    set_output_delay {*}$outside -max $feedthrough_output_ps $feedthrough_outputs
    set_output_delay {*}$outside -max $scan_ps               $scan_outputs
} else {
    set shift_ps [expr {$shift_period_ps * $shift_port_pct / 100.0}]
    set_input_delay  {*}$outside -max $shift_ps [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $shift_ps [all_outputs]
}
set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
