# ============================================================================
# flow.mk  Layout stages of douz_gme, from netlist to GDS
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

# Fast corner (0.77 V, 0 C) for hold from the clock tree on. The RAMs have one
# view, which serves both corners.
export FAST_LIB_FILES   = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT, \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_*.lib.gz) \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_*.lib.gz) \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_*.lib.gz) \
                            $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_*.lib.gz) \
                            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib))
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline frozen with the RTL: 311.472 x 240.570 um of core (0.054 um
# sites, 0.27 um rows), derived in the specification's Outline section. The
# floorplan stops when a netlist fills more than CORE_UTILIZATION of it.
export PLACE_SITE             = asap7sc7p5t
export CORE_SITES             = 5768
export CORE_ROWS              = 891
export CORE_UTILIZATION       = 52
export CORE_MARGIN            = 2.16
export FIELD_CHANNEL          = 12.0
export RAM_PAIR_GAP           = 0.216
export CHANNEL_MOUTH_MARGIN   = 4.0
export CHANNEL_MOUTH_DEPTH    = 10.0
export CHANNEL_MOUTH_DENSITY  = 50
export WEIGHT_GAP             = 20.0
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 2.16
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE           = 25
export TAP_REACH              = 25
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
export PLACE_DENSITY          = 0.55
export PLACE_SEED             = 1
export MAX_WIRE_LENGTH        = 150

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of LVT cells on a checkerboard lattice of SPARE_PITCH (um), which
# leaves every row site within SPARE_REACH (um) of a spare flop after
# legalization (specification section Spare cells). SPARE_CELLS gives each
# cluster's cells and counts, ties aside.
export SPARE_PREFIX           = spare_
export SPARE_PITCH            = 26
export SPARE_REACH            = 30
export SPARE_VT               = L
export SPARE_TIE_LOW          = TIELOx1
export SPARE_TIE_HIGH         = TIEHIx1
export SPARE_TIE_PINS         = 32
export SPARE_CELLS            = SDFHx1:2 INVx2:4 INVx4:1 NAND2x1:3 NAND2x2:1 NOR2x1:3 NOR2x2:1 \
                                AOI21x1:2 OAI21x1:2 AOI22x1:1 OAI22x1:1 XOR2x2:2 XNOR2x2:1 MAJx2:1 \
                                BUFx4:2

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------
# The parameter, reciprocal and weight registers broadcast to the projection,
# the residual and every lane. They and other high-fanout registers are copied
# on the placed database where the copies gain placed slack on the QN side and
# cost the D side none below CLONE_SLACK (ps).
export CLONE_REGISTERS        = u_solver.param* u_solver.recip_t2* u_resid.weight_p14* \
                                u_resid.weight_p15* u_resid.weight_phase_p15*
export CLONE_MIN_FANOUT       = 64
export CLONE_SLACK            = 30
export CLONE_FANOUT           = 16
export CLONE_MAX_COPIES       = 12
export CLONE_PULL             = 0.3
export CLONE_MIN_GAIN         = 1
export CLONE_BUFFER           = BUFx2_ASAP7_75t_SL
export CLONE_D_BUFFER_SLACK   = 60
export CLONE_INVERTER         = INVx3_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
export CLOCK_LAYER            = M5
export CTS_ROOT_BUFFER        = BUFx12f_ASAP7_75t_SL
export RAM_BRANCH_BUFFERS     = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export RAM_BRANCH_DISTANCE    = 120
export CTS_BUFFERS            = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MAX_SINK_SLEW      = 55
# The tree builder keeps about 35 ps of its skew goal back for later stages,
# so a smaller goal balances every leaf to the latest with extra levels (r26)
export CTS_MAX_SKEW           = 42
export CTS_CLUSTER_SIZE       = 64
export CTS_BUFFER_DISTANCE    = 100
export ROOT_GATE_CELL         = ICGx5_ASAP7_75t_SL
export RAM_GATE_CELL          = ICGx5_ASAP7_75t_SL
export RAM_CLOCK_LEAD         = 60
export RAM_GATE_DELAY         = 50
export RAM_CLOCK_TOLERANCE    = 8
export RAM_TAP_PS_PER_UM      = 0.1
# Launching registers of RAM pins short of hold at the tree stage get a level
# of their own above their leaves, until each pin has RAM_LAUNCH_HOLD (ps).
# From the tree stage's estimate to global route's the weight RAM's pins lost
# more than 5 ps of hold, under the 10 ps margin of the repair there, so a
# target of 15 ps left 195 of them to hold repair (r40).
export RAM_LAUNCH_BUFFER      = BUFx4_ASAP7_75t_SL
export RAM_LAUNCH_HOLD        = 25
export RAM_LAUNCH_LEVELS      = 4
export CLOCK_GATES            = u_gate_pipe.u_icg u_gate_solver.u_icg u_gate_writer.u_icg \
                                u_gate_result.u_icg
export GATE_ENABLES           = u_seq.pipe_gate_en u_seq.solver_gate_en u_vec_in.writer_gate_en \
                                u_seq.result_gate_en
export BALANCE_CLOCK          = clk_cfg
export BALANCE_REFERENCE      = clk_core
export BALANCE_BUFFER         = BUFx2_ASAP7_75t_L
export BALANCE_TOLERANCE      = 9
# Repair margins: the worst amount by which each stage's estimate was more
# optimistic than sign-off on the endpoints that it repairs, on release 1.1's
# layout (run r21) and on release 1.2's first layout (run r22), whichever is
# larger. The routed stage's margins cover the extraction's error.
export SETUP_MARGIN           = 4
export HOLD_MARGIN            = 5
export ROUTE_HOLD_MARGIN      = 10
export VT_RECOVER_SLACK       = 100
export VT_RECOVER_FLOOR       = 50
export VT_SHARE_TARGET        = 28
export VT_LVT_SLACK           = 40
export VT_LVT_FLOOR           = 20
export ECO_SETUP_MARGIN       = 1
export ECO_HOLD_MARGIN        = 7

# ----------------------------------------------------------------------------
# Routing, fill and GDS
# ----------------------------------------------------------------------------
export MIN_CLOCK_LAYER        = M4
export ROUTING_ADJUSTMENT     = 0.25
export ROUTING_ROUNDS         = 100
# Each flavour's rows gaps take that flavour's fill, for its implant layer
export FILL_CELLS             = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 \
                                  DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH           = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS               = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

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
                              $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/channel_taps.tcl \
                              $(FLOW_DIR)/pins.tcl $(TIMER_SETTINGS)
	$(call PNR_STAGE,floorplan,1_1_floorplan)

$(PNR_DIR)/1_2_pdn.odb: $(PNR_DIR)/1_1_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call PNR_STAGE,pdn,1_2_pdn)

$(PNR_DIR)/1_3_scan.odb: $(PNR_DIR)/1_2_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$(call PNR_STAGE,scan_swap,1_3_scan)

$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/1_3_scan.odb $(FLOW_DIR)/global_place.tcl
	$(call PNR_STAGE,global_place,2_1_global)

$(PNR_DIR)/2_2_stitch.odb: $(PNR_DIR)/2_1_global.odb $(FLOW_DIR)/scan_stitch.tcl
	$(call PNR_STAGE,scan_stitch,2_2_stitch)

$(PNR_DIR)/2_3_spares.odb: $(PNR_DIR)/2_2_stitch.odb $(FLOW_DIR)/spare_cells.tcl
	$(call PNR_STAGE,spare_cells,2_3_spares)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_3_spares.odb $(FLOW_DIR)/detail_place.tcl
	$(call PNR_STAGE,detail_place,2_4_detail)

# Placed timing in the functional mode, scan controls held
REPORT_SDC ?= constraints/func.sdc

$(PNR_DIR)/reports/2_place_timing.rpt: export SDC_FILE = $(REPORT_SDC)
$(PNR_DIR)/reports/2_place_timing.rpt: export REPORT_STAGE = 2_place
$(PNR_DIR)/reports/2_place_timing.rpt: $(PNR_DIR)/2_place.odb $(REPORT_SDC) $(FLOW_DIR)/report_timing.tcl
	$(call PNR_STAGE,report_timing,2_place_timing)
	grep -E "^(wns|tns)" $@

$(PNR_DIR)/3_1_clone.odb: $(PNR_DIR)/2_place.odb $(FLOW_DIR)/clone_registers.tcl
	$(call PNR_STAGE,clone_registers,3_1_clone)

$(PNR_DIR)/3_2_cts.odb: $(PNR_DIR)/3_1_clone.odb $(FLOW_DIR)/cts.tcl
	$(call PNR_STAGE,cts,3_2_cts)

$(PNR_DIR)/4_1_global_route.odb: $(PNR_DIR)/3_2_cts.odb $(FLOW_DIR)/global_route.tcl
	$(call PNR_STAGE,global_route,4_1_global_route)

$(PNR_DIR)/4_2_route.odb: $(PNR_DIR)/4_1_global_route.odb $(FLOW_DIR)/detail_route.tcl
	$(call PNR_STAGE,detail_route,4_2_route)

# Timing repair on the routed database with extracted wires, for the last
# misses that sign-off finds. The final stage takes the ECO's database with
# FINAL_SOURCE = 5_eco.
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/4_2_route.odb $(FLOW_DIR)/eco.tcl
	$(call PNR_STAGE,eco,5_eco)

FINAL_SOURCE ?= 5_eco
export FINAL_SOURCE

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/$(FINAL_SOURCE).odb $(FLOW_DIR)/final.tcl
	$(call PNR_STAGE,final,6_final)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb scripts/layout/def_to_gds.py
	klayout -zz -r scripts/layout/def_to_gds.py -rd def=$(PNR_DIR)/6_final.def -rd out=$@ \
	  -rd lyt=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(CELL_GDS)" > $(PNR_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	grep "^def_to_gds" $(PNR_DIR)/logs/6_gds.log

$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.odb scripts/layout/layout_image.tcl
	DEF_FILE=$(PNR_DIR)/6_final.def IMAGE_FILE=$(abspath $@) IMAGE_SUPPLY=0 IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -exit scripts/layout/layout_image.tcl \
	  > $(PNR_DIR)/logs/6_image.log 2>&1 || { tail -20 $(PNR_DIR)/logs/6_image.log; exit 1; }

.PHONY: clone cts global_route route eco final floorplan scan global_place place check_layout check_layout_broken layout_image ir_estimate \
        clock_analysis
floorplan: $(PNR_DIR)/1_2_pdn.odb
scan: $(PNR_DIR)/1_3_scan.odb
global_place: $(PNR_DIR)/2_2_stitch.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/reports/2_place_timing.rpt
clone: $(PNR_DIR)/3_1_clone.odb
cts: $(PNR_DIR)/3_2_cts.odb
global_route: $(PNR_DIR)/4_1_global_route.odb
route: $(PNR_DIR)/4_2_route.odb
eco: $(PNR_DIR)/5_eco.odb
final: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.png

# ----------------------------------------------------------------------------
# Layout checks and picture
# ----------------------------------------------------------------------------
check_layout: $(PNR_DIR)/2_place.odb check_layout_broken
	python3 scripts/layout/check_floorplan.py $(PNR_DIR)/2_place.def \
	  --flow $(FLOW_DIR)/flow.mk --chains $(PNR_DIR)/scan_chains_placed.txt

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

# Hold buffers and hold checks by endpoint class at each repair stage, and
# the clock trees at the tree stage and on the final layout. The final layout
# is read with extracted wires, or with ANALYSIS_SPEF_SS and ANALYSIS_SPEF_FF
# (the sign-off command's parasitics) where given.
ANALYSIS_DIR ?= $(PNR_DIR)/reports/clock_analysis
ANALYSIS_RUN = $(PNR) -exit $(1) > $(ANALYSIS_DIR)/$(2).log 2>&1 || { tail -5 $(ANALYSIS_DIR)/$(2).log; exit 1; }

clock_analysis: $(PNR_DIR)/6_final.odb
	@mkdir -p $(ANALYSIS_DIR)
	HOLD_DB=$(PNR_DIR)/3_2_cts.odb HOLD_PARASITICS=placement HOLD_OUT=$(ANALYSIS_DIR)/hold_3_2_cts.txt \
	  $(call ANALYSIS_RUN,scripts/layout/hold_report.tcl,hold_3_2_cts)
	HOLD_DB=$(PNR_DIR)/4_1_global_route.odb HOLD_PARASITICS=global_routing \
	  HOLD_OUT=$(ANALYSIS_DIR)/hold_4_1_global_route.txt \
	  $(call ANALYSIS_RUN,scripts/layout/hold_report.tcl,hold_4_1_global_route)
	HOLD_DB=$(PNR_DIR)/6_final.odb HOLD_PARASITICS=$(or $(ANALYSIS_SPEF_FF),extraction) \
	  HOLD_OUT=$(ANALYSIS_DIR)/hold_6_final.txt $(call ANALYSIS_RUN,scripts/layout/hold_report.tcl,hold_6_final)
	TREE_DB=$(PNR_DIR)/3_2_cts.odb TREE_PARASITICS=placement TREE_OUT=$(ANALYSIS_DIR)/tree_3_2_cts.txt \
	  $(call ANALYSIS_RUN,scripts/layout/clock_tree_report.tcl,tree_3_2_cts)
	$(if $(ANALYSIS_SPEF_SS),TREE_DB=$(PNR_DIR)/6_final.odb TREE_PARASITICS=$(ANALYSIS_SPEF_SS) \
	  TREE_OUT=$(ANALYSIS_DIR)/tree_6_final.txt $(call ANALYSIS_RUN,scripts/layout/clock_tree_report.tcl,tree_6_final))
	@ls $(ANALYSIS_DIR)/*.txt

# Static drop at the slow corner with a flat activity, fed at the bumps
ir_estimate: $(PNR_DIR)/2_place.odb
	IR_DB=$(PNR_DIR)/2_place.odb $(PNR) -exit scripts/layout/ir_estimate.tcl \
	  > $(PNR_DIR)/logs/ir_estimate.log 2>&1 || { tail -20 $(PNR_DIR)/logs/ir_estimate.log; exit 1; }
	grep -E "ir_estimate|Worstcase IR|Average IR|Percentage" $(PNR_DIR)/logs/ir_estimate.log
