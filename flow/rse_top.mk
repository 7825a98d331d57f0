# rse_top flow

LEVELS += top
TOP := build/rse_top
TOP_FLOW := flow/rse_top
TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_SDC := constraints/rse_top.func.sdc constraints/rse_top.shift.sdc

# Partition views
# The top reads the abstract of rse_port, and synthesis keeps the partition
# as a black box timed by its slow view. From the clock tree on, the flow
# times the fast corner too, and the final stage merges the partition's GDS.
TOP_PARTITION := build/rse_port/abstract
TOP_VIEWS := $(TOP_PARTITION)/rse_port.lef $(TOP_PARTITION)/rse_port_ss.lib
TOP_REPAIR_VIEWS := $(TOP_VIEWS) $(TOP_PARTITION)/rse_port_ff.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_PARTITION)/rse_port_ss.lib
TOP_PARTITION_GDS := build/rse_port/final.gds

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-eco top-shift top-patch top-final top-check
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb top-check
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-shift: $(TOP)/shift.odb
top-patch: $(TOP)/patch.odb
top-final: $(TOP)/final.odb

# Synthesis
$(TOP)/stamps/synth: STAMP_TEXT = $(TOOL_VERSIONS) $(SYNTH_VT) $(SYNTH_EFFORT)
$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/flow.mk FORCE
	$(STAMP)
$(TOP)/synth.v: $(TOP)/stamps/synth
	@echo "synthesis: rse_top"
	@$(call synthesize,rse_top,$@,$(TOP)/synth,constraints/rse_top.func.sdc,$(TOP_RTL),rse_port,$(TOP_MACRO_LIBS),)

# Place-and-route stages
# Each stage reads the checkpoint of the one before and writes its own. The
# flops become scan flops after the floorplan, and are stitched into chains
# 32 and 33 after global placement. The patch stage mends the supply grid's
# faults on the routed layout.
TOP_STAGES := floorplan scan pdn global_place place cts grt route eco shift patch final
TOP_SCRIPT_floorplan := floorplan.tcl
TOP_SCRIPT_scan := scan.tcl
TOP_SCRIPT_pdn := pdn.tcl
TOP_SCRIPT_global_place := place.tcl
TOP_SCRIPT_place := stitch.tcl
TOP_SCRIPT_cts := cts.tcl
TOP_SCRIPT_grt := grt.tcl
TOP_SCRIPT_route := route.tcl
TOP_SCRIPT_eco := eco.tcl
TOP_SCRIPT_shift := shift.tcl
TOP_SCRIPT_patch := patch.tcl
TOP_SCRIPT_final := final.tcl
TOP_INPUT_floorplan := $(TOP)/synth.v $(TOP_VIEWS)
TOP_INPUT_scan := $(TOP)/floorplan.odb $(TOP_VIEWS)
TOP_INPUT_pdn := $(TOP)/scan.odb $(TOP_VIEWS)
TOP_INPUT_global_place := tools/pnr_repair.tcl $(TOP)/pdn.odb $(TOP_VIEWS)
TOP_INPUT_place := tools/pnr_repair.tcl $(TOP)/global_place.odb $(TOP_VIEWS)
TOP_INPUT_cts := $(TOP)/place.odb $(TOP)/flow.sdc $(TOP_REPAIR_VIEWS)
TOP_INPUT_grt := $(TOP)/cts.odb $(TOP)/flow.sdc $(TOP_REPAIR_VIEWS)
TOP_INPUT_route := $(TOP)/grt.odb $(TOP)/flow.sdc $(TOP_REPAIR_VIEWS)
TOP_INPUT_eco := $(TOP)/route.odb $(TOP)/flow.sdc $(TOP_REPAIR_VIEWS)
TOP_INPUT_shift := $(TOP)/eco.odb $(TOP_REPAIR_VIEWS)
TOP_INPUT_patch := $(TOP)/shift.odb $(TOP)/flow.sdc $(TOP_REPAIR_VIEWS)
TOP_INPUT_final := tools/pnr_final_hooks.tcl tools/pnr_loops.tcl $(TOP)/patch.odb $(TOP)/flow.sdc $(TOP_REPAIR_VIEWS) $(TOP_PARTITION_GDS)

# The clock tree and the routing stages run on ROUTE_THREADS, the others on
# FLOW_THREADS; the count enters the stamp, since results follow it.
TOP_THREADS_cts = $(ROUTE_THREADS)
TOP_THREADS_grt = $(ROUTE_THREADS)
TOP_THREADS_route = $(ROUTE_THREADS)
TOP_THREADS_eco = $(ROUTE_THREADS)
TOP_THREADS_shift = $(ROUTE_THREADS)
TOP_THREADS_final = $(ROUTE_THREADS)
$(TOP)/stamps/%: STAMP_TEXT = $(TOOL_VERSIONS) $(or $(TOP_THREADS_$*),$(FLOW_THREADS))
$(TOP)/stamps/%: FORCE
	$(STAMP)

define top_stage
$(TOP)/stamps/$(1): $$(TOP_INPUT_$(1)) $(TOP_FLOW)/$$(TOP_SCRIPT_$(1)) $(TOP_FLOW)/settings.tcl $(TOP_SDC) tools/flow.mk tools/pnr_hooks.tcl
$(TOP)/$(1).odb $(TOP)/$(1).def &: $(TOP)/stamps/$(1)
	@echo "layout: rse_top $(1)"
	@$$(call pnr_script,$(TOP_FLOW)/$$(TOP_SCRIPT_$(1)),$(TOP),$(TOP)/$(1).log,,$$(TOP_THREADS_$(1)))
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# The partition's GDS comes with its final stage
$(TOP_PARTITION_GDS): build/rse_port/final.odb

# The flow's constraints
# From the clock tree on, the flow reads the mode-func SDC with scan_en left
# free, so that repair also meets hold on the scan paths.
$(TOP)/flow.sdc: constraints/rse_top.func.sdc flow/rse_top.mk
	@mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! cmp -s $< $@ || { echo "flow.sdc: no scan_en case analysis found in $<"; exit 1; }

# Floorplan and scan targets on the placed top
# Chains 32 and 33 hold the top's own flops, and chains 0 to 31 pass through
# the partitions.
top-check: $(TOP)/place.odb scripts/floorplan_check.tcl
	@echo "check: rse_top floorplan and scan"
	@env CHECK_DESIGN=$(TOP)/place.odb CHECK_LEVEL=top CHECK_MAX_CHAIN=12000 \
		$(PNR_TOOL) -threads 1 -no_splash -exit scripts/floorplan_check.tcl > $(TOP)/floorplan_check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP|FLOORPLAN)' $(TOP)/floorplan_check.log; exit $$status

# Hand-off views of the top
# The timing views are written as the partition's are: one corner a
# session, of mode func, from an SDC without set_driving_cell.
$(TOP)/views/rse_top.view.sdc: constraints/rse_top.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define top_abstract
$(TOP)/stamps/abstract_$(1): $(TOP)/final.odb $(TOP)/views/rse_top.view.sdc $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/settings.tcl $(TOP_REPAIR_VIEWS) $(TOP_PARTITION)/rse_port_tt.lib
$(TOP)/views/rse_top_$(1).lib: $(TOP)/stamps/abstract_$(1)
	@echo "abstract: rse_top $(1)"
	@$$(call pnr_script,$(TOP_FLOW)/abstract.tcl,$(TOP),$(TOP)/abstract_$(1).log,ABSTRACT_CORNER=$(1))
endef
$(foreach corner,ss tt ff,$(eval $(call top_abstract,$(corner))))
$(TOP)/views/rse_top.lef: $(TOP)/views/rse_top_ss.lib

# Hand-off views of both levels in one folder
VIEWS := build/views
VIEWS_PARTITION := build/rse_port
.PHONY: views
views: $(VIEWS_PARTITION)/abstract/rse_port.lef $(foreach corner,ss tt ff,$(VIEWS_PARTITION)/abstract/rse_port_$(corner).lib $(TOP)/views/rse_top_$(corner).lib) $(TOP)/views/rse_top.lef
	@mkdir -p $(VIEWS)
	cp $(VIEWS_PARTITION)/final.gds $(VIEWS)/rse_port.gds
	cp $(VIEWS_PARTITION)/final.v $(VIEWS)/rse_port.v
	cp $(VIEWS_PARTITION)/final.spef $(VIEWS)/rse_port.spef
	cp $(VIEWS_PARTITION)/abstract/rse_port.lef $(VIEWS_PARTITION)/abstract/rse_port_ss.lib $(VIEWS_PARTITION)/abstract/rse_port_tt.lib $(VIEWS_PARTITION)/abstract/rse_port_ff.lib $(VIEWS)/
	cp $(TOP)/final.gds $(VIEWS)/rse_top.gds
	cp $(TOP)/final.v $(VIEWS)/rse_top.v
	cp $(TOP)/final.spef $(VIEWS)/rse_top.spef
	cp $(TOP)/views/rse_top.lef $(TOP)/views/rse_top_ss.lib $(TOP)/views/rse_top_tt.lib $(TOP)/views/rse_top_ff.lib $(VIEWS)/
	cp constraints/rse_top.func.sdc constraints/rse_top.shift.sdc $(VIEWS)/
	@ls $(VIEWS)
