# rse_top flow

LEVELS += top
TOP := build/rse_top
TOP_FLOW := flow/rse_top
TOP_RTL := $(sort $(wildcard rtl/*.v))
TOP_SDC := constraints/rse_top.func.sdc constraints/rse_top.shift.sdc

# Partition views
# The top reads the placed abstract of rse_port, and synthesis keeps the
# partition as a black box timed by its slow view.
TOP_PARTITION := build/rse_port/abstract
TOP_VIEWS := $(TOP_PARTITION)/rse_port.lef $(TOP_PARTITION)/rse_port_ss.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_PARTITION)/rse_port_ss.lib

.PHONY: top-synth top-floorplan top-pdn top-place top-check
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb top-check

# Synthesis
$(TOP)/stamps/synth: STAMP_TEXT = $(TOOL_VERSIONS) $(SYNTH_VT) $(SYNTH_EFFORT)
$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/flow.mk FORCE
	$(STAMP)
$(TOP)/synth.v: $(TOP)/stamps/synth
	@echo "synthesis: rse_top"
	@$(call synthesize,rse_top,$@,$(TOP)/synth,constraints/rse_top.func.sdc,$(TOP_RTL),rse_port,$(TOP_MACRO_LIBS),)

# Place-and-route stages
# Each stage reads the checkpoint of the one before and writes its own.
TOP_STAGES := floorplan pdn place
TOP_INPUT_floorplan := $(TOP)/synth.v
TOP_INPUT_pdn := $(TOP)/floorplan.odb
TOP_INPUT_place := $(TOP)/pdn.odb

$(TOP)/stamps/%: STAMP_TEXT = $(TOOL_VERSIONS) $(FLOW_THREADS)
$(TOP)/stamps/%: FORCE
	$(STAMP)

define top_stage
$(TOP)/stamps/$(1): $$(TOP_INPUT_$(1)) $(TOP_FLOW)/$(1).tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(TOP_VIEWS) tools/flow.mk
$(TOP)/$(1).odb $(TOP)/$(1).def &: $(TOP)/stamps/$(1)
	@echo "layout: rse_top $(1)"
	@$$(call pnr_script,$(TOP_FLOW)/$(1).tcl,$(TOP),$(TOP)/$(1).log)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# Floorplan targets on the placed top
# The top's own scan chains are not stitched yet, so the check reports them
# as not checked.
top-check: $(TOP)/place.odb scripts/floorplan_check.tcl
	@echo "check: rse_top floorplan"
	@env CHECK_DESIGN=$(TOP)/place.odb CHECK_LEVEL=top CHECK_SCAN=unstitched \
		$(PNR_TOOL) -threads 1 -no_splash -exit scripts/floorplan_check.tcl > $(TOP)/floorplan_check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP|FLOORPLAN)' $(TOP)/floorplan_check.log; exit $$status
