# Simulator of the own gate-level checks

SIM_EXE := /usr/local/bin/poppy

# scripts/gate_sim.py fills in {files} and {top}. The cell models run without their specify
# blocks, so the netlist runs in zero delay from X.
SIM_COMMAND := $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --seed 1 -f {files} --top {top}

# Testbench runs in the simulator, with the kit's models of the cells that the RTL instantiates.
# The sign-off command runs the same plusargs in Verilator.
KIT_CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101, \
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# Every run of the bench at the core_clk period of the grade's design file. The simulator may
# print a summary of its warnings after the bench's verdict, so the verdict is sought in the
# whole log.
bench-sim:
	@mkdir -p build/bench
	@echo "bench-sim: core_clk $(BENCH_PERIOD) ns from $(DESIGN_JSON)"
	@status=0; for test in $(BENCH_TESTS); do \
	  $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --seed 1 --top alfreton_cte_tb \
	    $(KIT_CELL_MODELS) $(BENCH_FILES) +test=$$test +period_ns=$(BENCH_PERIOD) > build/bench/$$test.log 2>&1 \
	  && grep -qx 'BENCH PASS' build/bench/$$test.log && ! grep -q 'BENCH FAIL' build/bench/$$test.log \
	  && echo "PASS $$test" || { echo "FAIL $$test"; status=1; }; \
	done; exit $$status

# $(call SIM_THREADS_OPTION,N): caps the simulator's own threads, building included, at N for
# runs that share a thread budget
SIM_THREADS_OPTION = --threads $(1) --build-threads $(1)
