# ==============================================================================
# signoff.mk  Own sign-off checks of the final layout
# ==============================================================================
# Included by the root Makefile after flow/flow.mk and tools/tools.mk, which
# give PNR_DIR, the kit's views (LIB_FILES, ADDITIONAL_LIBS, SET_RC_TCL), the
# layout tool (PNR) and the simulator (SIM).

OWN_DIR      ?= build/own
OWN_THREADS  ?= 3

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# OWN_SPEF = placement times a placed database with estimated wires, for work
# ahead of routing.
OWN_DB       ?= $(PNR_DIR)/6_final.odb
OWN_NETLIST  ?= $(PNR_DIR)/6_final.v
OWN_DEF      ?= $(PNR_DIR)/6_final.def
OWN_SPARES   ?= $(PNR_DIR)/reports/spare_inventory.txt
OWN_CHAINS   ?= $(PNR_DIR)/scan_chains.txt
OWN_SDC      ?= constraints/func.sdc
OWN_SPEF     ?= $(OWN_DIR)/douz_gme.spef
OWN_RCX      ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
OWN_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_RAMS     ?= tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x256.sv
OWN_BENCH    ?= tb/douz_gme_tb.sv

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
OWN_STAGE_SPREAD_PS ?= 130
OWN_IDLE_PCT        ?= 15
OWN_SLVT_PCT        ?= 32
OWN_LAT_ACC         ?= 17
OWN_LAT_MAX         ?= 40
OWN_RESET_CYCLES    ?= 8
OWN_SPARE_SHARE     ?= 1 3
OWN_SPARE_CFG_FLOPS ?= 4

# The whole block's idle power, RAMs included, and its full-load power are
# bounded too (release 1.1 drew 3.00 and 24.93 mW), and no RAM clock edge may
# fall in the idle window. OWN_POWER_RUN = 0 judges the activity of the last
# power run again, without simulating.
OWN_IDLE_BLOCK_MW   ?= 4.0
OWN_LOAD_BLOCK_MW   ?= 24.93
OWN_POWER_RUN       ?= 1
OWN_POWER_ARGS      ?= --block-idle-max-mw $(OWN_IDLE_BLOCK_MW) --block-load-max-mw $(OWN_LOAD_BLOCK_MW) \
                       --ram-clocks

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
# The simulator's thread option and its activity recording come from the tools
# include (SIM_THREADS, SIM_ACTIVITY). The power check fails without the latter.
OWN_ENV = OWN_DIR=$(OWN_DIR) OWN_THREADS=$(OWN_THREADS) OWN_DB=$(OWN_DB) OWN_SDC=$(OWN_SDC) \
          OWN_SPEF=$(OWN_SPEF)
OWN_SIM = $(SIM) $(call SIM_THREADS,$(OWN_THREADS))

.PHONY: own_checks own_spef own_stage_balance own_power own_slvt_share own_clock_report \
        own_scan_shift own_ram_clocks own_reset_x own_latency own_spare_reserve own_fault_inputs

# The checks run one after the other, so that the thread budget holds under -j
.NOTPARALLEL: own_checks
own_checks: own_stage_balance own_power own_slvt_share own_clock_report \
            own_scan_shift own_ram_clocks own_reset_x own_latency own_spare_reserve

# ------------------------------------------------------------------------------
# Shared views
# ------------------------------------------------------------------------------
# The layout's files are read where they lie and never remade from here, so a
# check never starts the flow. Parasitics are extracted again whenever the
# database differs from the one that the SPEF was extracted from.
own_spef:
	@mkdir -p $(OWN_DIR)
	@if [ "$(OWN_SPEF)" = "$(OWN_DIR)/douz_gme.spef" ]; then \
	  source="$(abspath $(OWN_DB)) $$(stat -c '%Y %s' $(OWN_DB) 2>/dev/null)"; \
	  if [ ! -f "$(OWN_SPEF)" ] || [ "$$source" != "$$(cat $(OWN_SPEF).source 2>/dev/null)" ]; then \
	    echo "extracting $(OWN_DB)"; rm -f $(OWN_SPEF).source; \
	    $(OWN_ENV) RCX_RULES=$(OWN_RCX) $(PNR) -exit scripts/signoff/extract.tcl \
	      > $(OWN_DIR)/extract.log 2>&1 || { tail -5 $(OWN_DIR)/extract.log; rm -f $(OWN_SPEF); \
	      echo "extraction: FAIL"; exit 1; }; \
	    echo "$$source" > $(OWN_SPEF).source; \
	  fi; \
	fi

# The kit models RVT cells only; the other flavours are renamed copies
$(OWN_DIR)/cells.v: scripts/signoff/cell_models.py
	@mkdir -p $(OWN_DIR)
	python3 scripts/signoff/cell_models.py $(OWN_CELLS) $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
own_stage_balance: own_spef
	@$(OWN_ENV) OWN_STAGE_SPREAD_PS=$(OWN_STAGE_SPREAD_PS) $(PNR) -exit scripts/signoff/stage_balance.tcl \
	  > $(OWN_DIR)/stage_balance.log 2>&1; status=$$?; \
	grep -E "^(stage|p[0-9][0-9] |stage_balance:|Error)" $(OWN_DIR)/stage_balance.log; \
	grep -q "^stage_balance: PASS" $(OWN_DIR)/stage_balance.log && exit $$status; \
	grep -q "^stage_balance: FAIL" $(OWN_DIR)/stage_balance.log || echo "stage_balance: FAIL did not run"; \
	exit 1

own_clock_report: own_spef
	@rm -f $(OWN_DIR)/clock_report.txt
	@for corner in SS TT FF; do \
	  $(OWN_ENV) OWN_CORNER=$$corner $(PNR) -exit scripts/signoff/clock_report.tcl \
	    > $(OWN_DIR)/clock_report_$$corner.log 2>&1 \
	    || { grep -E "^Error|error" $(OWN_DIR)/clock_report_$$corner.log | tail -3; \
	         echo "clock_report: FAIL at $$corner"; exit 1; }; \
	  sed -n '1,/utilization/p' $(OWN_DIR)/clock_report_$$corner.txt >> $(OWN_DIR)/clock_report.txt; \
	done
	@cat $(OWN_DIR)/clock_report.txt
	@echo "clock_report: PASS (report only) $(OWN_DIR)/clock_report.txt"

own_slvt_share:
	@mkdir -p $(OWN_DIR)
	@python3 scripts/ci/vt_share.py $(OWN_NETLIST) --exclude $(SPARE_PREFIX) --max-slvt $(OWN_SLVT_PCT) --output $(OWN_DIR)/slvt_share.txt \
	  && echo "slvt_share: PASS" || { echo "slvt_share: FAIL"; exit 1; }

own_power: own_spef $(OWN_DIR)/cells.v
	@$(OWN_ENV) python3 scripts/signoff/power.py --sim "$(OWN_SIM)" --sim-one "$(SIM) $(call SIM_THREADS,1)" \
	  --pnr "$(PNR)" --activity "$(call SIM_ACTIVITY,{saif},{scope},{from_ps},{to_ps})" \
	  --netlist $(OWN_NETLIST) --cells $(OWN_DIR)/cells.v --rams "$(OWN_RAMS)" \
	  --bench $(OWN_BENCH) --limit $(OWN_IDLE_PCT) $(OWN_POWER_ARGS) $(if $(filter 0,$(OWN_POWER_RUN)),--reuse)

own_scan_shift: $(OWN_DIR)/cells.v
	@python3 scripts/signoff/scan_shift.py --sim "$(OWN_SIM)" --netlist $(OWN_NETLIST) \
	  --chains $(OWN_CHAINS) --cells $(OWN_DIR)/cells.v --rams "$(OWN_RAMS)" --out $(OWN_DIR)

# Every RAM, gate and register clock pin, with test_mode alone (capture),
# then scan_en alone
own_ram_clocks: $(OWN_DIR)/cells.v
	@python3 scripts/signoff/ram_clocks.py --sim "$(OWN_SIM)" --netlist $(OWN_NETLIST) \
	  --cells $(OWN_DIR)/cells.v --rams "$(OWN_RAMS)" --exclude $(SPARE_PREFIX) --out $(OWN_DIR)

own_reset_x: $(OWN_DIR)/cells.v
	@python3 scripts/signoff/reset_x.py --sim "$(OWN_SIM)" --netlist $(OWN_NETLIST) \
	  --rtl "$(RTL_FILES)" --cells $(OWN_DIR)/cells.v --rams "$(OWN_RAMS)" \
	  --cycles $(OWN_RESET_CYCLES) --out $(OWN_DIR)

own_latency: $(OWN_DIR)/cells.v
	@python3 scripts/signoff/latency.py --sim "$(OWN_SIM)" --netlist $(OWN_NETLIST) \
	  --cells $(OWN_DIR)/cells.v --rams "$(OWN_RAMS)" --bench $(OWN_BENCH) --expected $(OWN_LAT_ACC) \
	  --limit $(OWN_LAT_MAX) --out $(OWN_DIR)

# Share of the standard-cell area and reach of the free spare flops
own_spare_reserve:
	@mkdir -p $(OWN_DIR)
	@python3 scripts/signoff/spare_reserve.py $(OWN_DEF) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --inventory $(OWN_SPARES) --prefix $(SPARE_PREFIX) --min-share $(word 1,$(OWN_SPARE_SHARE)) \
	  --max-share $(word 2,$(OWN_SPARE_SHARE)) --reach $(SPARE_REACH) --cells "$(SPARE_CELLS)" \
	  --flavour $(SPARE_VT) --leaf-flops clk_cfg $(OWN_SPARE_CFG_FLOPS) --output $(OWN_DIR)/spare_reserve.txt

# ------------------------------------------------------------------------------
# Broken inputs
# ------------------------------------------------------------------------------
# Doctored copies for the fault entries: chain 3 listed one flop short, and
# the netlist with every LVT cell made SLVT.
own_fault_inputs:
	@mkdir -p $(OWN_DIR)/faults
	awk '/^chain 3 / { $$4 = $$4 - 1; print; drop = 1; next } \
	     drop && /^  / { drop = 0; next } { print }' $(OWN_CHAINS) > $(OWN_DIR)/faults/scan_chains.txt
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(OWN_NETLIST) > $(OWN_DIR)/faults/netlist_slvt.v
