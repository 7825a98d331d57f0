# Synthesis and place-and-route tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

# Synthesis settings
# LVT and RVT only. SLVT can be added (LVT RVT SLVT) where timing needs it,
# up to 25% of the cells.
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= medium

# Versions, which enter every stage's stamp
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version)

# Synthesize one level
# $(call synthesize,TOP,NETLIST,REPORT_DIR,SDC,RTL,BLACKBOXES,MACRO_LIBS,KEPT_MODULES)
synthesize = mkdir -p $(3) && env \
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_REPORTS='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_RTL='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_MACRO_LIBS='$(7)' SYNTH_KEEP_MODULES='$(8)' \
	SYNTH_LIB_DIR='$(PLATFORM_DIR)/lib/NLDM' SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_THREADS='$(FLOW_THREADS)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	$(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 \
	&& { grep -E 'FLOW-040' $(3)/synth.log || true; } \
	|| { tail -20 $(3)/synth.log; exit 1; }

# Run one place-and-route script
# The layout scripts keep to OpenROAD's commands, and source the router's own
# commands from tools/pnr_hooks.tcl, which is an input of every stage.
# $(call pnr_script,SCRIPT,BUILD_DIR,LOG,EXTRA_ENV[,THREADS])
pnr_script = env PLATFORM_DIR='$(PLATFORM_DIR)' BUILD_DIR='$(2)' CONSTRAINTS_DIR=constraints PNR_HOOKS=tools/pnr_hooks.tcl $(4) \
	$(PNR_TOOL) -threads $(or $(5),$(FLOW_THREADS)) -no_splash -exit -log $(3) $(1) > /dev/null 2>&1 \
	&& { grep -a -E '^[a-z_]+: ' $(3) || true; } \
	|| { grep -a -E '^(Error|\[ERROR)' $(3) | tail -20; tail -5 $(3); exit 1; }
