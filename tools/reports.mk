# Timing and layout reports across both levels
# The router's binary runs the scripts in scripts/, one session for each
# mode and corner, so make -j can run them side by side.

PNR_TOOL ?= laypnr
REPORT_THREADS ?= 4
REPORT_DIR ?= build/reports
REPORT_PORT_NETLIST ?= build/rse_port/final.v
REPORT_PORT_SPEF ?= build/rse_port/final.spef
REPORT_TOP_NETLIST ?= build/rse_top/final.v
REPORT_TOP_SPEF ?= build/rse_top/final.spef
REPORT_PORT_ODB ?= build/rse_port/final.odb
REPORT_TOP_ODB ?= build/rse_top/final.odb
REPORT_MODES := func shift
REPORT_CORNERS := ss ff

# Run one report session
# $(call report_session,SCRIPT,LOG,EXTRA_ENV)
# The inputs are not prerequisites, so a report never starts the flow. A
# missing input fails the script instead. Progress lines are shown as they
# come, and the whole output stays in the log.
report_session = mkdir -p $(REPORT_DIR) && set -o pipefail && env \
	PLATFORM_DIR='$(PLATFORM_DIR)' REPORT_DIR='$(REPORT_DIR)' \
	PORT_NETLIST='$(REPORT_PORT_NETLIST)' PORT_SPEF='$(REPORT_PORT_SPEF)' \
	TOP_NETLIST='$(REPORT_TOP_NETLIST)' TOP_SPEF='$(REPORT_TOP_SPEF)' $(3) \
	$(PNR_TOOL) -threads $(REPORT_THREADS) -no_splash -exit $(1) 2>&1 | tee $(2) \
	| { grep --line-buffered -E '^(PASS|FAIL|NOTE|[A-Z ]+ (PASS|FAIL)|[a-z]+: )' | grep --line-buffered -v '^read ' || true; }

CLOCK_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),clock-report-$(mode)-$(corner)))
FLAT_TIMINGS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),flat-timing-$(mode)-$(corner)))
GRAY_REPORTS := $(foreach corner,$(REPORT_CORNERS),gray-report-$(corner))
LAYOUT_FIGURES := layout-figures-partition layout-figures-top

.PHONY: reports clock-report flat-timing gray-report layout-figures $(CLOCK_REPORTS) $(FLAT_TIMINGS) $(GRAY_REPORTS) $(LAYOUT_FIGURES)
reports: clock-report flat-timing gray-report layout-figures
clock-report: $(CLOCK_REPORTS)
flat-timing: $(FLAT_TIMINGS)
layout-figures: $(LAYOUT_FIGURES)

# Clock insertion delay, skew and slew
$(CLOCK_REPORTS): clock-report-%:
	@echo "report: clock trees $(subst -, ,$*)"
	@$(call report_session,scripts/clock_report.tcl,$(REPORT_DIR)/clock_$(subst -,_,$*).log,REPORT_MODE=$(word 1,$(subst -, ,$*)) REPORT_CORNER=$(word 2,$(subst -, ,$*)))

# Flat setup and hold
$(FLAT_TIMINGS): flat-timing-%:
	@echo "report: flat timing $(subst -, ,$*)"
	@$(call report_session,scripts/flat_timing.tcl,$(REPORT_DIR)/flat_$(subst -,_,$*).log,REPORT_MODE=$(word 1,$(subst -, ,$*)) REPORT_CORNER=$(word 2,$(subst -, ,$*)))

# Gray pointer buses, one table of both corners
gray-report: $(GRAY_REPORTS)
	@{ cat $(REPORT_DIR)/gray_bus_ss.csv; tail -n +2 $(REPORT_DIR)/gray_bus_ff.csv; } > $(REPORT_DIR)/gray_bus.csv
	@cat $(REPORT_DIR)/gray_bus_ss.rpt $(REPORT_DIR)/gray_bus_ff.rpt > $(REPORT_DIR)/gray_bus.rpt
	@echo "report: wrote $(REPORT_DIR)/gray_bus.csv and $(REPORT_DIR)/gray_bus.rpt"

$(GRAY_REPORTS): gray-report-%:
	@echo "report: Gray buses $*"
	@$(call report_session,scripts/gray_report.tcl,$(REPORT_DIR)/gray_bus_$*.log,REPORT_CORNER=$*)

# Cell share, utilization, channels and layers of the routed levels
layout-figures-partition:
	@echo "report: layout figures of rse_port"
	@$(call report_session,scripts/layout_figures.tcl,$(REPORT_DIR)/layout_partition.log,FIGURES_LEVEL=partition FIGURES_DESIGN=$(REPORT_PORT_ODB))

layout-figures-top:
	@echo "report: layout figures of rse_top"
	@$(call report_session,scripts/layout_figures.tcl,$(REPORT_DIR)/layout_top.log,FIGURES_LEVEL=top FIGURES_DESIGN=$(REPORT_TOP_ODB))
