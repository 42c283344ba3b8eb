LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= build/flow
CHECKS_DIR ?= $(BUILD_DIR)/../checks
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECK_THREADS ?= 4

# DATABASES
RULE_DB ?= $(BUILD_DIR)/6_final.odb
CLOCK_DB ?= $(BUILD_DIR)/6_final.odb
FLOORPLAN_DB ?= $(BUILD_DIR)/6_final.odb
# Parasitics for the clock report. Without a SPEF a routed database is extracted in the session
# and an unrouted one is estimated from placement.
CLOCK_SPEF ?=

# Each report is named after its check and its database, so reports of several stages can
# stand side by side.
REPORT_RUN = cd $(LAYOUT_ROOT) && mkdir -p $(CHECKS_DIR) && \
  BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_HOME=$(FLOW_HOME) REPORT_DB=$(abspath $(2)) \
  REPORT_FILE=$(abspath $(CHECKS_DIR))/$(1)_$(basename $(notdir $(2))).rpt CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/$(1)_report.tcl

.PHONY: rule-report clock-report floorplan-report

rule-report:
	$(call REPORT_RUN,rule,$(RULE_DB))

clock-report:
	$(call REPORT_RUN,clock,$(CLOCK_DB))

floorplan-report:
	$(call REPORT_RUN,floorplan,$(FLOORPLAN_DB))

# PLANTED RULE FAULTS
# Sign-off's fault runs damage a copy of the build with these: padding, reserved_track or trunk_m4.
# The database is written over in place, so FAULT_DB has no default.
.PHONY: plant-rule-fault
plant-rule-fault:
	@test -n "$(RULE_FAULT)" -a -n "$(FAULT_DB)" || { echo "give RULE_FAULT and FAULT_DB"; exit 1; }
	cd $(LAYOUT_ROOT) && BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_HOME=$(FLOW_HOME) RULE_FAULT=$(RULE_FAULT) FAULT_DB=$(abspath $(FAULT_DB)) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/cases/plant_rule_fault.tcl

# TIMING MODELS AGAINST THE BLOCK
# Setup and hold of the inputs and clock to output of the outputs of clk, from the SS and FF
# models and from the block's own netlist and parasitics. It compares and judges nothing.
MODEL_COMPARE_CORNERS := SS FF
VIEWS_DIR ?= $(BUILD_DIR)/views
STA ?= sta
.PHONY: model-compare
model-compare: $(foreach corner,$(MODEL_COMPARE_CORNERS),$(CHECKS_DIR)/model_compare_$(corner).rpt)

$(CHECKS_DIR)/model_compare_%.inputs: $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/yacuiba_iou_%.spef $(VIEWS_DIR)/yacuiba_iou_%.lib FORCE
	$(call stamp_inputs,$(BUILD_DIR)/6_final.v $(VIEWS_DIR)/yacuiba_iou_$*.spef $(VIEWS_DIR)/yacuiba_iou_$*.lib \
	  $(LAYOUT_ROOT)/scripts/model_compare.tcl $(LAYOUT_ROOT)/flow/view_liberty.tcl $(LAYOUT_ROOT)/flow/settings.tcl $(LAYOUT_ROOT)/constraints/yacuiba_iou.func.sdc)
$(CHECKS_DIR)/model_compare_%.rpt: $(CHECKS_DIR)/model_compare_%.inputs
	cd $(LAYOUT_ROOT) && for side in block model; do \
	  COMPARE_CORNER=$* COMPARE_SIDE=$$side BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_HOME=$(FLOW_HOME) \
	  COMPARE_TABLE=$(abspath $(CHECKS_DIR))/model_compare_$*.block REPORT_FILE=$(abspath $@).partial \
	  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/model_compare.tcl || exit 1; done
	mv $@.partial $@
.PRECIOUS: $(CHECKS_DIR)/model_compare_%.inputs

# GLOBAL ROUTE ESTIMATE AGAINST THE EXTRACTED ROUTE
# The worst setup and hold endpoints of each side are timed on the other as well, so the sessions
# run in turn: extracted, estimate, extracted again, then the shift mode. It judges nothing.
GAP_GRT_DB ?= $(BUILD_DIR)/5_1_grt.odb
GAP_ROUTE_DB ?= $(BUILD_DIR)/5_2_route.odb
GAP_SPEF ?= $(BUILD_DIR)/5_3_eco_routed.spef
GAP_DIR ?= $(CHECKS_DIR)/estimate_gap
PYTHON ?= python3
GAP_RUN = cd $(LAYOUT_ROOT) && BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_HOME=$(FLOW_HOME) GAP_OUT=$(abspath $(GAP_DIR)) \
  $(1) $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/estimate_gap.tcl
GAP_EXTRACTED = GAP_SIDE=extracted GAP_DB=$(abspath $(GAP_ROUTE_DB)) GAP_SPEF=$(abspath $(GAP_SPEF))
GAP_ESTIMATE = GAP_SIDE=estimate GAP_DB=$(abspath $(GAP_GRT_DB))
.PHONY: estimate-gap
estimate-gap:
	rm -rf $(abspath $(GAP_DIR)) && mkdir -p $(abspath $(GAP_DIR))
	$(call GAP_RUN,$(GAP_EXTRACTED) GAP_MODE=func GAP_NETS=$(abspath $(GAP_DIR))/extracted_nets.txt)
	cd $(LAYOUT_ROOT) && $(PYTHON) scripts/estimate_gap.py endpoints $(abspath $(GAP_DIR)) extracted func
	$(call GAP_RUN,$(GAP_ESTIMATE) GAP_MODE=func GAP_SAMPLE=$(abspath $(GAP_DIR))/extracted_nets.txt GAP_NETS=$(abspath $(GAP_DIR))/estimate_nets.txt)
	cd $(LAYOUT_ROOT) && $(PYTHON) scripts/estimate_gap.py endpoints $(abspath $(GAP_DIR)) estimate func
	$(call GAP_RUN,$(GAP_EXTRACTED) GAP_MODE=func)
	$(call GAP_RUN,$(GAP_EXTRACTED) GAP_MODE=shift)
	cd $(LAYOUT_ROOT) && $(PYTHON) scripts/estimate_gap.py endpoints $(abspath $(GAP_DIR)) extracted shift
	$(call GAP_RUN,$(GAP_ESTIMATE) GAP_MODE=shift)
	cd $(LAYOUT_ROOT) && $(PYTHON) scripts/estimate_gap.py paths $(abspath $(GAP_DIR)) > $(abspath $(GAP_DIR))/estimate_gap.rpt.partial
	cd $(LAYOUT_ROOT) && $(PYTHON) scripts/estimate_gap.py layers $(abspath $(GAP_DIR)) $(abspath $(GAP_SPEF)) >> $(abspath $(GAP_DIR))/estimate_gap.rpt.partial
	mv $(abspath $(GAP_DIR))/estimate_gap.rpt.partial $(abspath $(GAP_DIR))/estimate_gap.rpt
