# ============================================================================
# Makefile
# Mykonos-FSC slice: model, bench, flow and sign-off targets
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci signoff signoff-function signoff-early picture clean

all: bench

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/bus.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off, by level
# ----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff_runs

.PHONY: signoff-function-bank signoff-function-slice signoff-early-bank signoff-early-slice \
        signoff-coverage-bank signoff-coverage-slice

# Lock, design, bench and mutants of each level.
signoff-function: signoff-function-bank signoff-function-slice

signoff-function-bank:
	signoff run signoff/fsc_bank.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bank_function

signoff-function-slice:
	signoff run signoff/fsc_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/slice_function

# Line and branch coverage of the benches, with the listed exclusions.
signoff-coverage: signoff-coverage-bank signoff-coverage-slice

signoff-coverage-bank:
	signoff run signoff/fsc_bank.toml --only coverage --out $(SIGNOFF_OUT)/bank_coverage

signoff-coverage-slice:
	signoff run signoff/fsc_slice.toml --only coverage --out $(SIGNOFF_OUT)/slice_coverage

# Constraints and taps before routing: the placed bank and the synthesized slice.
signoff-early: signoff-early-bank signoff-early-slice

signoff-early-bank: $(BANK_BUILD)/3_place.odb
	signoff run signoff/fsc_bank.toml --early build/bank/3_place.odb

signoff-early-slice: $(SLICE_BUILD)/1_synth.v
	signoff run signoff/fsc_slice.toml --early build/slice/1_synth.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Two lanes run side by side: the function checks and the slice's early
# sign-off (4 threads), and the bank flow with its early sign-off (8 threads),
# the project's own checks on the placed bank, and coverage. Each step runs
# even if an earlier one failed, and the last line counts them.
CI_LANE_FUNCTION := signoff-function-bank signoff-function-slice signoff-early-slice
CI_LANE_FLOW     := ci-flow signoff-early-bank checks-ci signoff-coverage-bank signoff-coverage-slice
CI_STEPS         := $(words $(CI_LANE_FUNCTION) $(CI_LANE_FLOW))
CI_LOG           := build/ci

define ci_lane
	for step in $(1); do \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then echo "pass $$step"; \
	    else echo "fail $$step"; fi >> $(CI_LOG)/lane_$(2).txt; \
	done
endef

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@( $(call ci_lane,$(CI_LANE_FUNCTION),function) ) & \
	( $(call ci_lane,$(CI_LANE_FLOW),flow) ) & \
	wait
	@for step in $(CI_LANE_FUNCTION) $(CI_LANE_FLOW); do \
	    echo "== $$step"; tail -25 $(CI_LOG)/$$step.log; \
	done
	@cat $(CI_LOG)/lane_*.txt
	@passed=$$(cat $(CI_LOG)/lane_*.txt | grep -c '^pass'); \
	failed=$$(cat $(CI_LOG)/lane_*.txt | grep -c '^fail'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(CI_STEPS)

# Every level to GDS, then the whole sign-off run of each level and the
# project's own checks. The slice is synthesized beside the bank's front
# end, and it is placed, clocked and routed on the bank's clock-tree views
# while the bank routes, since both take hours. The slice's make is started
# anew once the bank's final views exist, since it picks them when it reads
# its makefiles: its ECO and everything after it read the final views, and
# the ECO stage first checks that the final abstract equals the one the
# slice was placed on. The bank's sign-off and own checks run beside the
# slice's ECO. A flow stage that fails stops the target; each check records
# its result in $(SIGNOFF_STEPS_DIR), its output in a log beside it, and the
# last lines list them all. The sign-off runs write their figures into
# runs/signoff.csv.
SIGNOFF_STEPS_DIR := $(SIGNOFF_OUT)/steps
SIGNOFF_STEPS     := signoff-run-bank four-state scan-sim-bank \
                     signoff-run-slice check-slice scan-sim-slice flat-timing cell-mix

.PHONY: signoff-bank-flow signoff-slice-flow signoff-slice-route signoff-run-bank signoff-run-slice \
        $(addprefix step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "signoff: $$(date +%T) bank to its clock-tree views, and slice synthesis"
	$(MAKE) -j2 -Otarget views-bank-cts $(SLICE_BUILD)/1_synth.v
	@echo "signoff: $$(date +%T) bank flow, and slice flow to its route on the clock-tree views"
	$(MAKE) -j2 -Otarget signoff-bank-flow signoff-slice-route
	@echo "signoff: $$(date +%T) slice ECO on the final views, bank sign-off and checks"
	$(MAKE) -j4 -Otarget signoff-slice-flow step-signoff-run-bank step-four-state step-scan-sim-bank
	@echo "signoff: $$(date +%T) slice sign-off and checks"
	$(MAKE) -j3 -Otarget step-signoff-run-slice step-scan-sim-slice step-flat-timing
	$(MAKE) step-check-slice step-cell-mix
	@echo "signoff: $$(date +%T) done"
	@cat $(addprefix $(SIGNOFF_STEPS_DIR)/,$(addsuffix .txt,$(SIGNOFF_STEPS))); \
	test $$(cat $(SIGNOFF_STEPS_DIR)/*.txt | grep -c '^pass') -eq $(words $(SIGNOFF_STEPS))

signoff-bank-flow: gds-bank views-bank-final
signoff-slice-route: $(SLICE_BUILD)/5_3_route_repair_rc.spef
signoff-slice-flow: gds-slice final-slice

signoff-run-bank:
	signoff run signoff/fsc_bank.toml --record --out $(SIGNOFF_OUT)/bank

signoff-run-slice:
	signoff run signoff/fsc_slice.toml --record --out $(SIGNOFF_OUT)/slice

$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@echo "signoff: $$(date +%T) $* started"
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@if $(MAKE) --no-print-directory $* > $(SIGNOFF_STEPS_DIR)/$*.log 2>&1; \
	then echo "pass $*"; else echo "fail $*, log $(SIGNOFF_STEPS_DIR)/$*.log"; fi \
	    | tee $(SIGNOFF_STEPS_DIR)/$*.txt
	@echo "signoff: $$(date +%T) $* ended"

# Layout pictures of the README, drawn from the final GDS of each level
picture: $(SLICE_BUILD)/6_final.gds $(BANK_BUILD)/6_final.gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$(SLICE_BUILD)/6_final.gds -rd png=runs/slice_layout.png -rd width=640
	klayout -zz -r scripts/gds_picture.py -rd gds=$(BANK_BUILD)/6_final.gds -rd png=runs/bank_layout.png -rd width=320 -rd top=M5

clean:
	rm -rf build/*
