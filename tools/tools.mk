# ==============================================================================
# tools.mk  tool commands and their make rules
# ==============================================================================
# Included by the root Makefile. Only this folder names the team's tools.

THREADS    ?= 4
ASAP7      ?= $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7)/lib/NLDM

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
SYNTH    := gatesyn
PNR      := laypnr -no_init -no_splash -threads $(THREADS)
SIM      := poppy sim
SIM_THREADS  = --threads $(1)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)
EQUIV    := eqcheck
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Timer settings that every layout and own-check session sources after the
# constraints, so that the layout tool times as sign-off does
export TIMER_SETTINGS := $(abspath tools/timer.tcl)

# Slow-corner views, in synthesis order
SLOW_LIBS := $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA, \
               $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
             $(foreach vt,SLVT RVT,$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(ASAP7_NLDM)/fakeram7_2048x39.lib $(ASAP7_NLDM)/fakeram7_256x256.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Operators that are unchanged since release 1.1 are built as its synthesis
# built them (README.rst, section Synthesis).
SYN_LIKE ?= tools/synth_choices_1_1.txt

# The options file changes only when LANES or the SDC does, so that either
# rebuilds the netlist and the reference.
SYN_OPTIONS := $(strip lanes $(LANES) sdc $(SYN_SDC) files $(RTL_FILES) $(if $(SYN_LIKE),like $(SYN_LIKE)))
$(shell mkdir -p $(SYN_DIR); echo '$(SYN_OPTIONS)' | cmp -s - $(SYN_DIR)/options \
  || echo '$(SYN_OPTIONS)' > $(SYN_DIR)/options)

$(SYN_NETLIST): $(RTL_FILES) $(SYN_DIR)/options $(SYN_SDC) $(SYN_LIKE) constraints/common.sdc \
                constraints/interfaces.sdc tools/synth.tcl scripts/ci/vt_share.py
	@mkdir -p $(SYN_DIR)
	$(SYNTH) tools/synth.tcl out $(SYN_DIR) lanes $(LANES) sdc $(SYN_SDC) threads $(THREADS) \
	  inc "$(RTL_INC)" $(if $(SYN_LIKE),like $(SYN_LIKE)) -- $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|FLOW-063" $(SYN_DIR)/synth.log | cut -c1-300
	python3 scripts/ci/vt_share.py $@ --output $(SYN_DIR)/vt.txt

# ------------------------------------------------------------------------------
# Equivalence of the flow's last netlist with the RTL
# ------------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. The scan chains are
# held in functional mode and their outputs are not compared. Where the
# reference holds an x (a read past the end of a table), any value of the
# netlist must pass there, or the proof stops without an answer.
EQUIV_DIR := $(BUILD)/equiv

$(EQUIV_DIR)/in/net.v: $(EQUIV_STAGE) scripts/ci/write_netlist.tcl scripts/ci/drop_output.py
	@mkdir -p $(EQUIV_DIR)/in
	DEF=$(EQUIV_SOURCE) OUT=$(EQUIV_DIR)/in/full.v $(PNR) -exit scripts/ci/write_netlist.tcl \
	  > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	python3 scripts/ci/drop_output.py $(EQUIV_DIR)/in/full.v $@ --top $(DESIGN) --port scan_out

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) $(SYN_DIR)/options
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) \
	  $(addprefix -I ,$(RTL_INC)) --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found \
	  -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# Job file of a proof, printed from its folder's ref.found and hints
define EQUIV_JOB
	golden_x=free; grep -qE "^(x|undriven|full_case|parallel_case) " $(1)/in/ref.found \
	  && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
endef

$(EQUIV_DIR)/job.yaml: $(SYN_NETLIST) $(EQUIV_DIR)/in/ref.v tools/tools.mk
	@mkdir -p $(EQUIV_DIR)/in
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(SYN_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call EQUIV_JOB,$(EQUIV_DIR))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	rm -f $@
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	grep -m1 "Verdict" $(EQUIV_DIR)/run.log | cut -c1-400
	touch $@

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------
# $(call NETLIST_PROOF,folder,netlist,RTL files,synthesis folder) proves the
# netlist equal to the RTL, with that synthesis run's stages as hints. It reads
# the files as they stand and has no prerequisites of its own, so that a test
# can plant a fault in the netlist first.
define NETLIST_PROOF
	rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/ci/drop_output.py $(2) $(1)/in/net.v --top $(DESIGN) --port scan_out
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) \
	  --remove-port scan_out --findings $(1)/in/ref.found \
	  -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(4)/stages $(1)/in/stages
	$(call EQUIV_JOB,$(1))
	@echo "$(EQUIV) --config job.yaml in $(1)"
	@cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -3 run.log | cut -c1-400; echo "equivalence: FAIL $(2)"; exit 1; }
	grep -m1 "Verdict" $(1)/run.log | cut -c1-400
	@echo "equivalence: PASS $(2)"
	touch $(1)/pass
endef
