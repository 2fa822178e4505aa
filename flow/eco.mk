# ============================================================================
# eco.mk  Release 1.1, RAM clock gates as an ECO on the 1.0 layout
# ============================================================================
# Included by the root Makefile after flow.mk and the tools include. The
# release 1.0 RTL, bench and layout scripts stay as they are. The patches in
# eco/ are applied to a copy, which is synthesized, and a stage on the routed
# 1.0 database adds the gates.

ECO_DIR          := $(BUILD)/eco
ECO_SRC          := $(ECO_DIR)/src
ECO_SYN_DIR      := $(ECO_DIR)/syn
ECO_NETLIST      := $(ECO_SYN_DIR)/$(DESIGN).v
ECO_PNR_DIR      := $(ECO_DIR)/pnr
ECO_OWN_DIR      := $(BUILD)/own_eco
ECO_CONFIG       := signoff/$(DESIGN)_ram_gates.toml
ECO_PATCHES      := eco/ram_clock_gates_rtl.patch eco/ram_clock_gates_bench.patch
FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES    := $(addprefix $(ECO_SRC)/,$(FROZEN_RTL_FILES))
ECO_START        := $(BUILD)/pnr/6_final.odb

# The gate that takes a RAM leaf buffer's place. The strongest SLVT gate
# brings the RAM clocks 7 to 12 ps after their release 1.0 arrival at SS,
# smaller and LVT gates up to 29 ps after it (run r15).
export ECO_RAM_GATE_CELL ?= ICGx5_ASAP7_75t_SL
ECO_ROOT_GATE            := u_gate_pipe.u_icg

PATCH_APPLY = patch -d $(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet

.PHONY: eco_src eco_synth eco_netlist eco_netlist_equiv eco_netlist_proof eco_layout eco_final \
        eco_own_checks eco_gate_bench

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Each patch must apply exactly, with no fuzz, to the frozen sources.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(FROZEN_RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  $(call PATCH_APPLY,$(ECO_SRC)) < $$patch \
	    || { echo "FAIL $$patch no longer applies to the frozen sources"; exit 1; }; \
	  echo "applied $$patch"; \
	done
	touch $@

eco_src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Netlist of the patched RTL
# ----------------------------------------------------------------------------
# The synthesis rule of the tools include makes it, in a make of its own. It
# builds the operators as the release 1.0 synthesis chose them, so that the
# unchanged datapath of the two netlists stays provable against each other.
ifneq ($(SYN_DIR),$(ECO_SYN_DIR))
$(ECO_NETLIST): $(ECO_SRC)/applied $(SYN_NETLIST)
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL_FILES)" RTL_INC= \
	  SYN_LIKE=$(SYN_DIR)/choices.txt
endif

eco_synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# ECO netlist
# ----------------------------------------------------------------------------
# Release 1.0's netlist with the edit that the ECO stage makes in the routed
# database: a gate of the ECO's cell in front of each RAM, enabled by the RAM's
# chip enable, with the root gates' test enable. It is the reference of the
# ECO layout's equivalence check, and it is proved equal to the patched RTL
# with the stages of release 1.0's synthesis, gates added, as hints.
ECO_EDIT_DIR     := $(ECO_DIR)/netlist
ECO_EDIT_NETLIST := $(ECO_EDIT_DIR)/$(DESIGN).v
ECO_EQUIV_DIR    := $(ECO_DIR)/netlist_equiv
ECO_ROOT_CELL    := ICGx1_ASAP7_75t_R
ECO_RAM_COUNT    := 9

$(ECO_EDIT_NETLIST): $(SYN_NETLIST) $(FLOW_DIR)/eco_ram_gates_netlist.tcl
	@mkdir -p $(ECO_EDIT_DIR)
	ECO_NETLIST_START=$(SYN_NETLIST) ECO_NETLIST_OUT=$@ ECO_ROOT_GATE_CELL=$(ECO_ROOT_CELL) \
	  ECO_RAM_COUNT=$(ECO_RAM_COUNT) $(PNR) -exit $(FLOW_DIR)/eco_ram_gates_netlist.tcl \
	  > $(ECO_EDIT_DIR)/edit.log 2>&1 || { tail -20 $(ECO_EDIT_DIR)/edit.log; exit 1; }
	@grep "^eco_ram_gates_netlist:" $(ECO_EDIT_DIR)/edit.log

$(ECO_EQUIV_DIR)/pass: $(ECO_EDIT_NETLIST) $(ECO_SRC)/applied $(SYN_NETLIST) tools/tools.mk \
                       tools/ram_gate_hints.py
	$(call ECO_NETLIST_PROOF,$(ECO_EQUIV_DIR),$(ECO_EDIT_NETLIST),$(ECO_RTL_FILES),$(SYN_DIR))

eco_netlist: $(ECO_EDIT_NETLIST)
eco_netlist_equiv: $(ECO_EQUIV_DIR)/pass

# The same proof on the ECO netlist as it stands, so that a test can plant a
# fault in it first
eco_netlist_proof:
	@test -f $(ECO_EDIT_NETLIST) -a -f $(ECO_SRC)/applied -a -d $(SYN_DIR)/stages \
	  || { echo "equivalence: FAIL no ECO netlist, patched copy or synthesis stages"; exit 1; }
	$(call ECO_NETLIST_PROOF,$(ECO_DIR)/netlist_proof,$(ECO_EDIT_NETLIST),$(ECO_RTL_FILES),$(SYN_DIR))

# The layout rules stand only in a make whose own layout folder is release
# 1.0's, never in the makes that judge or finish the ECO's layout.
ifneq ($(PNR_DIR),$(ECO_PNR_DIR))
# ----------------------------------------------------------------------------
# Stage on the routed 1.0 database
# ----------------------------------------------------------------------------
# The patched netlist decides which gate clocks which RAM and where its
# enable comes from. The start database is named by its full path, which no
# layout rule matches, so the stage never rebuilds release 1.0 by itself.
$(ECO_PNR_DIR)/plan.tcl: $(ECO_NETLIST) $(FLOW_DIR)/eco_ram_gates_plan.py
	@mkdir -p $(ECO_PNR_DIR)
	python3 $(FLOW_DIR)/eco_ram_gates_plan.py $< --root-gate $(ECO_ROOT_GATE) --output $@

$(ECO_PNR_DIR)/7_ram_gates.odb: $(abspath $(ECO_START)) $(ECO_PNR_DIR)/plan.tcl \
                                $(FLOW_DIR)/eco_ram_gates.tcl $(FLOW_DIR)/eco.mk
	@test -f $(ECO_START) || { echo "FAIL no release 1.0 layout $(ECO_START): run make final"; exit 1; }
	mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PNR_DIR)/plan.tcl RESULTS_DIR=$(ECO_PNR_DIR) \
	  $(PNR) -exit $(FLOW_DIR)/eco_ram_gates.tcl > $(ECO_PNR_DIR)/logs/7_ram_gates.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/logs/7_ram_gates.log; exit 1; }
	@grep -E "^eco_ram_gates: .*(clock at|removed|nets)" $(ECO_PNR_DIR)/logs/7_ram_gates.log

eco_layout: $(ECO_PNR_DIR)/7_ram_gates.odb

# ----------------------------------------------------------------------------
# Final database, GDS and picture of release 1.1
# ----------------------------------------------------------------------------
# The final stage of the flow runs on the ECO's database. It lists the
# register copies again from the copy stage's report of release 1.0.
$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_DIR)/7_ram_gates.odb $(FLOW_DIR)/final.tcl
	cp $(PNR_DIR)/reports/clones.txt $(ECO_PNR_DIR)/reports/clones.txt
	cp $(PNR_DIR)/scan_chains.txt $(ECO_PNR_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory $(abspath $(ECO_PNR_DIR))/6_final.gds $(abspath $(ECO_PNR_DIR))/6_final.png \
	  PNR_DIR=$(abspath $(ECO_PNR_DIR)) FINAL_SOURCE=7_ram_gates

eco_final: $(ECO_PNR_DIR)/6_final.odb
endif

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
# The whole block's idle power, RAMs included, and its full-load power are
# held to the release 1.1 targets, and no RAM clock edge may fall in the idle
# window.
ECO_IDLE_BLOCK_MW ?= 4.0
ECO_LOAD_BLOCK_MW ?= 48.28

ECO_OWN_ARGS = PNR_DIR=$(ECO_PNR_DIR) OWN_DIR=$(ECO_OWN_DIR) RTL_FILES="$(ECO_RTL_FILES)" RTL_INC= \
               SYN_DIR=$(ECO_SYN_DIR) SYN_LIKE=$(SYN_DIR)/choices.txt \
               OWN_BENCH=$(ECO_SRC)/tb/douz_gme_tb.sv \
               OWN_POWER_ARGS="--block-idle-max-mw $(ECO_IDLE_BLOCK_MW) --block-load-max-mw $(ECO_LOAD_BLOCK_MW) --ram-clocks"

eco_own_checks: $(ECO_PNR_DIR)/6_final.odb
	$(MAKE) --no-print-directory own_checks $(ECO_OWN_ARGS)

# ----------------------------------------------------------------------------
# Gate bench on the patched RTL
# ----------------------------------------------------------------------------
# The workload run of the gate bench, which holds every RAM clock to the
# accesses of its RAM. It reads the patched copy as it stands, so a test can
# plant a fault in the copy first.
ECO_GATE_TEST ?= +test=workload

eco_gate_bench: $(OWN_DIR)/cells.v
	@test -f $(ECO_SRC)/applied || { echo "eco_gate_bench: FAIL no patched copy, run make eco_src"; exit 1; }
	@mkdir -p $(ECO_DIR)/gate_bench
	@$(SIM) $(call SIM_THREADS,$(THREADS)) --top douz_gme_tb $(ECO_RTL_FILES) tb/models/fakeram7_2048x39.sv \
	  tb/models/fakeram7_256x256.sv -v $(OWN_DIR)/cells.v $(ECO_SRC)/tb/douz_gme_tb.sv $(ECO_SRC)/tb/douz_gme_gates.sv \
	  $(ECO_GATE_TEST) > $(ECO_DIR)/gate_bench/run.log 2>&1; status=$$?; \
	grep -E "^(ERROR|root clock gate|RAM clock gate|BENCH)" $(ECO_DIR)/gate_bench/run.log | head -20; \
	if [ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' $(ECO_DIR)/gate_bench/run.log)" = 1 ]; then \
	  echo "eco_gate_bench: PASS $(ECO_GATE_TEST)"; \
	else \
	  echo "eco_gate_bench: FAIL $(ECO_GATE_TEST), see $(ECO_DIR)/gate_bench/run.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hand-off of the release
# ----------------------------------------------------------------------------
# make handoff writes the views of release 1.1 from the ECO layout, with the
# power reports from the activity of the own power check on its netlist.
HANDOFF_LAYOUT   ?= $(ECO_PNR_DIR)
HANDOFF_OWN_DIR  ?= $(ECO_OWN_DIR)
HANDOFF_NETLIST  ?= $(ECO_PNR_DIR)/6_final.v
HANDOFF_OWN_ARGS ?= $(ECO_OWN_ARGS)
