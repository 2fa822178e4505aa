# ==============================================================================
# Makefile  Douz-GME build, checks and sign-off
# ==============================================================================

DESIGN    := douz_gme
LANES     ?= 8
THREADS   ?= 4
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# RTL as the design description lists it
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INC   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
endif

# Synthesis
SYN_DIR     := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(DESIGN).v
SYN_SDC     := constraints/flow.sdc

# Layout stages up to placement
PNR_DIR ?= $(BUILD)/pnr
include flow/flow.mk

# The flow's placed design, which CI checks. The DEF is written beside the
# database by the same stage, so rules depend on the database.
PLACED_ODB   := $(PNR_DIR)/2_place.odb
PLACED_DEF   := $(PNR_DIR)/2_place.def
EQUIV_SOURCE := $(PLACED_DEF)
EQUIV_STAGE  := $(PLACED_ODB)

include tools/tools.mk
include scripts/signoff/signoff.mk
include flow/handoff.mk

.PHONY: synth check_placed equiv equiv_proof early vt ci gate_bench reset_bench smoke_bench signoff versions doc_image timer_compare

synth: $(SYN_NETLIST)

# Constraints that match nothing, unconstrained endpoints, misplaced RAMs and
# unconnected supply pins on the placed design
check_placed: $(PLACED_ODB) scripts/ci/placed_checks.tcl
	PLACED_ODB=$< $(PNR) -exit scripts/ci/placed_checks.tcl > $(PNR_DIR)/placed_checks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|placed|Error|     )" $(PNR_DIR)/placed_checks.log; exit $$status

equiv: $(EQUIV_DIR)/pass

# The same proof on the synthesized netlist as it stands, so that a test can
# plant a fault in it first
equiv_proof:
	@test -f $(SYN_NETLIST) -a -d $(SYN_DIR)/stages \
	  || { echo "equivalence: FAIL no synthesized netlist or synthesis stages"; exit 1; }
	$(call NETLIST_PROOF,$(BUILD)/equiv_proof,$(SYN_NETLIST),$(RTL_FILES),$(SYN_DIR))

# One run of the gate bench, which holds every root and RAM clock gate to its
# specification. It reads the sources as they stand.
GATE_TEST ?= +test=workload

gate_bench: $(OWN_DIR)/cells.v
	@mkdir -p $(BUILD)/gate_bench
	@$(SIM) $(call SIM_THREADS,$(THREADS)) --top douz_gme_tb $(RTL_FILES) tb/models/fakeram7_2048x39.sv \
	  tb/models/fakeram7_256x256.sv -v $(OWN_DIR)/cells.v tb/douz_gme_tb.sv tb/douz_gme_gates.sv \
	  $(GATE_TEST) > $(BUILD)/gate_bench/run.log 2>&1; status=$$?; \
	grep -E "^(ERROR|root clock gate|RAM clock gate|BENCH)" $(BUILD)/gate_bench/run.log | head -20; \
	if [ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' $(BUILD)/gate_bench/run.log)" = 1 ]; then \
	  echo "gate_bench: PASS $(GATE_TEST)"; \
	else \
	  echo "gate_bench: FAIL $(GATE_TEST), see $(BUILD)/gate_bench/run.log"; exit 1; \
	fi

# The block smoke bench: one field in the simulator and in Verilator, then
# the zoom about the frame centre through a six-pass fit in the simulator.
smoke_bench:
	SIM="$(SIM) $(call SIM_THREADS,1)" OUT=$(BUILD)/smoke bash tests/unit/control/run.sh

# The reset bench holds each reset pin's first synchroniser flop one edge
# early or late at assertion and release, and checks every port's handshakes
# against the reset of the logic behind it.
reset_bench:
	SIM="$(SIM) $(call SIM_THREADS,1)" OUT=$(BUILD)/reset bash tests/unit/reset/run.sh

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

vt: $(PLACED_ODB)
	python3 scripts/ci/vt_share.py $(PLACED_DEF) --exclude $(SPARE_PREFIX) --output $(PNR_DIR)/vt.txt

ci:
	python3 scripts/ci/run.py

# The whole layout from a clean checkout, the sign-off command on it beside
# the own checks, and the hand-off views. The target fails if any of them
# does. SIGNOFF_ARGS go to the sign-off run.
SIGNOFF_JOBS ?= 8

signoff: final
	python3 scripts/layout/bumps.py $(PNR_DIR)/6_final.def --output $(BUILD)/bumps.toml
	cmp -s $(BUILD)/bumps.toml signoff/$(DESIGN).bumps.toml \
	  || { echo "signoff/$(DESIGN).bumps.toml differs from $(BUILD)/bumps.toml"; exit 1; }
	status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & run=$$!; \
	  $(MAKE) --no-print-directory -k own_checks THREADS=3 || status=1; \
	  wait $$run || status=1; \
	  grep -E "^(FAIL|OPEN|SIGNOFF)" $(BUILD)/signoff.log || tail -5 $(BUILD)/signoff.log; \
	  $(MAKE) --no-print-directory handoff || status=1; exit $$status

versions:
	@$(TOOL_VERSIONS)

# The layout tool's setup slack of the final layout against the sign-off
# run's, on the same DEF, SPEF, views and constraints, over sign-off's 100
# worst endpoints at SS
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(DESIGN)-routed
COMPARE_DIR  := $(BUILD)/timer_compare

timer_compare:
	@mkdir -p $(COMPARE_DIR)
	@COMPARE_DEF=$(PNR_DIR)/6_final.def COMPARE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  COMPARE_SDC=constraints/func.sdc COMPARE_LIBS="$(LIB_FILES) $(ADDITIONAL_LIBS)" \
	  COMPARE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" COMPARE_SETTINGS=$(TIMER_SETTINGS) \
	  COMPARE_OUT=$(COMPARE_DIR)/layout_setup.tsv $(PNR) -exit scripts/layout/timer_compare.tcl \
	  > $(COMPARE_DIR)/layout.log 2>&1 || { tail -5 $(COMPARE_DIR)/layout.log; echo "timer_compare: FAIL"; exit 1; }
	@python3 scripts/layout/compare_slacks.py timers $(COMPARE_DIR)/layout_setup.tsv \
	  $(SIGNOFF_OUT)/timing/func/SS/sta.tsv --worst 100 --limit 10 > $(COMPARE_DIR)/setup.txt; status=$$?; \
	  tail -3 $(COMPARE_DIR)/setup.txt; exit $$status

# The README's picture of the final layout, committed; remade on request.
# The cells are drawn by density, so that the spare clusters show.
doc_image:
	python3 scripts/layout/placement_image.py $(PNR_DIR)/6_final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --prefix $(SPARE_PREFIX) --scale 2.5 --output doc/layout.png
