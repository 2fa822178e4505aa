# ==============================================================================
# Makefile : solver unit testbench
# ==============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/solver
SEED      ?= 1
REALISTIC ?= 120
RANDOM    ?= 150
JOBS      ?= 2

RTL := $(addprefix $(ROOT)/rtl/,gme_solver_matrix.sv gme_solver_divider.sv \
         gme_solver_multiplier.sv gme_solver.sv)
BENCH := gme_solver_tb.sv
CASES := $(BUILD)/cases_$(SEED).hex
MODEL := $(BUILD)/verilator/Vgme_solver_tb

.PHONY: run lint clean

run: $(MODEL) $(CASES)
	$(MODEL) +cases=$(CASES)

lint:
	verilator --lint-only -Wall --top-module gme_solver $(RTL)

$(CASES): solver_cases.py $(ROOT)/model/gme_model.py
	@mkdir -p $(BUILD)
	python3 solver_cases.py $@ --seed $(SEED) --realistic $(REALISTIC) --random $(RANDOM)

$(MODEL): $(BENCH) $(RTL)
	@mkdir -p $(BUILD)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(JOBS) \
	  --top-module gme_solver_tb -Mdir $(BUILD)/verilator $(BENCH) $(RTL) > $(BUILD)/verilator.log

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/cases_*.hex
