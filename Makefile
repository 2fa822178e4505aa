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
include flow/eco.mk
include flow/handoff.mk

.PHONY: synth check_placed equiv early vt ci signoff versions doc_image

synth: $(SYN_NETLIST)

# Constraints that match nothing, unconstrained endpoints, misplaced RAMs and
# unconnected supply pins on the placed design
check_placed: $(PLACED_ODB) scripts/ci/placed_checks.tcl
	PLACED_ODB=$< $(PNR) -exit scripts/ci/placed_checks.tcl > $(PNR_DIR)/placed_checks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|placed|Error|     )" $(PNR_DIR)/placed_checks.log; exit $$status

equiv: $(EQUIV_DIR)/pass

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

vt: $(PLACED_ODB)
	python3 scripts/ci/vt_share.py $(PLACED_DEF) --output $(PNR_DIR)/vt.txt

ci:
	python3 scripts/ci/run.py

# The whole layout from a clean checkout: release 1.0, the ECO of release 1.1
# on it with its netlist proved against the patched RTL, the sign-off command
# on both, the own checks on the ECO layout and the hand-off views of the ECO
# layout. The two sign-off runs go side by side with the own checks, and the
# target fails if any of them does. SIGNOFF_ARGS go to the ECO's run.
SIGNOFF_JOBS ?= 6

signoff: final eco_final eco_src eco_netlist_equiv
	python3 scripts/layout/bumps.py $(PNR_DIR)/6_final.def --output $(BUILD)/bumps.toml
	python3 scripts/layout/bumps.py $(ECO_PNR_DIR)/6_final.def --output $(BUILD)/bumps_eco.toml
	for bumps in $(BUILD)/bumps.toml $(BUILD)/bumps_eco.toml; do \
	  cmp -s $$bumps signoff/$(DESIGN).bumps.toml \
	    || { echo "signoff/$(DESIGN).bumps.toml differs from $$bumps"; exit 1; }; \
	done
	status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_release_1_0.log 2>&1 & first=$$!; \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_release_1_1.log 2>&1 & second=$$!; \
	  $(MAKE) --no-print-directory eco_own_checks THREADS=3 || status=1; \
	  wait $$first || status=1; wait $$second || status=1; \
	  for log in $(BUILD)/signoff_release_1_0.log $(BUILD)/signoff_release_1_1.log; do \
	    echo "== $$log"; grep -E "^(FAIL|OPEN|SIGNOFF)" $$log || tail -5 $$log; \
	  done; \
	  $(MAKE) --no-print-directory handoff || status=1; exit $$status

versions:
	@$(TOOL_VERSIONS)

# The README's picture of the final layout, committed; remade on request
doc_image:
	DEF_FILE=$(PNR_DIR)/6_final.def IMAGE_FILE=$(abspath doc/layout.png) IMAGE_SUPPLY=0 \
	  IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) \
	  -exit scripts/layout/layout_image.tcl > $(BUILD)/doc_image.log 2>&1 \
	  || { tail -20 $(BUILD)/doc_image.log; exit 1; }
