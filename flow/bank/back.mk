# ============================================================================
# back.mk
# Bank clock tree, routing, GDS and hand-off views
# ============================================================================

BANK_CTS_VIEWS   := $(BANK_BUILD)/cts_views
BANK_FINAL_VIEWS := $(BANK_BUILD)/views
BANK_GDS_DIR     := $(BANK_BUILD)/gds
KIT_DIR          := $(FLOW_HOME)/platforms/asap7
KIT_SRAM_LEFS    := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(KIT_DIR)/lef/$(sram).lef)
KIT_CELL_LEFS    := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS     := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-bank repair-bank scan-hold-bank groute-bank route-bank eco-bank eco-route-bank fill-bank \
        final-bank gds-bank views-bank-cts views-bank-final

cts-bank: $(BANK_BUILD)/4_1_cts.odb
repair-bank: $(BANK_BUILD)/4_2_repair.odb
scan-hold-bank: $(BANK_BUILD)/4_3_scan_hold.odb
groute-bank: $(BANK_BUILD)/5_1_groute.odb
route-bank: $(BANK_BUILD)/5_2_route.odb
eco-bank: $(BANK_BUILD)/5_3_eco.odb
eco-route-bank: $(BANK_BUILD)/5_7_eco2_route.odb
fill-bank: $(BANK_BUILD)/5_5_fill.odb
final-bank: $(BANK_BUILD)/6_final.odb
gds-bank: $(BANK_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BANK_BUILD)/4_1_cts.odb: $(BANK_BUILD)/3_place.odb $(FSC_ROOT)/flow/bank/cts.tcl $(FSC_ROOT)/flow/bank/wires.tcl
	$(call run_stage,flow/bank/cts.tcl,$@,3_place)

$(BANK_BUILD)/4_2_repair.odb: $(BANK_BUILD)/4_1_cts.odb $(FSC_ROOT)/flow/bank/repair.tcl
	$(call run_stage,flow/bank/repair.tcl,$@,4_1_cts)

$(BANK_BUILD)/4_3_scan_hold.odb: $(BANK_BUILD)/4_2_repair.odb $(FSC_ROOT)/flow/bank/scan_hold.tcl
	$(call run_stage,flow/bank/scan_hold.tcl,$@,4_2_repair)

$(BANK_BUILD)/5_1_groute.odb: $(BANK_BUILD)/4_3_scan_hold.odb $(FSC_ROOT)/flow/bank/groute.tcl
	$(call run_stage,flow/bank/groute.tcl,$@,4_3_scan_hold)

$(BANK_BUILD)/5_2_route.odb: $(BANK_BUILD)/5_1_groute.odb $(FSC_ROOT)/flow/bank/droute.tcl
	$(call run_stage,flow/bank/droute.tcl,$@,5_1_groute)

# The repair after routing reads the routed wires' own parasitics, which
# are extracted in a session of their own.
$(BANK_BUILD)/5_2_route_rc.spef: $(BANK_BUILD)/5_2_route.odb $(FSC_ROOT)/flow/bank/extract.tcl
	$(call run_stage,flow/bank/extract.tcl,$@,5_2_route)

$(BANK_BUILD)/5_3_eco.odb: export ECO_SPEF = $(BANK_BUILD)/5_2_route_rc.spef
$(BANK_BUILD)/5_3_eco.odb: export ECO_WIRES = all
$(BANK_BUILD)/5_3_eco.odb: $(BANK_BUILD)/5_2_route.odb $(BANK_BUILD)/5_2_route_rc.spef \
		$(FSC_ROOT)/flow/bank/eco.tcl $(FSC_ROOT)/constraints/fsc_bank.sdc
	$(call run_stage,flow/bank/eco.tcl,$@,5_2_route)

$(BANK_BUILD)/5_4_eco_route.odb: export ROUTE_RETRIES = 2
$(BANK_BUILD)/5_4_eco_route.odb: $(BANK_BUILD)/5_3_eco.odb $(FSC_ROOT)/flow/bank/droute.tcl
	$(call run_stage,flow/bank/droute.tcl,$@,5_3_eco)

# With the other wires kept, the first round's route stopped at SI pins
# without an access point (DRT-1231) in each of three runs, so that round
# clears every wire and routes the bank again on the incremental guides.
# The new route moves the setup paths, and a second round repairs them on
# its extraction with only the edited nets cleared.
$(BANK_BUILD)/5_4_eco_route_rc.spef: $(BANK_BUILD)/5_4_eco_route.odb $(FSC_ROOT)/flow/bank/extract.tcl
	$(call run_stage,flow/bank/extract.tcl,$@,5_4_eco_route)

$(BANK_BUILD)/5_6_eco2.odb: export ECO_SPEF = $(BANK_BUILD)/5_4_eco_route_rc.spef
$(BANK_BUILD)/5_6_eco2.odb: export ECO_WIRES = edited
$(BANK_BUILD)/5_6_eco2.odb: $(BANK_BUILD)/5_4_eco_route.odb $(BANK_BUILD)/5_4_eco_route_rc.spef \
		$(FSC_ROOT)/flow/bank/eco.tcl $(FSC_ROOT)/constraints/fsc_bank.sdc
	$(call run_stage,flow/bank/eco.tcl,$@,5_4_eco_route)

$(BANK_BUILD)/5_7_eco2_route.odb: export ROUTE_RETRIES = 2
$(BANK_BUILD)/5_7_eco2_route.odb: $(BANK_BUILD)/5_6_eco2.odb $(FSC_ROOT)/flow/bank/droute.tcl
	$(call run_stage,flow/bank/droute.tcl,$@,5_6_eco2)

$(BANK_BUILD)/5_5_fill.odb: $(BANK_BUILD)/5_7_eco2_route.odb $(FSC_ROOT)/flow/bank/fill.tcl
	$(call run_stage,flow/bank/fill.tcl,$@,5_7_eco2_route)

$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/5_5_fill.odb $(FSC_ROOT)/flow/bank/final.tcl \
		$(FSC_ROOT)/constraints/fsc_bank.sdc
	$(call run_stage,flow/bank/final.tcl,$@,5_5_fill)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The layer paths of the technology file count from the DEF's folder, or
# the stream loses its vias with a warning only. The kit has no layout for
# the SRAMs, so their cells stay empty (GDS_ALLOW_EMPTY), as does the
# fakeregfile, which otherwise stops the merge.
$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.odb
	@mkdir -p $(BANK_GDS_DIR)
	@echo "flow: 6_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(KIT_DIR)/KLayout/asap7.lyt \
		--output $(BANK_GDS_DIR)/klayout.lyt \
		--lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) \
		--reference-dir $(BANK_BUILD) \
		--map-files $(wildcard $(KIT_DIR)/*map) > $(BANK_BUILD)/6_final_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz \
		-rd design_name=fsc_bank \
		-rd in_def=$(BANK_BUILD)/6_final.def \
		-rd in_files="$(KIT_CELL_GDS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(BANK_GDS_DIR)/klayout.lyt \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(BANK_BUILD)/6_final_gds.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/6_final_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, from the SDC without the
# clock port's driving cell. The SS session writes the abstract too.
views-bank-cts: $(foreach corner,SS FF,$(BANK_CTS_VIEWS)/fsc_bank_$(corner).lib)

$(BANK_CTS_VIEWS)/fsc_bank_%.lib: $(BANK_BUILD)/4_1_cts.odb $(FSC_ROOT)/flow/bank/views.tcl \
		$(FSC_ROOT)/constraints/fsc_bank.sdc
	$(call run_stage,flow/bank/views.tcl,$@,../4_1_cts)

views-bank-final: $(foreach corner,SS TT FF,$(BANK_FINAL_VIEWS)/fsc_bank_$(corner).lib) \
	$(BANK_FINAL_VIEWS)/fsc_bank.v $(BANK_FINAL_VIEWS)/fsc_bank.spef

$(BANK_FINAL_VIEWS)/fsc_bank_%.lib: $(BANK_BUILD)/6_final.odb $(FSC_ROOT)/flow/bank/views.tcl \
		$(FSC_ROOT)/constraints/fsc_bank.sdc
	$(call run_stage,flow/bank/views.tcl,$@,../6_final)

$(BANK_FINAL_VIEWS)/fsc_bank.v: $(BANK_BUILD)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(BANK_BUILD)/6_final.v $@

$(BANK_FINAL_VIEWS)/fsc_bank.spef: $(BANK_BUILD)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(BANK_BUILD)/6_final.spef $@

$(BANK_CTS_VIEWS)/%: export VIEW_CORNER = $(lastword $(subst _, ,$(basename $(notdir $@))))
$(BANK_FINAL_VIEWS)/%: export VIEW_CORNER = $(lastword $(subst _, ,$(basename $(notdir $@))))
$(BANK_FINAL_VIEWS)/%: export VIEW_SPEF = $(BANK_BUILD)/6_final.spef
