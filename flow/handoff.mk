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
FINAL_LAYOUT   := $(abspath $(PNR_DIR))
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
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
                 $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
                 $(HANDOFF_DIR)/$(DESIGN_NAME).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
                                                     $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
                 $(HANDOFF_DIR)/sdc/func.sdc

HANDOFF_RUN = mkdir -p $(HANDOFF_DIR)/logs && \
              $(1) -exit $(FLOW_DIR)/handoff.tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
              || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Signed-off modes and the files that they source
$(HANDOFF_DIR)/sdc/func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_DIR)/sdc
	cp $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) \
	  constraints/common.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl $(HANDOFF_DIR)/sdc/

# The timing models take the func mode without its driving cells
$(HANDOFF_DIR)/model_sdc/func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_DIR)/model_sdc
	cp constraints/func.sdc constraints/interfaces.sdc $(HANDOFF_DIR)/model_sdc/
	grep -v "^set_driving_cell" constraints/common.sdc > $(HANDOFF_DIR)/model_sdc/common.sdc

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
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export HANDOFF_SDC = $(HANDOFF_DIR)/model_sdc/func.sdc
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: $(FINAL_ODB) $(HANDOFF_DIR)/model_sdc/func.sdc $(FLOW_DIR)/handoff.tcl
	$$(call HANDOFF_RUN,$$(PNR),$(1))
	@grep -E "^handoff|^worst slack" $(HANDOFF_DIR)/logs/$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULE,$(corner))))

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
# Every view must exist with content, the GDS must hold the block at the
# layout's outline, and the reader must take the rest.
$(HANDOFF_DIR)/check.log: export HANDOFF_STEP = check
$(HANDOFF_DIR)/check.log: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/check.log: export HANDOFF_CORNERS := $(HANDOFF_CORNERS)
$(HANDOFF_DIR)/check.log: export HANDOFF_MODES := $(HANDOFF_MODES)
$(HANDOFF_DIR)/check.log: export HANDOFF_LIBS = $(HANDOFF_LIBS_ss)
$(HANDOFF_DIR)/check.log: $(HANDOFF_VIEWS) $(FLOW_DIR)/handoff.tcl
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

.PHONY: handoff
handoff: $(HANDOFF_DIR)/check.log
	@ls -l $(HANDOFF_VIEWS)
