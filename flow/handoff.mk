# ============================================================================
# handoff.mk  Hand-off views of the final layout
# ============================================================================
# Included by the root Makefile after flow.mk, which gives the kit's files.

HANDOFF_DIR    ?= build/handoff
HANDOFF_READER ?= openroad
HANDOFF_MODES  := func shift

# The final layout is named by its full path, which no rule of the layout
# flow matches, so the hand-off never restarts the flow and stops while the
# layout is missing. Run the final stage first.
# HANDOFF_LAYOUT names the layout folder, and HANDOFF_OWN_DIR, HANDOFF_NETLIST
# and HANDOFF_OWN_ARGS the own power check whose activity the power reports
# take. The release's make include sets them to its layout.
HANDOFF_LAYOUT   ?= $(PNR_DIR)
HANDOFF_OWN_DIR  ?= $(OWN_DIR)
HANDOFF_NETLIST  ?= $(OWN_NETLIST)
HANDOFF_OWN_ARGS ?=
FINAL_LAYOUT   := $(abspath $(HANDOFF_LAYOUT))
FINAL_ODB      := $(FINAL_LAYOUT)/6_final.odb
FINAL_DEF      := $(FINAL_LAYOUT)/6_final.def
FINAL_GDS      := $(FINAL_LAYOUT)/6_final.gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The RAMs have one typical view, which serves every corner.
CORNER_LIBS = $(foreach vt,LVT RVT SLVT, \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_*.lib.gz) \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_*.lib.gz) \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_*.lib.gz) \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(ADDITIONAL_LIBS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS_ss  = $(call CORNER_LIBS,SS)
HANDOFF_LIBS_tt  = $(call CORNER_LIBS,TT)
HANDOFF_LIBS_ff  = $(call CORNER_LIBS,FF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc))
HANDOFF_REPORTS := $(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt \
                   $(HANDOFF_DIR)/$(DESIGN_NAME)_power_idle.rpt
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
                   $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
                   $(HANDOFF_DIR)/$(DESIGN_NAME).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
                                                       $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
                   $(HANDOFF_SDCS) $(HANDOFF_REPORTS) $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt

HANDOFF_RUN = mkdir -p $(HANDOFF_DIR)/logs && \
              $(1) -exit $(FLOW_DIR)/handoff.tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
              || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Inventory of the spare cells, for a later change in the metal layers
$(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt: $(FINAL_LAYOUT)/reports/spare_inventory.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The timing models take the func mode without its driving cells. The copy
# is a working file and is not handed over.
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/model_sdc/func.sdc

$(HANDOFF_MODEL_SDC): $(wildcard constraints/*.sdc)
	@mkdir -p $(dir $@)
	cp constraints/func.sdc constraints/interfaces.sdc $(dir $@)
	grep -v "^set_driving_cell" constraints/common.sdc > $(dir $@)common.sdc

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: export HANDOFF_STEP = layout
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: export HANDOFF_ODB = $(FINAL_ODB)
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(FINAL_ODB) $(FLOW_DIR)/handoff.tcl
	$(call HANDOFF_RUN,$(PNR),layout)

define HANDOFF_CORNER_RULE
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).spef: $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_STEP = corner
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_CORNER = $(1)
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_LIBS = $$(HANDOFF_LIBS_$(1))
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_ODB = $(FINAL_ODB)
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_SDC = $(HANDOFF_MODEL_SDC)
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: $(FINAL_ODB) $(HANDOFF_MODEL_SDC) $(FLOW_DIR)/handoff.tcl
	$$(call HANDOFF_RUN,$$(PNR),$(1))
	@grep -E "^handoff|^worst slack" $(HANDOFF_DIR)/logs/$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULE,$(corner))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode is written at each corner from a session that reads it as
# sign-off does, so that every port budget is a number against the reference
# register of that corner, and the files need nothing beside the views.
define HANDOFF_SDC_RULE
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_STEP = sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_MODE = $(1)
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_MODE_SDC = constraints/$(1).sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_CORNER = $(2)
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_LIBS = $$(HANDOFF_LIBS_$(2))
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: export HANDOFF_ODB = $(FINAL_ODB)
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef \
                                  $(wildcard constraints/*.sdc) $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/sdc
	$$(call HANDOFF_RUN,$$(PNR),sdc_$(1)_$(2))
	@grep "^handoff sdc" $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log

$(HANDOFF_DIR)/logs/read_$(1)_$(2).log: $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN_NAME).v \
                                        $(FLOW_DIR)/handoff.tcl
	@$$(call HANDOFF_READ_SDC,$$<,$(2),$$@.tmp) && mv $$@.tmp $$@
endef

# Reads SDC $(1) with the views of corner $(2) in a fresh session, logged to $(3)
HANDOFF_READ_SDC = HANDOFF_STEP=read_sdc HANDOFF_SDC=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" \
                   HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_READER) -no_init -no_splash -threads 1 \
                   -exit $(FLOW_DIR)/handoff.tcl > $(3) 2>&1; \
                   status=$$?; grep -E "^(handoff sdc|FAIL|     )" $(3) || tail -5 $(3); test $$status -eq 0

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call HANDOFF_SDC_RULE,$(mode),$(corner)))))
HANDOFF_SDC_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                       $(HANDOFF_DIR)/logs/read_$(mode)_$(corner).log))

# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------
# The reports take the workload's activity that the own power check records
# on the final netlist. make signoff runs that check first, so the workload is
# simulated once. Alone, make handoff runs the check where no run of the
# netlist has been made, whatever its verdict on the idle limit, and stops
# where the run gave no activity.
HANDOFF_ACTIVITY := $(HANDOFF_OWN_DIR)/power
HANDOFF_SAIFS    := $(HANDOFF_ACTIVITY)/load.saif $(HANDOFF_ACTIVITY)/idle.saif

$(HANDOFF_SAIFS) &: $(abspath $(HANDOFF_NETLIST))
	@if [ ! $(HANDOFF_ACTIVITY)/workload.log -nt $(HANDOFF_NETLIST) ]; then \
	  $(MAKE) --no-print-directory own_power $(HANDOFF_OWN_ARGS) \
	    || echo "handoff: the power check failed, its activity is used"; \
	fi
	@for saif in $(HANDOFF_SAIFS); do \
	  test $$saif -nt $(HANDOFF_NETLIST) || { echo "FAIL power: no activity of $(HANDOFF_NETLIST) in $$saif;" \
	    "see $(HANDOFF_ACTIVITY)/workload.log, or run make own_power OWN_DIR=$(HANDOFF_OWN_DIR)"; exit 1; }; \
	done

$(HANDOFF_DIR)/$(DESIGN_NAME)_power_idle.rpt: $(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_STEP = power
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_CORNER = tt
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_CONDITIONS = 0.70 V, 25 C
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_LIBS = $(HANDOFF_LIBS_tt)
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_MODE_SDC = constraints/func.sdc
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_ODB = $(FINAL_ODB)
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_ACTIVITY := $(HANDOFF_ACTIVITY)
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_SIMULATED = $(HANDOFF_NETLIST)
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_SAIF_SCOPE = douz_gme_tb/dut
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: export HANDOFF_IDLE_LIMIT = $(OWN_IDLE_PCT)
$(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN_NAME)_tt.spef \
                                                   $(HANDOFF_SAIFS) constraints/func.sdc $(FLOW_DIR)/handoff.tcl
	$(call HANDOFF_RUN,$(PNR),power)
	@grep "^handoff power" $(HANDOFF_DIR)/logs/power.log

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
# Every view must exist with content, the GDS must hold the block at the
# layout's outline, each SDC must read cleanly in a session of its own, and
# the reader must take the rest.
$(HANDOFF_DIR)/check.log: export HANDOFF_STEP = check
$(HANDOFF_DIR)/check.log: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/check.log: export HANDOFF_CORNERS := $(HANDOFF_CORNERS)
$(HANDOFF_DIR)/check.log: export HANDOFF_LIBS = $(HANDOFF_LIBS_ss)
$(HANDOFF_DIR)/check.log: export HANDOFF_REPORTS := $(HANDOFF_REPORTS)
$(HANDOFF_DIR)/check.log: $(HANDOFF_VIEWS) $(HANDOFF_SDC_READS) $(FLOW_DIR)/handoff.tcl
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "FAIL empty view $$view"; exit 1; }; done
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  box = layout.top_cell().dbbox(); print("handoff gds:", layout.top_cell().name, box.width(), "x", box.height(), "um"); \
	  sys.exit(layout.top_cell().name != sys.argv[2] or abs(box.width() - float(sys.argv[3])) > 0.01 \
	           or abs(box.height() - float(sys.argv[4])) > 0.01)' \
	  $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(DESIGN_NAME) \
	  $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(FINAL_DEF)) \
	  || { echo "FAIL gds: top cell or outline differs from the layout"; exit 1; }
	HANDOFF_PINS=$$(sed -n '/^PINS/,/^END PINS/p' $(FINAL_DEF) | grep -c "USE SIGNAL") \
	  $(HANDOFF_READER) -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_DIR)/handoff.tcl \
	  > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -E "^(handoff|PASS|FAIL)" $@.tmp
	@status=0; \
	grep -q "^PASS handoff" $@.tmp || status=1; \
	if grep -q "STA-1652" $@.tmp; then \
	  echo "FAIL spef: the reader finds no pin for $$(grep -c STA-1652 $@.tmp) or more nodes"; status=1; \
	fi; \
	if ! yosys -q -p "read_verilog $(HANDOFF_DIR)/$(DESIGN_NAME).v" > $(HANDOFF_DIR)/logs/netlist.log 2>&1; then \
	  tail -1 $(HANDOFF_DIR)/logs/netlist.log | cut -c1-300; echo "FAIL netlist: not legal Verilog"; status=1; \
	fi; \
	test $$status -eq 0
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------
# The read-back must refuse an SDC with a port that the block lacks or a
# command that the reader lacks, and a power report that is missing, lacks a
# section or holds a figure that is not a number.
HANDOFF_BROKEN := $(HANDOFF_DIR)/work/broken

$(HANDOFF_BROKEN)/rejected.txt: $(HANDOFF_DIR)/check.log
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	@{ cat $(HANDOFF_DIR)/sdc/func_tt.sdc; echo "set_input_delay 100 -clock clk_core [get_ports vec_tuser]"; } \
	  > $(HANDOFF_BROKEN)/unknown_port.sdc
	@{ cat $(HANDOFF_DIR)/sdc/func_tt.sdc; echo "set_input_budget 100 [get_ports vec_tvalid]"; } \
	  > $(HANDOFF_BROKEN)/unknown_command.sdc
	@sed '/^3\. RAMs/,/^4\. Block/{/^4\. Block/!d}' $(HANDOFF_DIR)/$(DESIGN_NAME)_power_idle.rpt \
	  > $(HANDOFF_BROKEN)/no_ram_section.rpt
	@sed 's/^\(clock network *\)[0-9.]*/\1n\/a/' $(HANDOFF_DIR)/$(DESIGN_NAME)_power_full_load.rpt \
	  > $(HANDOFF_BROKEN)/unparsed_figure.rpt
	@for sdc in unknown_port unknown_command; do \
	  ! ( $(call HANDOFF_READ_SDC,$(HANDOFF_BROKEN)/$$sdc.sdc,tt,$(HANDOFF_BROKEN)/$$sdc.log) ) \
	    && grep -q "^FAIL sdc" $(HANDOFF_BROKEN)/$$sdc.log || { echo "not rejected: $$sdc.sdc"; exit 1; }; \
	done
	@for report in no_ram_section unparsed_figure missing; do \
	  ! HANDOFF_STEP=read_power HANDOFF_REPORTS=$(HANDOFF_BROKEN)/$$report.rpt HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_READER) -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/handoff.tcl \
	    > $(HANDOFF_BROKEN)/$$report.log 2>&1 \
	    && grep "^FAIL power" $(HANDOFF_BROKEN)/$$report.log || { echo "not rejected: $$report.rpt"; exit 1; }; \
	done
	@grep -h "^FAIL" $(HANDOFF_BROKEN)/*.log > $@
	@echo "broken views rejected: $$(ls $(HANDOFF_BROKEN)/*.log | wc -l) of 5"

.PHONY: handoff handoff_broken
handoff_broken: $(HANDOFF_BROKEN)/rejected.txt

handoff: $(HANDOFF_DIR)/check.log $(HANDOFF_BROKEN)/rejected.txt
	@ls -l $(HANDOFF_VIEWS)
