# cacomistle-rse build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place early model bench ci

include tools/flow.mk
-include tools/sim.mk
-include tools/equiv.mk
-include protocol/model.mk

# Levels
# flow/rse_top.mk adds the top with LEVELS += top and its own top-* targets.
LEVELS := port
LEVEL_port := rse_port
LEVEL_top := rse_top
EARLY_INPUT_port = build/rse_port/place.def
EARLY_INPUT_top ?= build/rse_top/place.def
-include flow/rse_top.mk

RTL := $(sort $(wildcard rtl/*.v))

# Content stamps
# A stage depends on a stamp that lists the hash of each input and its
# settings. The stamp is rewritten only when that list changes, so a stage is
# redone when the content of an input changes and never for a new date alone.
STAMP = @mkdir -p $(@D); \
	{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) inputs changed"; fi

# rse_port outputs read by the top flow
#   build/rse_port/synth.v
#   build/rse_port/floorplan.odb  build/rse_port/floorplan.def
#   build/rse_port/place.odb      build/rse_port/place.def
#   build/rse_port/abstract/rse_port.lef
#   build/rse_port/abstract/rse_port_ss.lib  build/rse_port/abstract/rse_port_ff.lib
PORT := build/rse_port
PORT_FLOW := flow/rse_port
PORT_SDC := constraints/rse_port.func.sdc constraints/rse_port.shift.sdc
PORT_KEPT := rse_lane rse_block_scale rse_rx_lane rse_deskew rse_rx_queue rse_tx rse_prefetch rse_drain_out

.PHONY: port-synth port-floorplan port-scan port-pdn port-place port-abstract port-early port-check
port-synth: $(PORT)/synth.v
port-floorplan: $(PORT)/floorplan.odb
port-scan: $(PORT)/scan.odb
port-pdn: $(PORT)/pdn.odb
port-place: $(PORT)/place.odb
port-abstract: $(PORT)/abstract/rse_port.lef $(PORT)/abstract/rse_port_ss.lib $(PORT)/abstract/rse_port_tt.lib $(PORT)/abstract/rse_port_ff.lib

# Synthesis
$(PORT)/stamps/synth: STAMP_TEXT = $(TOOL_VERSIONS) $(SYNTH_VT) $(SYNTH_EFFORT) $(PORT_KEPT)
$(PORT)/stamps/synth: $(RTL) $(PORT_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(STAMP)
$(PORT)/synth.v: $(PORT)/stamps/synth
	@echo "synthesis: rse_port"
	@$(call synthesize,rse_port,$@,$(PORT)/synth,constraints/rse_port.func.sdc,$(RTL),,,$(PORT_KEPT))

# Place-and-route stages
# Each stage reads the checkpoint of the one before and writes its own.
PORT_STAGES := floorplan scan pdn global_place place
PORT_SCRIPT_floorplan := floorplan.tcl
PORT_SCRIPT_scan := scan.tcl
PORT_SCRIPT_pdn := pdn.tcl
PORT_SCRIPT_global_place := place.tcl
PORT_SCRIPT_place := stitch.tcl
PORT_INPUT_floorplan := $(PORT)/synth.v
PORT_INPUT_scan := $(PORT)/floorplan.odb
PORT_INPUT_pdn := $(PORT)/scan.odb
PORT_INPUT_global_place := $(PORT)/pdn.odb
PORT_INPUT_place := $(PORT)/global_place.odb

$(PORT)/stamps/%: STAMP_TEXT = $(TOOL_VERSIONS) $(FLOW_THREADS)
$(PORT)/stamps/%: FORCE
	$(STAMP)

define port_stage
$(PORT)/stamps/$(1): $$(PORT_INPUT_$(1)) $(PORT_FLOW)/$$(PORT_SCRIPT_$(1)) $(PORT_FLOW)/settings.tcl $(PORT_SDC) tools/flow.mk
$(PORT)/$(1).odb $(PORT)/$(1).def &: $(PORT)/stamps/$(1)
	@echo "layout: rse_port $(1)"
	@$$(call pnr_script,$(PORT_FLOW)/$$(PORT_SCRIPT_$(1)),$(PORT),$(PORT)/$(1).log)
endef
$(foreach stage,$(PORT_STAGES),$(eval $(call port_stage,$(stage))))

# Placed abstract
# Each corner's timing view is written in a session of its own, from an SDC
# without set_driving_cell. With both corners loaded the fast view takes the
# slow clock-to-output, and the driving cell's delay would enter every arc.
$(PORT)/abstract/rse_port.func.sdc: constraints/rse_port.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define port_abstract
$(PORT)/stamps/abstract_$(1): $(PORT)/place.odb $(PORT)/abstract/rse_port.func.sdc $(PORT_FLOW)/abstract.tcl $(PORT_FLOW)/settings.tcl
$(PORT)/abstract/rse_port_$(1).lib: $(PORT)/stamps/abstract_$(1)
	@echo "abstract: rse_port $(1)"
	@$$(call pnr_script,$(PORT_FLOW)/abstract.tcl,$(PORT),$(PORT)/abstract_$(1).log,ABSTRACT_CORNER=$(1))
endef
$(foreach corner,ss tt ff,$(eval $(call port_abstract,$(corner))))
$(PORT)/abstract/rse_port.lef: $(PORT)/abstract/rse_port_ss.lib

# Floorplan and scan targets on the placed partition
port-check: $(PORT)/place.odb scripts/floorplan_check.tcl
	@echo "check: rse_port floorplan and scan"
	@env CHECK_DESIGN=$(PORT)/place.odb CHECK_LEVEL=partition CHECK_MAX_CHAIN=13000 \
		$(PNR_TOOL) -threads 1 -no_splash -exit scripts/floorplan_check.tcl > $(PORT)/floorplan_check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP|FLOORPLAN)' $(PORT)/floorplan_check.log; exit $$status

# Constraints and taps on a placed level
$(addsuffix -early,$(LEVELS)): %-early: %-place
	signoff run signoff/$(LEVEL_$*).toml --early $(EARLY_INPUT_$*)

# Every level
synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
early: $(addsuffix -early,$(LEVELS))

# Protocol models and testbench
# protocol/model.mk gives model its recipe, and the testbench runs of
# tools/sim.mk make up bench. A missing include fails the target.
ifeq ($(wildcard protocol/model.mk),)
model:
	@echo "model: protocol/model.mk is missing"; exit 1
endif
ifeq ($(wildcard tools/sim.mk),)
bench:
	@echo "bench: tools/sim.mk is missing"; exit 1
else
bench: sim
endif

# Continuous integration
# Each sign-off run gets its own folder, since a run empties its folder
# first. An item that fails must stand in signoff/pending, and signoff
# then closes with SIGNOFF OPEN and exit 0.
CI := build/ci
ci:
	@echo "ci: reference model"
	python3 -m pytest -q tests
	@echo "ci: sign-off of the sources and the bench"
	signoff run signoff/rse_port.toml --only lock,design,bench,mutants --out $(CI)/rse_port_function -j 4
	signoff run signoff/rse_top.toml --only lock,design,bench,mutants --out $(CI)/rse_top_function -j 4
	@echo "ci: flow at full size"
	$(MAKE) port-place port-abstract port-check
	$(MAKE) top-place
	python3 scripts/slack_gate.py rse_port build/rse_port/place.log
	python3 scripts/slack_gate.py rse_top build/rse_top/place.log
	@echo "ci: equivalence of the placed netlists"
	$(MAKE) equiv
	@echo "ci: constraints and taps on the placed levels"
	signoff run signoff/rse_port.toml --early build/rse_port/place.def --out $(CI)/rse_port_early -j 4
	signoff run signoff/rse_top.toml --early build/rse_top/place.def --out $(CI)/rse_top_early -j 4
	@echo "ci: done"

FORCE:
