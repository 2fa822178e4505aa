# ============================================================================
# flow.mk  Layout stages of douz_gme, from netlist to placement
# ============================================================================
# Included by the root Makefile, which defines PNR (the layout tool, run as
# "$(PNR) -exit SCRIPT") through the tools include.

FLOW_DIR        ?= flow
PNR_DIR         ?= build/pnr

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME      = douz_gme
export FLOW_HOME        ?= /opt/orfs/flow
export PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
export NETLIST          ?= $(or $(SYN_NETLIST),build/syn/douz_gme.v)
export SDC_FILE         ?= constraints/flow.sdc
export FLOW_DIR
export RESULTS_DIR      = $(PNR_DIR)
export NUM_CORES        ?= $(or $(THREADS),4)

export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF           = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# Slow corner only: placement is timed at SS (0.63 V, 100 C)
LIB_DIR                 = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES        = $(foreach vt,LVT RVT SLVT, \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export ADDITIONAL_LIBS  = $(LIB_DIR)/fakeram7_2048x39.lib \
                          $(LIB_DIR)/fakeram7_256x256.lib
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PLACE_SITE             = asap7sc7p5t
export CORE_UTILIZATION       = 52
export CORE_ASPECT_WIDTH      = 1.3
export CORE_MARGIN            = 2.16
export FIELD_CHANNEL          = 12.0
export WEIGHT_GAP             = 20.0
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 2.16
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE           = 25
export TAP_REACH              = 25
export PIN_WEST_SPLIT         = 0.55
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export BUMP_PITCH             = 50.0
export IR_SUPPLY_VOLTS        = 0.63
export IR_ACTIVITY            = 0.2

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS            = 16
export SCAN_EXCLUDE           = u_rst_*
export RESET_PORTS            = rst_core_n rst_cfg_n
export SCAN_EN_LEAF_CELL      = BUFx4_ASAP7_75t_L
export SCAN_EN_LEAF_FANOUT    = 24
export SCAN_EN_CELL           = BUFx8_ASAP7_75t_L
export SCAN_EN_FANOUT         = 12
export PLACE_DENSITY          = 0.62
export PLACE_SEED             = 1
export MAX_WIRE_LENGTH        = 150

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
PNR_STAGE = mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports && \
            $(PNR) -exit $(FLOW_DIR)/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
            || { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }

# Settings and constraints count for every stage, so a change to either
# restarts the flow at the floorplan. The inputs' names are recorded too, so
# that a run from another netlist never reuses these stages.
$(PNR_DIR)/inputs.txt: FORCE
	@mkdir -p $(PNR_DIR)
	@echo "$(abspath $(NETLIST)) $(abspath $(SDC_FILE))" | cmp -s - $@ \
	  || echo "$(abspath $(NETLIST)) $(abspath $(SDC_FILE))" > $@

FORCE:

$(PNR_DIR)/1_1_floorplan.odb: $(NETLIST) $(SDC_FILE) $(wildcard constraints/*.sdc) $(PNR_DIR)/inputs.txt \
                              $(FLOW_DIR)/flow.mk $(FLOW_DIR)/setup.tcl \
                              $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/channel_taps.tcl
	$(call PNR_STAGE,floorplan,1_1_floorplan)

$(PNR_DIR)/1_2_pdn.odb: $(PNR_DIR)/1_1_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call PNR_STAGE,pdn,1_2_pdn)

$(PNR_DIR)/1_3_scan.odb: $(PNR_DIR)/1_2_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$(call PNR_STAGE,scan_swap,1_3_scan)

$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/1_3_scan.odb $(FLOW_DIR)/global_place.tcl
	$(call PNR_STAGE,global_place,2_1_global)

$(PNR_DIR)/2_2_stitch.odb: $(PNR_DIR)/2_1_global.odb $(FLOW_DIR)/scan_stitch.tcl
	$(call PNR_STAGE,scan_stitch,2_2_stitch)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_2_stitch.odb $(FLOW_DIR)/detail_place.tcl
	$(call PNR_STAGE,detail_place,2_3_detail)

# Placed timing in the functional mode, scan controls held
REPORT_SDC ?= constraints/func.sdc

$(PNR_DIR)/reports/2_place_timing.rpt: export SDC_FILE = $(REPORT_SDC)
$(PNR_DIR)/reports/2_place_timing.rpt: export REPORT_STAGE = 2_place
$(PNR_DIR)/reports/2_place_timing.rpt: $(PNR_DIR)/2_place.odb $(REPORT_SDC) $(FLOW_DIR)/report_timing.tcl
	$(call PNR_STAGE,report_timing,2_place_timing)
	grep -E "^(wns|tns)" $@

.PHONY: floorplan scan global_place place check_layout check_layout_broken layout_image ir_estimate
floorplan: $(PNR_DIR)/1_2_pdn.odb
scan: $(PNR_DIR)/1_3_scan.odb
global_place: $(PNR_DIR)/2_2_stitch.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/reports/2_place_timing.rpt

# ----------------------------------------------------------------------------
# Layout checks and picture
# ----------------------------------------------------------------------------
check_layout: $(PNR_DIR)/2_place.odb check_layout_broken
	python3 scripts/layout/check_floorplan.py $(PNR_DIR)/2_place.def \
	  --flow $(FLOW_DIR)/flow.mk --chains $(PNR_DIR)/scan_chains.txt

# The checker must reject a layout that breaks the rules, and name each rule
check_layout_broken:
	@mkdir -p $(PNR_DIR)
	@python3 scripts/layout/check_floorplan.py tests/cases/layout/broken_floorplan.def \
	  --flow $(FLOW_DIR)/flow.mk > $(PNR_DIR)/check_broken.txt; test $$? -eq 1
	@for rule in utilization macros keep-outs pins "scan chains"; do \
	  grep -q "^FAIL $$rule" $(PNR_DIR)/check_broken.txt || { echo "not rejected: $$rule"; exit 1; }; \
	done
	@echo "broken layout rejected: $$(grep -c ^FAIL $(PNR_DIR)/check_broken.txt) rules failed"

layout_image: $(PNR_DIR)/2_place.odb
	DEF_FILE=$(PNR_DIR)/2_place.def IMAGE_FILE=$(abspath $(PNR_DIR))/2_place.png \
	  IMAGE_SUPPLY=0 IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(NUM_CORES) -exit scripts/layout/layout_image.tcl \
	  > $(PNR_DIR)/logs/layout_image.log 2>&1

# Static drop at the slow corner with a flat activity, fed at the bumps
ir_estimate: $(PNR_DIR)/2_place.odb
	IR_DB=$(PNR_DIR)/2_place.odb $(PNR) -exit scripts/layout/ir_estimate.tcl \
	  > $(PNR_DIR)/logs/ir_estimate.log 2>&1 || { tail -20 $(PNR_DIR)/logs/ir_estimate.log; exit 1; }
	grep -E "ir_estimate|Worstcase IR|Average IR|Percentage" $(PNR_DIR)/logs/ir_estimate.log
