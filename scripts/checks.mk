# ============================================================================
# checks.mk
# Scan shift, four-state and flat timing checks of the project
# ============================================================================

CHECKS_BUILD   := build/hd_checks
CHECKS_THREADS ?= 2

# The final database when there is one, else the placed one
level_odb = $(firstword $(wildcard build/$(1)/6_final.odb) build/$(1)/3_place.odb)

.PHONY: scan-sim-bank scan-sim-slice four-state flat-timing cell-mix checks-cases checks-ci scan-slot

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-sim-bank:
	python3 scripts/scan_sim.py --level bank --odb $(call level_odb,bank) \
	    --work $(CHECKS_BUILD)/scan_bank --threads $(CHECKS_THREADS)

scan-sim-slice:
	python3 scripts/scan_sim.py --level slice --odb $(call level_odb,slice) \
	    --bank-odb $(call level_odb,bank) --work $(CHECKS_BUILD)/scan_slice --threads $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

four-state:
	scripts/four_state.sh rtl $(CHECKS_BUILD)/four_state

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, each from the final netlists and
# parasitics of both levels.
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
FLAT_JOBS    ?= 2

.PHONY: $(FLAT_RUNS)

flat-timing:
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -Otarget $(FLAT_RUNS)

$(FLAT_RUNS): flat-%:
	@mkdir -p $(CHECKS_BUILD)/flat; \
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	log=$(CHECKS_BUILD)/flat/$${mode}_$${corner}.log; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner timeout 3600 sta -exit -threads $(CHECKS_THREADS) \
	    scripts/flat_timing.tcl > $$log 2>&1; \
	result=$$?; \
	grep -E '^(MISS|flat_timing.tcl:)' $$log; \
	sed -n '/^== Paths between/,/^$$/p; /^== Clock arrival/,/^$$/p; /^== Path classes/,/^$$/p; /^== Whole slice/,/^$$/p' $$log; \
	if [ $$result -eq 0 ] && tail -1 $$log | grep -q '^FLAT TIMING PASS'; then echo "PASS flat timing $$mode $$corner"; \
	else echo "FAIL flat timing $$mode $$corner (exit $$result), log $$log"; exit 1; fi

# ----------------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------------

cell-mix:
	@status=0; \
	for odb in $(call level_odb,bank) $(call level_odb,slice); do \
	    echo "== $$odb"; \
	    CHECK_DB=$$odb openroad -exit -no_init scripts/flow_cell_mix.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own-slot timing of the bank scanner
# ----------------------------------------------------------------------------

scan-slot:
	@mkdir -p $(CHECKS_BUILD)/scan_slot; \
	log=$(CHECKS_BUILD)/scan_slot/run.log; \
	iverilog -g2012 -o $(CHECKS_BUILD)/scan_slot/tb.vvp tb/fsc_bank_scan_tb.sv rtl/bank/fsc_bank_scan.sv \
	    > $$log 2>&1 && vvp -n $(CHECKS_BUILD)/scan_slot/tb.vvp >> $$log 2>&1; \
	grep '^ERROR' $$log | head -5; \
	if grep -qx 'SCAN SLOT PASS' $$log && ! grep -q 'FAIL' $$log; then echo "PASS scan slot"; \
	else echo "FAIL scan slot, log $$log"; exit 1; fi

# ----------------------------------------------------------------------------
# Cases that each check must reject
# ----------------------------------------------------------------------------

CHECKS_CASES := four_state_fail scan_sim_fail flat_timing_fail flow_checks_fail

checks-cases:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for case in $(CHECKS_CASES); do \
	    if tests/cases/$$case.sh > $(CHECKS_BUILD)/$$case.log 2>&1; then echo "PASS $$case"; \
	    else tail -5 $(CHECKS_BUILD)/$$case.log; echo "FAIL $$case"; status=1; fi; \
	done; \
	exit $$status

# Short enough for CI: the four-state run, the bank's chain, the cases and
# the scanner's own-slot bench.
# Every step runs, and the target fails if any of them failed.
CHECKS_CI := four-state scan-sim-bank checks-cases scan-slot

checks-ci:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for step in $(CHECKS_CI); do \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS_BUILD)/$$step.log 2>&1; then echo "pass $$step"; \
	    else tail -8 $(CHECKS_BUILD)/$$step.log; echo "fail $$step"; status=1; fi; \
	done; \
	exit $$status
