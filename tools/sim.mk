# Simulator commands for the top-level testbench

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

SIM_SOURCES := $(sort $(wildcard rtl/*.v)) tb/fakeram_256x128.v $(SIM_CELL_MODELS) \
  $(sort $(wildcard tb/*.sv))
SIM_HEADERS := $(wildcard tb/*.svh)

.PHONY: sim sim-verilator sim-poppy sim-xcheck

sim: sim-verilator sim-poppy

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
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM_BUILD)/verilator/$(SIM_TOP) +test=$$run $(SIM_PERIOD) > $(SIM_BUILD)/verilator/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/verilator/$$run.log | tail -1); \
	  echo "verilator $$run: $${result:-no result} ($$milliseconds ms)"; \
	  grep '^FIGURE' $(SIM_BUILD)/verilator/$$run.log | sed 's/^/  /'; \
	  if ! grep -q "^BENCH PASS" $(SIM_BUILD)/verilator/$$run.log || grep -q "BENCH FAIL\|%Error" $(SIM_BUILD)/verilator/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Poppy: four-state, compiled and run at once for each run
sim-poppy: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  poppy sim -f $(SIM_BUILD)/files.f -nospecify --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache \
	    +test=$$run $(SIM_PERIOD) > $(SIM_BUILD)/poppy/$$run.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/poppy/$$run.log | tail -1); \
	  echo "poppy $$run: $${result:-no result} (exit $$status)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SIM_BUILD)/poppy/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

sim-xcheck: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	poppy sim -f $(SIM_BUILD)/files.f -nospecify --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache \
	  +test=xcheck $(SIM_PERIOD) > $(SIM_BUILD)/poppy/xcheck.log 2>&1; \
	status=$$?; tail -5 $(SIM_BUILD)/poppy/xcheck.log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(SIM_BUILD)/poppy/xcheck.log
