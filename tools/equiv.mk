# Equivalence of the last netlist with the RTL

.PHONY: equiv equiv-port equiv-top

# Tools and libraries of the flow
# The reference is written by synthesis and the netlist by the router, as in
# tools/flow.mk, and the cells are those of the synthesis settings there.
EQUIV_TOOL := eqcheck
EQUIV_REF_TOOL = $(SYNTH_TOOL)
EQUIV_PNR_TOOL = $(PNR_TOOL)
EQUIV_THREADS = $(FLOW_THREADS)
EQUIV_PLATFORM = $(PLATFORM_DIR)
EQUIV_VT = $(SYNTH_VT)

# Open items
# A proof that fails or ends with no answer fails the target, unless the
# pending list names it (equiv/TOP), in which case the miss is printed and
# the target passes, as sign-off does with its own listed items.
EQUIV_PENDING := $(abspath signoff/pending)

# The proof may take this many seconds of wall time, and a stuck run is
# killed five minutes after that. Either way the target fails.
EQUIV_WALL ?= 1200

# Let an x of the RTL take any value
# The reference holds x where a read can pass the end of an array and where
# the RTL leaves a value open, and a netlist may give anything there.
EQUIV_GOLDEN_X ?= dont_care

EQUIV_RTL := $(sort $(wildcard rtl/*.v))
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,

# Routed database of each level
EQUIV_DB_port ?= build/rse_port/final.odb
EQUIV_DB_top ?= build/rse_top/final.odb

# Synthesis stages of each level
# The RTL leaves values open (x, and a read past the end of an array), and
# the checker finds what the netlist took there only through the stages that
# synthesis writes. Without them the placed port ends with no answer.
EQUIV_STAGES_port ?= build/rse_port/synth/stages
EQUIV_STAGES_top ?= build/rse_top/synth/stages

# Clocks of each level
EQUIV_CLOCKS_port := core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk scan_clk
EQUIV_CLOCKS_top := core_clk scan_clk \
	$(foreach port,0 1 2 3,$(foreach lane,0 1 2 3,p$(port)_rx_clk_$(lane)) p$(port)_tx_clk)

# Libraries of the netlist, slow corner
EQUIV_CELL_LIBS = $(foreach vt,$(EQUIV_VT),$(foreach group, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
	$(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
EQUIV_SRAM_LIB = $(EQUIV_PLATFORM)/lib/NLDM/fakeram_256x128.lib

# Black boxes of each level
# The top is proved with the partition as a box, because the partition has a
# proof of its own. The SRAMs are compared at their pins at the top.
EQUIV_LIBS_port = $(EQUIV_CELL_LIBS)
EQUIV_LIBS_top = $(EQUIV_CELL_LIBS) $(EQUIV_SRAM_LIB)
EQUIV_BOXES_port :=
EQUIV_BOXES_top := rse_port

# Prove one level
# $(call equiv_level,LEVEL,TOP)
define equiv_level
EQUIV_DIR_$(1) := build/$(2)/equiv

$$(EQUIV_DIR_$(1))/in/ref.v: $(EQUIV_RTL) tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "equiv: $(2) reference from the RTL"
	@$(EQUIV_REF_TOOL) ref --top $(2) --threads $(EQUIV_THREADS) \
		$$(addprefix --lib ,$$(EQUIV_LIBS_$(1))) $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) \
		--remove-port scan_out --findings $$(EQUIV_DIR_$(1))/in/ref.findings \
		-o $$@ $(EQUIV_RTL) > $$(EQUIV_DIR_$(1))/ref.log 2>&1 \
		|| { tail -20 $$(EQUIV_DIR_$(1))/ref.log; exit 1; }
	@grep -E '^x ' $$(EQUIV_DIR_$(1))/in/ref.findings | sed 's/^/equiv: $(2) reference finding: /' || true

$$(EQUIV_DIR_$(1))/in/net.v: $$(EQUIV_DB_$(1)) tools/equiv_netlist.tcl
	@mkdir -p $$(@D)
	@echo "equiv: $(2) netlist from $$<"
	@env EQUIV_DESIGN='$$<' EQUIV_NETLIST='$$@' \
		$(EQUIV_PNR_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit -log $$(EQUIV_DIR_$(1))/netlist.log \
		tools/equiv_netlist.tcl > /dev/null 2>&1 \
		&& grep -E '^equiv: ' $$(EQUIV_DIR_$(1))/netlist.log \
		|| { grep -E '^(Error|\[ERROR)' $$(EQUIV_DIR_$(1))/netlist.log | tail -20; exit 1; }

# The stages name a boxed module (the partition, at the top) without
# defining it, and the checker then reads none of them: each stage gets the
# declarations of the boxes that came with the reference.
$$(EQUIV_DIR_$(1))/in/stages/ladder.txt: $$(EQUIV_DB_$(1)) $$(EQUIV_DIR_$(1))/in/ref.v
	@test -f $$(EQUIV_STAGES_$(1))/ladder.txt \
		|| { echo "equiv: $(2) has no synthesis stages in $$(EQUIV_STAGES_$(1))"; exit 1; }
	@rm -rf $$(@D) && mkdir -p $$(@D) && cp -r $$(EQUIV_STAGES_$(1))/. $$(@D)/
	@if [ -n "$$(EQUIV_BOXES_$(1))" ]; then \
		test -s $$(EQUIV_DIR_$(1))/in/ref.v.boxes \
			|| { echo "equiv: $(2) reference has no box declarations"; exit 1; }; \
		for stage in $$(@D)/*.v; do cat $$(EQUIV_DIR_$(1))/in/ref.v.boxes >> $$$$stage; done; \
	fi

$$(EQUIV_DIR_$(1))/job.yaml: tools/equiv.yaml.in tools/equiv.mk FORCE
	@mkdir -p $$(@D)
	@sed -e 's|@TOP@|$(2)|' \
		-e "s|@LIBS@|$$(subst $$(EQUIV_SPACE),$$(EQUIV_COMMA) ,$$(foreach lib,$$(EQUIV_LIBS_$(1)),'$$(lib)'))|" \
		-e 's|@CLOCKS@|$$(subst $$(EQUIV_SPACE),$$(EQUIV_COMMA) ,$$(EQUIV_CLOCKS_$(1)))|' \
		-e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
		$$< > $$@

# Run the proof in the resolved folder
# The checker refuses a path through a symbolic link (build/ is one) and
# inputs in its own folder, so it runs in the real folder with the inputs
# one below. Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a
# refused input or a tool fault.
equiv-$(1): $$(EQUIV_DIR_$(1))/in/ref.v $$(EQUIV_DIR_$(1))/in/net.v $$(EQUIV_DIR_$(1))/in/stages/ladder.txt \
		$$(EQUIV_DIR_$(1))/job.yaml
	@echo "equiv: $(2) proof, at most $(EQUIV_WALL) s"
	@cd -P $$(EQUIV_DIR_$(1)) || exit 1; \
		rm -f report.json eqcheck.log run.log; \
		start=$$$$(date +%s); \
		timeout $$$$(( $(EQUIV_WALL) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
		status=$$$$?; \
		grep -E 'Verdict|Found difference' run.log | sed 's/^.*\] //' | head -5; \
		echo "equiv: $(2) exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, log in $$$$(pwd)/run.log"; \
		if [ $$$$status -ne 0 ]; then \
			echo "equiv: $(2) FAIL"; \
			row=$$$$(grep -E '^equiv/$(2) ' $(EQUIV_PENDING) | cut -c1-120); \
			if [ -n "$$$$row" ]; then echo "equiv: $(2) listed open: $$$$row"; exit 0; fi; \
			exit 1; \
		fi; \
		echo "equiv: $(2) PASS"
endef

$(eval $(call equiv_level,port,rse_port))
$(eval $(call equiv_level,top,rse_top))

equiv: equiv-port equiv-top
