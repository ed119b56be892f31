# cdm_engine implementation: synthesis to routing

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

LIB_DIR = $(BUILD_DIR)/lib
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
STAMP_DIR = $(BUILD_DIR)/inputs
SYNTH_DIR = $(BUILD_DIR)/synth
SRAM_FLOW_LIBS = $(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lib)
SRAM_FLOW_LEFS = $(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lef)

export DESIGN THREADS TECH_LEF CELL_LEF SLOW_LIB FAST_LIB TYPICAL_LIB RC_TCL TRACKS_TCL SITE TAP_CELL TAP_DISTANCE
export SRAMS SRAM_FLOW_LEFS SRAM_FLOW_LIBS DONT_USE_CELLS FLOW_SDC RTL_FILES BUILD_DIR SYNTH_DIR REPORT_DIR
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_CHANNEL MACRO_HALO OUTER_STRIP SRAM_TOP_PITCH SRAM_TOP_OFFSET
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL CONTROL_PIN_SPAN SIGNAL_LAYERS CLOCK_LAYERS
export GRID_PITCH_MET4 GRID_PITCH_MET5 GRID_WIDTH PLACE_DENSITY SLEW_MARGIN ENDCAP_CELL
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_BALANCE_BUFFER CTS_BALANCE_STEP
export CTS_TOOL_ARGS HOLD_MARGIN SETUP_MARGIN
export ROUTING_ADJUSTMENTS DIODE_CELL ANTENNA_MARGIN FILL_CELLS RCX_RULES_SLOW RCX_RULES_FAST RCX_RULES_TYPICAL

.PHONY: synth floorplan scan pdn place cts global-route route gds check-floorplan test-check-floorplan FORCE

synth: $(SYNTH_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.png $(REPORT_DIR)/place_timing_func.rpt $(REPORT_DIR)/place_timing_shift.rpt
cts: $(BUILD_DIR)/6_cts.odb $(REPORT_DIR)/6_cts_clocks.rpt
global-route: $(BUILD_DIR)/7_global_route.odb $(BUILD_DIR)/7_global_route.png $(REPORT_DIR)/7_global_route_clocks.rpt
route: $(BUILD_DIR)/8_route.odb $(REPORT_DIR)/8_route_clocks.rpt
gds: $(BUILD_DIR)/8_route.gds

# Each stage hangs on a list of its inputs' checksums, which is rewritten
# only when the content changes, so a touched file alone rebuilds nothing
define record_inputs
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(SRAM_FLOW_LIBS) flow/config.mk tools/tools.mk
FLOORPLAN_INPUTS = $(SYNTH_DIR)/1_synth.v flow/floorplan.tcl flow/config.mk $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEFS)
SCAN_INPUTS = $(BUILD_DIR)/2_floorplan.odb flow/scan.tcl
PDN_INPUTS = $(BUILD_DIR)/3_scan.odb flow/pdn.tcl flow/config.mk
PLACE_INPUTS = $(BUILD_DIR)/4_pdn.odb flow/place.tcl flow/stitch.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
CTS_INPUTS = $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
GLOBAL_ROUTE_INPUTS = $(BUILD_DIR)/6_cts.odb flow/global_route.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)
ROUTE_INPUTS = $(BUILD_DIR)/7_global_route.odb flow/route.tcl flow/config.mk $(FLOW_SDC) $(SRAM_FLOW_LIBS)

$(STAMP_DIR)/synth: $(SYNTH_INPUTS) FORCE
	$(call record_inputs,$(SYNTH_INPUTS))
$(STAMP_DIR)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call record_inputs,$(FLOORPLAN_INPUTS))
$(STAMP_DIR)/scan: $(SCAN_INPUTS) FORCE
	$(call record_inputs,$(SCAN_INPUTS))
$(STAMP_DIR)/pdn: $(PDN_INPUTS) FORCE
	$(call record_inputs,$(PDN_INPUTS))
$(STAMP_DIR)/place: $(PLACE_INPUTS) FORCE
	$(call record_inputs,$(PLACE_INPUTS))
$(STAMP_DIR)/cts: $(CTS_INPUTS) FORCE
	$(call record_inputs,$(CTS_INPUTS))
$(STAMP_DIR)/global_route: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call record_inputs,$(GLOBAL_ROUTE_INPUTS))
$(STAMP_DIR)/route: $(ROUTE_INPUTS) FORCE
	$(call record_inputs,$(ROUTE_INPUTS))

# SRAM views without the 0.04 ns slew limit on address and mask pins, which
# no cell meets at the slow corner; the constraints set a limit there instead
$(LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstracts with a gate area on every input pin, which the kit's LEFs
# lack, so that antenna repair protects the nets into the macros
$(LIB_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SYNTH_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(@D) $(LOG_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(LOG_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_scan.odb: $(STAMP_DIR)/scan
	$(PNR) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/3_scan.log

$(BUILD_DIR)/4_pdn.odb: $(STAMP_DIR)/pdn
	$(PNR) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(PNR) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log

$(BUILD_DIR)/5_place.def: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/6_cts.odb: $(STAMP_DIR)/cts
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log

$(BUILD_DIR)/7_global_route.odb: $(STAMP_DIR)/global_route
	$(PNR) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/7_global_route.log

$(BUILD_DIR)/8_route.odb: $(STAMP_DIR)/route
	$(PNR) flow/route.tcl 2>&1 | tee $(LOG_DIR)/8_route.log

$(BUILD_DIR)/8_route.def: $(BUILD_DIR)/8_route.odb

# Clock latency by region and func timing at both corners, on the wires
# that each stage has
$(REPORT_DIR)/6_cts_clocks.rpt: PARASITICS = placement
$(REPORT_DIR)/7_global_route_clocks.rpt: PARASITICS = global_routing
$(REPORT_DIR)/8_route_clocks.rpt: PARASITICS = extraction
$(REPORT_DIR)/%_clocks.rpt: $(BUILD_DIR)/%.odb flow/report_clocks.tcl constraints/cdm_engine_func.sdc
	STAGE=$* MODE=func MODE_SDC=constraints/cdm_engine_func.sdc PARASITICS=$(PARASITICS) \
	  $(PNR) flow/report_clocks.tcl 2>&1 | tee $(LOG_DIR)/$*_clocks.log

# GDS: the routed DEF merged with the cells' and SRAMs' layouts by KLayout,
# as the platform does it. The technology file names its LEFs relative to
# the DEF's folder; with other paths the vias are lost with a warning only.
GDS_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
$(BUILD_DIR)/8_route.gds: $(BUILD_DIR)/8_route.def $(SRAM_FLOW_LEFS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_FLOW_LEFS),<lef-files>$(shell realpath --relative-to=$(BUILD_DIR) $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/sky130hd.lyt > $(BUILD_DIR)/sky130hd.lyt
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $<) -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/sky130hd.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/8_route_gds.log

# Placed timing under each sign-off mode's own constraints
$(REPORT_DIR)/place_timing_%.rpt: $(BUILD_DIR)/5_place.odb flow/report_timing.tcl constraints/cdm_engine_%.sdc
	MODE=$* MODE_SDC=constraints/cdm_engine_$*.sdc $(PNR) flow/report_timing.tcl 2>&1 | tee $(LOG_DIR)/5_place_timing_$*.log

# Picture of the placed block, drawn offscreen from the DEF
$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.def flow/picture.tcl
	STAGE=5_place QT_QPA_PLATFORM=offscreen timeout 300 openroad -threads $(THREADS) -no_splash -gui flow/picture.tcl < /dev/null \
	  2>&1 | tee $(LOG_DIR)/5_place_picture.log

# The same with the places where global routing is over capacity
$(BUILD_DIR)/7_global_route.png: $(BUILD_DIR)/7_global_route.odb flow/picture.tcl
	STAGE=7_global_route MARKERS=$(REPORT_DIR)/7_congestion.rpt QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -threads $(THREADS) -no_splash -gui flow/picture.tcl < /dev/null \
	  2>&1 | tee $(LOG_DIR)/7_global_route_picture.log

# Floorplan and scan targets of the placed layout
CHECK_ARGUMENTS = --floorplan $(BUILD_DIR)/2_floorplan.def --placed $(BUILD_DIR)/5_place.def \
  --config flow/config.mk $(foreach lef,$(CELL_LEF) $(SRAM_FLOW_LEFS),--lef $(lef))

check-floorplan: $(BUILD_DIR)/5_place.def
	python3 scripts/check_floorplan.py $(CHECK_ARGUMENTS)

test-check-floorplan: $(BUILD_DIR)/5_place.def
	python3 scripts/test_check_floorplan.py $(CHECK_ARGUMENTS)

# Equivalence of the placed netlist with the RTL, in functional mode
equiv: $(BUILD_DIR)/5_place.odb
	$(EQUIV) $(BUILD_DIR)/5_place.v $(SYNTH_DIR)/stages $(BUILD_DIR)/equiv $(SLOW_LIB) $(SRAM_FLOW_LIBS)

# Landing checks
SIGNOFF_CONFIG = signoff/cdm_engine.toml
SIGNOFF_DIR = build/signoff

.PHONY: ci ci-function ci-flow ci-early equiv test-model

test-model:
	python3 -m unittest discover -s model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_DIR)/ci-function

ci-flow: place $(REPORT_DIR)/place_timing_func.rpt $(REPORT_DIR)/place_timing_shift.rpt
	$(LOG_CHECK) $(LOG_DIR)/5_place.log $(LOG_DIR)/5_place_timing_func.log $(LOG_DIR)/5_place_timing_shift.log
	$(MAKE) check-floorplan test-check-floorplan

ci-early: $(BUILD_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.def --out $(SIGNOFF_DIR)/ci-early

ci: test-model ci-function ci-flow equiv ci-early
