SHELL := /bin/bash
NUM_CORES ?= 8
CONFIG := signoff/yacuiba_iou.toml

include flow/flow.mk
include model/model.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk

.PHONY: ci function early picture signoff own-checks

# CI
# The testbench checks and the flow through global placement run side by side.
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

early: $(BUILD_DIR)/3_1_global.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/3_1_global.odb --out build/signoff/early

# LAYOUT PICTURE
# The GUI needs no display when Qt draws offscreen.
# PICTURE_ROUTES=1 draws the signal and clock wires too, for a routed database.
PICTURE_DB ?= $(BUILD_DIR)/3_place.odb
PICTURE_PNG ?= runs/layout_placed.png
PICTURE_ROUTES ?= 0
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_ROUTES=$(PICTURE_ROUTES) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# FULL SIGN-OFF
# Builds the level to GDS and its hand-off views, then runs the sign-off command and the
# project's own checks. Every check runs even when an earlier one fails. RECORD=1 writes the
# figures to runs/signoff.csv.
signoff: views
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k own-checks CLOCK_SPEF=$(BUILD_DIR)/views/yacuiba_iou_SS.spef || status=1; \
	exit $$status

own-checks: scan-shift reset-x rule-report clock-report floorplan-report
