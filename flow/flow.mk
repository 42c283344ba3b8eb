FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(FLOW_ROOT)/flow
BUILD_DIR ?= $(FLOW_ROOT)/build/flow
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
# Yosys's ABC hangs with TERM unset or a long TMPDIR.
export TMPDIR := /tmp
export TERM ?= xterm

# RTL
# The file list is design.json's unless RTL_FILES is given.
DESIGN_JSON := $(FLOW_ROOT)/design.json
RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join("$(FLOW_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the extra DFFHQx4 goes on ORFS's command line.
# DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/yacuiba_iou/base/1_2_yosys.v
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
        WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(RTL_FILES)" \
        DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# OPENROAD STAGES
# The detailed router's result depends on its thread count, so that count is fixed here and
# does not follow NUM_CORES.
ROUTE_THREADS := 12
STAGE = cd $(FLOW_ROOT) && BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
        $(OPENROAD) -no_init -no_splash -exit -threads $(or $(3),$(NUM_CORES)) -log $(BUILD_DIR)/logs/$(2).log $(1)
STAGE_IN = cd $(FLOW_ROOT) && BUILD_DIR=$(1) FLOW_HOME=$(FLOW_HOME) \
        $(OPENROAD) -no_init -no_splash -exit -threads $(4) -log $(1)/logs/$(3).log $(2)
COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl
FLOW_SDC := $(FLOW_ROOT)/constraints/yacuiba_iou.flow.sdc $(FLOW_ROOT)/constraints/yacuiba_iou.func.sdc
FUNC_SDC := $(FLOW_ROOT)/constraints/yacuiba_iou.func.sdc

# Each stage depends on a stamp of the hashes of its inputs. The stamp is only rewritten when a
# hash changes, so a stage reruns on new content and never on a new date alone.
define stamp_inputs
	@mkdir -p $(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(1) | sed 's|$(FLOW_ROOT)/||'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: synth floorplan place place-global report-place ci-place check-floorplan FORCE
FORCE:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place-global: $(BUILD_DIR)/3_1_global.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/3_place_timing.rpt
report-place: $(BUILD_DIR)/reports/3_place_timing.rpt

$(BUILD_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json has no files and RTL_FILES is unset"; exit 1; }
	$(call stamp_inputs,$(RTL_FILES) $(FLOW_DIR)/config.mk,$(SYNTH_DONT_USE))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/reports/asap7/yacuiba_iou/base/synth_stat.txt $(BUILD_DIR)/reports/1_synth_stat.txt

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/floorplan.tcl $(COMMON))
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call STAGE,$(FLOW_DIR)/floorplan.tcl,2_1_floorplan)

$(BUILD_DIR)/scan.inputs: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/scan_swap.tcl $(COMMON))
$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/scan.inputs
	$(call STAGE,$(FLOW_DIR)/scan_swap.tcl,2_2_scan)

$(BUILD_DIR)/power.inputs: $(BUILD_DIR)/2_2_scan.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/power_grid.tcl $(COMMON))
$(BUILD_DIR)/2_3_power.odb: $(BUILD_DIR)/power.inputs
	$(call STAGE,$(FLOW_DIR)/power_grid.tcl,2_3_power)

$(BUILD_DIR)/tracks.inputs: $(BUILD_DIR)/2_3_power.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/reserve_tracks.tcl $(COMMON))
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/tracks.inputs
	$(call STAGE,$(FLOW_DIR)/reserve_tracks.tcl,2_4_reserve_tracks)

$(BUILD_DIR)/global.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/place_global.tcl $(COMMON) $(FLOW_SDC))
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/global.inputs
	$(call STAGE,$(FLOW_DIR)/place_global.tcl,3_1_global)

$(BUILD_DIR)/detail.inputs: $(BUILD_DIR)/3_1_global.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/netlist.tcl $(COMMON) $(FLOW_SDC))
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/detail.inputs
	$(call STAGE,$(FLOW_DIR)/place_detail.tcl,3_2_place_detail)

$(BUILD_DIR)/report.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/report_place.tcl $(COMMON) $(FUNC_SDC))
$(BUILD_DIR)/reports/3_place_timing.rpt: $(BUILD_DIR)/report.inputs
	$(call STAGE,$(FLOW_DIR)/report_place.tcl,3_3_report)

# CI
# Through global placement, then the design checks of the placed database and the floorplan
# and scan targets. Both checks exit non-zero on a miss.
ci-place: $(BUILD_DIR)/3_1_global.odb
	$(call STAGE,$(FLOW_DIR)/check_global.tcl,check_global)
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-floorplan PLACED_DB=$(BUILD_DIR)/3_1_global.odb

PLACED_DB ?= $(BUILD_DIR)/3_place.odb
check-floorplan:
	cd $(FLOW_ROOT) && $(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --build $(BUILD_DIR) --placed $(PLACED_DB) --settings $(FLOW_DIR)/settings.tcl

# CLOCK TREE AND ROUTING
.PHONY: cts route-global route eco final gds views
cts: $(BUILD_DIR)/4_cts.odb
route-global: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_5_corner_mend.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/netlist.tcl $(FLOW_DIR)/clock_leaf_drivers.tcl $(FLOW_DIR)/clock_leaf_split.tcl $(FLOW_DIR)/port_balance.tcl $(COMMON) $(FLOW_SDC))
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/cts.inputs
	$(call STAGE,$(FLOW_DIR)/cts.tcl,4_1_cts)

$(BUILD_DIR)/repair.inputs: $(BUILD_DIR)/4_1_cts.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/repair_cts.tcl $(COMMON) $(FLOW_SDC))
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/repair.inputs
	$(call STAGE,$(FLOW_DIR)/repair_cts.tcl,4_2_repair)

$(BUILD_DIR)/grt.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/route_global.tcl $(COMMON) $(FLOW_SDC))
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.inputs
	$(call STAGE,$(FLOW_DIR)/route_global.tcl,5_1_grt)

# The clock trunks are routed ahead of the signal nets (flow/trunk_routing.tcl). Every later
# detailed route holds their wires as special wires (flow/trunk_hold.tcl).
.PHONY: trunk-route
trunk-route: $(BUILD_DIR)/5_2_trunk.odb
TRUNK_SCRIPTS := $(FLOW_DIR)/pin_access.tcl $(FLOW_DIR)/trunk_routing.tcl $(FLOW_DIR)/trunk_stubs.tcl $(FLOW_DIR)/trunk_tops.tcl \
                 $(FLOW_DIR)/eco_routing.tcl $(FLOW_ROOT)/scripts/report_common.tcl
$(BUILD_DIR)/trunk.inputs: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/trunk_route.tcl $(TRUNK_SCRIPTS) $(COMMON))
$(BUILD_DIR)/5_2_trunk.odb: $(BUILD_DIR)/trunk.inputs
	export TRUNK_PART=stubs; $(call STAGE,$(FLOW_DIR)/trunk_route.tcl,5_2_trunk_stubs,$(ROUTE_THREADS))
	export TRUNK_PART=tops; $(call STAGE,$(FLOW_DIR)/trunk_route.tcl,5_2_trunk_tops,$(ROUTE_THREADS))

HOLD_SCRIPTS := $(FLOW_DIR)/trunk_hold.tcl $(FLOW_DIR)/pin_access.tcl $(FLOW_ROOT)/scripts/report_common.tcl
$(BUILD_DIR)/drt.inputs: $(BUILD_DIR)/5_2_trunk.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/route_detail.tcl $(HOLD_SCRIPTS) $(COMMON))
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/drt.inputs
	$(call STAGE,$(FLOW_DIR)/route_detail.tcl,5_2_route,$(ROUTE_THREADS))

# The timing ECO repairs on extracted parasitics and routes again only the nets it touched. The
# extraction runs in a session of its own, since it reorders the wires that the ECO keeps. The
# ECO's route can end with markers between a net it routed and a wire it kept; the reroute stage
# routes the nets of those markers again. The final database is the reroute stage's.
$(BUILD_DIR)/eco_extract.inputs: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/eco_extract.tcl $(COMMON))
$(BUILD_DIR)/5_3_eco_routed.spef: $(BUILD_DIR)/eco_extract.inputs
	$(call STAGE,$(FLOW_DIR)/eco_extract.tcl,5_3_eco_extract)

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_3_eco_routed.spef FORCE
	$(call stamp_inputs,$< $(BUILD_DIR)/5_3_eco_routed.spef $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_clock.tcl $(FLOW_DIR)/eco_routing.tcl $(HOLD_SCRIPTS) $(COMMON) $(FLOW_SDC))
$(BUILD_DIR)/5_3_eco.odb $(BUILD_DIR)/reports/5_3_eco_drc.rpt &: $(BUILD_DIR)/eco.inputs
	$(call STAGE,$(FLOW_DIR)/eco.tcl,5_3_eco,$(ROUTE_THREADS))

$(BUILD_DIR)/eco_reroute.inputs: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp_inputs,$< $(BUILD_DIR)/reports/5_3_eco_drc.rpt $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/eco_reroute.tcl $(FLOW_DIR)/trunk_corner.tcl $(FLOW_DIR)/eco_routing.tcl $(HOLD_SCRIPTS) $(COMMON))
$(BUILD_DIR)/5_4_eco_reroute.odb: $(BUILD_DIR)/eco_reroute.inputs
	$(call STAGE,$(FLOW_DIR)/eco_reroute.tcl,5_4_eco_reroute,$(ROUTE_THREADS))

# Signal line ends left at a trunk corner closer than the corner spacing get a patch that runs
# them past the trunk's edge (flow/corner_mend.tcl). The router's checker judges each patch's
# window in a session of its own, and only then is the database written.
MEND_SCRIPTS := $(FLOW_DIR)/corner_mend.tcl $(FLOW_ROOT)/scripts/report_common.tcl
$(BUILD_DIR)/corner_mend.inputs: $(BUILD_DIR)/5_4_eco_reroute.odb FORCE
	$(call stamp_inputs,$< $(MEND_SCRIPTS) $(COMMON))
$(BUILD_DIR)/5_5_corner_mend.odb: $(BUILD_DIR)/corner_mend.inputs
	export MEND_PART=patch; $(call STAGE,$(FLOW_DIR)/corner_mend.tcl,5_5_corner_mend_patch,$(ROUTE_THREADS))
	export MEND_PART=check; $(call STAGE,$(FLOW_DIR)/corner_mend.tcl,5_5_corner_mend_check,$(ROUTE_THREADS))

# The check of that stage on two planted faults, each in a folder of its own: both must fail.
.PHONY: corner-mend-faults
corner-mend-faults:
	@test -f $(BUILD_DIR)/5_4_eco_reroute.odb || { echo "no $(BUILD_DIR)/5_4_eco_reroute.odb to plant faults on"; exit 1; }
	@for fault in unmended short; do \
	  dir=$(BUILD_DIR)/mend_fault_$$fault; rm -rf $$dir; mkdir -p $$dir/logs $$dir/reports; \
	  ln -s $(BUILD_DIR)/5_4_eco_reroute.odb $$dir/5_4_eco_reroute.odb; \
	  export MEND_FAULT=$$fault MEND_PART=patch; $(call STAGE_IN,$$dir,$(FLOW_DIR)/corner_mend.tcl,patch,$(ROUTE_THREADS)) || exit 1; \
	  export MEND_PART=check; if $(call STAGE_IN,$$dir,$(FLOW_DIR)/corner_mend.tcl,check,$(ROUTE_THREADS)); then \
	    echo "corner mend check passed on planted fault $$fault"; exit 1; fi; \
	  echo "corner mend check failed on planted fault $$fault, as it must"; \
	done

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/5_5_corner_mend.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/finish.tcl $(COMMON))
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v &: $(BUILD_DIR)/final.inputs
	$(call STAGE,$(FLOW_DIR)/finish.tcl,6_final)

# GDS
# KLayout reads the DEF with the kit's LEFs and puts in each cell's layout from the kit's GDS.
# It picks the format from the file name, so the file in progress keeps the .gds ending.
# The SRAM macros have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(BUILD_DIR)/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=yacuiba_iou -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@

# HAND-OFF VIEWS
# The abstract, the parasitics of each corner, the SDC of each mode and the timing model of each
# corner, all from the final database. Each timing model is written in a session with its corner
# alone. The GDS and the netlist stay in $(BUILD_DIR).
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS_DIR)/yacuiba_iou.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/yacuiba_iou_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/yacuiba_iou_$(mode).sdc)
views: $(VIEW_FILES) $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v

$(VIEWS_DIR)/views.inputs: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp_inputs,$< $(FLOW_DIR)/views.tcl $(COMMON))
$(VIEWS_DIR)/yacuiba_iou.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/yacuiba_iou_$(corner).spef) &: $(VIEWS_DIR)/views.inputs
	$(call STAGE,$(FLOW_DIR)/views.tcl,7_views)

$(VIEWS_DIR)/sdc_%.inputs: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/yacuiba_iou_SS.spef FORCE
	$(call stamp_inputs,$(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/yacuiba_iou_SS.spef $(FLOW_DIR)/views_sdc.tcl $(COMMON) $(FLOW_ROOT)/constraints/yacuiba_iou.$*.sdc)
$(VIEWS_DIR)/yacuiba_iou_%.sdc: $(VIEWS_DIR)/sdc_%.inputs
	cd $(FLOW_ROOT) && VIEW_MODE=$* BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(BUILD_DIR)/logs/7_sdc_$*.log $(FLOW_DIR)/views_sdc.tcl

$(VIEWS_DIR)/model_%.inputs: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/yacuiba_iou_%.spef FORCE
	$(call stamp_inputs,$(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/yacuiba_iou_$*.spef $(FLOW_DIR)/timing_model.tcl $(FLOW_DIR)/view_liberty.tcl $(COMMON) $(FUNC_SDC))
$(VIEWS_DIR)/yacuiba_iou_%.lib: $(VIEWS_DIR)/model_%.inputs
	cd $(FLOW_ROOT) && VIEW_CORNER=$* BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(BUILD_DIR)/logs/7_model_$*.log $(FLOW_DIR)/timing_model.tcl

# Keep the stamps, so that a rebuilt stamp with unchanged content reruns nothing.
.PRECIOUS: $(VIEWS_DIR)/sdc_%.inputs $(VIEWS_DIR)/model_%.inputs

# The abstract and the timing models are committed in views/. Sign-off's rebuilt check compares
# those copies with the ones just built, so they are copied over only on purpose.
.PHONY: views-commit
views-commit: $(VIEWS_DIR)/yacuiba_iou.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/yacuiba_iou_$(corner).lib)
	mkdir -p $(FLOW_ROOT)/views
	cp $^ $(FLOW_ROOT)/views/

# TIMING OF A ROUTED DATABASE
# The flow's own timing of a routed database on its extracted wires, written to
# reports/timing_NAME.rpt; it judges nothing.
TIMING_DB ?= $(BUILD_DIR)/6_final.odb
.PHONY: timing-report
timing-report:
	cd $(FLOW_ROOT) && BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) REPORT_DB=$(abspath $(TIMING_DB)) \
	  REPORT_FILE=$(BUILD_DIR)/reports/timing_$(basename $(notdir $(TIMING_DB))).rpt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_DIR)/report_routed.tcl
