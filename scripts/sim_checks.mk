BUILD_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_DIR ?= $(BUILD_DIR)/../checks
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: scan-shift reset-x

# KIT CELL COPIES
# The kit's behavioural models name every cell _R. The netlist also uses the _L and _SL flavours,
# so renamed copies are made at run time and the _R files are read where they are installed.
STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_FILES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
                 asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
CELL_COPIES := $(foreach flavour,L SL,$(foreach file,$(STDCELL_FILES),$(CHECKS_DIR)/cells/$(file)_$(flavour).v))

$(CHECKS_DIR)/cells/%_L.v: $(STDCELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@.tmp && mv $@.tmp $@

$(CHECKS_DIR)/cells/%_SL.v: $(STDCELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@.tmp && mv $@.tmp $@

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
# The clock tree stage restitches the chains; its order file is the final one.
SCAN_ORDER ?= $(BUILD_DIR)/reports/4_scan_order.txt

scan-shift: $(CELL_COPIES)
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/scan_shift.py \
	  --netlist $(abspath $(SCAN_NETLIST)) --order $(abspath $(SCAN_ORDER)) \
	  --stdcell $(STDCELL_DIR) --cells $(abspath $(CHECKS_DIR))/cells --models tb/models \
	  --bench tb/scan/scan_shift_tb.sv --work $(abspath $(CHECKS_DIR))/scan

# RESET X
# RTL_FILES is design.json's list unless given. RESET_X_PLUSARGS can shorten a reset
# (+core_reset_cycles=N, +ring_reset_cycles=N), and zero leaves it inactive.
RESET_X_PLUSARGS ?=
reset-x: $(CELL_COPIES)
	cd $(CHECKS_ROOT) && RTL_FILES="$(RTL_FILES)" CELL_DIR=$(abspath $(CHECKS_DIR))/cells \
	  RESET_X_PLUSARGS="$(RESET_X_PLUSARGS)" WORK_DIR=$(abspath $(CHECKS_DIR))/reset bash scripts/reset_x.sh
