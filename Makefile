# cacomistle-rse build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place early model bench ci

include tools/flow.mk
include tools/reports.mk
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

.PHONY: port-synth port-floorplan port-scan port-pdn port-place port-cts port-grt port-route port-eco port-shift port-final port-abstract port-early port-check
port-synth: $(PORT)/synth.v
port-floorplan: $(PORT)/floorplan.odb
port-scan: $(PORT)/scan.odb
port-pdn: $(PORT)/pdn.odb
port-place: $(PORT)/place.odb
port-cts: $(PORT)/cts.odb
port-grt: $(PORT)/grt.odb
port-route: $(PORT)/route.odb
port-eco: $(PORT)/eco.odb
port-shift: $(PORT)/shift.odb
port-final: $(PORT)/final.odb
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
PORT_STAGES := floorplan scan pdn global_place place cts grt route eco shift final
PORT_SCRIPT_floorplan := floorplan.tcl
PORT_SCRIPT_scan := scan.tcl
PORT_SCRIPT_pdn := pdn.tcl
PORT_SCRIPT_global_place := place.tcl
PORT_SCRIPT_place := stitch.tcl
PORT_SCRIPT_cts := cts.tcl
PORT_SCRIPT_grt := grt.tcl
PORT_SCRIPT_route := route.tcl
PORT_SCRIPT_eco := eco.tcl
PORT_SCRIPT_shift := shift.tcl
PORT_SCRIPT_final := final.tcl
PORT_INPUT_floorplan := $(PORT)/synth.v
PORT_INPUT_scan := $(PORT)/floorplan.odb
PORT_INPUT_pdn := $(PORT)/scan.odb
PORT_INPUT_global_place := $(PORT)/pdn.odb
PORT_INPUT_place := tools/pnr_repair.tcl $(PORT)/global_place.odb
PORT_INPUT_cts := $(PORT)/place.odb $(PORT)/flow.sdc
PORT_INPUT_grt := $(PORT)/cts.odb $(PORT)/flow.sdc
PORT_INPUT_route := $(PORT)/grt.odb $(PORT)/flow.sdc
PORT_INPUT_eco := $(PORT)/route.odb $(PORT)/flow.sdc tools/pnr_loops.tcl flow/common/wire_loops.tcl
PORT_INPUT_shift := $(PORT)/eco.odb
PORT_INPUT_final := $(PORT)/shift.odb $(PORT)/flow.sdc

# The clock tree and the routing stages run on ROUTE_THREADS, the others on
# FLOW_THREADS; the count enters the stamp, since results follow it.
PORT_THREADS_cts = $(ROUTE_THREADS)
PORT_THREADS_grt = $(ROUTE_THREADS)
PORT_THREADS_route = $(ROUTE_THREADS)
PORT_THREADS_eco = $(ROUTE_THREADS)
PORT_THREADS_shift = $(ROUTE_THREADS)
PORT_THREADS_final = $(ROUTE_THREADS)
$(PORT)/stamps/%: STAMP_TEXT = $(TOOL_VERSIONS) $(or $(PORT_THREADS_$*),$(FLOW_THREADS))
$(PORT)/stamps/%: FORCE
	$(STAMP)

define port_stage
$(PORT)/stamps/$(1): $$(PORT_INPUT_$(1)) $(PORT_FLOW)/$$(PORT_SCRIPT_$(1)) $(PORT_FLOW)/settings.tcl $(PORT_SDC) tools/flow.mk tools/pnr_hooks.tcl
$(PORT)/$(1).odb $(PORT)/$(1).def &: $(PORT)/stamps/$(1)
	@echo "layout: rse_port $(1)"
	@$$(call pnr_script,$(PORT_FLOW)/$$(PORT_SCRIPT_$(1)),$(PORT),$(PORT)/$(1).log,,$$(PORT_THREADS_$(1)))
endef
$(foreach stage,$(PORT_STAGES),$(eval $(call port_stage,$(stage))))

# The flow's constraints
# From the clock tree on, the flow reads the mode-func SDC with scan_en left
# free, so that repair also meets hold on the scan paths.
$(PORT)/flow.sdc: constraints/rse_port.func.sdc
	@mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@! cmp -s $< $@ || { echo "flow.sdc: no scan_en case analysis found in $<"; exit 1; }

# Partition views
# Each corner's timing view is written from the routed partition in a session
# of its own, since with several corners loaded the fast view takes the slow
# clock-to-output. Its SDC is the mode-func SDC without set_driving_cell,
# whose delay would enter every arc. Sign-off takes one view a corner for the
# whole top, so the view is of mode func. A view that also held scan_clk's
# arcs left, in an early run of the top, the partitions' scan_clk pins
# without a clock in mode func and their functional clock pins without one
# in mode shift.
$(PORT)/abstract/rse_port.view.sdc: constraints/rse_port.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define port_abstract
$(PORT)/stamps/abstract_$(1): $(PORT)/final.odb $(PORT)/abstract/rse_port.view.sdc $(PORT_FLOW)/abstract.tcl $(PORT_FLOW)/settings.tcl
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

# Supply feed points for static IR drop
# The generated files are committed, since sign-off reads them.
.PHONY: power-sources
power-sources: $(PORT)/pdn.odb $(TOP)/pdn.odb scripts/power_sources.tcl
	@rm -f $(TOP)/m7_straps.tcl
	@for level in top port; do \
		env POWER_LEVEL=$$level POWER_DB=build/rse_$$level/pdn.odb POWER_SOURCES=signoff/rse_$$level.power.toml \
			TOP_STRAPS=$(TOP)/m7_straps.tcl $(PNR_TOOL) -threads 1 -no_splash -exit scripts/power_sources.tcl \
			> build/rse_$$level/power_sources.log 2>&1 || { tail -3 build/rse_$$level/power_sources.log; exit 1; }; \
		grep '^power sources' build/rse_$$level/power_sources.log; \
	done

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
.PHONY: ci ci-function ci-layout
ci:
	@echo "ci: reference model ($$(date -u +%T))"
	python3 -m pytest -q tests
	$(MAKE) -j 2 --output-sync=line ci-function ci-layout
	@echo "ci: done ($$(date -u +%T))"

# The sources, the bench and its coverage, beside the layout
ci-function:
	@echo "ci: sign-off of the sources, the bench and its coverage"
	signoff run signoff/rse_port.toml --only lock,design,bench,coverage,mutants --out $(CI)/rse_port_function -j 3
	signoff run signoff/rse_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/rse_top_function -j 3

# The flow at full size to the routed layouts, with its gates
# Each level's early sign-off run judges its placed layout, and runs beside
# the stages that follow placement, as does the partition's proof beside the
# top's flow. Three jobs at most at a time: the routing stages take eight
# threads, and each sign-off run three.
.PHONY: ci-port-early ci-after-port-place ci-top-early ci-after-top-place ci-equiv-port
ci-layout:
	@echo "ci: flow at full size to the routed layouts ($$(date -u +%T))"
	$(MAKE) port-place
	$(MAKE) -j 2 --output-sync=line ci-port-early ci-after-port-place
	@echo "ci: layout done ($$(date -u +%T))"

ci-after-port-place:
	$(MAKE) port-final
	$(MAKE) -j 3 port-abstract
	$(MAKE) port-check top-place
	$(MAKE) -j 3 --output-sync=line ci-top-early ci-after-top-place ci-equiv-port

ci-after-top-place:
	$(MAKE) top-final
	@echo "ci: top routed ($$(date -u +%T))"
	python3 scripts/layout_gate.py rse_port build/rse_port/final.log --drc build/rse_port/final_drc.rpt
	python3 scripts/layout_gate.py rse_top build/rse_top/final.log --drc build/rse_top/final_drc.rpt
	@echo "ci: equivalence of the routed top"
	$(MAKE) equiv-top

ci-equiv-port:
	@echo "ci: equivalence of the routed partition ($$(date -u +%T))"
	$(MAKE) equiv-port

ci-port-early:
	@echo "ci: constraints and taps on the placed partition ($$(date -u +%T))"
	signoff run signoff/rse_port.toml --early build/rse_port/place.def --out $(CI)/rse_port_early -j 3

ci-top-early:
	@echo "ci: constraints and taps on the placed top ($$(date -u +%T))"
	signoff run signoff/rse_top.toml --early build/rse_top/place.def --out $(CI)/rse_top_early -j 3

# Full sign-off
# Every level is built from its sources to GDS, the partition's run comes
# before the top's, and the project's own checks follow. One run at a time,
# since a run takes most of the memory.
SIGNOFF_OUT := build/signoff
.PHONY: signoff
signoff:
	$(MAKE) port-final port-abstract port-check top-final top-check
	signoff run signoff/rse_port.toml --out $(SIGNOFF_OUT)/rse_port -j 4
	signoff run signoff/rse_top.toml --out $(SIGNOFF_OUT)/rse_top -j 4
	$(MAKE) $(SIGNOFF_CHECKS)

# The project's own checks on the routed levels
SIGNOFF_CHECKS := scan-sim equiv reports

FORCE:
