# Simulator commands for the testbenches

SIM_BUILD ?= build/sim
SIM_TOP := rse_top_tb
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_PERIOD := +period_ns=0.709
SIM_RUNS := workload hops resets skew errors backpressure config numerics xcheck ring link sequence
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Cell models for the cells that the RTL instantiates, read in place
SIM_CELL_MODELS := \
  $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(SIM_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SIM_SOURCES := $(sort $(wildcard rtl/*.v)) tb/fakeram_256x128.v $(SIM_CELL_MODELS) tb/rse_top_tb.sv
SIM_HEADERS := $(wildcard tb/*.svh)

.PHONY: sim sim-verilator sim-poppy sim-xcheck sim-port-verilator sim-port-poppy sim-random

sim: sim-verilator sim-poppy sim-port-verilator sim-port-poppy sim-random

# Run each test of a Verilator build and print its result and time
# $(call verilator_runs,BINARY,LOG_FOLDER,RUNS)
verilator_runs = \
	failed=""; \
	for run in $(3); do \
	  start=$$(date +%s%N); \
	  $(1) +test=$$run $(SIM_PERIOD) > $(2)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -1); \
	  echo "verilator $$run: $${result:-no result} ($$milliseconds ms)"; \
	  grep '^FIGURE' $(2)/$$run.log | sed 's/^/  /'; \
	  if ! grep -q "^BENCH PASS" $(2)/$$run.log || grep -q "BENCH FAIL\|%Error" $(2)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Compile and run each test in Poppy, four-state
# $(call poppy_runs,FILE_LIST,TOP,LOG_FOLDER,RUNS)
poppy_runs = \
	failed=""; \
	for run in $(4); do \
	  poppy sim -f $(1) -nospecify --timescale 1ns/1ps --top $(2) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(3)/cache \
	    +test=$$run $(SIM_PERIOD) > $(3)/$$run.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(3)/$$run.log | tail -1); \
	  echo "poppy $$run: $${result:-no result} (exit $$status)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(3)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

$(SIM_BUILD)/files.f: $(SIM_SOURCES) $(SIM_HEADERS)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' -Itb $(SIM_SOURCES) > $@

# Verilator: one build, then every run
$(SIM_BUILD)/verilator/$(SIM_TOP): $(SIM_SOURCES) $(SIM_HEADERS)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) -Itb -Mdir $(SIM_BUILD)/verilator -o $(SIM_TOP) $(SIM_SOURCES) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -40 $(SIM_BUILD)/verilator/build.log; exit 1)

sim-verilator: $(SIM_BUILD)/verilator/$(SIM_TOP)
	@$(call verilator_runs,$(SIM_BUILD)/verilator/$(SIM_TOP),$(SIM_BUILD)/verilator,$(SIM_RUNS))

sim-poppy: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@$(call poppy_runs,$(SIM_BUILD)/files.f,$(SIM_TOP),$(SIM_BUILD)/poppy,$(SIM_RUNS))

# Partition bench: rse_port alone, for the configuration bus and the sequence check at its own pins
SIM_PORT_BUILD := $(SIM_BUILD)/port
SIM_PORT_TOP := rse_port_tb
SIM_PORT_RUNS := descriptors counters sequence restart
SIM_PORT_RTL := $(filter-out rtl/rse_top.v rtl/rse_buffer.v rtl/rse_sram.v rtl/rse_pipe.v rtl/rse_reset_sync.v,$(sort $(wildcard rtl/*.v)))
SIM_PORT_SOURCES := $(SIM_PORT_RTL) $(SIM_CELL_MODELS) tb/rse_port_tb.sv

$(SIM_PORT_BUILD)/files.f: $(SIM_PORT_SOURCES) $(SIM_HEADERS)
	mkdir -p $(SIM_PORT_BUILD)
	printf '%s\n' -Itb $(SIM_PORT_SOURCES) > $@

$(SIM_PORT_BUILD)/verilator/$(SIM_PORT_TOP): $(SIM_PORT_SOURCES) $(SIM_HEADERS)
	mkdir -p $(SIM_PORT_BUILD)/verilator
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_PORT_TOP) -Itb -Mdir $(SIM_PORT_BUILD)/verilator -o $(SIM_PORT_TOP) $(SIM_PORT_SOURCES) \
	  > $(SIM_PORT_BUILD)/verilator/build.log 2>&1 || (tail -40 $(SIM_PORT_BUILD)/verilator/build.log; exit 1)

sim-port-verilator: $(SIM_PORT_BUILD)/verilator/$(SIM_PORT_TOP)
	@$(call verilator_runs,$(SIM_PORT_BUILD)/verilator/$(SIM_PORT_TOP),$(SIM_PORT_BUILD)/verilator,$(SIM_PORT_RUNS))

sim-port-poppy: $(SIM_PORT_BUILD)/files.f
	@mkdir -p $(SIM_PORT_BUILD)/poppy
	@$(call poppy_runs,$(SIM_PORT_BUILD)/files.f,$(SIM_PORT_TOP),$(SIM_PORT_BUILD)/poppy,$(SIM_PORT_RUNS))

sim-xcheck: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	poppy sim -f $(SIM_BUILD)/files.f -nospecify --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache \
	  +test=xcheck $(SIM_PERIOD) > $(SIM_BUILD)/poppy/xcheck.log 2>&1; \
	status=$$?; tail -5 $(SIM_BUILD)/poppy/xcheck.log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(SIM_BUILD)/poppy/xcheck.log

# Top bench from random start states
# Every register and memory of rse_top starts from random values (seeds
# SIM_RANDOM_SEEDS), as sign-off's gatesim check starts the netlists; the
# RTL's assertions must hold from there. SIM_RANDOM_FILES names another file
# list, such as one with a changed copy of a module, to see the check fail.
SIM_RANDOM_SEEDS ?= 1 2 3
SIM_RANDOM_FILES ?= $(SIM_BUILD)/files.f
SIM_RANDOM_BUILD ?= $(SIM_BUILD)/random

.PHONY: sim-random
sim-random: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_RANDOM_BUILD)
	@failed=""; \
	for seed in $(SIM_RANDOM_SEEDS); do \
	  for run in $(SIM_RUNS); do \
	    log=$(SIM_RANDOM_BUILD)/$$run.seed$$seed.log; \
	    poppy sim -f $(SIM_RANDOM_FILES) -nospecify --timescale 1ns/1ps --top $(SIM_TOP) --seed $$seed \
	      --two-state=random:$$seed --two-state-module rse_top \
	      --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_RANDOM_BUILD)/cache \
	      +test=$$run $(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q '^ERROR' $$log; then \
	      echo "random start $$seed, $$run: FAIL (exit $$status; $$(grep -m1 -A1 '^ERROR' $$log | tr -s ' \n' ' '))"; \
	      failed="$$failed $$run/$$seed"; \
	    else \
	      echo "random start $$seed, $$run: BENCH PASS"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Scan shift simulation of each level
# The netlists default to the routed ones. For a placed level, name
# $(SCAN_BUILD)/rse_port_place.v and $(SCAN_BUILD)/rse_top_place.v, which are
# written from the placed databases.
SCAN_BUILD ?= build/scansim
SCAN_NETLIST_port ?= build/rse_port/final.v
SCAN_NETLIST_top ?= build/rse_top/final.v
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH := tb/scan_shift_tb.sv
SCAN_MACROS := tb/fakeram_256x128.v
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_POSITION ?= 300

.PHONY: scan-sim scan-sim-port scan-sim-top scan-sim-bad scan-force

scan-sim: scan-sim-port scan-sim-top

# Write a placed netlist from the database as it stands
# The database is not a prerequisite, so that this never starts the flow.
$(SCAN_BUILD)/%_place.v: scan-force
	@mkdir -p $(SCAN_BUILD)
	@test -f build/$*/place.odb || { echo "FAIL scan: build/$*/place.odb is missing"; exit 1; }
	@echo "scan: writing $@ from build/$*/place.odb"
	@env NETLIST_DB=build/$*/place.odb NETLIST_OUT=$@ $(PNR_TOOL) -threads 1 -no_splash -exit -log $@.log \
	  scripts/write_netlist.tcl > /dev/null 2>&1 || { tail -5 $@.log; echo "FAIL scan: no netlist $@"; exit 1; }

scan-force:

# Trace the chains, then shift every chain in the simulator
# $(call scan_run,NAME,TRACE_ARGUMENTS)
# The simulation runs even where the trace failed, for the chains that did
# trace, and the target then fails on the trace.
scan_run = \
	dir=$(SCAN_BUILD)/$(1); rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	python3 scripts/scan_chains.py trace --models $(SCAN_CELLS) --bench $(SCAN_BENCH) --out $$dir $(2) \
	  2>&1 | tee $$dir/trace.log; \
	trace_status=$${PIPESTATUS[0]}; \
	if [ ! -f $$dir/files.f ]; then echo "FAIL $(1): the trace wrote no testbench"; exit 1; fi; \
	echo "scan: $(1): simulating ($$(( $$(date +%s) - start )) s so far)"; \
	poppy sim -f $$dir/files.f -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $$dir/cache 2>&1 \
	  | tee $$dir/sim.log | grep --line-buffered -E '^(scan|pass|FAIL|SCAN)'; \
	sim_status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$sim_status -ne 0 ] || ! grep -q '^SCAN PASS' $$dir/sim.log || grep -q '^FAIL' $$dir/sim.log; then \
	  [ $$sim_status -eq 0 ] || echo "simulator exit $$sim_status"; \
	  echo "FAIL $(1): scan shift simulation ($$seconds s)"; exit 1; \
	fi; \
	if [ $$trace_status -ne 0 ]; then echo "FAIL $(1): scan trace ($$seconds s)"; exit 1; fi; \
	echo "PASS $(1): scan shift simulation ($$seconds s)"

scan-sim-port: $(filter $(SCAN_BUILD)/%,$(SCAN_NETLIST_port))
	@$(call scan_run,port,--level port --port $(SCAN_NETLIST_port))

scan-sim-top: $(filter $(SCAN_BUILD)/%,$(SCAN_NETLIST_port) $(SCAN_NETLIST_top))
	@$(call scan_run,top,--level top --port $(SCAN_NETLIST_port) --top $(SCAN_NETLIST_top) \
	  $(addprefix --macro ,$(SCAN_MACROS)))

# Broken chain, which both checks must catch
# One scan input of a copy of the partition's netlist is moved to the net two
# flops back. The trace of the copy must fail on that chain, and the copy,
# simulated against the chains of the good netlist, must fail on that chain
# alone.
scan-sim-bad: $(filter $(SCAN_BUILD)/%,$(SCAN_NETLIST_port))
	@dir=$(SCAN_BUILD)/bad; rm -rf $$dir; mkdir -p $$dir; broken=$$dir/rse_port_broken.v; \
	python3 scripts/scan_chains.py break --netlist $(SCAN_NETLIST_port) --models $(SCAN_CELLS) \
	  --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) --out $$broken || exit 1; \
	echo "scan: bad: tracing the broken netlist"; \
	python3 scripts/scan_chains.py trace --level port --port $$broken --models $(SCAN_CELLS) \
	  --bench $(SCAN_BENCH) --out $$dir/trace > $$dir/trace.log 2>&1; \
	trace_status=$$?; \
	grep '^FAIL' $$dir/trace.log; \
	if [ $$trace_status -eq 0 ] || ! grep -q '^FAIL rse_port chain $(SCAN_BAD_CHAIN):' $$dir/trace.log; then \
	  echo "FAIL bad: the trace did not report chain $(SCAN_BAD_CHAIN) broken"; exit 1; fi; \
	echo "scan: bad: simulating the broken netlist against the good chains"; \
	( $(call scan_run,bad/sim,--level port --port $(SCAN_NETLIST_port) --simulate $$broken) ) > $$dir/sim_run.log 2>&1; \
	sim_status=$$?; \
	grep -E '^(FAIL|SCAN)' $$dir/sim/sim.log; \
	others=$$(grep -E '^FAIL chain' $$dir/sim/sim.log | grep -v '^FAIL chain $(SCAN_BAD_CHAIN):'); \
	if [ $$sim_status -eq 0 ] || ! grep -q '^FAIL chain $(SCAN_BAD_CHAIN):' $$dir/sim/sim.log \
	  || ! grep -q '^SCAN FAIL' $$dir/sim/sim.log || [ -n "$$others" ]; then \
	  echo "FAIL bad: the simulation did not report chain $(SCAN_BAD_CHAIN) alone"; exit 1; fi; \
	echo "PASS bad: the broken chain $(SCAN_BAD_CHAIN) failed the trace and the simulation"
