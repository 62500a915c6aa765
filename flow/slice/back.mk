# ============================================================================
# back.mk
# Slice clock tree, routing, fill, final views and GDS
# ============================================================================

# The bank stands in as its final views once they are written, as the views
# from after its clock tree before that, and as the trial views until then.
SLICE_VIEWS   ?= $(firstword $(foreach dir,views cts_views trial_views, \
                 $(if $(wildcard $(BANK_BUILD)/$(dir)/fsc_bank_SS.lib),$(BANK_BUILD)/$(dir))))
SLICE_TCL     := $(addprefix $(FSC_ROOT)/flow/slice/,corners.tcl fences.tcl report.tcl scan.tcl crossings.tcl balance.tcl) \
                 $(FSC_ROOT)/constraints/fsc_slice.sdc $(COMMON_TCL)
SLICE_KIT     := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS    := $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(SLICE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(SLICE_KIT)/lef/$(sram).lef) \
                 $(SLICE_VIEWS)/fsc_bank.lef
SLICE_GDS     := $(foreach vt,L R SL,$(SLICE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                 $(BANK_BUILD)/6_final.gds

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice check-slice cuts-slice

cts-slice: $(SLICE_BUILD)/4_1_cts.odb
route-slice: $(SLICE_BUILD)/5_2_route.odb
eco-slice: $(SLICE_BUILD)/5_5_eco_route.odb
final-slice: $(SLICE_BUILD)/6_final.odb
gds-slice: $(SLICE_BUILD)/6_final.gds

# As run_stage, with the bank's newest views.
define slice_stage
	@echo "flow: $$(date +%T) $(notdir $(2)) with $(notdir $(SLICE_VIEWS))"
	@cd $(FSC_ROOT) && BUILD_DIR=$(dir $(2)) STAGE_IN=$(3) STAGE_OUT=$(basename $(notdir $(2))) \
		NUM_CORES=$(FLOW_THREADS) BANK_VIEWS=$(SLICE_VIEWS) \
		$(OPENROAD) $(1) > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
endef

$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_BUILD)/3_place.odb $(FSC_ROOT)/flow/slice/cts.tcl $(SLICE_TCL)
	$(call slice_stage,flow/slice/cts.tcl,$@,3_place)

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_1_cts.odb $(FSC_ROOT)/flow/slice/grt.tcl $(FSC_ROOT)/flow/slice/crossings.tcl $(FSC_ROOT)/flow/slice/balance.tcl
	$(call slice_stage,flow/slice/grt.tcl,$@,4_1_cts)

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb $(FSC_ROOT)/flow/slice/route.tcl
	$(call slice_stage,flow/slice/route.tcl,$@,5_1_grt)

# The nets that the route left in violation lose their wires and are routed
# again with every other wire in place (slice_reroute: 4 violations and the
# short beside bank 2 became one M4 spacing violation at bank 3). With no
# violation left, or when the reroute stops at a pin without access point,
# the stage passes the route on unchanged.
$(SLICE_BUILD)/5_3_route_repair.odb: export ROUTE_RETRIES = 0
$(SLICE_BUILD)/5_3_route_repair.odb: $(SLICE_BUILD)/5_2_route.odb $(FSC_ROOT)/flow/slice/route_repair.tcl \
		$(FSC_ROOT)/flow/route_retry.tcl
	$(call slice_stage,flow/slice/route_repair.tcl,$@,5_2_route)

# Early port register clocks, slew, setup and hold are repaired on the
# route's own extraction, and the edited nets and the scan enable nets are
# routed again (slice_eco_chain). The extraction writes parasitics only,
# since an extracted database routed again from scratch (slice_eco_route).
$(SLICE_BUILD)/5_3_route_repair_rc.spef: $(SLICE_BUILD)/5_3_route_repair.odb $(FSC_ROOT)/flow/slice/extract.tcl
	$(call slice_stage,flow/slice/extract.tcl,$@,5_3_route_repair)

$(SLICE_BUILD)/5_4_eco.odb: export ECO_SPEF = $(SLICE_BUILD)/5_3_route_repair_rc.spef
$(SLICE_BUILD)/5_4_eco.odb: $(SLICE_BUILD)/5_3_route_repair.odb $(SLICE_BUILD)/5_3_route_repair_rc.spef \
		$(FSC_ROOT)/flow/slice/eco.tcl $(SLICE_TCL)
	@cmp $(SLICE_FRONT_VIEWS)/fsc_bank.lef $(SLICE_VIEWS)/fsc_bank.lef \
		|| { echo "flow: the slice was placed on another bank abstract than $(SLICE_VIEWS)/fsc_bank.lef"; exit 1; }
	$(call slice_stage,flow/slice/eco.tcl,$@,5_3_route_repair)

$(SLICE_BUILD)/5_5_eco_route.odb: export ROUTE_RETRIES = 2
$(SLICE_BUILD)/5_5_eco_route.odb: $(SLICE_BUILD)/5_4_eco.odb $(FSC_ROOT)/flow/slice/route.tcl
	$(call slice_stage,flow/slice/route.tcl,$@,5_4_eco)

$(SLICE_BUILD)/5_5_fill.odb: $(SLICE_BUILD)/5_5_eco_route.odb $(FSC_ROOT)/flow/slice/fill.tcl
	$(call slice_stage,flow/slice/fill.tcl,$@,5_5_eco_route)

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/5_5_fill.odb $(FSC_ROOT)/flow/slice/final.tcl
	$(call slice_stage,flow/slice/final.tcl,$@,5_5_fill)

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written beside the DEF.
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb $(BANK_BUILD)/6_final.gds
	@echo "flow: 6_final.gds"
	@/opt/eda/bin/python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(SLICE_KIT)/KLayout/asap7.lyt --output $(SLICE_BUILD)/klayout.lyt \
		--lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fsc_slice \
		-rd in_def=$(SLICE_BUILD)/6_final.def -rd in_files="$(SLICE_GDS)" \
		-rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(SLICE_BUILD)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/6_final_gds.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/6_final_gds.log; exit 1; }

check-slice: $(SLICE_BUILD)/3_place.odb
	cd $(FSC_ROOT) && CHECK_DB=$(SLICE_BUILD)/3_place.odb CHECK_LEVEL=slice $(OPENROAD) scripts/check_floorplan.tcl

# Track use of the routed slice, by the cuts of the global-route stage.
cuts-slice: $(SLICE_BUILD)/6_final_cuts.txt

$(SLICE_BUILD)/6_final_cuts.txt: $(SLICE_BUILD)/6_final.odb $(FSC_ROOT)/flow/slice/route_cuts.tcl \
		$(FSC_ROOT)/flow/slice/cuts.tcl
	$(call slice_stage,flow/slice/route_cuts.tcl,$(SLICE_BUILD)/6_final_cuts.odb,6_final)
