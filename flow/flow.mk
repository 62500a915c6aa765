# ============================================================================
# flow.mk
# Bank and slice implementation stages, and the CI flow
# ============================================================================

FSC_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow

# Placement and repair repeat exactly only at one thread count.
FLOW_THREADS  := 8

FSC_BUILD     ?= $(FSC_ROOT)/build
BANK_BUILD    := $(FSC_BUILD)/bank
SLICE_BUILD   := $(FSC_BUILD)/slice
ORFS_WORK     := $(FSC_BUILD)/flow/orfs
BANK_VIEWS    := $(BANK_BUILD)/trial_views
REGION_AREAS  := $(SLICE_BUILD)/region_areas.txt

# The platform sets DONT_USE_CELLS with '=', so only the command line wins.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS          := $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
                 NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
OPENROAD      := openroad -exit -no_init -threads $(FLOW_THREADS)

COMMON_TCL    := $(wildcard $(FSC_ROOT)/flow/common/*.tcl)
BANK_RTL      := $(wildcard $(FSC_ROOT)/rtl/common/*.sv $(FSC_ROOT)/rtl/bank/*.sv)
SLICE_RTL     := $(BANK_RTL) $(wildcard $(FSC_ROOT)/rtl/top/*.sv)

# Runs one openroad stage with its log beside the database, and shows the
# log's end when the stage fails.
define run_stage
	@mkdir -p $(dir $(2))
	@echo "flow: $$(date +%T) $(notdir $(2))"
	@cd $(FSC_ROOT) && BUILD_DIR=$(dir $(2)) STAGE_IN=$(3) STAGE_OUT=$(basename $(notdir $(2))) \
		NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST=$(dir $(2))1_synth.v BANK_VIEWS=$(BANK_VIEWS) \
		REGION_AREAS=$(REGION_AREAS) \
		$(OPENROAD) $(1) > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
endef

.PHONY: synth-bank floorplan-bank macros-bank taps-bank grid-bank pins-bank \
        scan-bank place-bank check-bank views-bank ci-flow \
        synth-slice floorplan-slice grid-slice place-slice groute-slice

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

synth-bank: $(BANK_BUILD)/1_synth.v
floorplan-bank: $(BANK_BUILD)/2_1_floorplan.odb
macros-bank: $(BANK_BUILD)/2_2_macros.odb
taps-bank: $(BANK_BUILD)/2_3_taps.odb
grid-bank: $(BANK_BUILD)/2_4_grid.odb
pins-bank: $(BANK_BUILD)/2_5_pins.odb
scan-bank: $(BANK_BUILD)/2_6_scan.odb
place-bank: $(BANK_BUILD)/3_place.odb

$(BANK_BUILD)/1_synth.v: $(BANK_RTL) $(FSC_ROOT)/flow/bank/config.mk $(FSC_ROOT)/constraints/fsc_bank.sdc
	@mkdir -p $(BANK_BUILD)
	$(ORFS) DESIGN_CONFIG=$(FSC_ROOT)/flow/bank/config.mk \
		$(ORFS_WORK)/results/asap7/fsc_bank/base/1_2_yosys.v > $(BANK_BUILD)/1_synth.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/results/asap7/fsc_bank/base/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/fsc_bank/base/synth_stat.txt $(BANK_BUILD)/1_synth_stat.txt

# The bank outline follows from the top's area in the two end regions. The
# areas file holds only those and is rewritten only when their rounded
# figures change, so a new top netlist or a unit moved between channels
# alone does not send the bank back to its floorplan.
$(REGION_AREAS): $(SLICE_BUILD)/1_synth.v $(FSC_ROOT)/flow/slice/regions.tcl
	@tclsh $(FSC_ROOT)/flow/slice/regions.tcl $(SLICE_BUILD)/1_synth_stat.txt | grep -E '^(west|east) ' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BANK_BUILD)/2_1_floorplan.odb: $(BANK_BUILD)/1_synth.v $(REGION_AREAS) $(FSC_ROOT)/flow/bank/floorplan.tcl \
		$(FSC_ROOT)/flow/slice/regions.tcl $(COMMON_TCL)
	$(call run_stage,flow/bank/floorplan.tcl,$@,)

$(BANK_BUILD)/2_2_macros.odb: $(BANK_BUILD)/2_1_floorplan.odb $(FSC_ROOT)/flow/bank/macros.tcl
	$(call run_stage,flow/bank/macros.tcl,$@,2_1_floorplan)

$(BANK_BUILD)/2_3_taps.odb: $(BANK_BUILD)/2_2_macros.odb $(FSC_ROOT)/flow/common/taps.tcl
	$(call run_stage,flow/common/taps.tcl,$@,2_2_macros)

$(BANK_BUILD)/2_4_grid.odb: $(BANK_BUILD)/2_3_taps.odb $(FSC_ROOT)/flow/bank/grid.tcl
	$(call run_stage,flow/bank/grid.tcl,$@,2_3_taps)

$(BANK_BUILD)/2_5_pins.odb: $(BANK_BUILD)/2_4_grid.odb $(FSC_ROOT)/flow/bank/pins.tcl
	$(call run_stage,flow/bank/pins.tcl,$@,2_4_grid)

$(BANK_BUILD)/2_6_scan.odb: $(BANK_BUILD)/2_5_pins.odb $(FSC_ROOT)/flow/common/scan_swap.tcl
	$(call run_stage,flow/common/scan_swap.tcl,$@,2_5_pins)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/2_6_scan.odb $(FSC_ROOT)/flow/bank/place.tcl $(FSC_ROOT)/flow/bank/wires.tcl \
		$(FSC_ROOT)/flow/bank/feedthrough.tcl \
		$(FSC_ROOT)/constraints/fsc_bank.sdc $(COMMON_TCL)
	$(call run_stage,flow/bank/place.tcl,$@,2_6_scan)
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BANK_BUILD)/3_place.log \
		|| { echo "flow: a constraint in fsc_bank.sdc matches nothing"; exit 1; }

check-bank: $(BANK_BUILD)/3_place.odb
	cd $(FSC_ROOT) && CHECK_DB=$(BANK_BUILD)/3_place.odb CHECK_LEVEL=bank $(OPENROAD) scripts/check_floorplan.tcl
	cd $(FSC_ROOT) && CHECK_DB=$(BANK_BUILD)/3_place.odb $(OPENROAD) scripts/flow_cell_mix.tcl

# The trial views of the placed bank stand for it in the slice until the
# bank is routed.
views-bank: $(BANK_VIEWS)/fsc_bank.lef

$(BANK_VIEWS)/fsc_bank.lef: $(BANK_BUILD)/3_place.odb $(FSC_ROOT)/flow/bank/abstract.tcl $(FSC_ROOT)/flow/bank/wires.tcl
	@echo "flow: trial views"
	@cd $(FSC_ROOT) && BUILD_DIR=$(BANK_BUILD) STAGE_IN=3_place NUM_CORES=$(FLOW_THREADS) \
		$(OPENROAD) flow/bank/abstract.tcl > $(BANK_BUILD)/views.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/views.log; exit 1; }

# The bank through global placement, with every check that can stop a landing:
# check_setup and unmatched names (place), check_placement (place), the
# power-grid check (grid) and the floorplan and scan targets.
ci-flow: check-bank

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

synth-slice: $(SLICE_BUILD)/1_synth.v
floorplan-slice: $(SLICE_BUILD)/2_1_floorplan.odb
grid-slice: $(SLICE_BUILD)/2_3_grid.odb
place-slice: $(SLICE_BUILD)/3_place.odb
groute-slice: $(SLICE_BUILD)/4_groute.odb

# The black box keeps the bank's local parameters on each instance, which
# OpenSTA's reader rejects. They equal the bank's defaults and are dropped.
$(SLICE_BUILD)/1_synth.v: $(SLICE_RTL) $(FSC_ROOT)/flow/slice/config.mk $(FSC_ROOT)/constraints/fsc_slice.sdc
	@mkdir -p $(SLICE_BUILD)
	$(ORFS) DESIGN_CONFIG=$(FSC_ROOT)/flow/slice/config.mk \
		$(ORFS_WORK)/results/asap7/fsc_slice/base/1_2_yosys.v > $(SLICE_BUILD)/1_synth.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/1_synth.log; exit 1; }
	perl -0pe 's/\bfsc_bank\s+#\(.*?\)\s*(u_bank\d+)/fsc_bank $$1/gs' \
		$(ORFS_WORK)/results/asap7/fsc_slice/base/1_2_yosys.v > $@
	cp $(ORFS_WORK)/reports/asap7/fsc_slice/base/synth_stat.txt $(SLICE_BUILD)/1_synth_stat.txt

# The slice is placed on the abstract of the bank's clock-tree views, and on
# the final one where only that exists, so that its placement does not wait
# for the bank's route; the slice's ECO checks that the final abstract is
# the same. The trial views stand in until then (the CI flow).
SLICE_FRONT_VIEWS := $(firstword $(foreach dir,cts_views views trial_views, \
                     $(if $(wildcard $(BANK_BUILD)/$(dir)/fsc_bank.lef),$(BANK_BUILD)/$(dir))) $(BANK_VIEWS))

$(addprefix $(SLICE_BUILD)/,2_1_floorplan.odb 2_2_taps.odb 2_3_grid.odb 3_place.odb 4_groute.odb): \
    BANK_VIEWS = $(SLICE_FRONT_VIEWS)

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/1_synth.v $(SLICE_FRONT_VIEWS)/fsc_bank.lef \
		$(FSC_ROOT)/flow/slice/floorplan.tcl $(FSC_ROOT)/flow/slice/regions.tcl $(COMMON_TCL)
	$(call run_stage,flow/slice/floorplan.tcl,$@,)

$(SLICE_BUILD)/2_2_taps.odb: $(SLICE_BUILD)/2_1_floorplan.odb $(FSC_ROOT)/flow/common/taps.tcl
	$(call run_stage,flow/common/taps.tcl,$@,2_1_floorplan)

$(SLICE_BUILD)/2_3_grid.odb: $(SLICE_BUILD)/2_2_taps.odb $(FSC_ROOT)/flow/slice/grid.tcl
	$(call run_stage,flow/slice/grid.tcl,$@,2_2_taps)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/2_3_grid.odb $(FSC_ROOT)/flow/slice/place.tcl \
		$(addprefix $(FSC_ROOT)/flow/slice/,regions.tcl fences.tcl scan.tcl report.tcl) \
		$(FSC_ROOT)/constraints/fsc_slice.sdc $(COMMON_TCL)
	$(call run_stage,flow/slice/place.tcl,$@,2_3_grid)

$(SLICE_BUILD)/4_groute.odb: $(SLICE_BUILD)/3_place.odb $(FSC_ROOT)/flow/slice/groute.tcl \
		$(FSC_ROOT)/flow/slice/cuts.tcl
	$(call run_stage,flow/slice/groute.tcl,$@,3_place)

# ----------------------------------------------------------------------------
# Clock tree, routing and views
# ----------------------------------------------------------------------------

include $(wildcard $(FSC_ROOT)/flow/bank/back.mk $(FSC_ROOT)/flow/slice/back.mk)
